# Antenna check on the final GDS (scripts/antenna_gds.py): side area of each
# metal over the gate area that the net joins by then, with the metal and
# gates inside the cells and memories, against the technology LEF's limits.
# A driver or diode counts only from the layer that joins it.

ANTENNA_OUT  ?= $(BUILD)/antenna
ANTENNA_TEST ?= $(BUILD)/antenna_selftest
ANTENNA_JOBS ?= 6
KIT_REF      := $(PDK_ROOT)/sky130A/libs.ref
ANTENNA_ARGS  = --def $(BUILD)/9_final.def --tech-lef $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  --lef $(GRADE)/cells/sky130_fd_sc_hd.lef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(wildcard $(GRADE)/lef/*.lef) \
  --jobs $(ANTENNA_JOBS)

.PHONY: antenna-gds antenna-gds-selftest

antenna-gds: $(BUILD)/9_final.gds
	@mkdir -p $(ANTENNA_OUT)
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $< $(ANTENNA_ARGS) --report $(ANTENNA_OUT)/antenna_gds.rpt

# Two small layouts (scripts/antenna_gds_test.py): a diode that joins the
# wire only above its layer must not count there. Then a copy of the final
# GDS whose antenna diodes have no diffusion: the nets that they protect
# must fail.
antenna-gds-selftest: $(BUILD)/9_final.gds
	@rm -rf $(ANTENNA_TEST)
	@mkdir -p $(ANTENNA_TEST)
	$(PYTHON_EXE) scripts/antenna_gds_test.py $(ANTENNA_TEST)/cases
	$(PYTHON_EXE) scripts/antenna_gds.py --strip-diodes $< $(ANTENNA_TEST)/no_diodes.gds
	@$(PYTHON_EXE) scripts/antenna_gds.py --gds $(ANTENNA_TEST)/no_diodes.gds $(ANTENNA_ARGS) \
	  --report $(ANTENNA_TEST)/antenna_gds.rpt > $(ANTENNA_TEST)/antenna_gds.log 2>&1; \
	  status=$$?; tail -1 $(ANTENNA_TEST)/antenna_gds.log; \
	  if [ $$status -eq 0 ] || ! tail -1 $(ANTENNA_TEST)/antenna_gds.rpt | grep -Eq "^antenna_gds: FAIL: [1-9][0-9]* nets over the limit$$"; then \
	    echo "antenna-gds-selftest: FAIL: the check did not fail on the layout without diode diffusion"; exit 1; fi
	@rm -f $(ANTENNA_TEST)/no_diodes.gds
	@echo "antenna-gds-selftest: PASS: the check fails on the layout without diode diffusion"

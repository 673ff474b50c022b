# Hand-off views of the final block, and the grade check of sign-off's constraints

VIEWS        ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_SPEF_DIR ?= $(BUILD)/spef
SIGNOFF_OUT  ?= build/signoff/chsim
GRADE_CHECK_SCRATCH ?= $(BUILD)/grade_check_selftest

VIEW_LIBS    := $(VIEW_CORNERS:%=$(VIEWS)/chsim_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/chsim_%_min.lib)
VIEW_DERATES := $(VIEW_CORNERS:%=$(VIEWS)/chsim_%_derate.sdc)
VIEW_SPEFS   := $(VIEW_CORNERS:%=$(VIEWS)/chsim_%.spef)
VIEW_SDCS    := $(VIEW_MODES:%=$(VIEWS)/chsim_%.sdc)
VIEW_PORTS   := $(foreach timing,flat model,$(VIEW_CORNERS:%=$(VIEWS)/ports_$(timing)_%.txt))
VIEW_PINS    := $(VIEWS)/chsim_pins.txt $(VIEWS)/chsim_gds_pins.txt
VIEW_FILES   := $(VIEWS)/chsim.lef $(VIEWS)/chsim.v $(VIEWS)/chsim_pg.v $(VIEW_LIBS) $(VIEW_DERATES) $(VIEW_SPEFS) $(VIEW_SDCS) \
  $(VIEW_PINS) $(VIEW_PORTS)
VIEW_SCRIPTS := scripts/views.tcl flow/config.tcl
VIEW_RUN      = VIEWS=$(VIEWS) FINAL=$(BUILD)/9_final.odb SPEF_DIR=$(VIEW_SPEF_DIR) $(OPENROAD) scripts/views.tcl
VIEWS_SELFTEST ?= $(BUILD)/views_selftest

.PHONY: views views-selftest grade-check grade-check-selftest

# The check compares the pins of LEF, GDS, netlist and every Liberty view,
# the pin order, and the model's port timing against the flat database
views: $(VIEW_FILES)
	STEP=check $(VIEW_RUN) 2>&1 | tee $(VIEWS)/check.log | grep -E "^(views_check|Error)"
	@grep -q "^views_check: PASS" $(VIEWS)/check.log

$(VIEWS)/chsim.lef: $(BUILD)/9_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	STEP=lef $(VIEW_RUN) > $(VIEWS)/lef.log 2>&1 || (tail -20 $(VIEWS)/lef.log; false)

# Netlists without the physical-only cells and with every cell and supply
$(VIEWS)/chsim.v $(VIEWS)/chsim_pg.v &: $(BUILD)/9_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	STEP=netlist $(VIEW_RUN) > $(VIEWS)/netlist.log 2>&1 || (tail -20 $(VIEWS)/netlist.log; false)

$(VIEWS)/chsim_pins.txt: $(BUILD)/9_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	STEP=pins $(VIEW_RUN) > $(VIEWS)/pins.log 2>&1 || (tail -20 $(VIEWS)/pins.log; false)

$(VIEWS)/chsim_gds_pins.txt: $(BUILD)/9_final.gds scripts/gds_pins.py
	@mkdir -p $(VIEWS)
	klayout -b -zz -rd gds_file=$< -rd pins_file=$@ -r scripts/gds_pins.py > $(VIEWS)/gds_pins.log 2>&1 || (tail -5 $(VIEWS)/gds_pins.log; false)

# Port slack on the flat database with the grade's derates and on the
# Liberty model without, corner by corner
$(VIEWS)/ports_flat_%.txt: $(BUILD)/9_final.odb $(VIEW_SPEF_DIR)/chsim_%.spef $(VIEWS)/chsim_func.sdc $(VIEW_SCRIPTS) $(GRADE_TIMING)
	STEP=ports TIMING=flat CORNER=$* $(VIEW_RUN) > $(VIEWS)/ports_flat_$*.log 2>&1 || (tail -20 $(VIEWS)/ports_flat_$*.log; false)

$(VIEWS)/ports_model_%.txt: $(VIEWS)/chsim_%.lib $(VIEWS)/chsim_%_min.lib $(VIEWS)/chsim.lef $(VIEWS)/chsim.v $(VIEWS)/chsim_func.sdc $(VIEW_SCRIPTS)
	STEP=ports TIMING=model CORNER=$* $(VIEW_RUN) > $(VIEWS)/ports_model_$*.log 2>&1 || (tail -20 $(VIEWS)/ports_model_$*.log; false)

# Every arc of both libraries carries the grade's derates. The _min library
# differs only in its clock-to-output tables, which hold the earliest
# arrivals for hold timing.
$(VIEWS)/chsim_%.lib $(VIEWS)/chsim_%_min.lib $(VIEWS)/chsim_%_derate.sdc: $(BUILD)/9_final.odb $(VIEW_SPEF_DIR)/chsim_%.spef $(VIEW_SCRIPTS) sdc/chsim_func.sdc $(GRADE_TIMING)
	@mkdir -p $(VIEWS)
	STEP=liberty CORNER=$* $(VIEW_RUN) > $(VIEWS)/liberty_$*.log 2>&1 || (tail -20 $(VIEWS)/liberty_$*.log; false)

$(VIEW_SPEFS): $(VIEWS)/chsim_%.spef: $(VIEW_SPEF_DIR)/chsim_%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_SDCS): $(VIEWS)/chsim_%.sdc: $(BUILD)/9_final.odb $(VIEW_SPEF_DIR)/chsim_typical.spef sdc/chsim_%.sdc $(VIEW_SCRIPTS) $(GRADE_TIMING)
	@mkdir -p $(VIEWS)
	STEP=sdc MODE=$* $(VIEW_RUN) > $(VIEWS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/sdc_$*.log; false)

# The views check on models written the old way, without derates, next to
# the flat timing of the views. Only the models and their port timing
# differ from the views that passed, so the check must fail on port timing.
VIEW_SELFTEST_RUN = VIEWS=$(VIEWS_SELFTEST) FINAL=$(BUILD)/9_final.odb SPEF_DIR=$(VIEW_SPEF_DIR) $(OPENROAD) scripts/views.tcl
VIEW_KEPT = chsim.lef chsim.v chsim_pg.v chsim_pins.txt chsim_gds_pins.txt $(VIEW_SDCS:$(VIEWS)/%=%) $(VIEW_SPEFS:$(VIEWS)/%=%) \
  $(VIEW_CORNERS:%=ports_flat_%.txt)

views-selftest: views
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	ln -s $(addprefix $(abspath $(VIEWS))/,$(VIEW_KEPT)) $(VIEWS_SELFTEST)/
	@for corner in $(VIEW_CORNERS); do \
	  MODEL_DERATES=none STEP=liberty CORNER=$$corner $(VIEW_SELFTEST_RUN) > $(VIEWS_SELFTEST)/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_SELFTEST)/liberty_$$corner.log; exit 1; }; \
	  STEP=ports TIMING=model CORNER=$$corner $(VIEW_SELFTEST_RUN) > $(VIEWS_SELFTEST)/ports_model_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_SELFTEST)/ports_model_$$corner.log; exit 1; }; \
	done
	STEP=check $(VIEW_SELFTEST_RUN) > $(VIEWS_SELFTEST)/check.log 2>&1 || true
	@grep -E "^views_check: ((slow|typical|fast) ports|FAIL|PASS)" $(VIEWS_SELFTEST)/check.log || true
	@grep -q "^views_check: FAIL$$" $(VIEWS_SELFTEST)/check.log \
	  && grep -Eq "^views_check: slow (setup|hold) at " $(VIEWS_SELFTEST)/check.log \
	  && echo "views-selftest: PASS, the check fails on models without derates" \
	  || { echo "views-selftest: FAIL, the check did not fail on the port timing of models without derates"; exit 1; }

# Derates and transition limits as sign-off read them, against the grade
grade-check: | $(GRADE)/grade.json
	python3 scripts/grade_check.py $(SIGNOFF_OUT) --grade $(GRADE)/grade.json

grade-check-selftest: | $(GRADE)/grade.json
	python3 scripts/grade_check.py --selftest $(GRADE_CHECK_SCRATCH) --grade $(GRADE)/grade.json --openroad "$(OPENROAD)"

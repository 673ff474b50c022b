# chsim physical flow on sky130hd

TOP      := chsim
LANES    ?= 2
THREADS  ?= 8
PDK_ROOT ?= /opt/pdk
BUILD    ?= build/chsim
GRADE    ?= $(BUILD)/grade
SOURCES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EARLY_OUT ?= build/signoff-early
# Detailed routes that the ECO stage may run, each in a session of its own
ECO_ROUTES ?= 8

# Synthesis maps for delay against this target: the core period less
# uncertainty, over the late derate, less the flop's own overhead and about
# 1.5 ns that placed wires add on the arithmetic stages (runs R2 and R3)
ABC_DELAY_PS ?= 8000

KIT_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
MEMORY_LIBS = $(wildcard $(GRADE)/lib/*.lib)

export TOP LANES THREADS PDK_ROOT BUILD GRADE SOURCES SLOW_LIB ABC_DELAY_PS
export MEMORY_LIBS

STAMP    := flow/stamp.sh
OPENROAD := openroad -no_init -exit
COMMON   := flow/config.tcl flow/layer_rc.tcl flow/stamp.sh $(GRADE)/cells/sky130_fd_sc_hd.lef

.PHONY: all grade synth scan floorplan pdn global place ci-flow early check-floorplan image lanes clean-flow FORCE
.PHONY: model-check xprop-check scan-check signoff-sources ci cts global_route route finish gds
.PHONY: signoff size-check eco routed-image
.DELETE_ON_ERROR:

all: place

grade: $(GRADE)/grade.json
synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
global: $(BUILD)/5_1_global.odb
place: $(BUILD)/5_2_placed.odb

# Stamps: each holds the hash of its stage's inputs and of the stage before.
# The grade's views and Tcl count where a stage reads them.
GRADE_VIEWS  = $(wildcard $(GRADE)/lib/*.lib $(GRADE)/lef/*.lef)
GRADE_TIMING = $(wildcard $(GRADE)/derate_*.tcl $(GRADE)/limits.tcl)

$(BUILD)/.grade.hash: FORCE
	@$(STAMP) $@ scripts/grade_setup.py PDK_ROOT=$(PDK_ROOT)
$(BUILD)/.synth.hash: FORCE | $(GRADE)/grade.json
	@$(STAMP) $@ flow/synth.tcl $(SOURCES) $(GRADE_VIEWS) LANES=$(LANES) ABC_DELAY_PS=$(ABC_DELAY_PS)
$(BUILD)/.scan.hash: $(BUILD)/.synth.hash FORCE
	@$(STAMP) $@ $< flow/scan.tcl $(COMMON)
$(BUILD)/.floorplan.hash: $(BUILD)/.scan.hash FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/macros.tcl flow/pin_order.txt $(COMMON) MEMORY_ARRANGEMENT=$(MEMORY_ARRANGEMENT)
$(BUILD)/.pdn.hash: $(BUILD)/.floorplan.hash FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(COMMON)
$(BUILD)/.global.hash: $(BUILD)/.pdn.hash FORCE
	@$(STAMP) $@ $< flow/place_global.tcl flow/stitch.tcl sdc/chsim_flow.sdc sdc/chsim_func.sdc $(GRADE_TIMING) $(COMMON)
$(BUILD)/.placed.hash: $(BUILD)/.global.hash FORCE
	@$(STAMP) $@ $< flow/place_detail.tcl flow/report.tcl $(COMMON)

# Stages
$(GRADE)/grade.json: $(BUILD)/.grade.hash
	python3 scripts/grade_setup.py $(GRADE) | tee $(BUILD)/0_grade.log

$(BUILD)/1_synth.v: $(BUILD)/.synth.hash | $(GRADE)/grade.json
	OUT=$(BUILD) yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(BUILD)/synth.stat | tee $(BUILD)/1_synth.rpt
	@mv $(BUILD)/synth.v $@

$(BUILD)/2_scan.odb: $(BUILD)/.scan.hash $(BUILD)/1_synth.v
	$(OPENROAD) flow/scan.tcl > $(BUILD)/2_scan.log 2>&1 || (tail -20 $(BUILD)/2_scan.log; false)

$(BUILD)/3_floorplan.odb: $(BUILD)/.floorplan.hash $(BUILD)/2_scan.odb
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/3_floorplan.log 2>&1 || (tail -20 $(BUILD)/3_floorplan.log; false)
	@cat $(BUILD)/3_floorplan.rpt

$(BUILD)/4_pdn.odb: $(BUILD)/.pdn.hash $(BUILD)/3_floorplan.odb
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/4_pdn.log 2>&1 || (tail -20 $(BUILD)/4_pdn.log; false)

$(BUILD)/5_1_global.odb: $(BUILD)/.global.hash $(BUILD)/4_pdn.odb
	$(OPENROAD) flow/place_global.tcl > $(BUILD)/5_1_global.log 2>&1 || (tail -20 $(BUILD)/5_1_global.log; false)
	@head -n 30 $(BUILD)/5_1_global.rpt

$(BUILD)/5_2_placed.odb: $(BUILD)/.placed.hash $(BUILD)/5_1_global.odb
	$(OPENROAD) flow/place_detail.tcl > $(BUILD)/5_2_placed.log 2>&1 || (tail -20 $(BUILD)/5_2_placed.log; false)
	@head -n 30 $(BUILD)/5_2_placed.rpt

# Clock tree, routing and GDS
cts: $(BUILD)/6_cts.odb
global_route: $(BUILD)/7_global_route.odb
route: $(BUILD)/8_detail_route.odb
eco: $(BUILD)/8_1_eco.odb
finish: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds

# Stamps of the stages after placement
$(BUILD)/.cts.hash: $(BUILD)/.placed.hash FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/corners.tcl flow/crossings.tcl sdc/chsim_flow.sdc sdc/chsim_func.sdc $(GRADE_TIMING) $(GRADE)/ndr.tcl $(COMMON)
$(BUILD)/.route_repair.hash: $(BUILD)/.cts.hash FORCE
	@$(STAMP) $@ $< flow/route_repair.tcl flow/route_setup.tcl flow/detours.tcl flow/skew.tcl flow/corners.tcl flow/crossings.tcl $(COMMON)
$(BUILD)/.global_route.hash: $(BUILD)/.route_repair.hash FORCE
	@$(STAMP) $@ $< flow/route_global.tcl flow/upsize.tcl flow/route_setup.tcl flow/corners.tcl $(COMMON)
$(BUILD)/.detail_route.hash: $(BUILD)/.global_route.hash FORCE
	@$(STAMP) $@ $< flow/route_detail.tcl flow/guides.tcl $(COMMON)
$(BUILD)/.eco.hash: $(BUILD)/.detail_route.hash FORCE
	@$(STAMP) $@ $< flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_final.tcl flow/eco_lib.tcl flow/hold.tcl ECO_ROUTES=$(ECO_ROUTES) flow/corners.tcl sdc/chsim_flow.sdc sdc/chsim_func.sdc $(GRADE_TIMING) PDK_ROOT=$(PDK_ROOT) $(COMMON)
$(BUILD)/.final.hash: $(BUILD)/.eco.hash FORCE
	@$(STAMP) $@ $< flow/finish.tcl $(COMMON)
$(BUILD)/.gds.hash: $(BUILD)/.final.hash FORCE
	@$(STAMP) $@ $< flow/gds.py PDK_ROOT=$(PDK_ROOT)

# Stages
$(BUILD)/6_cts.odb: $(BUILD)/.cts.hash $(BUILD)/5_2_placed.odb
	$(OPENROAD) flow/cts.tcl > $(BUILD)/6_cts.log 2>&1 || (tail -20 $(BUILD)/6_cts.log; false)
	@grep -E "insertion delay|worst sl" $(BUILD)/6_cts.rpt

$(BUILD)/7_1_repair.odb: $(BUILD)/.route_repair.hash $(BUILD)/6_cts.odb
	$(OPENROAD) flow/route_repair.tcl > $(BUILD)/7_1_repair.log 2>&1 || (tail -20 $(BUILD)/7_1_repair.log; false)
	@head -n 8 $(BUILD)/7_1_repair.rpt

$(BUILD)/7_global_route.odb: $(BUILD)/.global_route.hash $(BUILD)/7_1_repair.odb
	$(OPENROAD) flow/route_global.tcl > $(BUILD)/7_global_route.log 2>&1 || (tail -20 $(BUILD)/7_global_route.log; false)
	@head -n 12 $(BUILD)/7_global_route.rpt

$(BUILD)/8_detail_route.odb: $(BUILD)/.detail_route.hash $(BUILD)/7_global_route.odb
	$(OPENROAD) flow/route_detail.tcl > $(BUILD)/8_detail_route.log 2>&1 || (tail -20 $(BUILD)/8_detail_route.log; false)
	@cat $(BUILD)/8_detail_route.rpt

# The ECO stage: repairs on the routed database (flow/eco.tcl), then
# detailed routes in sessions of their own while flow/eco.tcl, the last
# route or the whole-layout check after a clean route (flow/eco_check.tcl)
# leaves a to-do file, ECO_ROUTES of them at most, then extraction and the
# stage database (flow/eco_final.tcl)
$(BUILD)/8_1_eco.odb: $(BUILD)/.eco.hash $(BUILD)/8_detail_route.odb
	$(OPENROAD) flow/eco.tcl > $(BUILD)/8_1_eco.log 2>&1 || (tail -20 $(BUILD)/8_1_eco.log; false)
	@round=1; while [ -f $(BUILD)/8_1_eco.todo ] && [ $$round -le $(ECO_ROUTES) ]; do \
	  ECO_ROUND=$$round $(OPENROAD) flow/eco_route.tcl > $(BUILD)/8_1_eco_route_$$round.log 2>&1 \
	    || { tail -20 $(BUILD)/8_1_eco_route_$$round.log; exit 1; }; \
	  grep "^eco route" $(BUILD)/8_1_eco_route_$$round.log; \
	  if [ ! -f $(BUILD)/8_1_eco.todo ]; then \
	    ECO_ROUND=$$round $(OPENROAD) flow/eco_check.tcl > $(BUILD)/8_1_eco_check_$$round.log 2>&1 \
	      || { tail -20 $(BUILD)/8_1_eco_check_$$round.log; exit 1; }; \
	    grep "^eco check" $(BUILD)/8_1_eco_check_$$round.log; \
	  fi; \
	  round=$$((round + 1)); \
	done
	@if [ -f $(BUILD)/8_1_eco_routed.odb ]; then \
	  $(OPENROAD) flow/eco_final.tcl > $(BUILD)/8_1_eco_final.log 2>&1 || { tail -20 $(BUILD)/8_1_eco_final.log; exit 1; }; \
	  grep "^eco" $(BUILD)/8_1_eco_final.log; \
	fi
	@cat $(BUILD)/8_1_eco.rpt

$(BUILD)/9_final.odb: $(BUILD)/.final.hash $(BUILD)/8_1_eco.odb
	$(OPENROAD) flow/finish.tcl > $(BUILD)/9_final.log 2>&1 || (tail -20 $(BUILD)/9_final.log; false)
	@cat $(BUILD)/9_final.rpt

$(BUILD)/9_final.gds: $(BUILD)/.gds.hash $(BUILD)/9_final.odb
	klayout -b -zz -rd def_file=$(BUILD)/9_final.def -rd gds_file=$@ -rd grade=$(GRADE) -r flow/gds.py > $(BUILD)/9_gds.log 2>&1 || (tail -5 $(BUILD)/9_gds.log; false)
	@tail -1 $(BUILD)/9_gds.log

# Checks: a check that does not reach its PASS line fails
ci-flow: $(BUILD)/5_1_global.odb
	STAGE=5_1_global $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/ci_checks.log | grep -E "^(ci-flow|Error)"
	@grep -q "^ci-flow: PASS" $(BUILD)/ci_checks.log

# The placed checks read the legal placement unless told otherwise
CHECK_STAGE ?= 5_2_placed

early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/chsim.toml --early $(BUILD)/$(CHECK_STAGE).odb --out $(EARLY_OUT)

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	PLACED=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E "^(check_floorplan|Error)"
	@grep -q "^check_floorplan: PASS" $(BUILD)/check_floorplan.log

# Reference model
model-check:
	python3 model/doppler_check.py

# Four-state reset simulation on the RTL and the synthesized netlist
xprop-check: $(BUILD)/1_synth.v
	scripts/xprop_check.sh design.json
	scripts/xprop_check.sh $(BUILD)/1_synth.v

# Scan shift through every chain of the stitched database
scan-check: $(BUILD)/$(CHECK_STAGE).odb
	scripts/scan_shift_check.sh $(BUILD)/$(CHECK_STAGE).odb

# Sign-off checks that need only the sources
SIGNOFF_CI_OUT ?= build/signoff-ci
signoff-sources:
	signoff run signoff/chsim.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT) -j $(THREADS)

# Everything CI runs: the flow through placement and its checks. The
# floorplan check needs the legal placement, since the global one still has
# cells inside the macro halos.
#
# CI places lightly (PLACEMENT=light), with global placement that has no
# timing weights and legal placement without electrical or setup repair,
# since no CI check judges slew or slack. Stamps do not record the mode, so
# the light flow builds only in a folder of its own. It reads the grade from
# the full flow's folder, where the sign-off configuration finds the memory
# views.
PLACEMENT ?= full
CI_BUILD  ?= build/ci
CI_MAKE    = $(MAKE) BUILD=$(CI_BUILD) GRADE=build/chsim/grade PLACEMENT=light
export PLACEMENT

ifeq ($(PLACEMENT),light)
ifneq ($(BUILD),$(CI_BUILD))
$(error PLACEMENT=light builds only in $(CI_BUILD), not in $(BUILD))
endif
endif

ci:
	$(MAKE) signoff-sources
	$(MAKE) model-check
	$(CI_MAKE) ci-flow
	$(CI_MAKE) place
	$(CI_MAKE) early check-floorplan scan-check
	$(CI_MAKE) xprop-check

# Full sign-off: the flow to GDS from whatever is missing, the sign-off run
# and the project's own checks on the final layout
SIGNOFF_OUT ?= build/signoff/chsim
export SIGNOFF_OUT

signoff: $(BUILD)/9_final.gds
	scripts/signoff_steps.sh

# Logic cells of the sign-off run against the specification's ceiling
size-check:
	python3 scripts/size_check.py $(SIGNOFF_OUT)/report.json signoff/chsim.limits.toml

image: $(BUILD)/5_2_placed.odb
	$(OPENROAD) flow/image.tcl > $(BUILD)/image.log 2>&1 || (tail -5 $(BUILD)/image.log; false)
	python3 flow/image.py $(BUILD)/5_2_placed.boxes runs/placed.png
	@ls -l runs/placed.png

# Picture of the routed layout
PYTHON_EXE ?= python3
routed-image: $(BUILD)/9_final.gds
	$(PYTHON_EXE) flow/layout_image.py $< runs/routed.png

# Cell counts for the choice of LANES
lanes: | $(GRADE)/grade.json
	@for n in 2 3; do \
	  mkdir -p $(BUILD)/lanes$$n; \
	  OUT=$(BUILD)/lanes$$n LANES=$$n yosys -q -l $(BUILD)/lanes$$n/synth.log -c flow/synth.tcl; \
	  printf 'LANES=%s: ' $$n; grep -E "^ +[0-9]+ +[0-9.E+]+ +cells" $(BUILD)/lanes$$n/synth.stat; \
	done

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Clock checks, hand-off views, the grade check, the hand-off, and the
# correlation and memory reports, and the GDS antenna check
include mk/clockchecks.mk
include mk/views.mk
include mk/handoff.mk
include mk/correlation.mk
include mk/memory.mk
include mk/antenna.mk

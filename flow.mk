# Agate-BHD flow rules, included by the Makefile

BHD_WORK     ?= build/flow
BHD_PYTHON   ?= $(or $(PYTHON_EXE),python3)
BHD_RTL      ?= $(shell $(BHD_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BHD_ORFS     := $(abspath $(BHD_WORK))/orfs
BHD_RESULTS  := $(BHD_ORFS)/results/ihp-sg13g2/bhd/base
BHD_CHECKS   := $(BHD_WORK)/checks
BHD_MODES    := func shift capture mbist tap

# ORFS's own steps are not safe to run side by side, so a parallel make of
# the project keeps each ORFS make to one job.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BHD_ORFS) \
  BHD_RTL="$(BHD_RTL)" NUM_CORES=8

.PHONY: flow-inputs synth floorplan place cts route final eco eco-liberty early check-floorplan core-size

# Copy sources and stamp stage settings only when their content changes
flow-inputs:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set: it must point at the ORFS flow directory"; exit 1; }
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	$(BHD_PYTHON) flow/stage_inputs.py --work $(BHD_ORFS)/inputs --rtl $(BHD_RTL)

synth: flow-inputs
	$(ORFS) synth

core-size: synth
	$(BHD_PYTHON) flow/core_size.py $(BHD_ORFS)/reports/ihp-sg13g2/bhd/base/synth_stat.txt

# Floorplan, macros, scan replacement and power grid, then the flow's own checks
floorplan: synth
	$(ORFS) floorplan
	$(MAKE) --no-print-directory $(BHD_CHECKS)/floorplan.ok

# Global and detailed placement, then the same checks with every mode's SDC
place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory $(BHD_CHECKS)/place.ok

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Hold and electrical ECO on the routed block, finished as the flow variant eco
BHD_ECO := $(BHD_ORFS)/results/ihp-sg13g2/bhd/eco

eco: route
	$(MAKE) --no-print-directory $(BHD_ECO)/6_final.gds

$(BHD_ECO)/6_final.gds: $(BHD_RESULTS)/5_route.odb $(BHD_ORFS)/inputs/eco.stamp
	mkdir -p $(BHD_ECO)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  BHD_ROUTED=$(BHD_RESULTS)/5_route.odb BHD_ECO_DB=$(BHD_ECO)/5_route.odb
	cp $(BHD_RESULTS)/5_route.sdc $(BHD_ECO)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds

# Release 1.1: the release 1.0 database repaired against the kit's
# standard-cell Liberty 0.1.4 and the platform's 0.1.3 at once, finished as
# the flow variant r11
BHD_R11         := $(BHD_ORFS)/results/ihp-sg13g2/bhd/r11
BHD_KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

eco-liberty: eco
	$(MAKE) --no-print-directory $(BHD_R11)/6_final.gds

$(BHD_R11)/6_final.gds: $(BHD_ECO)/6_final.gds $(BHD_ORFS)/inputs/eco_liberty.stamp
	mkdir -p $(BHD_R11)
	$(ORFS) FLOW_VARIANT=r11 run RUN_SCRIPT=$(CURDIR)/flow/eco_liberty.tcl RUN_LOG_NAME_STEM=eco_liberty \
	  BHD_RELEASE_DB=$(BHD_ECO)/6_final.odb BHD_ECO_DB=$(BHD_R11)/5_route.odb BHD_KIT_LIB_DIR=$(BHD_KIT_LIB_DIR)
	cp $(BHD_ECO)/6_final.sdc $(BHD_R11)/5_route.sdc
	$(ORFS) FLOW_VARIANT=r11 do-finish
	$(ORFS) FLOW_VARIANT=r11 do-gds

# The flow's own checks on a stage's database, once for each SDC. A warning
# while the constraints are read or checked fails as an error does.
$(BHD_CHECKS)/%.ok: $(BHD_ORFS)/inputs/checks.stamp
	@mkdir -p $(BHD_CHECKS)
	for mode in flow $(if $(filter place,$*),$(BHD_MODES)); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=check_$*_$$mode \
	    BHD_STAGE=$* BHD_MODE=$$mode BHD_DB=$(BHD_RESULTS)/$(if $(filter place,$*),3_place,2_floorplan).odb \
	    BHD_REPORTS=$(abspath $(BHD_CHECKS)) > $(BHD_CHECKS)/$*_$$mode.log 2>&1 \
	    || { tail -20 $(BHD_CHECKS)/$*_$$mode.log; exit 1; }; \
	  if sed -n '/^== begin checks/,/^== end checks/p' $(BHD_CHECKS)/$*_$$mode.log | grep -E 'WARNING|ERROR|Warning|Error'; then \
	    echo "$* checks: warnings in mode $$mode, see $(BHD_CHECKS)/$*_$$mode.log"; exit 1; \
	  fi; \
	  grep -E '^(Macros|Placement|Supplies|tns|wns):' $(BHD_CHECKS)/$*_$$mode.log | sed "s/^/$$mode: /"; \
	done
	touch $@

$(BHD_CHECKS)/floorplan.ok: $(BHD_RESULTS)/2_floorplan.odb
$(BHD_CHECKS)/place.ok: $(BHD_RESULTS)/3_place.odb

# Constraints and taps of the placed block, judged by the sign-off command
early: place
	signoff run signoff/bhd.toml --early $(BHD_RESULTS)/3_place.odb --out build/signoff/early -j 8

check-floorplan: place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --results $(BHD_RESULTS) --settings flow/config.mk

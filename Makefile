# Agate-BHD build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bhd.toml
JOBS ?= 8

.PHONY: all ci cases check-model bench mutants coverage function function-r12 signoff signoff-1.1 signoff-1.0 \
  record record-1.1 record-1.0 own-final handoff clean

all: ci

# Regenerate the bench's cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/test_model.py

# Bench, design rules and lock on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

include flow.mk
include checks.mk
include docs.mk
include reports.mk
include handoff.mk
include ir.mk
include release.mk
include race.mk

# The landing checks: model, bench with mutants, flow to placement, early sign-off, floorplan,
# TAP table, and the lockup proof on its bad cases
ci: check-model function function-r12 regs-count place early check-floorplan tap-table-r12 lockup-proof-cases

# The release 1.2 bench, mutants and coverage on the patched copy, and the
# TAP table of the interface specification, which describes 1.2
function-r12: eco-copy
	$(SIGNOFF) run $(CONFIG_R12) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function-r12

.PHONY: tap-table-r12
tap-table-r12: eco-copy
	$(MAKE) --no-print-directory tap-table TAP_DESIGN=$(R12_SRC)/design.json TAP_HEADER=$(R12_SRC)/tests/cases/tap_table.svh

# Releases
# Release 1.0 is the flow's ECO stage (variant eco), closed against the
# platform's standard-cell Liberty 0.1.3. Release 1.1 is that database after
# the Liberty ECO (variant r11), closed against the kit's 0.1.4 and the
# platform's 0.1.3. Each sign-off run compares its figures with its own rows
# of runs/signoff.csv: bhd (1.0), bhd-r11 (1.1 at 0.1.4) and bhd-r11-lib013
# (1.1 at 0.1.3).
CONFIG_R11  := signoff/bhd_r11.toml
CONFIG_R12  := signoff/bhd_r12.toml
CONFIG_R12_LIB013 := signoff/bhd_r12_lib013.toml
R12_RESULTS := build/flow/orfs/results/ihp-sg13g2/bhd/r12
R10_RESULTS := build/flow/orfs/results/ihp-sg13g2/bhd/eco
R11_RESULTS := build/flow/orfs/results/ihp-sg13g2/bhd/r11
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
CHAIN_ORDER := build/flow/orfs/results/ihp-sg13g2/bhd/base/scan_chains.txt

# The project's checks on one release's final netlist and database. Every
# check runs, and the target fails if any of them failed.
OWN_RESULTS ?= $(R10_RESULTS)
OWN_SPEF    ?= build/signoff/bhd/parasitics/slow_1p08V_125C.spef
OWN_WORK    ?= build/checks
OWN_CHAINS  ?= $(CHAIN_ORDER)
OWN_DESIGN  ?=
OWN_BENCH   ?=

own-final:
	status=0; \
	for target in "scan-chains DB=$(OWN_RESULTS)/6_final.odb" \
	  "scan-shift NETLIST=$(OWN_RESULTS)/6_final.v SCAN_CHAINS=$(OWN_CHAINS)" \
	  "bist-netlist NETLIST=$(OWN_RESULTS)/6_final.v" "reset-x NETLIST=$(OWN_RESULTS)/6_final.v RESET_X_DESIGN=$(OWN_DESIGN)" \
	  "idle-power NETLIST=$(OWN_RESULTS)/6_final.v SPEF=$(OWN_SPEF) IDLE_POWER_BENCH=$(OWN_BENCH)" "hold-area DB=$(OWN_RESULTS)/6_final.odb" \
	  "clock-report DB=$(OWN_RESULTS)/6_final.odb" "lockup-proof NETLIST=$(OWN_RESULTS)/6_final.v" \
	  "antenna-strict GDS=$(OWN_RESULTS)/6_final.gds"; do \
	  echo "own check: $$target"; \
	  $(MAKE) --no-print-directory $$target CHECKS_WORK=$(OWN_WORK) || status=1; \
	done; \
	exit $$status

# Release 1.2 from a clean checkout: the 1.0 flow, the Liberty ECO of 1.1,
# the functional ECO of 1.2, sign-off at both Liberty revisions side by side,
# then the project's checks with the kit's revision, and hold at the test
# inputs at both revisions
signoff: eco-function
	status=0; \
	mkdir -p build/signoff; \
	$(SIGNOFF) run $(CONFIG_R12) -j 7 --out build/signoff/bhd-r12 > build/signoff/bhd-r12.log 2>&1 & r12=$$!; \
	$(SIGNOFF) run $(CONFIG_R12_LIB013) -j 7 --out build/signoff/bhd-r12-lib013 \
	  > build/signoff/bhd-r12-lib013.log 2>&1 & lib013=$$!; \
	wait $$r12 || status=1; \
	cat build/signoff/bhd-r12.log; \
	wait $$lib013 || status=1; \
	cat build/signoff/bhd-r12-lib013.log; \
	$(MAKE) --no-print-directory own-final OWN_RESULTS=$(R12_RESULTS) OWN_WORK=build/checks/r12 \
	  OWN_SPEF=build/signoff/bhd-r12/parasitics/slow_1p08V_125C.spef STDCELL_LIB_DIR=$(KIT_LIB_DIR) \
	  OWN_CHAINS=$(R12_RESULTS)/scan_chains.txt OWN_DESIGN=$(R12_SRC)/design.json OWN_BENCH=$(R12_SRC)/tb || status=1; \
	for revision in 0.1.3 0.1.4; do \
	  echo "own check: port-hold at Liberty $$revision"; \
	  $(MAKE) --no-print-directory port-hold FINAL_DB=$(R12_RESULTS)/6_final.odb \
	    SPEF_FAST=build/signoff/bhd-r12/parasitics/fast_1p32V_m40C.spef PORT_HOLD_WORK=build/reports/port_hold/$$revision \
	    $$( [ $$revision = 0.1.4 ] && echo STDCELL_LIB_DIR=$(KIT_LIB_DIR) ) || status=1; \
	done; \
	exit $$status

# Release 1.1 exactly as released: the 1.0 flow, the Liberty ECO, sign-off
# at both Liberty revisions, the project's checks and hold at the test inputs
signoff-1.1: eco-liberty
	status=0; \
	mkdir -p build/signoff; \
	$(SIGNOFF) run $(CONFIG_R11) -j 7 --out build/signoff/bhd-r11 > build/signoff/bhd-r11.log 2>&1 & r11=$$!; \
	$(SIGNOFF) run $(CONFIG) -D variant=r11 -D release=-r11-lib013 -j 7 --out build/signoff/bhd-r11-lib013 \
	  > build/signoff/bhd-r11-lib013.log 2>&1 & lib013=$$!; \
	wait $$r11 || status=1; \
	cat build/signoff/bhd-r11.log; \
	wait $$lib013 || status=1; \
	cat build/signoff/bhd-r11-lib013.log; \
	$(MAKE) --no-print-directory own-final OWN_RESULTS=$(R11_RESULTS) OWN_WORK=build/checks/r11 \
	  OWN_SPEF=build/signoff/bhd-r11/parasitics/slow_1p08V_125C.spef STDCELL_LIB_DIR=$(KIT_LIB_DIR) || status=1; \
	for revision in 0.1.3 0.1.4; do \
	  echo "own check: port-hold at Liberty $$revision"; \
	  $(MAKE) --no-print-directory port-hold FINAL_DB=$(R11_RESULTS)/6_final.odb \
	    SPEF_FAST=build/signoff/bhd-r11/parasitics/fast_1p32V_m40C.spef PORT_HOLD_WORK=build/reports/port_hold/r11_$$revision \
	    $$( [ $$revision = 0.1.4 ] && echo STDCELL_LIB_DIR=$(KIT_LIB_DIR) ) || status=1; \
	done; \
	exit $$status

# Release 1.0 exactly as released: its flow, its ECO and its sign-off
signoff-1.0: eco
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/bhd || status=1; \
	$(MAKE) --no-print-directory own-final || status=1; \
	exit $$status

# Sign-off runs that replace the committed figures in runs/signoff.csv. Use
# them only when a change is meant to move them, and commit the file with the
# run's record.
record: eco-function
	$(SIGNOFF) run $(CONFIG_R12) -j $(JOBS) --record --out build/signoff/record-r12
	$(SIGNOFF) run $(CONFIG_R12_LIB013) -j $(JOBS) --record --out build/signoff/record-r12-lib013

record-1.1: eco-liberty
	$(SIGNOFF) run $(CONFIG_R11) -j $(JOBS) --record --out build/signoff/record-r11
	$(SIGNOFF) run $(CONFIG) -D variant=r11 -D release=-r11-lib013 -j $(JOBS) --record --out build/signoff/record-r11-lib013

record-1.0: eco
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record --out build/signoff/record

clean:
	rm -rf build/*

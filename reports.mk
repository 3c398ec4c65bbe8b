# Agate-BHD reports, included by the Makefile

REPORTS_PYTHON ?= $(or $(PYTHON),python3)
FINAL_RESULTS  ?= build/flow/orfs/results/ihp-sg13g2/bhd/r12
FINAL_DB       ?= $(FINAL_RESULTS)/6_final.odb

# Timing by mode
# Setup, hold, slew, capacitance and fanout of every sign-off mode at the slow
# and fast corners, one openroad session each, with the SPEF of that corner.
# The defaults are release 1.1 and the SPEF files that its sign-off run (the
# 0.1.4 configuration) writes. The target fails on a missing or unparsed
# report, never on slack.
# TIMING_PARSE_ONLY=1 parses the reports already in TIMING_WORK, and
# TIMING_EXCERPT names a folder for the short excerpt of the run. The cell
# Liberty is the one in STDCELL_LIB_DIR (checks.mk), for this target and
# read-paths alike.
SPEF_SLOW      ?= build/signoff/bhd-r12/parasitics/slow_1p08V_125C.spef
SPEF_FAST      ?= build/signoff/bhd-r12/parasitics/fast_1p32V_m40C.spef
TIMING_WORK    ?= build/reports/timing
TIMING_JOBS    ?= 4
TIMING_MODES   ?=
TIMING_LABEL   ?=

.PHONY: timing-reports

timing-reports:
	$(REPORTS_PYTHON) scripts/timing_modes.py --db $(FINAL_DB) --spef-slow $(SPEF_SLOW) --spef-fast $(SPEF_FAST) \
	  --work $(TIMING_WORK) --jobs $(TIMING_JOBS) $(if $(TIMING_MODES),--modes $(TIMING_MODES)) \
	  $(if $(TIMING_PARSE_ONLY),--parse-only) $(if $(TIMING_EXCERPT),--excerpt $(TIMING_EXCERPT) --label "$(TIMING_LABEL)")

# SRAM read paths
# Worst setup slack from each macro's clock to its read registers (func, slow)
.PHONY: read-paths

read-paths:
	READ_DB=$(FINAL_DB) READ_SPEF=$(SPEF_SLOW) \
	READ_MACROS="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/read_paths.tcl

# Hold at the test inputs
# Worst hold slack from each of scan_in[*], tdi and tms to any endpoint, in
# every sign-off mode at the fast corner, against PORT_HOLD_MIN (ns). A port
# without a hold path in a mode is listed as such, and must have one in shift.
# PORT_HOLD_SLOW=1 adds the slow corner with SPEF_SLOW. The cell Liberty is
# the one in STDCELL_LIB_DIR (checks.mk).
PORT_HOLD_WORK ?= build/reports/port_hold
PORT_HOLD_MIN  ?= 0.050
PORT_HOLD_JOBS ?= 4
PORT_HOLD_SLOW ?=

.PHONY: port-hold

port-hold:
	$(REPORTS_PYTHON) scripts/port_hold.py --db $(FINAL_DB) --spef-fast $(SPEF_FAST) --work $(PORT_HOLD_WORK) \
	  --min $(PORT_HOLD_MIN) --jobs $(PORT_HOLD_JOBS) $(if $(PORT_HOLD_SLOW),--slow --spef-slow $(SPEF_SLOW))

# Agate-BHD own checks, included by the Makefile

# Standard-cell Liberty
# STDCELL_LIB_DIR is the folder of sg13g2_stdcell_<corner>.lib that every
# report, hand-off view and check of the project reads, as a make or an
# environment variable. The default is the platform's copy (revision 0.1.3),
# which the flow and sign-off time against. The kit's copy in libs.ref is
# revision 0.1.4. An empty value also gives the default.
ifeq ($(strip $(STDCELL_LIB_DIR)),)
override STDCELL_LIB_DIR := $(if $(FLOW_HOME),$(FLOW_HOME)/platforms/ihp-sg13g2/lib)
endif
export STDCELL_LIB_DIR

CHECKS_PYTHON ?= $(or $(PYTHON),python3)
CHECKS_WORK   ?= build/checks
CHECKS_DB     := build/flow/orfs/results/ihp-sg13g2/bhd/base

NETLIST ?= $(CHECKS_DB)/1_2_yosys.v
DB      ?= $(CHECKS_DB)/6_final.odb
SPEF    ?=

.PHONY: bist-netlist reset-x idle-power hold-area clock-report antenna-strict own-checks

# MBIST on a netlist: from APB, with a stuck bit in metric bank 2, and from the TAP.
# BIST_INJECT names a fault file that is also active in the runs that must pass.
bist-netlist:
	$(CHECKS_PYTHON) scripts/bist_netlist.py --netlist $(NETLIST) --work $(CHECKS_WORK)/bist \
	  $(if $(BIST_INJECT),--inject $(BIST_INJECT))

# Control outputs and clock-gate enables known after the three resets, RTL and netlist.
# RESET_X_HOLD leaves one reset port at X.
reset-x:
	$(CHECKS_PYTHON) scripts/reset_x.py --netlist $(NETLIST) --work $(CHECKS_WORK)/reset_x \
	  $(if $(RESET_X_HOLD),--hold-x $(RESET_X_HOLD)) $(if $(RESET_X_DESIGN),--design $(RESET_X_DESIGN))

# Standard-cell power in unsearched dwells against full load, at most 15%.
# POWER_DB takes the netlist from a database and its parasitics from placement
# or SPEF. IDLE_POWER_FAULT=open-gates holds every clock gate open in the idle window.
# IDLE_POWER_BENCH is the folder of the bench, by default tb/ (release 1.2: the
# patched copy's tb/, whose ID and IDCODE are those of 1.2).
idle-power:
	$(CHECKS_PYTHON) scripts/idle_power.py --netlist $(NETLIST) --work $(CHECKS_WORK)/power \
	  $(if $(POWER_DB),--db $(POWER_DB)) $(if $(SPEF),--spef $(SPEF)) \
	  $(if $(IDLE_POWER_FAULT),--fault $(IDLE_POWER_FAULT)) $(if $(IDLE_POWER_BENCH),--bench $(IDLE_POWER_BENCH))

# Hold buffers under 8% of standard-cell area, on a database with a built tree
hold-area:
	$(CHECKS_PYTHON) scripts/hold_area.py --db $(DB) --work $(CHECKS_WORK)/hold_area

# Utilization, clock skew and insertion delay at the slow and fast corners
clock-report:
	$(CHECKS_PYTHON) scripts/clock_report.py --db $(DB) --work $(CHECKS_WORK)/clock_report \
	  $(if $(SPEF),--spef $(SPEF))

# Antenna ratios of a GDS with the kit's antenna deck, a diode or driver
# counted only on the layers whose metal joins it (scripts/antenna_strict.py)
GDS ?= $(CHECKS_DB)/6_final.gds
ANTENNA_THREADS ?= 8
antenna-strict:
	$(CHECKS_PYTHON) scripts/antenna_strict.py --gds $(GDS) --def $(basename $(GDS)).def \
	  --work $(CHECKS_WORK)/antenna_strict --threads $(ANTENNA_THREADS)

own-checks: bist-netlist reset-x idle-power hold-area clock-report

# Scan chains
# scan-chains traces the chains of a stitched database (DB). scan-shift
# shifts a pattern through every chain of a stitched netlist (NETLIST), or of
# one written from SCAN_DB, against the chain order from the stitching
# (SCAN_CHAINS, by default scan_chains.txt beside the netlist or database).
.PHONY: scan-chains scan-shift

scan-chains:
	$(CHECKS_PYTHON) scripts/scan_chains.py --db $(DB) --work $(CHECKS_WORK)/scan_chains

scan-shift:
	$(CHECKS_PYTHON) scripts/scan_shift.py $(if $(SCAN_DB),--db $(SCAN_DB),--netlist $(NETLIST)) \
	  $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --work $(CHECKS_WORK)/scan_shift

# Lockup latches
# lockup-proof shows from the netlist, the cell Liberty and the mode
# constraints that every lockup latch reaches only SCD pins, that those flops
# ignore SCD while SCE is 0, and that every mode with the lockup exception
# holds scan_en at 0. lockup-proof-cases runs it on the small netlists,
# Liberty snippets and constraints of tests/cases/lockup, where every case
# but good.v must fail.
.PHONY: lockup-proof lockup-proof-cases

LOCKUP_CASES := tests/cases/lockup
LOCKUP_SLOW  := $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

lockup-proof:
	$(CHECKS_PYTHON) scripts/lockup_proof.py --netlist $(NETLIST) --work $(CHECKS_WORK)/lockup_proof

lockup-proof-cases:
	$(CHECKS_PYTHON) scripts/lockup_proof.py --netlist $(LOCKUP_CASES)/good.v \
	  --mode func=$(LOCKUP_CASES)/func.sdc --mode shift=$(LOCKUP_CASES)/shift.sdc \
	  --work $(CHECKS_WORK)/lockup_cases/good
	! $(CHECKS_PYTHON) scripts/lockup_proof.py --netlist $(LOCKUP_CASES)/latch_to_d.v \
	  --mode func=$(LOCKUP_CASES)/func.sdc --work $(CHECKS_WORK)/lockup_cases/latch_to_d
	! $(CHECKS_PYTHON) scripts/lockup_proof.py --netlist $(LOCKUP_CASES)/sce_inverted.v \
	  --mode func=$(LOCKUP_CASES)/func.sdc --work $(CHECKS_WORK)/lockup_cases/sce_inverted
	! $(CHECKS_PYTHON) scripts/lockup_proof.py --netlist $(LOCKUP_CASES)/good.v \
	  --liberty $(LOCKUP_SLOW) --liberty $(LOCKUP_CASES)/scd_matters.lib \
	  --mode func=$(LOCKUP_CASES)/func.sdc --work $(CHECKS_WORK)/lockup_cases/scd_matters
	! $(CHECKS_PYTHON) scripts/lockup_proof.py --netlist $(LOCKUP_CASES)/good.v \
	  --liberty $(LOCKUP_SLOW) --liberty $(LOCKUP_CASES)/unreadable.lib \
	  --mode func=$(LOCKUP_CASES)/func.sdc --work $(CHECKS_WORK)/lockup_cases/unreadable
	! $(CHECKS_PYTHON) scripts/lockup_proof.py --netlist $(LOCKUP_CASES)/good.v \
	  --mode func=$(LOCKUP_CASES)/scan_en_free.sdc --work $(CHECKS_WORK)/lockup_cases/scan_en_free
	@echo "lockup-proof-cases: good.v passed and every bad case failed"

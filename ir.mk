# Agate-BHD static IR drop in the test modes, included by the Makefile

FINAL_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/bhd/r12
FINAL_DB      ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_CHAINS  ?= $(FINAL_RESULTS)/scan_chains.txt
SPEF_SLOW     ?= build/signoff/bhd-r12/parasitics/slow_1p08V_125C.spef
IR_REPORTS    ?= build/reports/ir

.PHONY: ir-reports

# Static IR per rail in shift, capture and mbist, at 1.25 times each mode's
# power. The activity of every mode comes from the netlist simulations, run
# with their activity dump: the scan shift, capture patterns after it, and
# MBIST. IR_MODES picks modes (shift,capture,mbist); IR_SHIFT_SAIF,
# IR_CAPTURE_SAIF and IR_MBIST_SAIF take activity already cut to its window
# and skip that simulation. Cell power comes from the Liberty in
# STDCELL_LIB_DIR (checks.mk).
ir-reports:
	$(CHECKS_PYTHON) scripts/ir_modes.py --db $(FINAL_DB) --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) \
	  --spef $(SPEF_SLOW) --work $(IR_REPORTS) --simulations $(CHECKS_WORK)/ir \
	  $(if $(IR_MODES),--modes $(IR_MODES)) $(if $(IR_SHIFT_SAIF),--shift-saif $(IR_SHIFT_SAIF)) \
	  $(if $(IR_CAPTURE_SAIF),--capture-saif $(IR_CAPTURE_SAIF)) $(if $(IR_MBIST_SAIF),--mbist-saif $(IR_MBIST_SAIF))

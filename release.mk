# Agate-BHD release 1.2 rules, included by the Makefile

# Release 1.2 is a functional ECO on the final database of release 1.1,
# followed by a small ECO on its routed database. The stage synthesizes
# eco/r12_rtl.patch alone, applied to a copy in R12_STAGE_SRC. The release's
# RTL and testbench add eco/r12_tap_word.patch (the reset of the TAP's request
# word, which flow/eco_tap_word.tcl lays out, and a comment of the TAP) and
# eco/r12_bench.patch, in R12_SRC. rtl/, tb/ and tests/ of the checkout are
# never changed.
R12_SRC     := build/r12/final
R12_STAGING := build/r12/staging
R12_STAGE_SRC := build/r12/src
R12_STAGE_STAGING := build/r12/stage_staging
R12_FLOW    := build/r12/flow
R12_ECO     := build/r12/eco
R12_SYNTH   := $(R12_FLOW)/orfs/results/ihp-sg13g2/bhd/base
BHD_R12     := $(BHD_ORFS)/results/ihp-sg13g2/bhd/r12
R12_PATCHES := eco/r12_rtl.patch eco/r12_tap_word.patch eco/r12_bench.patch
R12_STAGE_RTL = $(addprefix $(R12_STAGE_SRC)/,$(BHD_RTL))
R12_LIBS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: eco-copy eco-stage-copy eco-synth eco-diff eco-function eco-timing-before eco-timing-after

# Patch a copy of the sources
# The copy is rebuilt in a staging folder and synchronized by content, so
# that the flow sees a change only when a patch or a source changes.
# design.json's paths count from the project's root, so the copy's paths
# are given their folder.
eco-copy:
	rm -rf $(R12_STAGING) && mkdir -p $(R12_STAGING) $(R12_SRC)
	cp -r rtl tb tests design.json $(R12_STAGING)/
	for patch in $(R12_PATCHES); do \
	  echo "eco-copy: applying $$patch"; \
	  patch -d $(R12_STAGING) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(BHD_PYTHON) scripts/eco_design.py --design $(R12_STAGING)/design.json --prefix $(R12_SRC)
	rsync -rc --delete $(R12_STAGING)/ $(R12_SRC)/
	@echo "eco-copy: patched sources in $(R12_SRC)"

# The RTL that the functional stage synthesizes, in the folder that it had
# when release 1.2 was first laid out, since the synthesis keeps source paths
eco-stage-copy:
	rm -rf $(R12_STAGE_STAGING) && mkdir -p $(R12_STAGE_STAGING) $(R12_STAGE_SRC)
	cp -r rtl $(R12_STAGE_STAGING)/
	patch -d $(R12_STAGE_STAGING) -p1 --no-backup-if-mismatch < eco/r12_rtl.patch
	rsync -rc --delete $(R12_STAGE_STAGING)/ $(R12_STAGE_SRC)/
	@echo "eco-stage-copy: stage sources in $(R12_STAGE_SRC)"

# Synthesize the stage's RTL with the project's settings
eco-synth: eco-stage-copy
	$(MAKE) --no-print-directory synth BHD_WORK=$(R12_FLOW) BHD_RTL="$(R12_STAGE_RTL)"

# Find the changed logic and write the edit list
# Both syntheses are also taken to Yosys's internal gates, where the
# structure still follows the RTL, to find the endpoints whose logic changed.
# The results are replaced only when their content changes, so that the
# stage reruns only then.
eco-diff: eco-synth synth
	mkdir -p $(R12_ECO)
	ECO_LIB="$(word 1,$(R12_LIBS))" ECO_MACRO_LIBS="$(wordlist 2,4,$(R12_LIBS))" \
	  ECO_RTLIL=$(BHD_RESULTS)/1_1_yosys_canonicalize.rtlil ECO_OUT=$(R12_ECO)/generic_old.v \
	  yosys -q -c flow/eco_generic.tcl
	ECO_LIB="$(word 1,$(R12_LIBS))" ECO_MACRO_LIBS="$(wordlist 2,4,$(R12_LIBS))" \
	  ECO_RTLIL=$(R12_SYNTH)/1_1_yosys_canonicalize.rtlil ECO_OUT=$(R12_ECO)/generic_new.v \
	  yosys -q -c flow/eco_generic.tcl
	mkdir -p $(R12_ECO)/new
	$(BHD_PYTHON) scripts/eco_diff.py --generic-old $(R12_ECO)/generic_old.v --generic-new $(R12_ECO)/generic_new.v \
	  --old $(BHD_RESULTS)/1_2_yosys.v --new $(R12_SYNTH)/1_2_yosys.v --liberty $(R12_LIBS) \
	  --tcl $(R12_ECO)/new/edit.tcl --netlist $(R12_ECO)/new/bhd_r12_synth.v --summary $(R12_ECO)/new/summary.json
	$(BHD_PYTHON) scripts/eco_tap_word_synth.py --netlist $(R12_ECO)/new/bhd_r12_synth.v \
	  --out $(R12_ECO)/new/bhd_r12_final_synth.v
	for file in edit.tcl bhd_r12_synth.v bhd_r12_final_synth.v summary.json; do \
	  cmp -s $(R12_ECO)/new/$$file $(R12_ECO)/$$file || cp $(R12_ECO)/new/$$file $(R12_ECO)/$$file; \
	done

# Time every mode's own constraints at both corners and both Liberty
# revisions, and fail on any negative endpoint. STDCELL_LIB_DIR picks the
# revision (checks.mk exports the platform's 0.1.3 by default), and the
# summary must name the revision that the pass is for.
ECO_TIMING = for revision in 0.1.3 0.1.4; do \
	  echo "eco timing $(1): Liberty $$revision"; \
	  STDCELL_LIB_DIR=$$( [ $$revision = 0.1.4 ] && echo $(BHD_KIT_LIB_DIR) || echo $(STDCELL_LIB_DIR) ) \
	  $(REPORTS_PYTHON) scripts/timing_modes.py --db $(2)/6_final.odb --spef-slow $(2)/eco_out_slow.spef \
	    --spef-fast $(2)/eco_out_fast.spef --work build/reports/eco12_$(1)/$$revision --jobs 8 --fail-negative \
	    || exit 1; \
	  grep -q "(revision $$revision)" build/reports/eco12_$(1)/$$revision/summary.txt \
	    || { echo "eco timing $(1): the summary does not name Liberty $$revision"; exit 1; }; \
	done

eco-timing-before: eco-liberty
	$(call ECO_TIMING,before,$(BHD_R11))

eco-timing-after:
	$(call ECO_TIMING,after,$(BHD_R12))

# Release 1.2: the logic ECO on the release 1.1 database, then the request
# word's reset and the macro diodes on its routed database, finished as the
# flow variant r12
eco-function: eco-liberty eco-diff eco-timing-before eco-copy
	$(MAKE) --no-print-directory $(BHD_R12)/6_final.gds
	$(MAKE) --no-print-directory eco-timing-after

# The stage runs its staged copy, because OpenROAD reads a script one
# command at a time, and an edit during a run then breaks the run.
$(BHD_R12)/5_route_function.odb: $(BHD_R11)/6_final.gds $(BHD_ORFS)/inputs/eco_function.stamp $(R12_ECO)/edit.tcl
	mkdir -p $(BHD_R12)
	$(ORFS) FLOW_VARIANT=r12 run RUN_SCRIPT=$(BHD_ORFS)/inputs/flow/eco_function.tcl RUN_LOG_NAME_STEM=eco_function \
	  BHD_RELEASE_DB=$(BHD_R11)/6_final.odb BHD_ECO_DB=$(BHD_R12)/5_route_function.odb BHD_KIT_LIB_DIR=$(BHD_KIT_LIB_DIR) \
	  BHD_ECO_EDITS=$(CURDIR)/$(R12_ECO)/edit.tcl BHD_CHAIN_ORDER=$(BHD_R12)/scan_chains.txt

$(BHD_R12)/5_route_tap_word.odb: $(BHD_R12)/5_route_function.odb $(BHD_ORFS)/inputs/eco_tap_word.stamp
	$(ORFS) FLOW_VARIANT=r12 run RUN_SCRIPT=$(BHD_ORFS)/inputs/flow/eco_tap_word.tcl RUN_LOG_NAME_STEM=eco_tap_word \
	  BHD_FUNCTION_DB=$(BHD_R12)/5_route_function.odb BHD_ECO_DB=$(BHD_R12)/5_route_tap_word.odb \
	  BHD_KIT_LIB_DIR=$(BHD_KIT_LIB_DIR)

# Diodes beside every macro input and every cell input on a macro's nets,
# then the drivers that they leave over a slew or capacitance limit
$(BHD_R12)/5_route_diodes.odb: $(BHD_R12)/5_route_tap_word.odb $(BHD_ORFS)/inputs/eco_antenna.stamp
	$(ORFS) FLOW_VARIANT=r12 run RUN_SCRIPT=$(BHD_ORFS)/inputs/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=eco_antenna \
	  BHD_TAP_WORD_DB=$(BHD_R12)/5_route_tap_word.odb BHD_ECO_DB=$(BHD_R12)/5_route_diodes.odb \
	  BHD_KIT_LIB_DIR=$(BHD_KIT_LIB_DIR)

$(BHD_R12)/6_final.gds: $(BHD_R12)/5_route_diodes.odb $(BHD_ORFS)/inputs/eco_antenna_close.stamp
	$(ORFS) FLOW_VARIANT=r12 run RUN_SCRIPT=$(BHD_ORFS)/inputs/flow/eco_antenna_close.tcl RUN_LOG_NAME_STEM=eco_antenna_close \
	  BHD_DIODES_DB=$(BHD_R12)/5_route_diodes.odb BHD_ECO_DB=$(BHD_R12)/5_route.odb \
	  BHD_KIT_LIB_DIR=$(BHD_KIT_LIB_DIR)
	cp $(BHD_R11)/6_final.sdc $(BHD_R12)/5_route.sdc
	$(ORFS) FLOW_VARIANT=r12 do-finish
	$(ORFS) FLOW_VARIANT=r12 do-gds

# Counter saturation and the clearing cycle, on the patched register unit
# alone, because no bench run can send 65,536 reports
.PHONY: regs-count
regs-count: eco-copy
	iverilog -g2012 -o build/r12/regs_tb.vvp $(R12_SRC)/tb/bhd_regs_tb.sv $(R12_SRC)/rtl/bhd_regs.sv
	vvp -n build/r12/regs_tb.vvp > build/r12/regs_tb.log 2>&1 || { tail -20 build/r12/regs_tb.log; exit 1; }
	tail -3 build/r12/regs_tb.log
	grep -q "^BENCH PASS" build/r12/regs_tb.log && ! grep -q "BENCH FAIL\|ERROR" build/r12/regs_tb.log

# Agate-BHD hand-off views, included by the Makefile

FINAL_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/bhd/r12
FINAL_DB      ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs

HANDOFF_MODES       := func shift capture mbist tap
HANDOFF_MODEL_MODES := func shift
HANDOFF_CORNERS     := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MACROS      := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Kit views
# Cell timing comes from STDCELL_LIB_DIR (checks.mk), by default the
# platform's Liberty, which the flow and sign-off time against.
HANDOFF_KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_TECH_LEF  ?= $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_CELL_LEF  ?= $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
HANDOFF_FLOW_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Corners
# The platform has one extraction deck, at nominal. Capacitance is scaled to
# each corner, about as far as the kit's own maximum and minimum decks lie
# from their nominal one.
HANDOFF_MACRO_CORNER_slow_1p08V_125C := slow_1p08V_125C
HANDOFF_MACRO_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
HANDOFF_CAP_FACTOR_slow_1p08V_125C   := 1.12
HANDOFF_CAP_FACTOR_fast_1p32V_m40C   := 0.88
handoff_libs = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(macro)_$(HANDOFF_MACRO_CORNER_$(1)).lib)

# Mode and corner of a timing model, from its stem (func_slow_1p08V_125C)
handoff_mode   = $(firstword $(subst _, ,$*))
handoff_corner = $(patsubst $(handoff_mode)_%,%,$*)

HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bhd_$(corner).spef)
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/bhd_$(mode).sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bhd_$(mode)_$(corner).lib))
HANDOFF_VIEWS  := $(HANDOFF_DIR)/bhd.gds $(HANDOFF_DIR)/bhd.def $(HANDOFF_DIR)/bhd.v $(HANDOFF_DIR)/bhd.lef \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_MODELS)

OPENROAD_RUN = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Record the cell Liberty folder, rewritten only when STDCELL_LIB_DIR names
# another one. The views that read cell timing depend on it, so they are made
# again after a change of revision instead of being kept from the old one.
HANDOFF_CELL_STAMP := $(HANDOFF_WORK)/stdcell_lib_dir.txt

# Run a tool session into its log, and show the log's end if it fails
handoff_session = mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR) && \
  { $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }; }

.PHONY: handoff handoff-views handoff-readback handoff-cell-folder

handoff-cell-folder:

$(HANDOFF_CELL_STAMP): handoff-cell-folder
	@for corner in $(HANDOFF_CORNERS); do test -f $(STDCELL_LIB_DIR)/sg13g2_stdcell_$$corner.lib || \
	  { echo "handoff: STDCELL_LIB_DIR=$(STDCELL_LIB_DIR) holds no sg13g2_stdcell_$$corner.lib"; exit 1; }; done
	mkdir -p $(@D)
	echo '$(STDCELL_LIB_DIR)' | cmp -s - $@ || echo '$(STDCELL_LIB_DIR)' > $@

# The Makefile sets the final paths after this file is read, so they are
# passed down to a second make that sees them in its prerequisites too.
# The views of release 1.2 come at both standard-cell revisions: HANDOFF_DIR
# with the kit's Liberty 0.1.4, which the chip is timed with, and
# HANDOFF_DIR_LIB013 with the platform's 0.1.3. handoff-1.1 and handoff-1.0
# build the views of those releases as they were handed off.
HANDOFF_LIB_DIR    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
HANDOFF_LIB013_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_DIR_LIB013 ?= build/handoff_lib013
RESULTS_ROOT       := build/flow/orfs/results/ihp-sg13g2/bhd

.PHONY: handoff-release handoff-1.1 handoff-1.0

handoff-release:
	$(MAKE) --no-print-directory handoff-views STDCELL_LIB_DIR=$(HANDOFF_LIB_DIR) \
	  FINAL_RESULTS=$(FINAL_RESULTS) FINAL_DB=$(FINAL_DB) FINAL_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory handoff-readback STDCELL_LIB_DIR=$(HANDOFF_LIB_DIR)

handoff:
	$(MAKE) --no-print-directory handoff-release
	$(MAKE) --no-print-directory handoff-release HANDOFF_DIR=$(HANDOFF_DIR_LIB013) \
	  HANDOFF_WORK=$(HANDOFF_WORK)_lib013 HANDOFF_LIB_DIR=$(HANDOFF_LIB013_DIR)

handoff-1.1:
	$(MAKE) --no-print-directory handoff-release FINAL_RESULTS=$(RESULTS_ROOT)/r11 HANDOFF_DIR=build/handoff-1.1 \
	  HANDOFF_WORK=build/handoff_work-1.1 HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR)

handoff-1.0:
	$(MAKE) --no-print-directory handoff-release FINAL_RESULTS=$(RESULTS_ROOT)/eco HANDOFF_DIR=build/handoff-1.0 \
	  HANDOFF_WORK=build/handoff_work-1.0 HANDOFF_LIB_DIR=$(HANDOFF_LIB013_DIR)

handoff-views: $(HANDOFF_VIEWS)

# Read back every view in HANDOFF_DIR with the tool that would use it, as
# they stand. The DEF names the via rules of the flow's technology LEF, so it
# is read with that one, and the abstract with the kit's.
handoff-readback:
	$(HANDOFF_PYTHON) scripts/handoff/readback.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/readback \
	  --tech-lef $(HANDOFF_TECH_LEF) --cell-lef $(HANDOFF_CELL_LEF) \
	  --flow-tech-lef $(HANDOFF_FLOW_LEFS)/sg13g2_tech.lef --flow-cell-lef $(HANDOFF_FLOW_LEFS)/sg13g2_stdcell.lef \
	  --macro-lefs "$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_KIT)/sg13g2_sram/lef/$(macro).lef)" \
	  --slow-libs "$(call handoff_libs,slow_1p08V_125C)" --fast-libs "$(call handoff_libs,fast_1p32V_m40C)" \
	  --threads $(HANDOFF_THREADS)

# Layout and netlist as built
$(HANDOFF_DIR)/bhd.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/bhd.v: $(FINAL_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract and DEF
# write_abstract_lef covers each used layer whole, its own pins included, so
# the obstructions are drawn again over the outline with the pins cut out.
$(HANDOFF_DIR)/bhd.lef $(HANDOFF_DIR)/bhd.def &: $(FINAL_DB) scripts/handoff/abstract.tcl scripts/handoff/abstract_obstructions.py
	$(call handoff_session,abstract,HANDOFF_DB=$(FINAL_DB) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/bhd_raw.lef \
	  HANDOFF_DEF=$(HANDOFF_DIR)/bhd.def $(OPENROAD_RUN) scripts/handoff/abstract.tcl)
	$(HANDOFF_PYTHON) scripts/handoff/abstract_obstructions.py --lef $(HANDOFF_WORK)/bhd_raw.lef \
	  --tech-lef $(HANDOFF_TECH_LEF) --layers "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" --out $(HANDOFF_DIR)/bhd.lef

# Parasitics, one corner a session
# The final netlist has no antenna diodes, so each diode pin in the extracted
# net becomes an internal node carrying the diode's input capacitance.
$(HANDOFF_DIR)/bhd_%.spef: $(FINAL_DB) $(FINAL_NETLIST) scripts/handoff/extract.tcl scripts/handoff/spef_diodes.py \
  $(HANDOFF_CELL_STAMP)
	$(call handoff_session,extract_$*,HANDOFF_DB=$(FINAL_DB) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_CAP_FACTOR=$(HANDOFF_CAP_FACTOR_$*) HANDOFF_SPEF=$(HANDOFF_WORK)/bhd_$*_raw.spef \
	  $(OPENROAD_RUN) scripts/handoff/extract.tcl)
	$(HANDOFF_PYTHON) scripts/handoff/spef_diodes.py --spef $(HANDOFF_WORK)/bhd_$*_raw.spef \
	  --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_$*.lib --out $@

# Stand-alone constraints, one mode a session, with both corners loaded
$(HANDOFF_DIR)/bhd_%.sdc: $(FINAL_DB) $(HANDOFF_SPEFS) constraints/bhd_%.sdc constraints/bhd_clocks.sdc \
  constraints/bhd_ports.sdc scripts/handoff/constraints.tcl $(HANDOFF_CELL_STAMP)
	$(call handoff_session,constraints_$*,HANDOFF_DB=$(FINAL_DB) HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  HANDOFF_SLOW_LIBS="$(call handoff_libs,slow_1p08V_125C)" HANDOFF_FAST_LIBS="$(call handoff_libs,fast_1p32V_m40C)" \
	  HANDOFF_SLOW_SPEF=$(HANDOFF_DIR)/bhd_slow_1p08V_125C.spef HANDOFF_FAST_SPEF=$(HANDOFF_DIR)/bhd_fast_1p32V_m40C.spef \
	  $(OPENROAD_RUN) scripts/handoff/constraints.tcl)

# Constraints for the timing models have no driving cells, because the
# model's arcs start at the pins and the top counts its own drivers.
$(HANDOFF_WORK)/bhd_%_model.sdc: $(HANDOFF_DIR)/bhd_%.sdc
	grep -v '^set_driving_cell' $< > $@

# Timing models, one mode and one corner a session. With several corners
# loaded, the fast model would get the slow clock-to-output. The model's
# comment names the cell Liberty and its revision.
$(HANDOFF_MODELS): $(HANDOFF_DIR)/bhd_%.lib: $(FINAL_DB) $(HANDOFF_SPEFS) \
  $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_WORK)/bhd_$(mode)_model.sdc) scripts/handoff/timing_model.tcl \
  $(HANDOFF_CELL_STAMP)
	$(call handoff_session,model_$*,HANDOFF_DB=$(FINAL_DB) HANDOFF_LIBS="$(call handoff_libs,$(handoff_corner))" \
	  HANDOFF_CELL_LIB=$(STDCELL_LIB_DIR)/sg13g2_stdcell_$(handoff_corner).lib \
	  HANDOFF_SDC=$(HANDOFF_WORK)/bhd_$(handoff_mode)_model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/bhd_$(handoff_corner).spef \
	  HANDOFF_LIBRARY=bhd_$* HANDOFF_LIB=$@ $(OPENROAD_RUN) scripts/handoff/timing_model.tcl)

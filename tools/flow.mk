# Tools of the flow and their command lines. The rest of the Makefile names only the steps.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
STA ?= sta

# Every run is held to THREADS threads on the cores CPUS
THREADS ?= 8
CPUS ?= 7-14
PIN = taskset -c $(CPUS)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis: $(call synthesize,TOP,FILES,SDC,OUT,MACROS,KEPT MODULES,KEPT NETS)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_MACROS="$(5)" \
  SYNTH_KEEP="$(6)" SYNTH_KEEP_NETS="$(7)" SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PIN) $(GATESYN) tools/synth.tcl > $(4)/1_synth.log 2>&1

# A layout stage: $(call layout_stage,BLOCK,SCRIPT,LOG)
layout_stage = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  $(PIN) $(LAYPNR) -threads $(THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }; tools/check_log.sh $(3)

# A timing view in the open timer: $(call timing_view,BLOCK,SCRIPT,LOG)
timing_view = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $(PIN) $(STA) -no_splash -threads $(THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }; grep -q '^view: ' $(3) || { tail -n 30 $(3); exit 1; }

# A script in the open timer: $(call open_timer,BLOCK,SCRIPT,LOG). The kit's SIMPLE libraries warn of
# timing groups on output pins, which do no harm. Any other warning fails.
open_timer = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $(PIN) $(STA) -no_splash -threads $(THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }; ! grep -E '^(Warning|Error)' $(3) | grep -v 'timing group from output port\.$$' \
  || { echo "$(3): warnings above"; exit 1; }

# A picture of a layout from its DEF: $(call layout_picture,BLOCK,DEF,PNG)
layout_picture = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) LAYOUT_DEF=$(2) LAYOUT_IMAGE=$(3) THREADS=$(THREADS) \
  QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -threads $(THREADS) -exit scripts/layout_picture.tcl \
  > $(BUILD)/$(1)/picture.log 2>&1

# GDS of a routed DEF in KLayout, with the platform's layer map, the cells' layouts and those of
# hardened blocks merged in: $(call stream_gds,TOP,DEF,GDS,MACROS,BLOCK LEFS,BLOCK GDS FILES). The kit
# has no layout of its fakeram SRAMs, so they stay empty cells.
PYTHON_EXE ?= python3
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream_gds = STREAM_LEFS="$(STREAM_LEFS) $(foreach macro,$(4),$(PLATFORM_DIR)/lef/$(macro).lef) $(5)" \
  STREAM_GDS="$(STREAM_GDS)" STREAM_BLOCKS="$(6)" STREAM_ALLOW_EMPTY='fakeram.*' \
  $(PIN) $(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(2) $(1) $(3) > $(3:.gds=.stream.log) 2>&1 \
  || { tail -n 30 $(3:.gds=.stream.log); rm -f $(3); exit 1; }; tail -n 1 $(3:.gds=.stream.log)

# Equivalence of a layout's netlist with the RTL: $(call equivalence,BLOCK,TOP,DATABASE,STAGES,FILES,MACROS,CLOCKS)
equivalence = BUILD_DIR=$(BUILD)/$(1) EQUIVALENCE_MACROS="$(6)" EQUIVALENCE_REMOVE_PORTS=scan_out EQUIVALENCE_CLOCKS="$(7)" \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(PIN) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# Sign-off, early form: $(call signoff_early,NAME,LAYOUT)
signoff_early = $(PIN) $(SIGNOFF) run signoff/$(1).toml --early $(2)

# The tools that the flow needs, and their versions
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD) $(SIGNOFF) poppy; do \
	  command -v $$tool > /dev/null || { echo "$$tool: not found"; exit 1; }; \
	done
	@$(GATESYN) --version | head -n 1
	@$(LAYPNR) --version | head -n 1
	@$(EQCHECK) --version | head -n 1

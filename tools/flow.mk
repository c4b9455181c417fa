# Tools of the flow and their command lines. The rest of the Makefile names only the steps.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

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

# A picture of a layout from its DEF: $(call layout_picture,BLOCK,DEF,PNG)
layout_picture = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) LAYOUT_DEF=$(2) LAYOUT_IMAGE=$(3) THREADS=$(THREADS) \
  QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -threads $(THREADS) -exit scripts/layout_picture.tcl \
  > $(BUILD)/$(1)/picture.log 2>&1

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

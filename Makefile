# ARAD-CQ build: synthesis, layout and checks of the partition cq_partition and the top arad_cq

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/flow.mk
.DEFAULT_GOAL := help

BUILD := build
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: help
help:
	@echo "partition: synth-partition floorplan-partition global-place-partition place-partition clock-partition"
	@echo "           route-partition finish-partition gds-partition rules-partition eco-partition views-partition"
	@echo "           picture-partition"
	@echo "top:       synth-top floorplan-top global-place-top place-top clock-top route-top finish-top gds-top"
	@echo "           rules-top check-floorplan-top picture-top"
	@echo "CI:        check-tools ci-flow ci-equivalence check-floorplan ci-early-partition ci-early-top"
	@echo "hand-off:  handoff (views of both levels in build/handoff, each read back) views-top"
	@echo "           handoff-corners (hand-off SDC against the project's at TT and FF, and in the open timer)"
	@echo "sign-off:  signoff (every level from a clean build to GDS, the sign-off runs and the project's checks)"
	@echo "           record (both levels' sign-off runs, writing their figures to runs/signoff.csv)"


# ---------------------------------------------------------------------------------------------
# Partition layout flow
# ---------------------------------------------------------------------------------------------

PARTITION := $(BUILD)/cq_partition
PARTITION_RTL := $(call design_files,designs/cq_partition.json)
PARTITION_SDC := constraints/cq_partition.func.sdc
PARTITION_MACROS := fakeram_256x128 fakeram7_64x256
PARTITION_KEEP := cq_dot_array
PARTITION_KEEP_NETS := u_centroid_store.pair_data*
FLOW_LIB := flow/lib/kit.tcl flow/lib/rules.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/report.tcl flow/lib/sram_clock.tcl \
  flow/lib/spares.tcl
PARTITION_SETUP := flow/cq_partition/setup.tcl $(FLOW_LIB)

.PHONY: synth-partition floorplan-partition global-place-partition place-partition clock-partition route-partition
.PHONY: finish-partition gds-partition picture-partition views-partition rules-partition eco-partition
.PHONY: global-route-partition

synth-partition: $(PARTITION)/1_synth.v
floorplan-partition: $(PARTITION)/2_floorplan.odb
global-place-partition: $(PARTITION)/3_global_place.odb
place-partition: $(PARTITION)/3_place.odb
clock-partition: $(PARTITION)/4_clock.odb
route-partition: $(PARTITION)/5_route.odb
finish-partition: $(PARTITION)/6_final.odb
gds-partition: $(PARTITION)/6_final.gds
rules-partition: $(PARTITION)/5_eco.rules.log $(PARTITION)/6_final.rules.log
picture-partition: runs/cq_partition_final.png
views-partition: $(PARTITION)/views/cq_partition.lef

# The settings of synthesis stand in a file that changes only with them, so that other edits of
# this file rebuild nothing
$(PARTITION)/1_synth.settings: FORCE
	mkdir -p $(PARTITION)
	echo "$(PARTITION_MACROS) / $(PARTITION_KEEP) / $(PARTITION_KEEP_NETS)" | cmp -s - $@ \
	  || echo "$(PARTITION_MACROS) / $(PARTITION_KEEP) / $(PARTITION_KEEP_NETS)" > $@

$(PARTITION)/1_synth.v: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl $(PARTITION)/1_synth.settings
	$(call synthesize,cq_partition,$(PARTITION_RTL),$(PARTITION_SDC),$(PARTITION),$(PARTITION_MACROS),$(PARTITION_KEEP),$(PARTITION_KEEP_NETS))
	grep -E '^(cells|registers|area|worst slack)' $(PARTITION)/1_synth.log

$(PARTITION)/2_floorplan.odb: $(PARTITION)/1_synth.v flow/lib/floorplan.tcl flow/cq_partition/floorplan.tcl $(PARTITION_SETUP)
	$(call layout_stage,cq_partition,flow/lib/floorplan.tcl,$(PARTITION)/2_floorplan.log)

$(PARTITION)/3_global_place.odb: $(PARTITION)/2_floorplan.odb flow/lib/global_place.tcl $(PARTITION_SETUP)
	$(call layout_stage,cq_partition,flow/lib/global_place.tcl,$(PARTITION)/3_global_place.log)

$(PARTITION)/3_place.odb: $(PARTITION)/3_global_place.odb flow/lib/detail_place.tcl $(PARTITION_SETUP)
	$(call layout_stage,cq_partition,flow/lib/detail_place.tcl,$(PARTITION)/3_place.log)

$(PARTITION)/4_clock.odb: $(PARTITION)/3_place.odb flow/lib/clock.tcl flow/cq_partition/clock.tcl $(PARTITION_SETUP)
	$(call layout_stage,cq_partition,flow/lib/clock.tcl,$(PARTITION)/4_clock.log)

$(PARTITION)/5_route.odb: $(PARTITION)/4_clock.odb flow/lib/route.tcl $(PARTITION_SETUP)
	$(call layout_stage,cq_partition,flow/lib/route.tcl,$(PARTITION)/5_route.log)

# Global route alone on the clock stage's database, for its congestion and timing, with no database out
global-route-partition: $(PARTITION)/4_global_route.log
$(PARTITION)/4_global_route.log: $(PARTITION)/4_clock.odb flow/lib/global_route.tcl $(PARTITION_SETUP)
	$(call layout_stage,cq_partition,flow/lib/global_route.tcl,$@.tmp)
	grep -E '^(global route|worst slack|tns|Design area)|GRT-0096|Total' $@.tmp
	mv $@.tmp $@

# ECO on the routed database: trunks that the rule check finds off their layers, bare ports and the
# partition's own edits. The check's log is kept whatever its verdict, since the ECO reads it.
$(PARTITION)/5_route.findings.log: $(PARTITION)/5_route.odb scripts/check_rules.tcl flow/lib/rules.tcl
	-CHECK_DB=$< $(call layout_stage,cq_partition,scripts/check_rules.tcl,$@)

$(PARTITION)/5_eco.odb: $(PARTITION)/5_route.odb $(PARTITION)/5_route.findings.log flow/lib/eco.tcl flow/cq_partition/eco.tcl $(PARTITION_SETUP)
	ECO_RULE_LOG=$(PARTITION)/5_route.findings.log $(call layout_stage,cq_partition,flow/lib/eco.tcl,$(PARTITION)/5_eco.log)
	grep -E '^(eco|timing|cells)' $(PARTITION)/5_eco.log

$(PARTITION)/6_final.odb: $(PARTITION)/5_eco.odb flow/lib/finish.tcl $(PARTITION_SETUP)
	$(call layout_stage,cq_partition,flow/lib/finish.tcl,$(PARTITION)/6_final.log)
	grep -E '^(timing|cells|SRAM clocks)' $(PARTITION)/6_final.log

$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb scripts/stream_gds.py
	$(call stream_gds,cq_partition,$(PARTITION)/6_final.def,$@,$(PARTITION_MACROS),,)

# Rule check of a routed database: $(BLOCK)/STAGE.rules.log from $(BLOCK)/STAGE.odb
$(PARTITION)/%.rules.log: $(PARTITION)/%.odb scripts/check_rules.tcl flow/lib/rules.tcl
	CHECK_DB=$< $(call layout_stage,cq_partition,scripts/check_rules.tcl,$@.tmp)
	grep -E '^(padding|m7|clock|rule check)' $@.tmp
	mv $@.tmp $@

# An ECO round on the routed partition, from the ECO's own edits in flow/cq_partition/eco.tcl
eco-partition: $(PARTITION)/5_eco.odb

# Views for the top from the finished partition: the abstract from the router, and one timing view
# per corner, each in sessions of its own and timed without the driving cells. The model writer gives
# the arcs, the router's timer their derated figures over clock slew, data slew and load, and
# flow/lib/bound_view.py the view. The level above derates the view's delay arcs by VIEW_DERATES
# (early, late), as the SDC does, and every arc carries VIEW_MARGIN ps against the block's own timing.
# The partition also gets a budget view per corner, each arc moved by its port's slack under the
# partition's budgets and VIEW_BUDGET_MARGIN ps inside them, which the top's layout stages read so
# that the top keeps to the budgets. The margin covers what the top's clock pin moves inside the
# partition against the partition's own session.
VIEW_DERATES := 0.95 1.05
VIEW_MARGIN := 1
VIEW_BUDGET_MARGIN := 10
VIEW_SCRIPTS := flow/lib/timing_view.tcl flow/lib/view_arcs.tcl flow/lib/view_budget.tcl flow/lib/bound_view.py

# A timing view of one corner: $(call corner_view,BLOCK,CORNER,MACROS,BLOCK VIEWS,MODEL SCRIPT[,BUDGET SDC])
corner_view = VIEW_CORNER=$(2) VIEW_MACROS="$(3)" VIEW_BLOCK_LIBS="$(4)" \
    $(call timing_view,$(1),$(5),$(BUILD)/$(1)/views/$(2).log) && \
  VIEW_CORNER=$(2) VIEW_MACROS="$(3)" VIEW_BLOCK_LIBS="$(4)" \
    $(call layout_stage,$(1),flow/lib/view_arcs.tcl,$(BUILD)/$(1)/views/$(2).arcs.log) && \
  $(if $(6),VIEW_CORNER=$(2) VIEW_MACROS="$(3)" VIEW_BUDGET_SDC=$(6) \
    $(call layout_stage,$(1),flow/lib/view_budget.tcl,$(BUILD)/$(1)/views/$(2).budget.log) &&) \
  $(PIN) $(PYTHON_EXE) flow/lib/bound_view.py $(BUILD)/$(1)/views/$(1)_$(2).model.lib $(BUILD)/$(1)/views/$(1)_$(2).arcs \
    $(BUILD)/$(1)/views/$(1)_$(2).lib $(VIEW_DERATES) $(VIEW_MARGIN) \
    $(if $(6),$(BUILD)/$(1)/views/$(1)_$(2).budget $(BUILD)/$(1)/views/$(1)_$(2)_budget.lib $(VIEW_BUDGET_MARGIN)) \
    > $(BUILD)/$(1)/views/$(2).bound.log 2>&1 || { cat $(BUILD)/$(1)/views/$(2).bound.log; exit 1; }; \
  cat $(BUILD)/$(1)/views/$(2).bound.log

$(PARTITION)/views/cq_partition.lef: $(PARTITION)/6_final.odb flow/lib/views.tcl $(VIEW_SCRIPTS) $(PARTITION_SDC)
	mkdir -p $(PARTITION)/views
	grep -v set_driving_cell $(PARTITION_SDC) > $(PARTITION)/views/cq_partition.sdc
	VIEW_CORNER=ss $(call layout_stage,cq_partition,flow/lib/views.tcl,$(PARTITION)/views/abstract.log)
	for corner in ff tt ss; do \
	  $(call corner_view,cq_partition,$${corner},$(PARTITION_MACROS),,flow/lib/timing_view.tcl,$(PARTITION_SDC)) || exit 1; \
	done

.PHONY: FORCE
FORCE:

runs/cq_partition_final.png: $(PARTITION)/6_final.odb scripts/layout_picture.tcl
	$(call layout_picture,cq_partition,$(PARTITION)/6_final.def,$@)


# ---------------------------------------------------------------------------------------------
# Top layout flow
# ---------------------------------------------------------------------------------------------

TOP := $(BUILD)/arad_cq
TOP_RTL := $(call design_files,design.json)
TOP_SDC := constraints/arad_cq.func.sdc
TOP_MACROS := fakeram_256x128 fakeram7_2048x39
PARTITION_VIEWS := $(PARTITION)/views
TOP_BLOCKS := cq_partition $(PARTITION_VIEWS)/cq_partition_ss.lib $(PARTITION_VIEWS)/cq_partition.lef
TOP_SETUP := flow/arad_cq/setup.tcl $(FLOW_LIB)
export PARTITION_VIEWS

.PHONY: synth-top floorplan-top global-place-top place-top clock-top route-top finish-top gds-top rules-top
.PHONY: check-floorplan-top picture-top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
global-place-top: $(TOP)/3_global_place.odb
place-top: $(TOP)/3_place.odb
clock-top: $(TOP)/4_clock.odb
route-top: $(TOP)/5_route.odb
finish-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
rules-top: $(TOP)/5_eco.rules.log $(TOP)/6_final.rules.log
check-floorplan-top: $(TOP)/check_floorplan.log
picture-top: runs/arad_cq_final.png

# Cells per unit of the top: a second synthesis that keeps each unit's hierarchy, for counting only
# (the layout takes the flat netlist above). scripts/unit_table.py turns its report into the table of the
# plan's budgets.
TOP_UNITS := cq_ingress cq_write_bus cq_sequencer cq_merge cq_scheduler cq_probe_queue cq_marker \
  cq_mask_flags cq_walker cq_descriptor_buffer cq_register_port cq_registers
UNITS := $(BUILD)/arad_cq_units

.PHONY: units-top
units-top: $(UNITS)/unit_table.txt

$(UNITS)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(PARTITION_VIEWS)/cq_partition.lef
	mkdir -p $(UNITS)
	SYNTH_BLOCKS="$(TOP_BLOCKS)" $(call synthesize,arad_cq,$(TOP_RTL),$(TOP_SDC),$(UNITS),$(TOP_MACROS),$(TOP_UNITS))
	grep -E '^(cells|registers|area|worst slack)' $(UNITS)/1_synth.log

$(UNITS)/unit_table.txt: $(UNITS)/1_synth.v scripts/unit_table.py
	python3 scripts/unit_table.py $(UNITS)/1_synth.cells.txt > $@.tmp
	mv $@.tmp $@
	cat $@

$(TOP)/1_synth.settings: FORCE
	mkdir -p $(TOP)
	echo "$(TOP_MACROS) / $(TOP_BLOCKS)" | cmp -s - $@ || echo "$(TOP_MACROS) / $(TOP_BLOCKS)" > $@

$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(PARTITION_VIEWS)/cq_partition.lef $(TOP)/1_synth.settings
	SYNTH_BLOCKS="$(TOP_BLOCKS)" $(call synthesize,arad_cq,$(TOP_RTL),$(TOP_SDC),$(TOP),$(TOP_MACROS),)
	grep -E '^(cells|registers|area|worst slack)' $(TOP)/1_synth.log

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/lib/floorplan.tcl flow/arad_cq/floorplan.tcl $(TOP_SETUP)
	$(call layout_stage,arad_cq,flow/lib/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_global_place.odb: $(TOP)/2_floorplan.odb flow/lib/global_place.tcl $(TOP_SETUP)
	$(call layout_stage,arad_cq,flow/lib/global_place.tcl,$(TOP)/3_global_place.log)

$(TOP)/3_place.odb: $(TOP)/3_global_place.odb flow/lib/detail_place.tcl $(TOP_SETUP)
	$(call layout_stage,arad_cq,flow/lib/detail_place.tcl,$(TOP)/3_place.log)

$(TOP)/4_clock.odb: $(TOP)/3_place.odb flow/lib/clock.tcl flow/arad_cq/clock.tcl $(TOP_SETUP)
	$(call layout_stage,arad_cq,flow/lib/clock.tcl,$(TOP)/4_clock.log)

$(TOP)/5_route.odb: $(TOP)/4_clock.odb flow/lib/route.tcl $(TOP_SETUP)
	$(call layout_stage,arad_cq,flow/lib/route.tcl,$(TOP)/5_route.log)

$(TOP)/5_route.findings.log: $(TOP)/5_route.odb scripts/check_rules.tcl flow/lib/rules.tcl
	-CHECK_DB=$< $(call layout_stage,arad_cq,scripts/check_rules.tcl,$@)

$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP)/5_route.findings.log flow/lib/eco.tcl flow/arad_cq/eco.tcl $(TOP_SETUP)
	ECO_RULE_LOG=$(TOP)/5_route.findings.log $(call layout_stage,arad_cq,flow/lib/eco.tcl,$(TOP)/5_eco.log)
	grep -E '^(eco|timing|cells)' $(TOP)/5_eco.log

$(TOP)/6_final.odb: $(TOP)/5_eco.odb flow/lib/finish.tcl $(TOP_SETUP)
	$(call layout_stage,arad_cq,flow/lib/finish.tcl,$(TOP)/6_final.log)
	grep -E '^(timing|cells|SRAM clocks)' $(TOP)/6_final.log

# The partition's GDS goes in as a block, with its own vias
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PARTITION)/6_final.gds scripts/stream_gds.py
	$(call stream_gds,arad_cq,$(TOP)/6_final.def,$@,$(TOP_MACROS),$(PARTITION_VIEWS)/cq_partition.lef,$(PARTITION)/6_final.gds)

$(TOP)/%.rules.log: $(TOP)/%.odb scripts/check_rules.tcl flow/lib/rules.tcl
	CHECK_DB=$< $(call layout_stage,arad_cq,scripts/check_rules.tcl,$@.tmp)
	grep -E '^(padding|m7|clock|rule check)' $@.tmp
	mv $@.tmp $@

$(TOP)/check_floorplan.log: $(TOP)/3_global_place.odb scripts/check_floorplan.tcl
	CHECK_DB=$(TOP)/3_global_place.odb $(call layout_stage,arad_cq,scripts/check_floorplan.tcl,$@.tmp)
	grep -E '^(outline|channel|utilization|spares|scan|floorplan check)' $@.tmp
	mv $@.tmp $@

runs/arad_cq_final.png: $(TOP)/6_final.odb scripts/layout_picture.tcl
	$(call layout_picture,arad_cq,$(TOP)/6_final.def,$@)


# ---------------------------------------------------------------------------------------------
# Layout checks run by CI
# ---------------------------------------------------------------------------------------------

.PHONY: check-tools ci-flow ci-equivalence check-floorplan ci-early-partition ci-early-top

ci-flow: $(PARTITION)/3_global_place.odb

ci-equivalence: $(PARTITION)/3_global_place.odb
	$(call equivalence,cq_partition,cq_partition,$(PARTITION)/3_global_place.odb,$(PARTITION)/1_synth.stages,$(PARTITION_RTL),$(PARTITION_MACROS),'clk')

check-floorplan: $(PARTITION)/3_global_place.odb scripts/check_floorplan.tcl
	CHECK_DB=$(PARTITION)/3_global_place.odb $(call layout_stage,cq_partition,scripts/check_floorplan.tcl,$(PARTITION)/check_floorplan.log)
	grep -E '^(outline|channel|utilization|spares|scan|floorplan check)' $(PARTITION)/check_floorplan.log

ci-early-partition: $(PARTITION)/3_global_place.odb
	$(call signoff_early,cq_partition,$(PARTITION)/3_global_place.def)

# The top is not placed in CI, so its early run reads the synthesized netlist
ci-early-top: $(TOP)/1_synth.v
	$(call signoff_early,arad_cq,$(TOP)/1_synth.v)


# ---------------------------------------------------------------------------------------------
# Sign-off: both levels from a clean build to GDS with the partition's views, the sign-off runs one
# level at a time, and the project's own checks. Every step runs, and within a step every
# prerequisite that can be made (-k), so that the top's target check runs after the partition's
# miss. The target fails at the end if any step failed or a level's verdict is not SIGNOFF PASS.
# ---------------------------------------------------------------------------------------------

.PHONY: signoff signoff-partition signoff-top latency four-state

SIGNOFF_STEPS := gds-partition rules-partition views-partition gds-top rules-top check-floorplan-top \
  handoff handoff-corners check-bumps check-budgets signoff-partition signoff-top targets clock-report-partition clock-report-top flat-timing \
  scan-shift-partition scan-shift-top latency four-state spare-distance-partition spare-distance-top \
  digest-partition digest-top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# A level's whole run; its verdict stands in the log's last line. The run compares its figures with
# runs/signoff.csv, and only `make record` writes that file anew. A release runs
# `make signoff SIGNOFF_OPTIONS=--release`.
SIGNOFF_OPTIONS :=
signoff_level = $(PIN) $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff-$(1).log 2>&1; \
  status=$$?; tail -n 1 $(BUILD)/signoff-$(1).log; \
  [ $$status -eq 0 ] && tail -n 1 $(BUILD)/signoff-$(1).log | grep -q 'SIGNOFF PASS'

signoff-partition: $(PARTITION)/6_final.gds $(PARTITION)/views/cq_partition.lef
	$(call signoff_level,cq_partition)

signoff-top: $(TOP)/6_final.gds
	$(call signoff_level,arad_cq)

# Both levels' runs, recording their figures in runs/signoff.csv
.PHONY: record
record:
	$(MAKE) --no-print-directory signoff-partition signoff-top SIGNOFF_OPTIONS=--record

latency:
	bash tests/latency.sh

four-state:
	bash tools/four_state.sh

include checks.mk
include flat.mk
include digest.mk

include handoff.mk
include spares.mk
include eco.mk

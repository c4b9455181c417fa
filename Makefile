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
	@echo "           route-partition rules-partition eco-partition views-partition picture-partition"
	@echo "top:       synth-top floorplan-top global-place-top place-top clock-top picture-top"
	@echo "CI:        check-tools ci-flow ci-equivalence check-floorplan ci-early-partition ci-early-top"


# ---------------------------------------------------------------------------------------------
# Partition layout flow
# ---------------------------------------------------------------------------------------------

PARTITION := $(BUILD)/cq_partition
PARTITION_RTL := $(call design_files,designs/cq_partition.json)
PARTITION_SDC := constraints/cq_partition.func.sdc
PARTITION_MACROS := fakeram_256x128 fakeram7_64x256
PARTITION_KEEP := cq_dot_array
PARTITION_KEEP_NETS := u_centroid_store.pair_data*
FLOW_LIB := flow/lib/kit.tcl flow/lib/rules.tcl flow/lib/scan.tcl flow/lib/checks.tcl
PARTITION_SETUP := flow/cq_partition/setup.tcl $(FLOW_LIB)

.PHONY: synth-partition floorplan-partition global-place-partition place-partition clock-partition route-partition
.PHONY: picture-partition views-partition rules-partition eco-partition

synth-partition: $(PARTITION)/1_synth.v
floorplan-partition: $(PARTITION)/2_floorplan.odb
global-place-partition: $(PARTITION)/3_global_place.odb
place-partition: $(PARTITION)/3_place.odb
clock-partition: $(PARTITION)/4_clock.odb
route-partition: $(PARTITION)/5_route.odb
rules-partition: $(PARTITION)/5_route.rules.log
picture-partition: runs/cq_partition_placed.png
views-partition: $(PARTITION)/views/cq_partition.lef

$(PARTITION)/1_synth.v: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl Makefile
	mkdir -p $(PARTITION)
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

$(PARTITION)/5_route.rules.log: $(PARTITION)/5_route.odb scripts/check_rules.tcl flow/lib/rules.tcl
	CHECK_DB=$(PARTITION)/5_route.odb $(call layout_stage,cq_partition,scripts/check_rules.tcl,$@.tmp)
	grep -E '^(padding|m7|clock|rule check)' $@.tmp
	mv $@.tmp $@

# An ECO round on the routed partition, from the ECO's own edits in flow/cq_partition/eco.tcl
eco-partition: $(PARTITION)/5_route.odb flow/lib/eco.tcl flow/cq_partition/eco.tcl
	ECO_START=5_route $(call layout_stage,cq_partition,flow/lib/eco.tcl,$(PARTITION)/6_eco.log)

# Views for the top, each corner in its own session and timed without the driving cells, which
# write_timing_model would count into every arc. They come from the partition's clock tree at the
# least, since before it the clock pin carries every register's load; a full build takes them from
# the routed partition (PARTITION_VIEW_STAGE=5_route).
PARTITION_VIEW_STAGE ?= 4_clock

$(PARTITION)/views/cq_partition.lef: $(PARTITION)/$(PARTITION_VIEW_STAGE).odb flow/lib/views.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION)/views
	grep -v set_driving_cell $(PARTITION_SDC) > $(PARTITION)/views/cq_partition.sdc
	for corner in ff tt ss; do \
	  VIEW_CORNER=$$corner VIEW_STAGE=$(PARTITION_VIEW_STAGE) \
	    $(call layout_stage,cq_partition,flow/lib/views.tcl,$(PARTITION)/views/$$corner.log) || exit 1; \
	done

runs/cq_partition_placed.png: $(PARTITION)/3_place.odb scripts/layout_picture.tcl
	$(call layout_picture,cq_partition,$(PARTITION)/3_place.def,$@)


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

.PHONY: synth-top floorplan-top global-place-top place-top clock-top picture-top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
global-place-top: $(TOP)/3_global_place.odb
place-top: $(TOP)/3_place.odb
clock-top: $(TOP)/4_clock.odb
picture-top: runs/arad_cq_placed.png

$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(PARTITION_VIEWS)/cq_partition.lef
	mkdir -p $(TOP)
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

runs/arad_cq_placed.png: $(TOP)/3_place.odb scripts/layout_picture.tcl
	$(call layout_picture,arad_cq,$(TOP)/3_place.def,$@)


# ---------------------------------------------------------------------------------------------
# Layout checks run by CI
# ---------------------------------------------------------------------------------------------

.PHONY: check-tools ci-flow ci-equivalence check-floorplan ci-early-partition ci-early-top

ci-flow: $(PARTITION)/3_global_place.odb

ci-equivalence: $(PARTITION)/3_global_place.odb
	$(call equivalence,cq_partition,cq_partition,$(PARTITION)/3_global_place.odb,$(PARTITION)/1_synth.stages,$(PARTITION_RTL),$(PARTITION_MACROS),'clk')

check-floorplan: $(PARTITION)/3_global_place.odb scripts/check_floorplan.tcl
	CHECK_DB=$(PARTITION)/3_global_place.odb $(call layout_stage,cq_partition,scripts/check_floorplan.tcl,$(PARTITION)/check_floorplan.log)
	grep -E '^(outline|channel|utilization|scan|floorplan check)' $(PARTITION)/check_floorplan.log

ci-early-partition: $(PARTITION)/3_global_place.odb
	$(call signoff_early,cq_partition,$(PARTITION)/3_global_place.def)

# The top is not placed in CI, so its early run reads the synthesized netlist
ci-early-top: $(TOP)/1_synth.v
	$(call signoff_early,arad_cq,$(TOP)/1_synth.v)

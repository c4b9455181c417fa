# Flat timing of the top with the partitions' own netlists and parasitics, and scan shift
# simulations of the routed levels. Included by the Makefile after tools/flow.mk.

BUILD ?= build
FLAT := $(BUILD)/flat
FLAT_TOP := $(BUILD)/arad_cq
FLAT_PARTITION := $(BUILD)/cq_partition

.PHONY: flat-timing scan-shift-partition scan-shift-top

# One session for each mode and corner: setup at ss, hold at ff. Every session runs, so that one
# summary line stands for each, and the target fails if any of them did.
flat-timing: $(FLAT_TOP)/6_final.odb $(FLAT_PARTITION)/6_final.odb scripts/flat_timing.tcl
	mkdir -p $(FLAT)
	failed=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT)/$$mode.$$corner.rpt PARTITION_DIR=$(FLAT_PARTITION) \
	      $(call layout_stage,arad_cq,scripts/flat_timing.tcl,$(FLAT)/$$mode.$$corner.log) ) || failed=1; \
	  done; \
	done; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    grep -h -E '^flat: ' $(FLAT)/$$mode.$$corner.log || echo "flat: $$mode $$corner has no result"; \
	  done; \
	done; \
	exit $$failed

# Every chain shifted from its scan_in to its scan_out with scan_en high
scan-shift-partition: $(FLAT_PARTITION)/6_final.odb tests/scan_shift.sh tests/scan_shift_tb.sv
	SCAN_SHIFT_BUILD=$(FLAT)/scan-shift $(PIN) bash tests/scan_shift.sh cq_partition $(FLAT_PARTITION)/6_final.v

scan-shift-top: $(FLAT_TOP)/6_final.odb $(FLAT_PARTITION)/6_final.odb tests/scan_shift.sh tests/scan_shift_tb.sv
	SCAN_SHIFT_BUILD=$(FLAT)/scan-shift $(PIN) bash tests/scan_shift.sh arad_cq $(FLAT_TOP)/6_final.v \
	  $(FLAT_PARTITION)/6_final.v

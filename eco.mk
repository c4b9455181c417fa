# Register map revision 2, a metal-only change of the top. Its RTL and test changes stand in
# eco/revision2.patch and are applied to a copy, so that rtl/, tb/ and tests/ keep building the base.

ECO := $(BUILD)/eco
ECO_PATCH := eco/revision2.patch
ECO_SOURCES := rtl tb tests designs design.json tools/four_state.sh
ECO_INPUTS := $(shell find rtl tb tests designs -type f) design.json tools/four_state.sh

.PHONY: eco-rtl eco-bench eco-bench-base

eco-rtl: $(ECO)/patched.stamp

# A hunk that does not apply exactly stops the build
$(ECO)/patched.stamp: $(ECO_PATCH) $(ECO_INPUTS) eco.mk
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r --parents $(ECO_SOURCES) $(ECO)/src/
	patch -d $(ECO)/src -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Every bench run, the register unit test and the four-state run, whose ID the patch also changes,
# on the patched copy
eco-bench: $(ECO)/patched.stamp
	@failed=""; \
	BENCH_BUILD=$(abspath $(ECO))/bench $(PIN) bash $(ECO)/src/tests/bench.sh || failed="$$failed bench"; \
	REGISTERS_BUILD=$(abspath $(ECO))/registers $(PIN) bash $(ECO)/src/tests/registers.sh || failed="$$failed registers"; \
	FOUR_STATE_BUILD=$(abspath $(ECO))/four-state $(PIN) bash $(ECO)/src/tools/four_state.sh || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "eco-bench: failed:$$failed"; exit 1; fi; \
	echo "eco-bench: revision 2 passes the bench, the register unit test and the four-state run"

# The bench runs that the patch adds, and the register unit test, on the revision-1 RTL with the
# patched testbench. Both must fail, so this target fails. The unit test counts fewer events here,
# since only its revision-2 checks matter.
ECO_BASE_EVENTS := 20000

$(ECO)/base.stamp: $(ECO)/patched.stamp eco/new_runs.py
	rm -rf $(ECO)/base
	mkdir -p $(ECO)/base
	cp -r rtl designs $(ECO)/src/tb $(ECO)/src/tests $(ECO)/base/
	python3 eco/new_runs.py design.json $(ECO)/src/design.json > $(ECO)/base/design.json
	touch $@

# make signoff's form of eco-bench-base. It passes only when revision 1 builds and runs and misses
# every revision-2 check on a check of its own: each new bench run ends in BENCH FAIL, and the unit
# test reports errors in its reads. A build failure, a crash or a missing summary fails it.
.PHONY: eco-bench-revision1
eco-bench-revision1: $(ECO)/base.stamp
	@rm -rf $(ECO)/base-bench $(ECO)/base-registers
	@BENCH_BUILD=$(abspath $(ECO))/base-bench $(PIN) bash $(ECO)/base/tests/bench.sh > $(ECO)/base-bench.log 2>&1; \
	REGISTERS_BUILD=$(abspath $(ECO))/base-registers $(PIN) bash $(ECO)/base/tests/registers.sh $(ECO_BASE_EVENTS) \
	  > $(ECO)/base-registers.log 2>&1; \
	cat $(ECO)/base-bench.log $(ECO)/base-registers.log; \
	runs=$$(python3 -c 'import json,sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO)/base/design.json); \
	missed=$$(grep -c -E '^FAIL .*BENCH FAIL' $(ECO)/base-bench.log); \
	if grep -q -E '^PASS |does not build|cannot read' $(ECO)/base-bench.log || [ "$$missed" != "$$runs" ]; then \
	  echo "eco-bench-revision1: $$missed of $$runs new bench runs fail on a check of their own on revision 1"; exit 1; fi; \
	grep -q -E '^REGISTERS FAIL: [0-9]+ errors in [0-9]+ reads' $(ECO)/base-registers.log \
	  || { echo "eco-bench-revision1: the register unit test does not report errors on revision 1"; exit 1; }; \
	echo "eco-bench-revision1: revision 1 fails all $$runs new bench runs and the register unit test, as it must"

eco-bench-base: $(ECO)/base.stamp
	@failed=""; \
	BENCH_BUILD=$(abspath $(ECO))/base-bench $(PIN) bash $(ECO)/base/tests/bench.sh || failed="$$failed bench"; \
	REGISTERS_BUILD=$(abspath $(ECO))/base-registers $(PIN) bash $(ECO)/base/tests/registers.sh $(ECO_BASE_EVENTS) \
	  || failed="$$failed registers"; \
	if [ -n "$$failed" ]; then echo "eco-bench-base: revision 1 fails:$$failed, as it must"; exit 1; fi; \
	echo "eco-bench-base: revision 1 passes the revision-2 checks, so they miss the change"

# ---------------------------------------------------------------------------------------------
# The change in the layout: the revision-2 netlist for equivalence, the spare-cell patch on the
# base's final database, its GDS and its own sign-off configuration
# ---------------------------------------------------------------------------------------------

ECO_TOP := $(ECO)/arad_cq
ECO_DESIGN := $(ECO)/design.json

.PHONY: eco-design eco-synth eco-top eco-gds signoff-eco

# The design file of the patched copy, with every path led to the copy, since sign-off reads paths
# from the project's root
eco-design: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO)/patched.stamp eco/design_paths.py
	python3 eco/design_paths.py $(ECO)/src/design.json $(ECO)/src > $@.tmp
	mv $@.tmp $@

# Revision 2 synthesized as the base is, for the equivalence of the changed layout
eco-synth: $(ECO_TOP)/1_synth.v
$(ECO_TOP)/1_synth.v: $(ECO_DESIGN) $(TOP_SDC) tools/synth.tcl $(PARTITION_VIEWS)/cq_partition.lef
	mkdir -p $(ECO_TOP)
	SYNTH_BLOCKS="$(TOP_BLOCKS)" $(call synthesize,arad_cq,$(call design_files,$(ECO_DESIGN)),$(TOP_SDC),$(ECO_TOP),$(TOP_MACROS),)
	grep -E '^(cells|registers|area|worst slack)' $(ECO_TOP)/1_synth.log

# The patch on the base's final database. Only the changed nets are routed, on M2 to M4: every
# base net that the patch taps or rewires lies on M1 to M4 already, so M5 and above keep the base's
# masks.
ECO_LAYERS := M2-M4
eco-top: $(ECO_TOP)/revision2.odb
# The change starts only from the released base: both levels' rebuilt bases must match the digests
# of release 1.4 in signoff/base, or the change is not built
$(ECO)/base_digest.ok: $(BASE_DIGESTS)/cq_partition.digest.json $(BASE_DIGESTS)/arad_cq.digest.json \
  $(PARTITION)/6_final.def $(PARTITION)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.gds $(DIGEST_SCRIPT)
	rm -f $@
	$(MAKE) --no-print-directory check-digest
	mkdir -p $(ECO)
	touch $@

$(ECO_TOP)/revision2.odb: $(ECO)/base_digest.ok $(TOP)/6_final.odb flow/arad_cq/revision2.tcl $(TOP_SETUP)
	mkdir -p $(ECO_TOP)
	ECO_BASE=$(TOP)/6_final.odb ECO_OUT=$(ECO_TOP)/revision2 ECO_LAYERS=$(ECO_LAYERS) \
	  $(call layout_stage,arad_cq,flow/arad_cq/revision2.tcl,$(ECO_TOP)/revision2.log)
	grep -E '^(revision2|timing)' $(ECO_TOP)/revision2.log

$(ECO_TOP)/revision2.def: $(ECO_TOP)/revision2.odb ;

eco-gds: $(ECO_TOP)/revision2.gds
$(ECO_TOP)/revision2.gds: $(ECO_TOP)/revision2.def $(PARTITION)/6_final.gds scripts/stream_gds.py
	$(call stream_gds,arad_cq,$(ECO_TOP)/revision2.def,$@,$(TOP_MACROS),$(PARTITION_VIEWS)/cq_partition.lef,$(PARTITION)/6_final.gds)

# Timing of the changed logic in the base and in the change, each mode and corner in a session of
# its own: clk paths as slack, the register port's held reg_clk paths as margin against their
# maximum delay
ECO_TIMING := $(ECO)/timing
.PHONY: eco-timing
eco-timing: $(ECO_TIMING)/revision2_timing.txt
$(ECO_TIMING)/revision2_timing.txt: $(TOP)/6_final.odb $(ECO_TOP)/revision2.odb scripts/revision2_timing.tcl $(TOP_SETUP)
	mkdir -p $(ECO_TIMING)
	for layout in base:$(TOP)/6_final eco:$(ECO_TOP)/revision2; do \
	  for mode in func shift; do \
	    for corner in ss tt ff; do \
	      TIMING_LABEL=$${layout%%:*} TIMING_DB=$${layout#*:}.odb TIMING_SPEF=$${layout#*:}.spef TIMING_MODE=$$mode \
	        VIEW_CORNER=$$corner $(call layout_stage,arad_cq,scripts/revision2_timing.tcl,$(ECO_TIMING)/$${layout%%:*}.$$mode.$$corner.log) \
	        || exit 1; \
	    done; \
	  done; \
	done
	grep -h '^revision2 timing:' $(foreach layout,base eco,$(foreach mode,func shift,$(foreach corner,ss tt ff,\
	  $(ECO_TIMING)/$(layout).$(mode).$(corner).log))) > $@.tmp
	mv $@.tmp $@
	cat $@

# GDS layers of the change against the released base's digest: the differing layers and via placements are
# listed. The digest script exits 1 on a difference, which is expected here, and 2 on an input it
# can't read; a change that differs in nothing is not in the GDS.
.PHONY: eco-layers
eco-layers: $(ECO_TOP)/revision2.layers.txt
$(ECO_TOP)/revision2.layers.txt: $(BASE_DIGESTS)/arad_cq.digest.json $(ECO_TOP)/revision2.def $(ECO_TOP)/revision2.gds \
  $(DIGEST_SCRIPT)
	$(PIN) $(PYTHON_EXE) $(DIGEST_SCRIPT) --check $(BASE_DIGESTS)/arad_cq.digest.json --def $(ECO_TOP)/revision2.def \
	  --gds $(ECO_TOP)/revision2.gds > $@.tmp; status=$$?; cat $@.tmp; [ $$status -eq 1 ]
	mv $@.tmp $@

# Every GDS layer of the top, flattened where the change differs from the base, as the same mask or
# a new one
.PHONY: eco-masks
eco-masks: $(ECO_TOP)/revision2.masks.txt
$(ECO_TOP)/revision2.masks.txt: $(TOP)/6_final.gds $(ECO_TOP)/revision2.gds eco/mask_layers.py
	$(PIN) $(PYTHON_EXE) eco/mask_layers.py $(TOP)/6_final.gds $(ECO_TOP)/revision2.gds > $@.tmp
	mv $@.tmp $@
	grep -E '^mask layers|differs' $@

# The three manufacturability rules on the changed database
.PHONY: eco-rules
eco-rules: $(ECO_TOP)/revision2.rules.log
$(ECO_TOP)/revision2.rules.log: $(ECO_TOP)/revision2.odb scripts/check_rules.tcl flow/lib/rules.tcl
	CHECK_DB=$< $(call layout_stage,arad_cq,scripts/check_rules.tcl,$@.tmp)
	grep -E '^(padding|m7|clock|rule check)' $@.tmp
	mv $@.tmp $@

# The change's whole sign-off run. Its bump feed points are those of the change's DEF, written by
# 'make eco-bumps'.
.PHONY: eco-bumps
eco-bumps: $(ECO_TOP)/revision2.odb
	python3 scripts/bump_sources.py $(ECO_TOP)/revision2.def signoff/arad_cq_eco.toml

signoff-eco: $(ECO_TOP)/revision2.gds $(ECO_TOP)/1_synth.v $(ECO_DESIGN) $(TOP)/6_final.def
	python3 scripts/bump_sources.py --check $(ECO_TOP)/revision2.def signoff/arad_cq_eco.toml
	$(call signoff_level,arad_cq_eco)

# make signoff builds the change after the base: the base's digests, the revision-2 tests on both
# revisions, the change, its rules, masks and timing, and its own sign-off run
SIGNOFF_STEPS += check-digest eco-bench eco-bench-revision1 eco-top eco-gds eco-rules eco-layers eco-masks eco-timing \
  signoff-eco

include eco_handoff.mk

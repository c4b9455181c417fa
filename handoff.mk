# Hand-off views of both levels, one folder a level, each view read back once. Included at the end
# of the Makefile, after the levels' variables.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff handoff-partition handoff-top views-top

handoff: handoff-partition handoff-top
handoff-partition: $(HANDOFF)/cq_partition/readback.log
handoff-top: $(HANDOFF)/arad_cq/readback.log
views-top: $(TOP)/views/arad_cq.lef

# The hand-off takes the final stages as they stand and never rebuilds one, so their outputs are no
# prerequisites here. A file of their names, sizes and times stands for them and changes only with
# them. Each pair names a file and one that must not be older, which holds in a consistent build:
# the stage outputs and views follow the final database, which follows the partition's views and the
# constraints that the stages read.
HANDOFF_PARTITION_VIEWS := $(PARTITION_VIEWS)/cq_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/cq_partition_$(corner).lib)
HANDOFF_STAGE_FILES := 6_final.v 6_final.spef 6_final.gds 6_final.rules.log

HANDOFF_INPUTS_cq_partition := $(PARTITION)/6_final.odb $(addprefix $(PARTITION)/,$(HANDOFF_STAGE_FILES)) \
  $(PARTITION)/5_eco.drc.rpt $(HANDOFF_PARTITION_VIEWS)
HANDOFF_ORDER_cq_partition := $(foreach file,$(addprefix $(PARTITION)/,$(HANDOFF_STAGE_FILES)) $(HANDOFF_PARTITION_VIEWS), \
  $(PARTITION)/6_final.odb:$(file)) $(PARTITION_SDC):$(PARTITION)/6_final.odb

HANDOFF_INPUTS_arad_cq := $(TOP)/6_final.odb $(addprefix $(TOP)/,$(HANDOFF_STAGE_FILES)) $(TOP)/5_eco.drc.rpt \
  $(HANDOFF_PARTITION_VIEWS) $(PARTITION)/6_final.gds
HANDOFF_ORDER_arad_cq := $(foreach file,$(addprefix $(TOP)/,$(HANDOFF_STAGE_FILES)),$(TOP)/6_final.odb:$(file)) \
  $(foreach view,$(HANDOFF_PARTITION_VIEWS),$(view):$(TOP)/6_final.odb) $(PARTITION)/6_final.gds:$(TOP)/6_final.gds \
  $(TOP_SDC):$(TOP)/6_final.odb

$(HANDOFF_WORK)/%.inputs: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(HANDOFF_INPUTS_$*); do \
	  [ -e $$file ] || { echo "handoff: $$file is missing; build the level to GDS, its rule check and views first"; exit 1; }; \
	done
	@for pair in $(HANDOFF_ORDER_$*); do \
	  [ $${pair##*:} -nt $${pair%%:*} ] || { echo "handoff: $${pair##*:} is older than $${pair%%:*}"; exit 1; }; \
	done
	@stat -L -c '%n %s %Y' $(HANDOFF_INPUTS_$*) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Views of the top from its final database, made as the partition's are, with each partition timed by
# its own view of the same corner
$(TOP)/views/arad_cq.lef: $(HANDOFF_WORK)/arad_cq.inputs flow/lib/views.tcl $(VIEW_SCRIPTS) \
  flow/lib/top_timing_view.tcl $(TOP_SDC) $(TOP_SETUP)
	mkdir -p $(TOP)/views
	grep -v set_driving_cell $(TOP_SDC) > $(TOP)/views/arad_cq.sdc
	VIEW_CORNER=ss $(call layout_stage,arad_cq,flow/lib/views.tcl,$(TOP)/views/abstract.log)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call corner_view,arad_cq,$${corner},$(TOP_MACROS),$(PARTITION_VIEWS)/cq_partition_$$corner.lib,flow/lib/top_timing_view.tcl) \
	    || exit 1; \
	done

# Each mode's constraints as the final database's timer resolves them at the slow corner, so that the
# hand-off SDC stands alone. The port budgets of constraints/ count from the mean clock arrival
# through a procedure of the sign-off installation, and the written file names the reference pin
# that it chose. The project SDC's timing at that corner goes beside each file for the read-back.
HANDOFF_SDC := $(HANDOFF_WORK)/sdc
HANDOFF_MACROS_cq_partition := $(PARTITION_MACROS)
HANDOFF_MACROS_arad_cq := $(sort $(TOP_MACROS) $(PARTITION_MACROS))
HANDOFF_BLOCK_LIBS_arad_cq := $(PARTITION_VIEWS)/cq_partition_ss.lib

$(HANDOFF_SDC)/%.log: $(HANDOFF_WORK)/%.inputs scripts/handoff_sdc.tcl scripts/timing_figures.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/%.$(mode).sdc)
	mkdir -p $(HANDOFF_SDC)
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF_SDC)/$*.$$mode HANDOFF_MACROS="$(HANDOFF_MACROS_$*)" \
	    HANDOFF_BLOCK_LIBS="$(HANDOFF_BLOCK_LIBS_$*)" \
	    $(call layout_stage,$*,scripts/handoff_sdc.tcl,$(HANDOFF_SDC)/$*.$$mode.log) || exit 1; \
	done
	grep -h '^handoff sdc' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$*.$(mode).log) > $@

# A level's folder: $(call handoff_install,LEVEL,SOURCE:NAME ...). The files are copied into a new
# folder, which replaces the old one whole.
handoff_install = rm -rf $(HANDOFF)/$(1).new && mkdir -p $(HANDOFF)/$(1).new && \
  for pair in $(2); do cp $${pair%%:*} $(HANDOFF)/$(1).new/$${pair\#\#*:} || exit 1; done && \
  (cd $(HANDOFF)/$(1).new && sha256sum $(foreach pair,$(2),$(lastword $(subst :, ,$(pair)))) > SHA256SUMS) && \
  rm -rf $(HANDOFF)/$(1) && mv $(HANDOFF)/$(1).new $(HANDOFF)/$(1)

# One parasitics file, since the finish stage extracts with one set of RC rules for every corner.
# The router's report is that of the ECO's detailed route; the finish stage adds only fill.
handoff_files = $(1)/6_final.gds:$(2).gds $(1)/6_final.v:$(2).v $(1)/6_final.spef:$(2).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(2).$(mode).sdc:$(2).$(mode).sdc) $(3)/$(2).lef:$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).lib:$(2)_$(corner).lib) \
  $(1)/6_final.rules.log:$(2).rules.log $(1)/5_eco.drc.rpt:$(2).route_drc.rpt

$(HANDOFF)/cq_partition/SHA256SUMS: $(HANDOFF_WORK)/cq_partition.inputs $(HANDOFF_SDC)/cq_partition.log
	$(call handoff_install,cq_partition,$(call handoff_files,$(PARTITION),cq_partition,$(PARTITION_VIEWS)))

$(HANDOFF)/arad_cq/SHA256SUMS: $(HANDOFF_WORK)/arad_cq.inputs $(TOP)/views/arad_cq.lef $(HANDOFF_SDC)/arad_cq.log
	$(call handoff_install,arad_cq,$(call handoff_files,$(TOP),arad_cq,$(TOP)/views))

# Read-back of a level's folder: the files on their own, each mode's SDC with the parasitics on the
# netlist, read from an empty folder without the sign-off installation and timed against the project
# SDC, and at each corner the slack through every port on the abstract and timing view beside the
# flat slack on the netlists. Every run goes ahead; the log keeps their summary lines and any miss,
# and the target fails on a miss.
HANDOFF_BLOCK_arad_cq := READBACK_BLOCK=cq_partition READBACK_BLOCK_FILES=$(HANDOFF)/cq_partition
readback_env = READBACK_FILES=$(HANDOFF)/$(1) READBACK_WORK=$(HANDOFF_WORK)/$(1) READBACK_PROJECT=$(HANDOFF_SDC) \
  READBACK_MACROS="$(HANDOFF_MACROS_$(1))" $(HANDOFF_BLOCK_$(1))
readback_miss = { status=1; echo "MISS $(1): see $(2)"; \
  tools/check_log.sh $(2) | head -n 5 | sed "s/^/MISS $(1): /"; } >> $$work/misses.log
READBACK_SCRIPTS := scripts/readback_files.py scripts/readback_sdc.tcl scripts/timing_figures.tcl scripts/readback_ports.tcl \
  scripts/readback_compare.py

$(HANDOFF)/arad_cq/readback.log: $(HANDOFF)/cq_partition/SHA256SUMS

$(HANDOFF)/%/readback.log: $(HANDOFF)/%/SHA256SUMS $(READBACK_SCRIPTS)
	rm -rf $(HANDOFF_WORK)/$* && mkdir -p $(HANDOFF_WORK)/$*
	work=$(HANDOFF_WORK)/$*; status=0; \
	$(call readback_env,$*) $(PIN) $(PYTHON_EXE) scripts/readback_files.py $* $(HANDOFF)/$* $$work $(HANDOFF_CORNERS) \
	  > $$work/files.log 2>&1 \
	  || $(call readback_miss,files,$$work/files.log); \
	for mode in $(HANDOFF_MODES); do \
	  ( READBACK_MODE=$$mode $(call readback_env,$*) $(call layout_stage,$*,scripts/readback_sdc.tcl,$$work/sdc.$$mode.log) ) \
	    || $(call readback_miss,sdc $$mode,$$work/sdc.$$mode.log); \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  for kind in view flat; do \
	    ( READBACK_KIND=$$kind READBACK_CORNER=$$corner $(call readback_env,$*) \
	      $(call layout_stage,$*,scripts/readback_ports.tcl,$$work/ports.$$kind.$$corner.log) ) \
	      || $(call readback_miss,ports $$kind $$corner,$$work/ports.$$kind.$$corner.log); \
	  done; \
	done; \
	$(PIN) $(PYTHON_EXE) scripts/readback_compare.py $* $$work $(HANDOFF_CORNERS) > $$work/compare.log 2>&1 \
	  || $(call readback_miss,ports,$$work/compare.log); \
	grep -h -E '^(readback|MISS)' $$work/files.log $$work/sdc.*.log \
	  $(foreach corner,$(HANDOFF_CORNERS),$$work/ports.view.$(corner).log $$work/ports.flat.$(corner).log) \
	  $$work/compare.log $$(ls $$work/misses.log 2> /dev/null) > $@.tmp; \
	grep '^MISS' $@.tmp; \
	if [ $$status -ne 0 ]; then echo "handoff: $* read-back failed, see $@.tmp"; exit 1; fi
	mv $@.tmp $@
	grep -E '^readback (files|ports|bound [a-z]+|sdc [a-z]+):' $@

# Each hand-off SDC beside the project's constraints at TT and FF on the final database, where the
# project's budgets count from registers chosen afresh at each corner, and each hand-off SDC in the
# open timer at SS on the level's folder alone. The figures go to build/handoff/corners.log, and the
# target fails on a session that fails, a figure that is missing, or a hand-off SDC that times
# otherwise than the shift of its reference registers explains.
HANDOFF_FAST_CORNERS := tt ff
HANDOFF_LEVELS := cq_partition arad_cq
CORNERS_WORK := $(HANDOFF_WORK)/corners
CORNERS_BLOCK_VIEWS_arad_cq := $(PARTITION_VIEWS)/cq_partition
HANDOFF_STA_BLOCK_LIBS_arad_cq := $(HANDOFF)/cq_partition/cq_partition_ss.lib
CORNERS_SCRIPTS := scripts/handoff_corners.tcl scripts/handoff_sta.tcl scripts/timing_figures.tcl

.PHONY: handoff-corners
handoff-corners: $(HANDOFF)/corners.log

$(CORNERS_WORK)/%.log: $(HANDOFF)/%/readback.log $(CORNERS_SCRIPTS) $(foreach mode,$(HANDOFF_MODES),constraints/%.$(mode).sdc)
	mkdir -p $(CORNERS_WORK) && rm -f $(CORNERS_WORK)/$*.*
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_FAST_CORNERS); do \
	    for constraints in project $(HANDOFF)/$*/$*.$$mode.sdc; do \
	      out=$(CORNERS_WORK)/$*.$$mode.$$corner.$$([ $$constraints = project ] && echo project || echo handoff); \
	      CORNERS_MODE=$$mode CORNERS_CORNER=$$corner CORNERS_SDC=$$constraints CORNERS_OUT=$$out \
	        CORNERS_MACROS="$(HANDOFF_MACROS_$*)" CORNERS_BLOCK_LIBS="$(addsuffix _$$corner.lib,$(CORNERS_BLOCK_VIEWS_$*))" \
	        $(call layout_stage,$*,scripts/handoff_corners.tcl,$$out.log) || exit 1; \
	    done; \
	  done; \
	  for constraints in handoff project; do \
	    out=$(CORNERS_WORK)/$*.$$mode.sta.$$constraints; \
	    HANDOFF_STA_MODE=$$mode HANDOFF_STA_SDC=$$constraints HANDOFF_STA_FILES=$(HANDOFF)/$* HANDOFF_STA_OUT=$$out \
	      HANDOFF_STA_MACROS="$(HANDOFF_MACROS_$*)" HANDOFF_STA_BLOCK_LIBS="$(HANDOFF_STA_BLOCK_LIBS_$*)" \
	      $(call open_timer,$*,scripts/handoff_sta.tcl,$$out.log) || exit 1; \
	  done; \
	done
	grep -h -E '^(corners|handoff sta)' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FAST_CORNERS), \
	  $(CORNERS_WORK)/$*.$(mode).$(corner).project.log $(CORNERS_WORK)/$*.$(mode).$(corner).handoff.log) \
	  $(CORNERS_WORK)/$*.$(mode).sta.handoff.log $(CORNERS_WORK)/$*.$(mode).sta.project.log) > $@

$(HANDOFF)/corners.log: $(foreach level,$(HANDOFF_LEVELS),$(CORNERS_WORK)/$(level).log) scripts/handoff_corners.py
	$(PIN) $(PYTHON_EXE) scripts/handoff_corners.py $(CORNERS_WORK) $(HANDOFF_SDC) --levels $(HANDOFF_LEVELS) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_FAST_CORNERS) > $@.tmp 2>&1 \
	  || { cat $@.tmp; echo "handoff: corner and timer comparison failed, see $@.tmp"; exit 1; }
	mv $@.tmp $@
	cat $@

# Project checks of the targets that sign-off does not measure, included at the end of the Makefile

.PHONY: clock-report-partition clock-report-top targets targets-partition targets-top

clock-report-partition: $(PARTITION)/clock_report.log
clock-report-top: $(TOP)/clock_report.log
targets-partition: $(PARTITION)/targets.log
targets-top: $(TOP)/targets.log
targets: targets-partition targets-top

# The finish stage writes the parasitics beside the final database
$(PARTITION)/6_final.spef: $(PARTITION)/6_final.odb ;
$(TOP)/6_final.spef: $(TOP)/6_final.odb ;

# Clock report of a level: one session for each mode and corner, each with its own log, and the
# summary lines of all four in clock_report.log. Every session runs before the rule fails.
CLOCK_MODES := func shift
CLOCK_CORNERS := ss ff

$(PARTITION)/clock_report.log: $(PARTITION)/6_final.odb $(PARTITION)/6_final.spef scripts/clock_report.tcl \
  $(foreach mode,$(CLOCK_MODES),constraints/cq_partition.$(mode).sdc) $(PARTITION_SETUP)
	rm -f $@
	status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  ( CHECK_DB=$(PARTITION)/6_final.odb CHECK_SPEF=$(PARTITION)/6_final.spef CLOCK_MODE=$$mode \
	    CLOCK_SDC=constraints/cq_partition.$$mode.sdc CLOCK_CORNER=$$corner \
	    $(call layout_stage,cq_partition,scripts/clock_report.tcl,$(PARTITION)/clock_report.$$mode.$$corner.log) ) || status=1; \
	  grep -h '^clock summary' $(PARTITION)/clock_report.$$mode.$$corner.log || status=1; \
	done; done; \
	exit $$status
	cat $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(PARTITION)/clock_report.$(mode).$(corner).log)) \
	  | grep -E '^(clock|port registers|SLEW)' > $@

$(TOP)/clock_report.log: $(TOP)/6_final.odb $(TOP)/6_final.spef scripts/clock_report.tcl \
  $(foreach mode,$(CLOCK_MODES),constraints/arad_cq.$(mode).sdc) $(TOP_SETUP) \
  $(PARTITION_VIEWS)/cq_partition.lef
	rm -f $@
	status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  ( CHECK_DB=$(TOP)/6_final.odb CHECK_SPEF=$(TOP)/6_final.spef CLOCK_MODE=$$mode \
	    CLOCK_SDC=constraints/arad_cq.$$mode.sdc CLOCK_CORNER=$$corner \
	    $(call layout_stage,arad_cq,scripts/clock_report.tcl,$(TOP)/clock_report.$$mode.$$corner.log) ) || status=1; \
	  grep -h '^clock summary' $(TOP)/clock_report.$$mode.$$corner.log || status=1; \
	done; done; \
	exit $$status
	cat $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(TOP)/clock_report.$(mode).$(corner).log)) \
	  | grep -E '^(clock|port registers|SLEW)' > $@

# Targets of a level's final database, with the rule checks of every routed database of the level.
# The top also counts the cells of the partition's final database.
rules_logs = $(1)/5_eco.rules.log $(1)/6_final.rules.log

$(PARTITION)/targets.log: $(PARTITION)/6_final.odb $(call rules_logs,$(PARTITION)) scripts/check_targets.tcl $(PARTITION_SETUP)
	CHECK_DB=$< $(call layout_stage,cq_partition,scripts/check_targets.tcl,$@.tmp)
	grep -E '^(cells|rules|target)' $@.tmp
	mv $@.tmp $@

$(TOP)/targets.log: $(TOP)/6_final.odb $(PARTITION)/6_final.odb $(call rules_logs,$(TOP)) scripts/check_targets.tcl $(TOP_SETUP)
	CHECK_DB=$< CHECK_BLOCK_DBS=$(PARTITION)/6_final.odb $(call layout_stage,arad_cq,scripts/check_targets.tcl,$@.tmp)
	grep -E '^(cells|rules|target)' $@.tmp
	mv $@.tmp $@

# Bump feed points of the top's drop analysis, generated from its final DEF into the sign-off
# settings: 'make bumps' writes them, and the check fails when they no longer match the DEF
.PHONY: bumps check-bumps
bumps: $(TOP)/6_final.odb
	python3 scripts/bump_sources.py $(TOP)/6_final.def signoff/arad_cq.toml
check-bumps: $(TOP)/6_final.odb
	python3 scripts/bump_sources.py --check $(TOP)/6_final.def signoff/arad_cq.toml

# Partition port budgets against what the top asks of them, timed flat: one session for each mode
# and corner, late at ss and early at ff, each with its table in its own log. The budgets come from
# the partition's hand-off SDC, whose folder handoff.mk names after this file is read. Every session
# runs, so that each leaves its summary line, and the target fails if any of them did.
BUDGETS := $(BUILD)/budgets
BUDGET_SDC ?= $(BUILD)/handoff/work/sdc
BUDGET_INPUTS := $(TOP)/6_final.odb $(PARTITION)/6_final.odb scripts/check_budgets.tcl scripts/load_flat.tcl \
  $(foreach mode,$(CLOCK_MODES),constraints/arad_cq.$(mode).sdc $(BUDGET_SDC)/cq_partition.$(mode).sdc)

# $(call budget_sessions,LOG PREFIX,ENVIRONMENT)
budget_sessions = mkdir -p $(BUDGETS); \
  failed=0; \
  for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
    ( BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_SDC=$(BUDGET_SDC)/cq_partition.$$mode.sdc \
      PARTITION_DIR=$(PARTITION) $(2) \
      $(call layout_stage,arad_cq,scripts/check_budgets.tcl,$(BUDGETS)/$(1)$$mode.$$corner.log) ) > /dev/null || failed=1; \
  done; done

$(BUILD)/handoff/work/sdc/cq_partition.%.sdc: $(BUILD)/handoff/work/sdc/cq_partition.log ;

.PHONY: check-budgets
check-budgets: $(BUDGET_INPUTS)
	$(call budget_sessions,,); \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  log=$(BUDGETS)/$$mode.$$corner.log; \
	  if grep -q '^budgets: ' $$log; then sed -n '/^budgets [a-z]* [a-z]* (/,/^budgets: /p' $$log; \
	  else echo "budgets: $$mode $$corner has no result"; tail -n 5 $$log; fi; \
	  tools/check_log.sh $$log > /dev/null || echo "budgets: $$log shows errors or constraints that match nothing"; \
	done; done; \
	exit $$failed

# What the top's final database asks of each partition port, from the same sessions, one table for
# each mode and corner: the figures from which the partition's budgets are set by hand
.PHONY: budget-needs
budget-needs: $(BUDGETS)/needs.log

$(BUDGETS)/needs.log: $(BUDGET_INPUTS)
	rm -f $@ $(BUDGETS)/needs.*.txt
	$(call budget_sessions,needs.,BUDGET_NEEDS=$(BUDGETS)/needs.$$mode.$$corner.txt); \
	grep -h -E '^(budgets|needs|NO PATH): ' $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  $(BUDGETS)/needs.$(mode).$(corner).log)) > $@.tmp; \
	cat $@.tmp; \
	exit $$failed
	mv $@.tmp $@

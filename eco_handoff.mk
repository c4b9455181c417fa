# Hand-off views of the revision-2 top. Included at the end of eco.mk.

ECO_HANDOFF := $(ECO)/handoff
ECO_FINAL := $(ECO)/final

.PHONY: eco-handoff eco-handoff-differences

# The hand-off rules read a level's final stage from $(BUILD)/LEVEL under the names 6_final.* and
# 5_eco.drc.rpt. The change's files are linked under those names in a build folder of their own, and
# the same rules run there with BUILD and HANDOFF pointed at the change. The partition is the base's, so
# PARTITION stays, and the read-back takes its views from the base's hand-off folder.
ECO_FINAL_FILES := 6_final.odb:revision2.odb 6_final.v:revision2.v 6_final.spef:revision2.spef \
  6_final.gds:revision2.gds 6_final.rules.log:revision2.rules.log 5_eco.drc.rpt:revision2.drc.rpt

# As in handoff.mk, the change's files are no prerequisites, since their rules lead back to the
# base's stages. The inner make must not touch the partition's folder, whose rules would rebuild it
# under the change's build folder, so it takes that folder as current. A partition folder newer than
# the change's read-back therefore removes the read-back here, to have it run again.
eco-handoff: $(HANDOFF)/cq_partition/SHA256SUMS
	mkdir -p $(ECO_FINAL)/arad_cq
	for pair in $(ECO_FINAL_FILES); do \
	  source=$(ECO_TOP)/$${pair#*:}; \
	  [ -e $$source ] || { echo "eco-handoff: $$source is missing; build it with make eco-top eco-gds eco-rules"; exit 1; }; \
	  ln -sfr $$source $(ECO_FINAL)/arad_cq/$${pair%%:*} || exit 1; \
	done
	[ ! $(ECO_HANDOFF)/arad_cq/readback.log -ot $(HANDOFF)/cq_partition/SHA256SUMS ] || rm -f $(ECO_HANDOFF)/arad_cq/readback.log
	$(MAKE) --no-print-directory BUILD=$(ECO_FINAL) PARTITION=$(PARTITION) HANDOFF=$(ECO_HANDOFF) \
	  HANDOFF_BLOCK_arad_cq="READBACK_BLOCK=cq_partition READBACK_BLOCK_FILES=$(HANDOFF)/cq_partition" \
	  --assume-old=$(ECO_HANDOFF)/cq_partition/SHA256SUMS $(ECO_HANDOFF)/arad_cq/readback.log

# Every file of the change's folder against the base's, for the integration notes
eco-handoff-differences: eco-handoff $(HANDOFF)/arad_cq/readback.log scripts/handoff_differences.py
	$(PIN) $(PYTHON_EXE) scripts/handoff_differences.py arad_cq $(HANDOFF)/arad_cq $(ECO_HANDOFF)/arad_cq \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) > $(ECO_HANDOFF)/differences.txt.tmp 2>&1 \
	  || { cat $(ECO_HANDOFF)/differences.txt.tmp; echo "eco-handoff-differences: a file could not be read"; exit 1; }
	mv $(ECO_HANDOFF)/differences.txt.tmp $(ECO_HANDOFF)/differences.txt
	cat $(ECO_HANDOFF)/differences.txt

# The change's hand-off SDC beside the project's constraints at TT and FF on its final database, and
# in the open timer on its folder alone, by the rules that handoff-corners runs for the base. The
# figures go to $(ECO_HANDOFF)/corners.log.
.PHONY: eco-handoff-corners
eco-handoff-corners: eco-handoff
	$(MAKE) --no-print-directory BUILD=$(ECO_FINAL) PARTITION=$(PARTITION) HANDOFF=$(ECO_HANDOFF) HANDOFF_LEVELS=arad_cq \
	  HANDOFF_BLOCK_arad_cq="READBACK_BLOCK=cq_partition READBACK_BLOCK_FILES=$(HANDOFF)/cq_partition" \
	  HANDOFF_STA_BLOCK_LIBS_arad_cq=$(HANDOFF)/cq_partition/cq_partition_ss.lib \
	  --assume-old=$(ECO_HANDOFF)/cq_partition/SHA256SUMS $(ECO_HANDOFF)/corners.log

# make signoff: the change's hand-off after its own sign-off run
SIGNOFF_STEPS += eco-handoff eco-handoff-differences eco-handoff-corners

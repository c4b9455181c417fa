# Spare checks on the final DEF of each level, included at the end of the Makefile

.PHONY: spare-distance-partition spare-distance-top

spare-distance-partition: $(PARTITION)/spare_distance.log
spare-distance-top: $(TOP)/spare_distance.log

# Most distant function cell from a cluster and from each kind of spare, in um
SPARE_LIMIT_PARTITION := 20
SPARE_LIMIT_TOP := 30

spare_lefs = $(foreach macro,$(1),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# $(call spare_distance,DEF,LIMIT,LEF OPTIONS,LOG)
spare_distance = python3 scripts/spare_distance.py --limit $(2) $(3) $(1) > $(4).tmp 2>&1 \
  || { cat $(4).tmp; exit 1; }; mv $(4).tmp $(4); cat $(4)

$(PARTITION)/spare_distance.log: $(PARTITION)/6_final.odb scripts/spare_distance.py
	$(call spare_distance,$(PARTITION)/6_final.def,$(SPARE_LIMIT_PARTITION),$(call spare_lefs,$(PARTITION_MACROS)),$@)

$(TOP)/spare_distance.log: $(TOP)/6_final.odb $(PARTITION_VIEWS)/cq_partition.lef scripts/spare_distance.py
	$(call spare_distance,$(TOP)/6_final.def,$(SPARE_LIMIT_TOP),$(call spare_lefs,$(TOP_MACROS)) --lef $(PARTITION_VIEWS)/cq_partition.lef,$@)

# Digests of the levels' base layouts, and their check against the digests of the released base.
# Included by the Makefile after the levels' variables.

BASE_DIGESTS := signoff/base
DIGEST_SCRIPT := scripts/base_digest.py

.PHONY: digest-partition digest-top check-digest record-digest

digest-partition: $(PARTITION)/base_digest.json
digest-top: $(TOP)/base_digest.json

# The finish stage writes the DEF beside the final database
$(PARTITION)/6_final.def: $(PARTITION)/6_final.odb ;
$(TOP)/6_final.def: $(TOP)/6_final.odb ;

$(PARTITION)/base_digest.json: $(PARTITION)/6_final.def $(PARTITION)/6_final.gds $(DIGEST_SCRIPT)
	$(PIN) $(PYTHON_EXE) $(DIGEST_SCRIPT) --def $(PARTITION)/6_final.def --gds $(PARTITION)/6_final.gds --out $@

$(TOP)/base_digest.json: $(TOP)/6_final.def $(TOP)/6_final.gds $(DIGEST_SCRIPT)
	$(PIN) $(PYTHON_EXE) $(DIGEST_SCRIPT) --def $(TOP)/6_final.def --gds $(TOP)/6_final.gds --out $@

# The released digests are written once, at the release, from the release's own build. Before that
# the check stops here, ahead of any layout build.
$(BASE_DIGESTS)/%.digest.json:
	@echo "check-digest: the committed digest $@ is missing; a release writes it with 'make record-digest'"
	@exit 1

# Both levels are compared even when the first differs, and the target fails if either does
check-digest: $(BASE_DIGESTS)/cq_partition.digest.json $(BASE_DIGESTS)/arad_cq.digest.json \
  $(PARTITION)/6_final.def $(PARTITION)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.gds $(DIGEST_SCRIPT)
	status=0; \
	$(PIN) $(PYTHON_EXE) $(DIGEST_SCRIPT) --check $(BASE_DIGESTS)/cq_partition.digest.json \
	  --def $(PARTITION)/6_final.def --gds $(PARTITION)/6_final.gds || status=1; \
	$(PIN) $(PYTHON_EXE) $(DIGEST_SCRIPT) --check $(BASE_DIGESTS)/arad_cq.digest.json \
	  --def $(TOP)/6_final.def --gds $(TOP)/6_final.gds || status=1; \
	exit $$status

# Only for a release: the base of this build becomes the one that later builds must match
record-digest: $(PARTITION)/base_digest.json $(TOP)/base_digest.json
	mkdir -p $(BASE_DIGESTS)
	cp $(PARTITION)/base_digest.json $(BASE_DIGESTS)/cq_partition.digest.json
	cp $(TOP)/base_digest.json $(BASE_DIGESTS)/arad_cq.digest.json

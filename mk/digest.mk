# Base digests
# A digest holds a level's die, pins and placement from its final DEF, and a hash of each GDS layer
# and of the cell hierarchy from its final GDS. The committed digests in eco/base are written by
# make base-digest from the routed builds of a release and committed with that release. An ECO
# rebuilds the base from the release's sources, and make check-base-digest must pass on that build
# before the ECO changes anything. The digests are gzip files without a name or time stamp, because
# the top's list of 162,530 components alone is 9.6 MB of text.
.PHONY: base-digest check-base-digest base-digest-faults
DIGEST_BUILD := $(BUILD)/digest
DIGEST_RELEASE ?= eco/base
DIGEST_LEVELS := irc_tile biela_irc
DIGEST_irc_tile ?= $(TILE_RESULTS)
DIGEST_biela_irc ?= $(TOP_RESULTS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
DIGEST_LAYERS := --lyp $(ASAP7)/KLayout/asap7.lyp --lyt $(ASAP7)/KLayout/asap7.lyt

# digest_inputs(level): the level's final DEF and GDS, its top cell and the layer names
digest_inputs = --def $(DIGEST_$(1))/6_final.def --gds $(DIGEST_$(1))/6_final.gds --top $(1) $(DIGEST_LAYERS)

base-digest:
	@failed=""; \
	$(foreach level,$(DIGEST_LEVELS),$(KLAYOUT_PYTHON) scripts/base_digest.py write $(call digest_inputs,$(level)) \
	    --output $(DIGEST_BUILD)/$(level).digest.gz || failed="$$failed $(level)";) \
	test -z "$$failed" || { echo "base-digest: no digest of$$failed"; exit 1; }

# The rebuilt digests are left beside the committed ones' names in the build folder, to be compared
# by hand with scripts/base_digest.py compare.
check-base-digest:
	@failed=""; \
	$(foreach level,$(DIGEST_LEVELS),echo "=== $(level)"; \
	$(KLAYOUT_PYTHON) scripts/base_digest.py check --digest $(DIGEST_RELEASE)/$(level).digest.gz \
	    $(call digest_inputs,$(level)) --output $(DIGEST_BUILD)/$(level).rebuilt.digest.gz || failed="$$failed $(level)";) \
	test -z "$$failed" || { echo "check-base-digest: FAIL at$$failed"; exit 1; }
	@echo "check-base-digest: pass at $(DIGEST_LEVELS)"

# Planted faults in copies of each level's final DEF and GDS, each of which the check must name
base-digest-faults:
	@failed=""; \
	$(foreach level,$(DIGEST_LEVELS),$(KLAYOUT_PYTHON) scripts/base_digest_faults.py $(call digest_inputs,$(level)) \
	    --work $(DIGEST_BUILD)/faults/$(level) || failed="$$failed $(level)";) \
	test -z "$$failed" || { echo "base-digest-faults: FAIL at$$failed"; exit 1; }

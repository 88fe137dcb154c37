# Spare cells against their plan
# Each level's final DEF is held to flow/<level>/spares.txt, and the report goes to build/spares/.
# SPARES_TILE_DEF or SPARES_TOP_DEF runs the check on another layout of the level, and then nothing
# is built first. SPARES_TILE_PLAN or SPARES_TOP_PLAN names another plan. The placed DEF needs
# SPARES_FLAGS=--allow-placed, because the spares need to be fixed only in the final layout.
.PHONY: check-spares-tile check-spares-top test-spares
SPARES_BUILD := $(BUILD)/spares
SPARES_TILE_DEF ?= $(TILE_FINAL_DEF)
SPARES_TOP_DEF ?= $(TOP_FINAL_DEF)
SPARES_TILE_PLAN ?= flow/irc_tile/spares.txt
SPARES_TOP_PLAN ?= flow/biela_irc/spares.txt
SPARES_FLAGS ?=
SPARES_TOP_LEF := $(CELL_LEF) $(TILE_VIEWS)/irc_tile.lef $(ASAP7)/lef/fakeregfile_128x64.lef

check-spares-tile: $(if $(filter $(TILE_FINAL_DEF),$(SPARES_TILE_DEF)),$(TILE_GDS))
	@mkdir -p $(SPARES_BUILD)
	$(PYTHON) scripts/spare_check.py --level tile --plan $(SPARES_TILE_PLAN) --def $(SPARES_TILE_DEF) \
	    --lef $(CELL_LEF) $(SPARES_FLAGS) | tee $(SPARES_BUILD)/irc_tile.txt

check-spares-top: $(if $(filter $(TOP_FINAL_DEF),$(SPARES_TOP_DEF)),$(TOP_GDS))
	@mkdir -p $(SPARES_BUILD)
	$(PYTHON) scripts/spare_check.py --level top --plan $(SPARES_TOP_PLAN) --def $(SPARES_TOP_DEF) \
	    --lef $(SPARES_TOP_LEF) $(SPARES_FLAGS) | tee $(SPARES_BUILD)/biela_irc.txt

# The check on test layouts: copies of routed DEFs without spares (those of release 1.3, say), with
# clusters and faults added by tests/spare_layout.py. The clean copy must pass and every fault must
# fail with its message.
SPARES_TEST_TILE_DEF ?=
SPARES_TEST_TOP_DEF ?=

test-spares:
	@test -n "$(SPARES_TEST_TILE_DEF)" -a -n "$(SPARES_TEST_TOP_DEF)" \
	    || { echo "test-spares: set SPARES_TEST_TILE_DEF and SPARES_TEST_TOP_DEF to routed DEFs without spares"; exit 1; }
	$(PYTHON) tests/spare_check_test.py --level tile --def $(SPARES_TEST_TILE_DEF) --lef $(CELL_LEF) \
	    --work $(SPARES_BUILD)/test/irc_tile
	$(PYTHON) tests/spare_check_test.py --level top --def $(SPARES_TEST_TOP_DEF) --lef $(SPARES_TOP_LEF) \
	    --work $(SPARES_BUILD)/test/biela_irc

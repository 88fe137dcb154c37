# Self-test of the ECO stage's scripts on the small case in tests/eco
.PHONY: eco-selftest
ECO_SELFTEST := $(BUILD)/eco/selftest

eco-selftest:
	@rm -rf $(ECO_SELFTEST)
	@$(PYTHON) tests/eco/eco_selftest.py --work $(ECO_SELFTEST) --liberty $(ECO_LIBERTY) --tech-lef $(TECH_LEF) \
	    --lef $(CELL_LEF) --macro-lef $(ASAP7)/lef/fakeregfile_128x64.lef --mapper '$(ECO_MAPPER)'

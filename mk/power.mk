# Power beside the sign-off corner
# Sign-off judges power and IR drop at SS. Both levels are run again at TT and FF on the same
# layouts, the tile first. A run of the top counts a tile at its own sign-off run's power, which
# is at SS, so the top runs from a copy of its configuration that gives the tile's power at the
# same corner. Run it after make signoff, whose layouts and reports it reads.
.PHONY: power-corners
POWER_BUILD := $(BUILD)/power
POWER_CORNERS := TT FF

power-corners:
	@mkdir -p $(POWER_BUILD)
	@for corner in $(POWER_CORNERS); do \
	    signoff run signoff/irc_tile.toml -j $(CHECK_THREADS) --only power,ir -D power_corner=$$corner \
	        --out $(POWER_BUILD)/irc_tile.$$corner > $(POWER_BUILD)/irc_tile.$$corner.log 2>&1 \
	        || { tail -5 $(POWER_BUILD)/irc_tile.$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/power_table.py --corner $$corner $(POWER_BUILD)/irc_tile.$$corner/report.json - \
	        --config signoff/biela_irc.toml --config-out $(POWER_BUILD)/biela_irc.$$corner.toml || exit 1; \
	    signoff run $(POWER_BUILD)/biela_irc.$$corner.toml -j $(CHECK_THREADS) --only power,ir -D power_corner=$$corner \
	        --out $(POWER_BUILD)/biela_irc.$$corner > $(POWER_BUILD)/biela_irc.$$corner.log 2>&1 \
	        || { tail -5 $(POWER_BUILD)/biela_irc.$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/power_table.py --corner SS $(BUILD)/signoff_tile_final/report.json $(BUILD)/signoff_top/report.json \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner) $(POWER_BUILD)/irc_tile.$(corner)/report.json $(POWER_BUILD)/biela_irc.$(corner)/report.json) \
	    | tee $(POWER_BUILD)/table.txt

# power of each level's sign-off run by unit and cell class
.PHONY: power-breakdown power-breakdown-case

POWER_BUILD = $(BUILD)/own/power
POWER_TILE_RUN ?= $(BUILD)/signoff/boiro_tile_full
POWER_CGRA_RUN ?= $(BUILD)/signoff/boiro_cgra_full
POWER_BREAKDOWN = python3 $(ROOT)/flow/scripts/power_breakdown.py
POWER_CASE = $(ROOT)/tests/cases/power_breakdown

# $(call power_breakdown,level,sign-off run,table)
power_breakdown = $(POWER_BREAKDOWN) --level $(1) $(2) > $(POWER_BUILD)/$(3) 2>&1; \
  status=$$?; cat $(POWER_BUILD)/$(3); exit $$status

power-breakdown:
	@mkdir -p $(POWER_BUILD)
	@status=0; \
	( $(call power_breakdown,tile,$(POWER_TILE_RUN),boiro_tile.txt) ) || status=1; \
	( $(call power_breakdown,top,$(POWER_CGRA_RUN),boiro_cgra.txt) ) || status=1; \
	exit $$status

# the hand-made case: a tile table without switching_w
power-breakdown-case:
	@mkdir -p $(POWER_BUILD)
	@( $(call power_breakdown,tile,$(POWER_CASE)/missing_column,missing_column.txt) ); \
	status=$$?; \
	if [ $$status = 0 ]; then echo "FAIL: power_breakdown.py case, the table without switching_w passed"; exit 1; fi; \
	grep -q "^FAIL: .*no column switching_w" $(POWER_BUILD)/missing_column.txt \
	  || { echo "FAIL: power_breakdown.py case, exit $$status without naming switching_w"; exit 1; }; \
	echo "pass: power_breakdown.py case, the table without switching_w fails on that column"

# spare cells: the map of each level, kept in handoff/, and the project's check
.PHONY: spare-map check-spares check-spares-placed-tile check-spares-case

SPARES_BUILD = $(BUILD)/own/spares
SPARE_MAP = python3 $(ROOT)/flow/scripts/spare_map.py
SPARE_LEFS = $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_TILE_DEF = $(TILE_BUILD)/final/6_final.def
SPARE_TILE_NETLIST = $(TILE_BUILD)/final/6_final.v
SPARE_CGRA_DEF = $(CGRA_BUILD)/final.def
SPARE_CGRA_NETLIST = $(CGRA_BUILD)/orfs/results/asap7/boiro_cgra/base/6_final.v
SPARE_CGRA_MAP = $(ROOT)/handoff/boiro_cgra.spares

# $(call check_spares,level,def,netlist,map,island count,limit in um,extra LEF)
check_spares = python3 $(ROOT)/flow/scripts/check_spares.py --level $(1) --def $(2) --netlist $(3) --map $(4) \
  $(SPARE_LEFS) $(addprefix --lef ,$(7)) $(5) --limit $(6)

spare-map:
	$(SPARE_MAP) $(SPARE_TILE_DEF) boiro_tile --out $(ROOT)/handoff/boiro_tile.spares
	$(SPARE_MAP) $(SPARE_CGRA_DEF) boiro_cgra --out $(ROOT)/handoff/boiro_cgra.spares

# The tile holds exactly 16 islands. The top's flow derives its count from the
# free area, so only a floor of 12 is checked there.
check-spares:
	@status=0; \
	$(call check_spares,boiro_tile,$(SPARE_TILE_DEF),$(SPARE_TILE_NETLIST),$(ROOT)/handoff/boiro_tile.spares,--islands 16,16) \
	  || status=1; \
	$(call check_spares,boiro_cgra,$(SPARE_CGRA_DEF),$(SPARE_CGRA_NETLIST),$(SPARE_CGRA_MAP),--min-islands 12,40,$(CGRA_TILE_LEF)) \
	  || status=1; \
	exit $$status

# The committed map holds the final locations, so the placed tile is checked
# against a map of its own.
SPARES_PLACED = $(SPARES_BUILD)/placed_tile
check-spares-placed-tile:
	@test -f $(TILE_BUILD)/placed.odb || { echo "FAIL: missing $(TILE_BUILD)/placed.odb, run make place-tile"; exit 1; }
	@mkdir -p $(SPARES_PLACED)
	@DESIGN_DB=$(TILE_BUILD)/placed.odb NETLIST=$(SPARES_PLACED)/boiro_tile.v REMOVE_PORTS= \
	  $(call layout_script,$(ROOT)/flow/scripts/write_netlist.tcl,$(SPARES_PLACED)/write_netlist.log)
	@$(SPARE_MAP) $(TILE_BUILD)/placed.def boiro_tile --out $(SPARES_PLACED)/boiro_tile.spares
	@$(call check_spares,boiro_tile,$(TILE_BUILD)/placed.def,$(SPARES_PLACED)/boiro_tile.v,$(SPARES_PLACED)/boiro_tile.spares,--islands 16,16)

# The hand-made case has two islands and a limit of 10 um. The base and its
# ECO, with spare_1_nand_0 used, must pass. bad.def and bad.v are the base
# with spare_0_nand_1 B on n_logic, spare_1_xor removed, spare_0_dff_1
# clocked by the clock gate's output and u_logic moved 19 um to the north
# and east. They are checked once against the base's map and once against a
# map that has spare_0_buf_0 used on nets that it does not reach.
SPARES_CASE = $(ROOT)/tests/cases/spares
SPARES_CASE_BUILD = $(SPARES_BUILD)/case
spares_case = { $(call check_spares,spare_case,$(SPARES_CASE)/$(1).def,$(SPARES_CASE)/$(1).v,$(2),--islands 2,10); \
  echo "exit $$?"; } > $(SPARES_CASE_BUILD)/$(3).log 2>&1

check-spares-case:
	@rm -rf $(SPARES_CASE_BUILD) && mkdir -p $(SPARES_CASE_BUILD)
	@$(SPARE_MAP) $(SPARES_CASE)/base.def spare_case --out $(SPARES_CASE_BUILD)/base.spares > /dev/null
	@$(SPARE_MAP) $(SPARES_CASE)/eco.def spare_case --used $(SPARES_CASE)/eco.used \
	  --out $(SPARES_CASE_BUILD)/eco.spares > /dev/null
	@$(SPARE_MAP) $(SPARES_CASE)/bad.def spare_case --used $(SPARES_CASE)/bad_eco.used \
	  --out $(SPARES_CASE_BUILD)/bad_eco.spares > /dev/null
	@$(call spares_case,base,$(SPARES_CASE)/base.spares,base)
	@$(call spares_case,eco,$(SPARES_CASE_BUILD)/eco.spares,eco)
	@$(call spares_case,bad,$(SPARES_CASE)/base.spares,bad)
	@$(call spares_case,bad,$(SPARES_CASE_BUILD)/bad_eco.spares,bad_eco)
	@$(call spares_case,nothing,$(SPARES_CASE)/base.spares,missing)
	@status=0; \
	cmp -s $(SPARES_CASE)/base.spares $(SPARES_CASE_BUILD)/base.spares \
	  || { echo "FAIL: check_spares.py case, the map of base.def differs from base.spares"; status=1; }; \
	for expected in \
	  "base|spares spare_case: 2 islands, 2 complete, 32 cells, 0 used, largest distance 9.78 um (u_logic)" \
	  "base|exit 0" \
	  "eco|pass: used spares on the map's nets: 1 used" \
	  "eco|  nearest free nand: largest 11.29 um (u_logic), 3 free" \
	  "eco|exit 0" \
	  "bad|FAIL: island contents: 1 of 2 islands complete, 1 wrong: island 1 lacks spare_1_xor (XOR2x1_ASAP7_75t_L)" \
	  "bad|FAIL: free spare inputs on their island's tie net: 54 pins, 1 wrong: spare_0_nand_1 B on n_logic" \
	  "bad|FAIL: free spare flops on a leaf of clk with no clock gate: 4 flops, 1 wrong: spare_0_dff_1 CLK behind clock gate u_gate.u_icg" \
	  "bad|FAIL: map against DEF: 32 spares in the map, 1 wrong: spare_1_xor in the map only" \
	  "bad|FAIL: distance to the nearest complete island: 40 cells, largest 40.81 um against 10 um (u_logic)" \
	  "bad|exit 1" \
	  "bad_eco|FAIL: used spares on the map's nets: 1 used, 2 wrong: spare_0_buf_0 A on spare_0_tie_lo (map n_logic), spare_0_buf_0 Y on nothing (map n_eco)" \
	  "bad_eco|exit 1" \
	  "missing|FAIL: missing $(SPARES_CASE)/nothing.def" \
	  "missing|exit 1"; do \
	  log=$${expected%%|*}; line=$${expected#*|}; \
	  grep -qF "$$line" $(SPARES_CASE_BUILD)/$$log.log || { echo "FAIL: check_spares.py case $$log, no line: $$line"; status=1; }; \
	done; [ $$status = 1 ] || echo "pass: check_spares.py case, good inputs pass and bad ones fail as expected"; exit $$status

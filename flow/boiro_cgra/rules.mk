CGRA_BUILD = $(ROOT)/build/boiro_cgra
CGRA_SYNTH = $(CGRA_BUILD)/synth
IR_BUILD = $(ROOT)/build/ir

CGRA_RTL ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
CGRA_SDC_FILES ?= $(ROOT)/constraints/boiro_cgra.sdc $(ROOT)/constraints/boiro_cgra_drive.sdc
CGRA_NETLIST = $(CGRA_SYNTH)/boiro_cgra.v
CGRA_FLOW_SDC = $(CGRA_BUILD)/boiro_cgra.sdc

# the pin order of the released top, kept by each new base
CGRA_PIN_PLAN = $(ROOT)/handoff/boiro_cgra.pins

# The tile's abstract, written by the tile's flow: the routed tile's views once
# all of them are there, else those of the placed tile.
CGRA_TILE_FINAL = $(ROOT)/build/boiro_tile/final
CGRA_TILE_FINAL_VIEWS = $(addprefix $(CGRA_TILE_FINAL)/boiro_tile,.lef _slow.lib _typical.lib _fast.lib)
ifeq ($(words $(wildcard $(CGRA_TILE_FINAL_VIEWS))),4)
CGRA_TILE_VIEW_DIR ?= $(CGRA_TILE_FINAL)
else
CGRA_TILE_VIEW_DIR ?= $(ROOT)/build/boiro_tile
endif
CGRA_TILE_LEF ?= $(CGRA_TILE_VIEW_DIR)/boiro_tile.lef
CGRA_TILE_SLOW_LIB ?= $(CGRA_TILE_VIEW_DIR)/boiro_tile_slow.lib
CGRA_TILE_FAST_LIB ?= $(CGRA_TILE_VIEW_DIR)/boiro_tile_fast.lib
CGRA_TILE_VIEWS = $(CGRA_TILE_LEF) $(CGRA_TILE_SLOW_LIB) $(CGRA_TILE_FAST_LIB)

# the routed tile's GDS; without it the merged GDS leaves the tile cells empty
CGRA_TILE_GDS ?= $(firstword $(wildcard $(CGRA_TILE_FINAL)/6_final.gds $(CGRA_TILE_FINAL)/boiro_tile.gds \
  $(ROOT)/build/boiro_tile/boiro_tile.gds))
CGRA_GDS_ALLOW_EMPTY = $(if $(CGRA_TILE_GDS),,boiro_tile)

# Skew across the array may reach 100 ps, 30 of them inside a tile. The top's
# tree, the tiles' insertion delay included, is bounded well inside the rest.
CGRA_CTS_SKEW = 40

CGRA_RESULTS = $(CGRA_BUILD)/orfs/results/asap7/boiro_cgra/base
CGRA_BUMPS = $(CGRA_BUILD)/bumps
CGRA_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/boiro_cgra/config.mk WORK_HOME=$(CGRA_BUILD)/orfs \
  CGRA_NETLIST=$(CGRA_NETLIST) CGRA_FLOW_SDC=$(CGRA_FLOW_SDC) \
  CGRA_TILE_LEF=$(CGRA_TILE_LEF) CGRA_TILE_SLOW_LIB=$(CGRA_TILE_SLOW_LIB) \
  CGRA_TILE_FAST_LIB=$(CGRA_TILE_FAST_LIB) CGRA_BUMP_DIR=$(CGRA_BUMPS) \
  CGRA_TILE_GDS='$(CGRA_TILE_GDS)' CGRA_GDS_ALLOW_EMPTY='$(CGRA_GDS_ALLOW_EMPTY)' CGRA_PIN_PLAN=$(CGRA_PIN_PLAN) \
  CGRA_CTS_SKEW_ARGS='$(call cts_skew_args,$(CGRA_CTS_SKEW))' \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' $(ORFS_TOOL_VARS)
CGRA_FLOW_FILES = $(ROOT)/flow/boiro_cgra/config.mk $(ROOT)/tools/tools.mk
CGRA_FLOORPLAN_FILES = $(addprefix $(ROOT)/flow/boiro_cgra/,plan.tcl floorplan.tcl post_floorplan.tcl tiles.tcl guides.tcl \
  pdn.tcl bumps.tcl) $(addprefix $(ROOT)/flow/scripts/,scan_cells.tcl scan_swap.tcl)
CGRA_PLACE_FILES = $(addprefix $(ROOT)/flow/boiro_cgra/,pins.tcl scan_stitch.tcl post_global_place.tcl link_repeaters.tcl) \
  $(addprefix $(ROOT)/flow/scripts/,scan_stitch.tcl spares.tcl pin_plan.tcl) $(CGRA_PIN_PLAN)
CGRA_CTS_FILES = $(addprefix $(ROOT)/flow/boiro_cgra/,pre_cts.tcl post_cts.tcl) $(ROOT)/flow/scripts/spares.tcl

.PHONY: synth-cgra floorplan-cgra place-cgra cts-cgra route-cgra final-cgra power-sources-cgra ir-cgra ir-tile clean-cgra

# synthesis, the tile's Liberty last keeping the tile a black box
synth-cgra:
	@$(IF_CHANGED) $(CGRA_SYNTH)/synth.sha256 \
	  --set "$(SYNTH_LIBS) $(SYNTH_DONT_USE)" \
	  --in $(CGRA_RTL) $(CGRA_SDC_FILES) $(CGRA_TILE_SLOW_LIB) $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk \
	  --out $(CGRA_NETLIST) \
	  -- $(MAKE) --no-print-directory do-synth-cgra

do-synth-cgra: SYNTH_LIBS += $(CGRA_TILE_SLOW_LIB)
do-synth-cgra:
	rm -rf $(CGRA_SYNTH)
	$(call synthesize,boiro_cgra,$(CGRA_SYNTH),$(CGRA_RTL),$(CGRA_SDC_FILES),)
	@grep -E "^(cells|registers|area|worst)" $(CGRA_SYNTH)/results.txt

$(CGRA_FLOW_SDC): $(CGRA_SDC_FILES)
	mkdir -p $(dir $@)
	cat $^ > $@

# floorplan, tiles, taps, power grid and bumps
floorplan-cgra: synth-cgra $(CGRA_FLOW_SDC)
	@$(IF_CHANGED) $(CGRA_BUILD)/floorplan.sha256 \
	  --in $(CGRA_NETLIST) $(CGRA_FLOW_SDC) $(CGRA_TILE_VIEWS) $(CGRA_FLOW_FILES) $(CGRA_FLOORPLAN_FILES) \
	  --out $(CGRA_BUILD)/floorplan.def $(CGRA_BUMPS)/power_sources.toml \
	  -- $(MAKE) --no-print-directory do-floorplan-cgra

do-floorplan-cgra:
	rm -f $(CGRA_BUILD)/place.sha256
	$(CGRA_ORFS) clean_synth clean_floorplan clean_place > /dev/null
	$(CGRA_ORFS) synth
	$(CGRA_ORFS) do-floorplan
	$(call cgra_write_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)
	cp $(CGRA_RESULTS)/2_floorplan.odb $(CGRA_BUILD)/floorplan.odb
	cp $(CGRA_BUILD)/def/2_4_floorplan_pdn.def $(CGRA_BUILD)/floorplan.def
	@grep -hE "FLW-09(3[5-9]|4[0-2]|53)" $(CGRA_BUILD)/orfs/logs/asap7/boiro_cgra/base/2_*.log

# global placement of the top's own cells, then the stock resize and legalization
place-cgra: floorplan-cgra
	@$(IF_CHANGED) $(CGRA_BUILD)/place.sha256 \
	  --in $(CGRA_RESULTS)/2_floorplan.odb $(CGRA_FLOW_FILES) $(CGRA_PLACE_FILES) \
	  --out $(CGRA_BUILD)/placed.def \
	  -- $(MAKE) --no-print-directory do-place-cgra

do-place-cgra:
	$(CGRA_ORFS) clean_place > /dev/null
	$(CGRA_ORFS) do-place
	$(call cgra_write_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp)
	cp $(CGRA_RESULTS)/3_place.odb $(CGRA_BUILD)/placed.odb
	cp $(CGRA_BUILD)/def/3_5_place_dp.def $(CGRA_BUILD)/placed.def
	$(MAKE) --no-print-directory timing-cgra
	@$(call flow_check,$(CGRA_BUILD)/placed.odb,$(CGRA_FLOW_SDC),$(SYNTH_LIBS) $(CGRA_TILE_SLOW_LIB),$(CGRA_BUILD)/reports)

cgra_write_defs = mkdir -p $(CGRA_BUILD)/def && for stage in $(1); do \
  DESIGN_DB=$(CGRA_RESULTS)/$$stage.odb DEF=$(CGRA_BUILD)/def/$$stage.def \
  $(call layout_script,$(ROOT)/flow/scripts/write_def.tcl,$(CGRA_BUILD)/def/$$stage.log); done

# early drop trials, each level's grid alone
CGRA_IR_DENSITY ?= 1.6
TILE_IR_ACTIVITY ?= 0.2
IR_LIBS = $(strip $(SYNTH_LIBS))

ir-cgra: floorplan-cgra
	mkdir -p $(IR_BUILD)/top
	DESIGN_DB=$(CGRA_BUILD)/floorplan.odb LIBS='$(IR_LIBS) $(CGRA_TILE_SLOW_LIB)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_RC=$(ROOT)/flow/boiro_cgra/layer_rc.tcl \
	  BUMP_DIR=$(CGRA_BUMPS) DENSITY_W_PER_MM2=$(CGRA_IR_DENSITY) SUPPLY=0.63 LIMIT_PCT=1.8 \
	  OUT_DIR=$(IR_BUILD)/top \
	  $(call layout_script,$(ROOT)/flow/scripts/ir_top.tcl,$(IR_BUILD)/top/ir_top.log)
	@cat $(IR_BUILD)/top/ir_top.rpt

ir-tile:
	@test -f $(ROOT)/build/boiro_tile/placed.odb || { echo "no placed tile in build/boiro_tile"; exit 1; }
	mkdir -p $(IR_BUILD)/tile
	DESIGN_DB=$(ROOT)/build/boiro_tile/placed.odb SDC=$(ROOT)/build/boiro_tile/boiro_tile.sdc \
	  LIBS='$(IR_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ACTIVITY=$(TILE_IR_ACTIVITY) \
	  SUPPLY=0.63 LIMIT_PCT=0.6 OUT_DIR=$(IR_BUILD)/tile \
	  $(call layout_script,$(ROOT)/flow/scripts/ir_tile.tcl,$(IR_BUILD)/tile/ir_tile.log)
	@cat $(IR_BUILD)/tile/ir_tile.rpt

clean-cgra:
	rm -rf $(CGRA_BUILD) $(IR_BUILD)

# timing of the top's own paths at a stage, the tiles taken from their views;
# from the clock tree on with propagated clocks
CGRA_STAGE ?= placed
.PHONY: timing-cgra
timing-cgra:
	@mkdir -p $(CGRA_BUILD)/reports
	@DESIGN_DB=$(CGRA_BUILD)/$(CGRA_STAGE).odb SDC=$(CGRA_FLOW_SDC) $(if $(filter-out placed,$(CGRA_STAGE)),CLOCK_TREE_BUILT=1) \
	  LIBS='$(strip $(SYNTH_LIBS)) $(CGRA_TILE_SLOW_LIB)' \
	  FAST_LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS))) $(CGRA_TILE_FAST_LIB)' \
	  REPORT=$(CGRA_BUILD)/reports/$(CGRA_STAGE)_timing.rpt \
	  $(call layout_script,$(ROOT)/flow/scripts/report_timing.tcl,$(CGRA_BUILD)/reports/$(CGRA_STAGE)_timing.log) && \
	  grep -E "^(setup|hold)" $(CGRA_BUILD)/reports/$(CGRA_STAGE)_timing.rpt

# clock tree, timing repair against the built tree, and the tree's report
cts-cgra: place-cgra
	@$(IF_CHANGED) $(CGRA_BUILD)/cts.sha256 \
	  --set "$(CGRA_CTS_SKEW)" \
	  --in $(CGRA_BUILD)/placed.odb $(CGRA_FLOW_FILES) $(CGRA_CTS_FILES) \
	  --out $(CGRA_BUILD)/cts.def \
	  -- $(MAKE) --no-print-directory do-cts-cgra

do-cts-cgra:
	$(CGRA_ORFS) clean_cts > /dev/null
	$(CGRA_ORFS) do-cts
	$(call cgra_write_defs,4_cts)
	cp $(CGRA_RESULTS)/4_cts.odb $(CGRA_BUILD)/cts.odb
	cp $(CGRA_BUILD)/def/4_cts.def $(CGRA_BUILD)/cts.def
	@grep -h "FLW-0964" $(CGRA_BUILD)/orfs/logs/asap7/boiro_cgra/base/4_1_cts.log || true
	$(MAKE) --no-print-directory timing-cgra CGRA_STAGE=cts
	$(MAKE) --no-print-directory clock-cgra CGRA_STAGE=cts

# global and detailed routing up to M7, then filler cells
route-cgra: cts-cgra
	@$(IF_CHANGED) $(CGRA_BUILD)/route.sha256 \
	  --in $(CGRA_BUILD)/cts.odb $(CGRA_FLOW_FILES) \
	  --out $(CGRA_BUILD)/routed.def \
	  -- $(MAKE) --no-print-directory do-route-cgra

do-route-cgra:
	$(CGRA_ORFS) clean_route > /dev/null
	$(CGRA_ORFS) do-route
	$(call cgra_write_defs,5_1_grt 5_2_route 5_3_fillcell)
	cp $(CGRA_RESULTS)/5_route.odb $(CGRA_BUILD)/routed.odb
	cp $(CGRA_BUILD)/def/5_3_fillcell.def $(CGRA_BUILD)/routed.def
	@grep -hE "GRT-0096|overflow|DRT-0199|Number of violations" $(CGRA_BUILD)/orfs/logs/asap7/boiro_cgra/base/5_*.log | tail -6

# final database, DEF and netlist, and the GDS with the tile's GDS merged in
CGRA_GDS = $(CGRA_BUILD)/boiro_cgra.gds
final-cgra: route-cgra
	@$(IF_CHANGED) $(CGRA_BUILD)/final.sha256 \
	  --set "$(CGRA_TILE_GDS)" \
	  --in $(CGRA_BUILD)/routed.odb $(CGRA_FLOW_FILES) $(CGRA_TILE_GDS) \
	  --out $(CGRA_BUILD)/final.def $(CGRA_GDS) \
	  -- $(MAKE) --no-print-directory do-final-cgra

do-final-cgra:
	$(CGRA_ORFS) clean_finish > /dev/null
	$(CGRA_ORFS) do-finish
	$(CGRA_ORFS) do-gds
	$(call cgra_write_defs,6_final)
	cp $(CGRA_RESULTS)/6_final.odb $(CGRA_BUILD)/final.odb
	cp $(CGRA_BUILD)/def/6_final.def $(CGRA_BUILD)/final.def
	cp $(CGRA_RESULTS)/6_final.gds $(CGRA_GDS)
	$(MAKE) --no-print-directory timing-cgra CGRA_STAGE=final

# the bumps' feed points as sign-off's power sources
CGRA_POWER_SOURCES = $(ROOT)/signoff/boiro_cgra.power.toml
power-sources-cgra: floorplan-cgra
	{ echo '# written by make power-sources-cgra from the bump plan of flow/boiro_cgra/bumps.tcl'; \
	  cat $(CGRA_BUMPS)/power_sources.toml; } > $(CGRA_POWER_SOURCES)

# insertion delay at the tile clock pins and the top's registers, each corner
.PHONY: clock-cgra
clock-cgra:
	@mkdir -p $(CGRA_BUILD)/reports
	@DESIGN_DB=$(CGRA_BUILD)/$(CGRA_STAGE).odb SDC=$(CGRA_FLOW_SDC) \
	  LIBS='$(strip $(SYNTH_LIBS)) $(CGRA_TILE_SLOW_LIB)' \
	  FAST_LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS))) $(CGRA_TILE_FAST_LIB)' \
	  REPORT=$(CGRA_BUILD)/reports/$(CGRA_STAGE)_clock.rpt \
	  $(call layout_script,$(ROOT)/flow/boiro_cgra/clock_report.tcl,$(CGRA_BUILD)/reports/$(CGRA_STAGE)_clock.log) && \
	  grep -E "^(latency|skew)" $(CGRA_BUILD)/reports/$(CGRA_STAGE)_clock.rpt

# utilization of the top's own cells in its strips and channels
CGRA_REGIONS_STAGE ?= final
.PHONY: top-regions
top-regions:
	@mkdir -p $(CGRA_BUILD)/reports
	@DESIGN_DB=$(CGRA_BUILD)/$(CGRA_REGIONS_STAGE).odb \
	  $(call layout_script,$(ROOT)/flow/scripts/top_regions.tcl,$(CGRA_BUILD)/reports/$(CGRA_REGIONS_STAGE)_regions.log) && \
	  grep -E "um2|FAIL" $(CGRA_BUILD)/reports/$(CGRA_REGIONS_STAGE)_regions.log

# Link pins against the tile's port constraints (set_load, set_driving_cell),
# and the top's wire of every link bit against its share of a hop at SS
# (specification, section Link-hop timing). Stages: placed, cts, grt, final.
LINK_WIRE_LIMIT = 190
CGRA_LINK_STAGE ?= placed
cgra_link_db = $(if $(filter grt,$(1)),$(CGRA_RESULTS)/5_1_grt.odb,$(CGRA_BUILD)/$(1).odb)
cgra_link_parasitics = $(if $(filter final,$(1)),$(CGRA_RESULTS)/6_final.spef,$(if $(filter grt,$(1)),global_routing,placement))
# the routed top's link pins and wires, for the own checks
.PHONY: check-links-cgra check-links-final
check-links-final:
	@$(MAKE) --no-print-directory check-links-cgra CGRA_LINK_STAGE=final

check-links-cgra:
	@mkdir -p $(CGRA_BUILD)/reports
	@DESIGN_DB=$(call cgra_link_db,$(CGRA_LINK_STAGE)) SDC=$(CGRA_FLOW_SDC) \
	  $(if $(filter-out placed,$(CGRA_LINK_STAGE)),CLOCK_TREE_BUILT=1) \
	  LIBS='$(strip $(SYNTH_LIBS)) $(CGRA_TILE_SLOW_LIB)' \
	  PARASITICS=$(call cgra_link_parasitics,$(CGRA_LINK_STAGE)) \
	  TILE_SDC='$(ROOT)/constraints/boiro_tile.sdc $(ROOT)/constraints/boiro_tile_drive.sdc' \
	  LINK_WIRE_LIMIT=$(LINK_WIRE_LIMIT) REPORT=$(CGRA_BUILD)/reports/$(CGRA_LINK_STAGE)_links.rpt \
	  $(call layout_run,$(ROOT)/flow/scripts/check_links.tcl) > $(CGRA_BUILD)/reports/$(CGRA_LINK_STAGE)_links.log 2>&1; \
	  status=$$?; cat $(CGRA_BUILD)/reports/$(CGRA_LINK_STAGE)_links.rpt; \
	  grep -E "^(pass|FAIL)" $(CGRA_BUILD)/reports/$(CGRA_LINK_STAGE)_links.log || tail -20 $(CGRA_BUILD)/reports/$(CGRA_LINK_STAGE)_links.log; \
	  exit $$status

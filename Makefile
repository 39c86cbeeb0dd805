# Boiro-CGRA build. Each stage keeps a stamp of its inputs' content and is
# redone only when that content, its settings or an output changes.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include $(ROOT)/tools/tools.mk

IF_CHANGED = $(ROOT)/flow/scripts/if_changed.sh
BUILD = $(ROOT)/build
SYNTH_BUILD = $(BUILD)/synth
TILE_BUILD = $(BUILD)/boiro_tile

# tile sources and constraints
TILE_RTL ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/tile/*.sv))
TILE_SDC_FILES = $(ROOT)/constraints/boiro_tile.sdc $(ROOT)/constraints/boiro_tile_drive.sdc
TILE_PARAMS ?=
TILE_NETLIST = $(SYNTH_BUILD)/boiro_tile/boiro_tile.v
TILE_FLOW_SDC = $(TILE_BUILD)/boiro_tile.sdc

.PHONY: all abstract-tile do-abstract-tile synth-tile synth-tile-depths floorplan-tile place-tile cts-tile early-tile \
        grt-tile do-grt-tile route-tile do-route-tile final-tile do-final-tile route-timing-tile views-tile do-views-tile \
        check-floorplan-tile equivalence-tile slvt-tile timing-tile cts-timing-tile clean-tile

all: place-tile

# synthesis
synth-tile:
	@$(IF_CHANGED) $(SYNTH_BUILD)/boiro_tile/synth.sha256 \
	  --set "$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(TILE_PARAMS)" \
	  --in $(TILE_RTL) $(TILE_SDC_FILES) $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk \
	  --out $(TILE_NETLIST) \
	  -- $(MAKE) --no-print-directory do-synth-tile

do-synth-tile:
	@rm -rf $(SYNTH_BUILD)/boiro_tile
	@echo "synthesis of boiro_tile"
	@$(call synthesize,boiro_tile,$(SYNTH_BUILD)/boiro_tile,$(TILE_RTL),$(TILE_SDC_FILES),$(TILE_PARAMS))
	@grep -E "^(cells|registers|area|worst)" $(SYNTH_BUILD)/boiro_tile/results.txt

# cell counts for each delay line depth; the RTL default is left as it is
DEPTHS = 4 8 12
synth-tile-depths:
	@for depth in $(DEPTHS); do \
	  $(IF_CHANGED) $(SYNTH_BUILD)/boiro_tile_depth$$depth/synth.sha256 \
	    --set "$(SYNTH_LIBS) $(SYNTH_DONT_USE) DELAY_DEPTH=$$depth" \
	    --in $(TILE_RTL) $(TILE_SDC_FILES) $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk \
	    --out $(SYNTH_BUILD)/boiro_tile_depth$$depth/boiro_tile.v \
	    -- $(MAKE) --no-print-directory do-synth-depth DEPTH=$$depth || exit 1; \
	done
	@for depth in $(DEPTHS); do \
	  printf "DELAY_DEPTH %-3s " $$depth; \
	  grep -E "^(cells|registers|area)" $(SYNTH_BUILD)/boiro_tile_depth$$depth/results.txt | tr '\n' ' '; echo; \
	done

do-synth-depth:
	@rm -rf $(SYNTH_BUILD)/boiro_tile_depth$(DEPTH)
	@echo "synthesis of boiro_tile, DELAY_DEPTH $(DEPTH)"
	@$(call synthesize,boiro_tile,$(SYNTH_BUILD)/boiro_tile_depth$(DEPTH),$(TILE_RTL),$(TILE_SDC_FILES),DELAY_DEPTH=$(DEPTH))

# layout flow (ORFS on the layout tool)
# The platform's list without SDF*: once the flops are swapped, repair may size
# scan flops, but in LVT only. DFFHQx4 has no scan twin. Set on the command
# line, since the platform's configuration overwrites the variable.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
  $(foreach vt,R SL,SDF*_ASAP7_75t_$(vt) DFF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt))
# The tree's own skew bound, with room for routing, inside the 30 ps that a
# tile may spend of the array's 100.
TILE_CTS_SKEW = 20
ORFS_RESULTS = $(TILE_BUILD)/orfs/results/asap7/boiro_tile/base
ORFS_LOGS = $(TILE_BUILD)/orfs/logs/asap7/boiro_tile/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/boiro_tile/config.mk WORK_HOME=$(TILE_BUILD)/orfs \
  TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_FLOW_SDC) TILE_PIN_PLAN=$(TILE_PIN_PLAN) \
  TILE_CTS_SKEW_ARGS='$(call cts_skew_args,$(TILE_CTS_SKEW))' \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_VARS)
TILE_FLOW_FILES = $(ROOT)/flow/boiro_tile/config.mk $(ROOT)/tools/tools.mk
FLOORPLAN_FILES = $(addprefix $(ROOT)/flow/boiro_tile/,floorplan.tcl post_floorplan.tcl pdn.tcl) \
  $(addprefix $(ROOT)/flow/scripts/,scan_cells.tcl scan_swap.tcl regions.tcl)
# the released tile's pin order, which a new base keeps
TILE_PIN_PLAN = $(ROOT)/handoff/boiro_tile.pins
PLACE_FILES = $(addprefix $(ROOT)/flow/boiro_tile/,pins.tcl post_global_place_skip_io.tcl post_global_place.tcl) \
  $(addprefix $(ROOT)/flow/scripts/,scan_stitch.tcl spares.tcl pin_plan.tcl) $(TILE_PIN_PLAN)

$(TILE_FLOW_SDC): $(TILE_SDC_FILES)
	mkdir -p $(dir $@)
	cat $^ > $@

floorplan-tile: synth-tile $(TILE_FLOW_SDC)
	@$(IF_CHANGED) $(TILE_BUILD)/floorplan.sha256 \
	  --set "$(LAYOUT_DONT_USE)" \
	  --in $(TILE_NETLIST) $(TILE_FLOW_SDC) $(TILE_FLOW_FILES) $(FLOORPLAN_FILES) \
	  --out $(ORFS_RESULTS)/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory do-floorplan-tile

do-floorplan-tile:
	rm -f $(TILE_BUILD)/place.sha256
	$(ORFS) clean_synth clean_floorplan clean_place > /dev/null
	$(ORFS) synth
	$(ORFS) do-floorplan
	@$(call write_defs,2_1_floorplan 2_floorplan)

place-tile: floorplan-tile
	@$(IF_CHANGED) $(TILE_BUILD)/place.sha256 \
	  --set "$(LAYOUT_DONT_USE)" \
	  --in $(ORFS_RESULTS)/2_floorplan.odb $(TILE_FLOW_FILES) $(PLACE_FILES) \
	  --out $(TILE_BUILD)/placed.def \
	  -- $(MAKE) --no-print-directory do-place-tile

do-place-tile:
	$(ORFS) clean_place > /dev/null
	$(ORFS) do-place
	@$(call write_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp)
	cp $(ORFS_RESULTS)/3_place.odb $(TILE_BUILD)/placed.odb
	cp $(TILE_BUILD)/def/3_5_place_dp.def $(TILE_BUILD)/placed.def
	$(MAKE) --no-print-directory timing-tile
	@$(call flow_check,$(TILE_BUILD)/placed.odb,$(TILE_FLOW_SDC),$(SYNTH_LIBS),$(TILE_BUILD)/reports)

# clock tree, after the placement
cts-tile: place-tile
	@$(IF_CHANGED) $(TILE_BUILD)/cts.sha256 \
	  --set "$(LAYOUT_DONT_USE) $(TILE_CTS_SKEW)" \
	  --in $(TILE_BUILD)/placed.odb $(TILE_FLOW_FILES) $(addprefix $(ROOT)/flow/boiro_tile/,pre_cts.tcl post_cts.tcl) \
	    $(ROOT)/flow/scripts/spares.tcl \
	  --out $(TILE_BUILD)/cts.def \
	  -- $(MAKE) --no-print-directory do-cts-tile

do-cts-tile:
	$(ORFS) clean_cts > /dev/null
	$(ORFS) do-cts
	@$(call write_defs,4_cts)
	cp $(ORFS_RESULTS)/4_cts.odb $(TILE_BUILD)/cts.odb
	cp $(TILE_BUILD)/def/4_cts.def $(TILE_BUILD)/cts.def
	$(MAKE) --no-print-directory cts-timing-tile

# global route, then detailed route and fill, then the final database and GDS;
# each stage starts from the saved result of the one before
grt-tile: cts-tile
	@$(IF_CHANGED) $(TILE_BUILD)/grt.sha256 \
	  --set "$(LAYOUT_DONT_USE)" \
	  --in $(TILE_BUILD)/cts.odb $(TILE_FLOW_FILES) $(ROOT)/flow/boiro_tile/pre_global_route.tcl \
	  --out $(TILE_BUILD)/def/5_1_grt.def \
	  -- $(MAKE) --no-print-directory do-grt-tile

do-grt-tile:
	$(ORFS) clean_route > /dev/null
	$(ORFS) do-5_1_grt
	@$(call write_defs,5_1_grt)
	@grep -E "GRT-0096|Total|overflow" $(ORFS_LOGS)/5_1_grt.log | tail -8

route-tile: grt-tile
	@$(IF_CHANGED) $(TILE_BUILD)/route.sha256 \
	  --set "$(LAYOUT_DONT_USE)" \
	  --in $(TILE_BUILD)/def/5_1_grt.def $(TILE_FLOW_FILES) \
	  --out $(TILE_BUILD)/def/5_route.def \
	  -- $(MAKE) --no-print-directory do-route-tile

do-route-tile:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(call write_defs,5_2_route 5_route)
	@grep -E "DRT-0199|Number of violations" $(ORFS_LOGS)/5_2_route.log | tail -3

final-tile: route-tile
	@$(IF_CHANGED) $(TILE_BUILD)/final.sha256 \
	  --in $(TILE_BUILD)/def/5_route.def $(TILE_FLOW_FILES) \
	  --out $(TILE_BUILD)/final/6_final.def $(TILE_BUILD)/final/6_final.gds \
	  -- $(MAKE) --no-print-directory do-final-tile

do-final-tile:
	$(ORFS) do-finish
	$(ORFS) do-gds
	@mkdir -p $(TILE_BUILD)/final
	cp $(addprefix $(ORFS_RESULTS)/6_final.,odb def v sdc spef gds) $(TILE_BUILD)/final/
	$(MAKE) --no-print-directory route-timing-tile

# each stage's database also as DEF, for the open tools and sign-off
write_defs = mkdir -p $(TILE_BUILD)/def && for stage in $(1); do \
  DESIGN_DB=$(ORFS_RESULTS)/$$stage.odb DEF=$(TILE_BUILD)/def/$$stage.def \
  $(call layout_script,$(ROOT)/flow/scripts/write_def.tcl,$(TILE_BUILD)/def/$$stage.log); done

# the flow fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal cell or macro, or an unconnected supply pin
# $(call flow_check,database,sdc,libraries,report folder)
flow_check = mkdir -p $(4) && \
  DESIGN_DB=$(1) SDC=$(2) LIBS='$(strip $(3))' \
  SDC_LOG=$(4)/check_sdc.log UNCONSTRAINED_LOG=$(4)/check_unconstrained.log \
  $(call layout_script,$(ROOT)/flow/scripts/check_flow.tcl,$(4)/check_flow.log) && \
  grep -E "^(pass|FAIL)" $(4)/check_flow.log

# placed timing at the slow corner, with scan, clock gates, derates and
# uncertainty; the clock tree's stage is timed with propagated clocks
timing-tile:
	@$(call report_timing,$(TILE_BUILD)/placed.odb,placed_timing,)

cts-timing-tile:
	@$(call report_timing,$(TILE_BUILD)/cts.odb,cts_timing,CLOCK_TREE_BUILT=1)

# clock arrival at SS: mean, spread and the link output registers against the
# mean, on the tree before routing and on the routed tile
.PHONY: clock-tile
clock-tile:
	@mkdir -p $(TILE_BUILD)/reports
	@for stage in cts final; do \
	  db=$(TILE_BUILD)/cts.odb; spef=; \
	  [ $$stage = final ] && db=$(TILE_BUILD)/final/6_final.odb && spef=$(TILE_BUILD)/final/6_final.spef; \
	  DESIGN_DB=$$db SPEF=$$spef SDC=$(TILE_FLOW_SDC) LIBS='$(strip $(SYNTH_LIBS))' \
	    REPORT=$(TILE_BUILD)/reports/$${stage}_clock.rpt \
	    $(call layout_script,$(ROOT)/flow/scripts/link_clock.tcl,$(TILE_BUILD)/reports/$${stage}_clock.log) || exit 1; \
	  echo "$$stage:"; cat $(TILE_BUILD)/reports/$${stage}_clock.rpt; \
	done

# Routing congestion of the global router's first pass, before its rounds
# against overflow. Another build is given by CONGESTION_BUILD, or file by file;
# a database without a clock tree takes CONGESTION_CLOCK_TREE= and no flow log.
# It fails over CONGESTION_LIMIT percent of the core's gcells.
CONGESTION_BUILD ?= $(TILE_BUILD)
CONGESTION_RESULTS ?= $(CONGESTION_BUILD)/orfs/results/asap7/boiro_tile/base
CONGESTION_DB ?= $(CONGESTION_RESULTS)/4_cts.odb
CONGESTION_STAGE_SDC ?= $(CONGESTION_RESULTS)/4_cts.sdc
CONGESTION_SDC ?= $(CONGESTION_BUILD)/boiro_tile.sdc
CONGESTION_FLOW_LOG ?= $(CONGESTION_BUILD)/orfs/logs/asap7/boiro_tile/base/5_1_grt.log
CONGESTION_CLOCK_TREE ?= 1
CONGESTION_LABEL ?= $(CONGESTION_DB)
CONGESTION_OUT ?= $(BUILD)/own/congestion
CONGESTION_LIMIT ?= 1
.PHONY: congestion-tile
congestion-tile:
	@for file in $(CONGESTION_DB) $(CONGESTION_STAGE_SDC) $(CONGESTION_SDC) $(CONGESTION_FLOW_LOG); do \
	  [ -f $$file ] || { echo "FAIL no $$file"; exit 1; }; \
	done
	@mkdir -p $(CONGESTION_OUT)
	@rm -f $(addprefix $(CONGESTION_OUT)/,congestion.rpt gcells.txt congestion.txt first_pass.log)
	@DESIGN_DB=$(CONGESTION_DB) STAGE_SDC=$(CONGESTION_STAGE_SDC) SDC=$(CONGESTION_SDC) \
	  $(if $(CONGESTION_CLOCK_TREE),CLOCK_TREE_BUILT=1) THREADS=$(THREADS) OUT=$(CONGESTION_OUT) \
	  LIBS='$(strip $(SYNTH_LIBS))' FAST_LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS)))' \
	  $(call layout_script,$(ROOT)/flow/scripts/first_pass_congestion.tcl,$(CONGESTION_OUT)/first_pass.log)
	@$(if $(CONGESTION_FLOW_LOG),$(call first_pass_overflow,$(CONGESTION_FLOW_LOG),$(CONGESTION_OUT)/first_pass.log), \
	  echo "no flow log: the first pass is not compared with the flow's")
	@python3 $(ROOT)/flow/scripts/congestion_cells.py --report $(CONGESTION_OUT)/congestion.rpt \
	  --gcells $(CONGESTION_OUT)/gcells.txt --log $(CONGESTION_OUT)/first_pass.log \
	  --label '$(CONGESTION_LABEL)' --out $(CONGESTION_OUT)/congestion.txt --limit $(CONGESTION_LIMIT)

route-timing-tile:
	@$(call report_timing,$(TILE_BUILD)/final/6_final.odb,route_timing,CLOCK_TREE_BUILT=1 SPEF=$(TILE_BUILD)/final/6_final.spef)

report_timing = mkdir -p $(TILE_BUILD)/reports && \
  DESIGN_DB=$(1) SDC=$(TILE_FLOW_SDC) $(3) \
  LIBS='$(strip $(SYNTH_LIBS))' FAST_LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS)))' \
  REPORT=$(TILE_BUILD)/reports/$(2).rpt \
  $(call layout_script,$(ROOT)/flow/scripts/report_timing.tcl,$(TILE_BUILD)/reports/$(2).log) && \
  grep -E "^(setup|hold)" $(TILE_BUILD)/reports/$(2).rpt

# timing views and abstract of the placed tile, each corner in a session of
# its own and from the constraints without driving cells
TILE_VIEW_SDC = $(ROOT)/constraints/boiro_tile.sdc
TILE_VIEWS = $(TILE_BUILD)/boiro_tile.lef $(TILE_BUILD)/boiro_tile_slow.lib $(TILE_BUILD)/boiro_tile_typical.lib \
  $(TILE_BUILD)/boiro_tile_fast.lib
abstract-tile: place-tile
	@$(IF_CHANGED) $(TILE_BUILD)/views.sha256 \
	  --in $(TILE_BUILD)/placed.odb $(TILE_VIEW_SDC) $(ROOT)/flow/scripts/write_views.tcl $(ROOT)/tools/tools.mk \
	  --out $(TILE_VIEWS) \
	  -- $(MAKE) --no-print-directory do-abstract-tile

do-abstract-tile:
	@mkdir -p $(TILE_BUILD)/views
	@VIEW_CORNER=slow LIBS='$(strip $(SYNTH_LIBS))' DESIGN_DB=$(TILE_BUILD)/placed.odb SDC=$(TILE_VIEW_SDC) \
	  LIB_OUT=$(TILE_BUILD)/boiro_tile_slow.lib LEF_OUT=$(TILE_BUILD)/boiro_tile.lef \
	  $(call layout_script,$(ROOT)/flow/scripts/write_views.tcl,$(TILE_BUILD)/views/slow.log)
	@VIEW_CORNER=fast LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS)))' DESIGN_DB=$(TILE_BUILD)/placed.odb SDC=$(TILE_VIEW_SDC) \
	  LIB_OUT=$(TILE_BUILD)/boiro_tile_fast.lib \
	  $(call layout_script,$(ROOT)/flow/scripts/write_views.tcl,$(TILE_BUILD)/views/fast.log)
	@VIEW_CORNER=typical LIBS='$(strip $(subst _SS_,_TT_,$(SYNTH_LIBS)))' DESIGN_DB=$(TILE_BUILD)/placed.odb SDC=$(TILE_VIEW_SDC) \
	  LIB_OUT=$(TILE_BUILD)/boiro_tile_typical.lib \
	  $(call layout_script,$(ROOT)/flow/scripts/write_views.tcl,$(TILE_BUILD)/views/typical.log)
	@ls -l $(TILE_VIEWS)

# the same views of the routed tile, on its extracted wires and built tree
TILE_FINAL = $(TILE_BUILD)/final
TILE_FINAL_VIEWS = $(TILE_FINAL)/boiro_tile.lef $(TILE_FINAL)/boiro_tile_slow.lib $(TILE_FINAL)/boiro_tile_typical.lib \
  $(TILE_FINAL)/boiro_tile_fast.lib
views-tile: final-tile
	@$(IF_CHANGED) $(TILE_FINAL)/views.sha256 \
	  --in $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.spef $(TILE_VIEW_SDC) $(ROOT)/flow/scripts/write_views.tcl \
	    $(ROOT)/tools/tools.mk \
	  --out $(TILE_FINAL_VIEWS) \
	  -- $(MAKE) --no-print-directory do-views-tile

do-views-tile:
	@mkdir -p $(TILE_FINAL)/views
	@for corner in slow typical fast; do \
	  case $$corner in slow) libs='$(strip $(SYNTH_LIBS))';; \
	    typical) libs='$(strip $(subst _SS_,_TT_,$(SYNTH_LIBS)))';; \
	    fast) libs='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS)))';; esac; \
	  VIEW_CORNER=$$corner LIBS="$$libs" DESIGN_DB=$(TILE_FINAL)/6_final.odb SDC=$(TILE_VIEW_SDC) \
	    SPEF=$(TILE_FINAL)/6_final.spef CLOCK_TREE_BUILT=1 \
	    LIB_OUT=$(TILE_FINAL)/boiro_tile_$$corner.lib LEF_OUT=$(TILE_FINAL)/boiro_tile.lef \
	    $(call layout_script,$(ROOT)/flow/scripts/write_views.tcl,$(TILE_FINAL)/views/$$corner.log) || exit 1; \
	done
	@ls -l $(TILE_FINAL_VIEWS)

# sign-off's early checks on the placed DEF
early-tile: place-tile
	signoff run signoff/boiro_tile.toml --early $(TILE_BUILD)/placed.def

# floorplan and scan targets
check-floorplan-tile: place-tile
	@status=0; for stage in floorplan placed; do \
	  db=$(ORFS_RESULTS)/2_floorplan.odb; [ $$stage = placed ] && db=$(TILE_BUILD)/placed.odb; \
	  CHECK_STAGE=$$stage DESIGN_DB=$$db CONFIG=$(ROOT)/flow/boiro_tile/config.mk PENDING=$(ROOT)/signoff/pending \
	    $(call layout_run,$(ROOT)/flow/scripts/check_floorplan.tcl) \
	    > $(TILE_BUILD)/check_$$stage.log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|OPEN)" $(TILE_BUILD)/check_$$stage.log; \
	done; exit $$status

# the flow's last netlist against the RTL, with scan_en held low and scan outputs removed
TILE_LAST_DB ?= $(TILE_BUILD)/placed.odb
TILE_LEC_NETLIST = $(TILE_BUILD)/lec/boiro_tile.v
equivalence-tile: place-tile
	@mkdir -p $(TILE_BUILD)/lec
	@DESIGN_DB=$(TILE_LAST_DB) NETLIST=$(TILE_LEC_NETLIST) REMOVE_PORTS='scan_out*' \
	  $(call layout_script,$(ROOT)/flow/scripts/write_netlist.tcl,$(TILE_BUILD)/lec/write_netlist.log)
	@echo "equivalence of $(notdir $(TILE_LAST_DB)) with the RTL"
	@$(call equivalence,boiro_tile,$(TILE_BUILD)/lec/check,$(TILE_RTL),$(TILE_LEC_NETLIST),$(SYNTH_BUILD)/boiro_tile/stages)

# SLVT share of the tile's instances
slvt-tile: place-tile
	@DESIGN_DB=$(TILE_LAST_DB) NETLIST=$(TILE_BUILD)/last.v REMOVE_PORTS= \
	  $(call layout_script,$(ROOT)/flow/scripts/write_netlist.tcl,$(TILE_BUILD)/write_netlist.log)
	@python3 $(ROOT)/flow/scripts/count_slvt.py --limit 28 boiro_tile=$(TILE_BUILD)/last.v

clean-tile:
	rm -rf $(TILE_BUILD) $(SYNTH_BUILD)/boiro_tile*

# top level
include $(ROOT)/flow/boiro_cgra/rules.mk

# placed instances of each level, against the specification's sizes
.PHONY: count picture ci
count: place-tile place-cgra
	@DESIGN_DB=$(TILE_BUILD)/placed.odb LEVEL=boiro_tile \
	  $(call layout_run,$(ROOT)/flow/scripts/count_instances.tcl) 2>/dev/null | tail -1
	@DESIGN_DB=$(CGRA_BUILD)/placed.odb LEVEL=boiro_cgra \
	  $(call layout_run,$(ROOT)/flow/scripts/count_instances.tcl) 2>/dev/null | tail -1

# layout pictures of both routed levels, spare islands framed in red
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELL_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_LEFS = $(PICTURE_CELL_LEFS) $(TILE_BUILD)/final/boiro_tile.lef
picture: final-cgra
	LEFS='$(PICTURE_CELL_LEFS)' MARK_SPARES=1 WIDTH=700 $(PYTHON_EXE) $(ROOT)/flow/scripts/picture.py \
	  $(TILE_BUILD)/final/6_final.def $(ROOT)/doc/images/boiro_tile_routed.png
	LEFS='$(PICTURE_LEFS)' MARK_SPARES=1 WIDTH=900 $(PYTHON_EXE) $(ROOT)/flow/scripts/picture.py \
	  $(CGRA_BUILD)/final.def $(ROOT)/doc/images/boiro_cgra_routed.png

# the README's IR maps at 1.25 times the peak load, drawn by make ir-maps
.PHONY: ir-images
ir-images: ir-maps
	cp $(BUILD)/own/ir_maps/VDD_drop.png $(ROOT)/doc/images/ir_drop_vdd.png
	cp $(BUILD)/own/ir_maps/VSS_drop.png $(ROOT)/doc/images/ir_drop_vss.png

# the whole sign-off: both levels rebuilt to GDS, the sign-off command on
# each, then the project's own checks, which also draw the IR maps; every
# step runs even after one fails, and the target fails at the end if any did
.PHONY: signoff handoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-tile views-tile || status=1; \
	signoff run signoff/boiro_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/boiro_tile_full || status=1; \
	$(MAKE) --no-print-directory final-cgra || status=1; \
	signoff run signoff/boiro_cgra.toml -j $(SIGNOFF_JOBS) --out build/signoff/boiro_cgra_full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	[ $$status = 0 ] || echo "make signoff: a step above failed"; \
	exit $$status

# pin orders of both levels, kept in handoff/ for the integration
.PHONY: pin-orders
pin-orders:
	python3 $(ROOT)/flow/scripts/pin_order.py $(TILE_BUILD)/final/6_final.def boiro_tile > $(ROOT)/handoff/boiro_tile.pins
	python3 $(ROOT)/flow/scripts/pin_order.py $(CGRA_BUILD)/final.def boiro_cgra > $(ROOT)/handoff/boiro_cgra.pins

# The hand-off set of release 1.7, from the signed-off layouts and sign-off's
# extraction: GDS, netlist, SPEF at each corner, SDC by mode (as the timer
# holds it once the mean clock arrival is resolved), the tile's abstract and
# timing views, the top's own abstract and timing views (mode func at each
# corner, the project's mode scan at slow and fast; one corner a session,
# from the constraints without driving cells), the pin orders and the IR
# maps and the spare maps. MANIFEST.sha256 lists every file.
HANDOFF = $(BUILD)/handoff
HANDOFF_TILE_RUN = $(BUILD)/signoff/boiro_tile_full
HANDOFF_RELEASE = 1.7
# the top's outline in um as the integration notes give it, which the reading
# compares with the abstract
HANDOFF_OUTLINE = 296.514 149.580
HANDOFF_CGRA_RUN = $(BUILD)/signoff/boiro_cgra_full
HANDOFF_CGRA_GDS = $(CGRA_GDS)
HANDOFF_CGRA_DB = $(CGRA_BUILD)/final.odb
HANDOFF_CGRA_SPARES = $(ROOT)/handoff/boiro_cgra.spares
HANDOFF_OWN = $(BUILD)/own
HANDOFF_VIEWS = $(ROOT)/flow/scripts/write_handoff_views.tcl
handoff_corner_libs = $(strip $(if $(filter slow,$(1)),$(SYNTH_LIBS),$(subst _SS_,$(if $(filter fast,$(1)),_FF_,_TT_),$(SYNTH_LIBS))))
handoff_spef = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)).spef
# $(call handoff_sdc,level,database,sign-off run,sdc files,extra slow libraries,out folder,modes)
handoff_sdc = for mode in $(7); do \
  LEVEL=$(1) DESIGN_DB=$(2) LIBS='$(call handoff_corner_libs,slow) $(5)' SDC='$(4)' MODE=$$mode \
  SPEF=$(3)/parasitics/SS.spef SDC_OUT=$(6)/$(1)_$$mode.sdc \
  $(call layout_script,$(HANDOFF_VIEWS),$(HANDOFF)/logs/$(1)_sdc_$$mode.log) || exit 1; done
handoff:
	@for run in $(HANDOFF_TILE_RUN) $(HANDOFF_CGRA_RUN); do \
	  grep -q '"verdict": "PASS"' $$run/report.json 2>/dev/null || { echo "handoff: $$run holds no SIGNOFF PASS"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/boiro_tile $(HANDOFF)/boiro_cgra $(HANDOFF)/logs
	cp $(TILE_BUILD)/final/6_final.gds $(HANDOFF)/boiro_tile/boiro_tile.gds
	cp $(TILE_BUILD)/final/boiro_tile.lef $(TILE_BUILD)/final/boiro_tile_slow.lib $(TILE_BUILD)/final/boiro_tile_typical.lib \
	  $(TILE_BUILD)/final/boiro_tile_fast.lib $(HANDOFF)/boiro_tile/
	cp $(HANDOFF_TILE_RUN)/layout/final.v $(HANDOFF)/boiro_tile/boiro_tile.v
	for corner in SS TT FF; do cp $(HANDOFF_TILE_RUN)/parasitics/$$corner.spef $(HANDOFF)/boiro_tile/boiro_tile_$$corner.spef; done
	@$(call handoff_sdc,boiro_tile,$(TILE_BUILD)/final/6_final.odb,$(HANDOFF_TILE_RUN),$(TILE_SDC_FILES),,$(HANDOFF)/boiro_tile,func shift)
	cp $(HANDOFF_CGRA_GDS) $(HANDOFF)/boiro_cgra/boiro_cgra.gds
	cp $(HANDOFF_CGRA_RUN)/layout/final.v $(HANDOFF)/boiro_cgra/boiro_cgra.v
	for corner in SS TT FF; do cp $(HANDOFF_CGRA_RUN)/parasitics/$$corner.spef $(HANDOFF)/boiro_cgra/boiro_cgra_$$corner.spef; done
	@$(call handoff_sdc,boiro_cgra,$(HANDOFF_CGRA_DB),$(HANDOFF_CGRA_RUN),$(CGRA_SDC_FILES),$(TILE_FINAL)/boiro_tile_slow.lib,$(HANDOFF)/boiro_cgra,func shift scan)
	@for view in func:slow func:typical func:fast scan:slow scan:fast; do \
	  mode=$${view%%:*}; corner=$${view##*:}; \
	  case $$corner in slow) libs='$(call handoff_corner_libs,slow)';; typical) libs='$(call handoff_corner_libs,typical)';; \
	    fast) libs='$(call handoff_corner_libs,fast)';; esac; \
	  spef=SS; [ $$corner = typical ] && spef=TT; [ $$corner = fast ] && spef=FF; \
	  name=boiro_cgra_$$corner; [ $$mode = scan ] && name=boiro_cgra_scan_$$corner; \
	  LEVEL=boiro_cgra DESIGN_DB=$(HANDOFF_CGRA_DB) LIBS="$$libs $(TILE_FINAL)/boiro_tile_$$corner.lib" \
	    SDC=$(ROOT)/constraints/boiro_cgra.sdc MODE=$$mode SPEF=$(HANDOFF_CGRA_RUN)/parasitics/$$spef.spef \
	    LIB_OUT=$(HANDOFF)/boiro_cgra/$$name.lib LIB_NAME=$$name \
	    LEF_OUT=$$( [ $$view = func:slow ] && echo $(HANDOFF)/boiro_cgra/boiro_cgra.lef ) \
	    $(call layout_script,$(HANDOFF_VIEWS),$(HANDOFF)/logs/$$name.log) || exit 1; \
	done
	cp $(ROOT)/handoff/boiro_tile.pins $(ROOT)/handoff/boiro_tile.spares $(HANDOFF)/boiro_tile/
	cp $(ROOT)/handoff/boiro_cgra.pins $(HANDOFF)/boiro_cgra/
	cp $(HANDOFF_CGRA_SPARES) $(HANDOFF)/boiro_cgra/boiro_cgra.spares
	cp $(HANDOFF_OWN)/ir_maps/VDD_drop.png $(HANDOFF)/boiro_cgra/ir_drop_vdd.png
	cp $(HANDOFF_OWN)/ir_maps/VSS_drop.png $(HANDOFF)/boiro_cgra/ir_drop_vss.png
	echo "release $(HANDOFF_RELEASE), top from $(notdir $(HANDOFF_CGRA_RUN))" > $(HANDOFF)/boiro_cgra/RELEASE
	cd $(HANDOFF) && find boiro_tile boiro_cgra -type f | sort | xargs sha256sum > MANIFEST.sha256
	@cat $(HANDOFF)/MANIFEST.sha256 | awk '{print $$2}'

# the hand-off views read as their users read them: the top's abstract in a
# scratch session of the placer, its timing views in one of the timer, with
# four arrays in a scratch chip netlist (tests/cases/soc_four_arrays.v)
.PHONY: handoff-read
handoff-read:
	@test -f $(HANDOFF)/MANIFEST.sha256 || { echo "handoff-read: no hand-off set, run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF)/read
	@status=0; \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(HANDOFF)/boiro_cgra RTL=$(ROOT)/rtl/top/boiro_cgra.sv \
	  OUTLINE='$(HANDOFF_OUTLINE)' \
	  NETLIST=$(ROOT)/tests/cases/soc_four_arrays.v REPORT=$(HANDOFF)/read/placer.rpt \
	  $(call layout_run,$(ROOT)/flow/scripts/read_handoff_placer.tcl) > $(HANDOFF)/read/placer.log 2>&1 || status=1; \
	grep -hE "^(pass|FAIL)" $(HANDOFF)/read/placer.rpt 2>/dev/null; \
	grep -q "failures$$" $(HANDOFF)/read/placer.rpt 2>/dev/null || { echo "FAIL: the placer's session did not finish, see $(HANDOFF)/read/placer.log"; status=1; }; \
	for corner in slow fast; do \
	  libs='$(call handoff_corner_libs,slow)'; [ $$corner = fast ] && libs='$(call handoff_corner_libs,fast)'; \
	  CORNER=$$corner LIBS="$$libs $(HANDOFF)/boiro_cgra/boiro_cgra_$$corner.lib" RTL=$(ROOT)/rtl/top/boiro_cgra.sv \
	    SDC=$(HANDOFF)/boiro_cgra/boiro_cgra_func.sdc \
	    NETLIST=$(ROOT)/tests/cases/soc_four_arrays.v REPORT=$(HANDOFF)/read/timer_$$corner.rpt \
	    sta -no_init -no_splash -exit $(ROOT)/flow/scripts/read_handoff_timer.tcl > $(HANDOFF)/read/timer_$$corner.log 2>&1 || status=1; \
	  grep -hE "^(pass|FAIL)" $(HANDOFF)/read/timer_$$corner.rpt 2>/dev/null | sed "s/^/$$corner /"; \
	  grep -q "failures$$" $(HANDOFF)/read/timer_$$corner.rpt 2>/dev/null || { echo "FAIL: the timer's session at $$corner did not finish, see $(HANDOFF)/read/timer_$$corner.log"; status=1; }; \
	done; exit $$status

# continuous integration: the bench and its mutants at both levels, the tile
# through placement with its checks, spares and equivalence, the early
# sign-off of both levels, and the co-simulation of the released and the
# current tile. The two function runs read only sources, so they run beside
# the layout steps; each of them compiles the bench three times, and one file
# of it takes about five minutes.
SIGNOFF_JOBS ?= 8
CI_FUNCTION = lock,design,bench,coverage,mutants
.PHONY: ci ci-layout
ci:
	@mkdir -p build/ci; status=0; \
	signoff run signoff/boiro_tile.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_function \
	  > build/ci/tile_function.log 2>&1 & tile=$$!; \
	signoff run signoff/boiro_cgra.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_cgra_function \
	  > build/ci/cgra_function.log 2>&1 & cgra=$$!; \
	$(MAKE) --no-print-directory ci-layout || status=1; \
	wait $$tile || status=1; \
	wait $$cgra || status=1; \
	cat build/ci/tile_function.log build/ci/cgra_function.log; \
	[ $$status = 0 ] || echo "make ci: a step failed"; \
	exit $$status

ci-layout:
	$(MAKE) --no-print-directory place-tile
	$(MAKE) --no-print-directory check-floorplan-tile
	$(MAKE) --no-print-directory check-spares-case
	$(MAKE) --no-print-directory check-spares-placed-tile
	$(MAKE) --no-print-directory equivalence-tile
	$(MAKE) --no-print-directory slvt-tile
	signoff run signoff/boiro_tile.toml --early build/boiro_tile/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_early
	$(MAKE) --no-print-directory abstract-tile synth-cgra
	signoff run signoff/boiro_cgra.toml --early build/boiro_cgra/synth/boiro_cgra.v -D tile_views=build/boiro_tile -j $(SIGNOFF_JOBS) --out build/signoff/ci_cgra_early
	$(MAKE) --no-print-directory cosim-tile
	$(MAKE) --no-print-directory cosim-tile-cases
	$(MAKE) --no-print-directory power-breakdown-case

# own checks of the sign-off
-include $(ROOT)/tools/own_checks.mk
include $(ROOT)/tests/rules.mk
include $(ROOT)/tests/cosim.mk
include $(ROOT)/tests/power.mk
include $(ROOT)/flow/spares.mk

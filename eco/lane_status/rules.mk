# Release 1.1, the lane status ECO on the routed 1.0 top. The patches apply to
# a copy of the RTL, model, bench and design description in the build folder;
# the 1.0 sources stay as they are.
ECO_DIR = $(ROOT)/eco/lane_status
ECO_BUILD = $(BUILD)/eco/lane_status
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES = $(ROOT)/design.json $(sort $(wildcard $(ROOT)/rtl/*/*.sv $(ROOT)/model/*.sv $(ROOT)/tb/*.sv))

.PHONY: eco-source eco-synth do-eco-source do-eco-synth

eco-source:
	@$(IF_CHANGED) $(ECO_BUILD)/source.sha256 \
	  --in $(ECO_PATCHES) $(ECO_SOURCES) \
	  --out $(ECO_SRC)/design.json \
	  -- $(MAKE) --no-print-directory do-eco-source

# design.json names its files from the project's root, so its paths move with the copy
do-eco-source:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(ROOT)/design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $(notdir $$patch)"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|model|tb)/#"build/eco/lane_status/src/\1/#' $(ECO_SRC)/design.json

# the patched top, synthesized as the 1.0 top was
ECO_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(CGRA_RTL)) $(ECO_SRC)/rtl/top/cgra_lane_status.sv
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/boiro_cgra.v

eco-synth: eco-source
	@$(IF_CHANGED) $(ECO_SYNTH)/synth.sha256 \
	  --set "$(SYNTH_LIBS) $(SYNTH_DONT_USE)" \
	  --in $(ECO_RTL) $(CGRA_SDC_FILES) $(CGRA_TILE_SLOW_LIB) $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk \
	  --out $(ECO_NETLIST) \
	  -- $(MAKE) --no-print-directory do-eco-synth

do-eco-synth: SYNTH_LIBS += $(CGRA_TILE_SLOW_LIB)
do-eco-synth:
	rm -rf $(ECO_SYNTH)
	$(call synthesize,boiro_cgra,$(ECO_SYNTH),$(ECO_RTL),$(CGRA_SDC_FILES),)
	@grep -E "^(cells|registers|area|worst)" $(ECO_SYNTH)/results.txt

# The ECO on the routed 1.0 top: the new module's cells and the logic in front
# of it from the resynthesized netlist, placed, clocked, stitched, repaired and
# routed with every 1.0 cell held in place. It starts from sign-off's
# parasitics of the 1.0 top.
ECO_START_RUN = $(BUILD)/signoff/boiro_cgra_full
ECO_CELLS = $(ECO_BUILD)/eco_cells.tcl
ECO_SCRIPT = $(ROOT)/flow/boiro_cgra/eco_lane_status.tcl
.PHONY: eco do-eco eco-gds
eco: eco-synth final-cgra
	@$(IF_CHANGED) $(ECO_BUILD)/eco.sha256 \
	  --in $(ECO_NETLIST) $(CGRA_NETLIST) $(CGRA_BUILD)/final.odb $(CGRA_FLOW_SDC) \
	    $(ECO_START_RUN)/parasitics/SS.spef $(ECO_START_RUN)/parasitics/FF.spef $(CGRA_TILE_SLOW_LIB) $(CGRA_TILE_FAST_LIB) \
	    $(ECO_SCRIPT) $(ROOT)/flow/scripts/eco_cones.py $(ROOT)/flow/scripts/scan_cells.tcl $(ROOT)/tools/tools.mk \
	  --out $(ECO_BUILD)/final.def \
	  -- $(MAKE) --no-print-directory do-eco

do-eco:
	python3 $(ROOT)/flow/scripts/eco_cones.py --netlist $(ECO_NETLIST) --reference $(CGRA_NETLIST) \
	  --module u_register_port.u_lane_status --out $(ECO_CELLS)
	THREADS=$(THREADS) ECO_CELLS=$(ECO_CELLS) ECO_MODULE=u_register_port.u_lane_status FLOW_SCRIPTS=$(ROOT)/flow/scripts \
	  LIBS='$(strip $(SYNTH_LIBS)) $(CGRA_TILE_SLOW_LIB)' \
	  FAST_LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS))) $(CGRA_TILE_FAST_LIB)' \
	  DESIGN_DB=$(CGRA_BUILD)/final.odb SDC=$(CGRA_FLOW_SDC) \
	  SPEF_SLOW=$(ECO_START_RUN)/parasitics/SS.spef SPEF_FAST=$(ECO_START_RUN)/parasitics/FF.spef \
	  ECO_DIR=$(ECO_BUILD) REPORT=$(ECO_BUILD)/eco.rpt ODB_OUT=$(ECO_BUILD)/final.odb DEF_OUT=$(ECO_BUILD)/final.def \
	  $(call layout_script,$(ECO_SCRIPT),$(ECO_BUILD)/eco.log)
	@cat $(ECO_BUILD)/eco.rpt

# the ECO top's GDS, the tile's GDS merged in, as the flow streams the 1.0 top
ECO_GDS = $(ECO_BUILD)/boiro_cgra.gds
ECO_GDS_FILES = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CGRA_TILE_GDS)
CGRA_ORFS_OBJECTS = $(CGRA_BUILD)/orfs/objects/asap7/boiro_cgra/base
eco-gds: eco
	@$(IF_CHANGED) $(ECO_BUILD)/gds.sha256 \
	  --in $(ECO_BUILD)/final.def $(ECO_GDS_FILES) $(CGRA_ORFS_OBJECTS)/klayout.lyt $(ROOT)/flow/scripts/absolute_lyt.py \
	  --out $(ECO_GDS) \
	  -- $(MAKE) --no-print-directory do-eco-gds

do-eco-gds:
	python3 $(ROOT)/flow/scripts/absolute_lyt.py $(CGRA_ORFS_OBJECTS)/klayout.lyt $(CGRA_RESULTS) $(ECO_BUILD)/klayout.lyt
	klayout -zz -rd design_name=boiro_cgra -rd in_def=$(ECO_BUILD)/final.def -rd in_files="$(ECO_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(ECO_GDS) -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || { tail $(ECO_BUILD)/gds.log; exit 1; }
	@grep -E "orphan|matching|Warning" $(ECO_BUILD)/gds.log | sort | uniq -c | head

# The project's own checks on the ECO top, beside the 1.0 tile. The four-state
# run takes every source from the patched copy, whose package has the new address.
ECO_SIGNOFF_RUN = $(BUILD)/signoff/boiro_cgra_lane_status_full
ECO_OWN_BUILD = $(BUILD)/own_lane_status
.PHONY: own-checks-eco
own-checks-eco:
	@$(MAKE) --no-print-directory own-checks OWN_BUILD=$(ECO_OWN_BUILD) OWN_CGRA_RUN=$(ECO_SIGNOFF_RUN) \
	  OWN_CGRA_DBS=$(ECO_BUILD)/final.odb CGRA_NETLIST=$(ECO_NETLIST) CGRA_RTL='$(ECO_RTL)' \
	  TILE_RTL='$(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))'

# the README's picture of the ECO top
.PHONY: picture-eco
picture-eco: eco
	LEFS='$(PICTURE_LEFS)' WIDTH=900 $(PYTHON_EXE) $(ROOT)/flow/scripts/picture.py \
	  $(ECO_BUILD)/final.def $(ROOT)/doc/images/boiro_cgra_lane_status_routed.png

# Release 1.3, strobes held until SEQUENCE is written, as a metal-only ECO on
# the routed 1.2 top. The patches apply to a copy of the RTL, model, bench and
# design description in the build folder; the 1.2 sources stay as they are.
ECO_DIR = $(ROOT)/eco/strobe_hold
ECO_BUILD ?= $(BUILD)/eco/strobe_hold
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
	sed -i -E 's#"(rtl|model|tb)/#"$(patsubst $(ROOT)/%,%,$(ECO_SRC))/\1/#' $(ECO_SRC)/design.json

# the patched top, synthesized as the 1.2 top was
ECO_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(CGRA_RTL))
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

# The ECO on the routed 1.2 top, with sign-off's parasitics of it. The change
# is mapped onto spare-cell kinds from the resynthesized netlist, connected to
# spare cells of the nearest islands, and its nets alone are routed, in a
# scratch session that holds every other net as special wiring.
ECO_START_RUN = $(BUILD)/signoff/boiro_cgra_full
ECO_BASE_NETLIST = $(CGRA_RESULTS)/6_final.v
ECO_PLAN = $(ECO_BUILD)/plan.tcl
ECO_SCRIPT = $(ROOT)/flow/boiro_cgra/eco_strobe_hold.tcl
ECO_ROUTE_SCRIPT = $(ROOT)/flow/scripts/eco_route.tcl
ECO_FINAL_SCRIPT = $(ROOT)/flow/scripts/eco_final.tcl
ECO_LEFS = $(PICTURE_CELL_LEFS) $(CGRA_TILE_LEF)
# the change's short nets in the north strip; M6 and up stay as signed off
ECO_ROUTING_LAYERS = M2-M5
ECO_SCRIPTS = $(ECO_SCRIPT) $(ECO_ROUTE_SCRIPT) $(ECO_FINAL_SCRIPT) $(addprefix $(ROOT)/flow/scripts/,eco_map.py spef_without.py splice_def.py)
.PHONY: eco-plan eco do-eco eco-gds do-eco-gds

eco-plan: eco-synth
	@mkdir -p $(ECO_BUILD)
	python3 $(ROOT)/flow/scripts/eco_map.py --base $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --lef $(CGRA_TILE_LEF) --hold scan_en=0 \
	  --ignore 'scan_in*' --ignore 'scan_out*' --out $(ECO_PLAN) | tee $(ECO_BUILD)/plan.log

eco: eco-synth final-cgra
	@$(IF_CHANGED) $(ECO_BUILD)/eco.sha256 \
	  --in $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(CGRA_BUILD)/final.odb $(CGRA_BUILD)/final.def $(CGRA_FLOW_SDC) \
	    $(ECO_START_RUN)/parasitics/SS.spef $(ECO_START_RUN)/parasitics/FF.spef $(CGRA_TILE_VIEWS) \
	    $(ECO_SCRIPTS) $(ROOT)/tools/tools.mk \
	  --out $(ECO_BUILD)/final.def \
	  -- $(MAKE) --no-print-directory do-eco

do-eco: eco-plan
	THREADS=$(THREADS) ECO_PLAN=$(ECO_PLAN) FLOW_SCRIPTS=$(ROOT)/flow/scripts \
	  LIBS='$(strip $(SYNTH_LIBS)) $(CGRA_TILE_SLOW_LIB)' \
	  FAST_LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS))) $(CGRA_TILE_FAST_LIB)' \
	  DESIGN_DB=$(CGRA_BUILD)/final.odb SDC=$(CGRA_FLOW_SDC) HOLD_MARGIN=10 SETUP_MARGIN=0 \
	  SPEF_SLOW=$(ECO_START_RUN)/parasitics/SS.spef SPEF_FAST=$(ECO_START_RUN)/parasitics/FF.spef \
	  ECO_DIR=$(ECO_BUILD) REPORT=$(ECO_BUILD)/connect.rpt ODB_OUT=$(ECO_BUILD)/connected.odb \
	  DEF_OUT=$(ECO_BUILD)/connected.def \
	  $(call layout_script,$(ECO_SCRIPT),$(ECO_BUILD)/connect.log)
	@cat $(ECO_BUILD)/connect.rpt
	THREADS=$(THREADS) LEFS='$(ECO_LEFS)' DEF_IN=$(ECO_BUILD)/connected.def CHANGED_NETS=$(ECO_BUILD)/changed_nets.txt \
	  ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) DRC_REPORT=$(ECO_BUILD)/route_drc.rpt DEF_OUT=$(ECO_BUILD)/routed_scratch.def \
	  $(call layout_script,$(ECO_ROUTE_SCRIPT),$(ECO_BUILD)/route.log)
	@grep -E "nets held|GRT-0018|DRT-0199" $(ECO_BUILD)/route.log | tail -3
	@test ! -s $(ECO_BUILD)/route_drc.rpt || { echo "FAIL: the scratch route left violations, see $(ECO_BUILD)/route_drc.rpt"; exit 1; }
	python3 $(ROOT)/flow/scripts/splice_def.py --start $(CGRA_BUILD)/final.def --patched $(ECO_BUILD)/connected.def \
	  --routed $(ECO_BUILD)/routed_scratch.def --changed $(ECO_BUILD)/changed_nets.txt --out $(ECO_BUILD)/spliced.def
	THREADS=$(THREADS) LEFS='$(ECO_LEFS)' DEF_IN=$(ECO_BUILD)/spliced.def \
	  LIBS='$(strip $(SYNTH_LIBS)) $(CGRA_TILE_SLOW_LIB)' \
	  FAST_LIBS='$(strip $(subst _SS_,_FF_,$(SYNTH_LIBS))) $(CGRA_TILE_FAST_LIB)' \
	  SDC=$(CGRA_FLOW_SDC) LAYER_RC=$(ROOT)/flow/boiro_cgra/layer_rc.tcl CHANGED_NETS=$(ECO_BUILD)/changed_nets.txt \
	  ODB_OUT=$(ECO_BUILD)/final.odb NETLIST_OUT=$(ECO_BUILD)/final.v SPEF_OUT=$(ECO_BUILD)/final.spef \
	  REPORT=$(ECO_BUILD)/final_timing.rpt PATHS=$(ECO_BUILD)/final_paths.rpt \
	  $(call layout_script,$(ECO_FINAL_SCRIPT),$(ECO_BUILD)/final.log)
	@cat $(ECO_BUILD)/final_timing.rpt
	cp $(ECO_BUILD)/spliced.def $(ECO_BUILD)/final.def

# the ECO top's GDS, the tile's GDS merged in, as the flow streams the 1.2 top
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

# The project's own checks on the ECO top, beside the 1.2 tile. The four-state
# runs take every source from the patched copy and also watch the new register,
# which has no reset: the RTL's bit, the resynthesized register and the spare
# flip-flop that holds it in the layout.
ECO_SIGNOFF_RUN = $(BUILD)/signoff/boiro_cgra_strobe_hold_full
ECO_OWN_BUILD = $(BUILD)/own_strobe_hold
ECO_PROBES = $(ECO_OWN_BUILD)/probes
ECO_REGISTER = u_register_port.sequence_written
ECO_SPARE_MAP = $(ROOT)/handoff/boiro_cgra_strobe_hold.spares
.PHONY: own-checks-eco eco-probes four-state-probe-case

eco-probes:
	@mkdir -p $(ECO_PROBES)
	@flop=$$(awk '$$2 ~ /CLK=/ {print $$1}' $(ECO_BUILD)/spares.used); \
	  [ -n "$$flop" ] || { echo "FAIL: no spare flip-flop in $(ECO_BUILD)/spares.used"; exit 1; }; \
	  echo '`define FOUR_STATE_PROBE dut.$(ECO_REGISTER)' > $(ECO_PROBES)/rtl.sv; \
	  echo '`define FOUR_STATE_PROBE dut.\$(ECO_REGISTER)$$_DFF_P_ .QN' > $(ECO_PROBES)/synth.sv; \
	  echo "\`define FOUR_STATE_PROBE dut.$$flop.QN" > $(ECO_PROBES)/last.sv; \
	  echo "four-state probes: $(ECO_REGISTER), its synthesized register and $$flop"

ECO_OWN_VARS = OWN_BUILD=$(ECO_OWN_BUILD) OWN_CGRA_RUN=$(ECO_SIGNOFF_RUN) \
  OWN_CGRA_DBS=$(ECO_BUILD)/final.odb CGRA_NETLIST=$(ECO_NETLIST) CGRA_RTL='$(ECO_RTL)' \
  TILE_RTL='$(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))' \
  FOUR_STATE_PROBE_RTL=$(ECO_PROBES)/rtl.sv FOUR_STATE_PROBE_SYNTH=$(ECO_PROBES)/synth.sv \
  FOUR_STATE_PROBE_LAST=$(ECO_PROBES)/last.sv \
  SPARE_CGRA_DEF=$(ECO_BUILD)/final.def SPARE_CGRA_NETLIST=$(ECO_BUILD)/final.v SPARE_CGRA_MAP=$(ECO_SPARE_MAP)

own-checks-eco: eco-probes
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory four-state-probe-case || status=1; \
	exit $$status

# one own check on the ECO top, as own-eco-NAME
own-eco-%: eco-probes
	@$(MAKE) --no-print-directory $* $(ECO_OWN_VARS)

# The probe seen to fail: the patched RTL with the bit's clear taken out, so
# that it stays unknown from power-up until the first write.
PROBE_CASE_BUILD = $(ECO_OWN_BUILD)/probe_case
four-state-probe-case: eco-probes $(OWN_CELLS)
	@rm -rf $(PROBE_CASE_BUILD) && mkdir -p $(PROBE_CASE_BUILD)/rtl
	@cp $(ECO_RTL) $(PROBE_CASE_BUILD)/rtl/
	@sed -i 's/sequence_written <= ~core_reset & (sequence_written | sequence_load);/sequence_written <= sequence_written | sequence_load;/' \
	  $(PROBE_CASE_BUILD)/rtl/cgra_register_port.sv
	@grep -q "sequence_written <= sequence_written | sequence_load;" $(PROBE_CASE_BUILD)/rtl/cgra_register_port.sv \
	  || { echo "FAIL: four-state probe case, the clear term was not found in the patched RTL"; exit 1; }
	@for file in $(OWN_CELLS) $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL)) \
	  $(addprefix $(PROBE_CASE_BUILD)/rtl/,$(notdir $(ECO_RTL))) $(ECO_PROBES)/rtl.sv $(ROOT)/tests/four_state_tb.sv; do \
	  echo $$file; done > $(PROBE_CASE_BUILD)/files.f
	@cd $(PROBE_CASE_BUILD) && { $(call own_simulate,four_state_tb,files.f) > simulate.log 2>&1; true; }
	@grep -q "^FAIL: the probed register is unknown at clk edge E0 + 5" $(PROBE_CASE_BUILD)/simulate.log \
	  && grep -q "^FOUR-STATE FAIL" $(PROBE_CASE_BUILD)/simulate.log \
	  && echo "pass: four-state probe case, the bit without its clear fails at E0 + 5" \
	  || { echo "FAIL: four-state probe case did not fail as expected, see $(PROBE_CASE_BUILD)/simulate.log"; exit 1; }

# the ECO top's spare map, its used spares with their new connections
.PHONY: spare-map-eco
spare-map-eco:
	$(SPARE_MAP) $(ECO_BUILD)/final.def boiro_cgra --used $(ECO_BUILD)/spares.used --out $(ECO_SPARE_MAP)

# the ECO's part of the north strip, the changed nets in blue and the spare
# islands framed
.PHONY: picture-eco
picture-eco: eco
	LEFS='$(PICTURE_LEFS)' MARK_SPARES=1 HIGHLIGHT_NETS=$(ECO_BUILD)/changed_nets.txt WIDTH=900 \
	  $(PYTHON_EXE) $(ROOT)/flow/scripts/picture.py \
	  $(ECO_BUILD)/final.def $(ROOT)/doc/images/boiro_cgra_strobe_hold_eco.png 2> $(ECO_BUILD)/picture.log

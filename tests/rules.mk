# own checks that the sign-off command does not make
OWN_BUILD = $(BUILD)/own
OWN_TILE_RUN ?= $(BUILD)/signoff/boiro_tile_full
OWN_CGRA_RUN ?= $(BUILD)/signoff/boiro_cgra_full

.PHONY: own-checks scan-shift-tile scan-shift-cgra four-state flat-timing ir-maps ir-maps-case slvt own-netlists

own-checks:
	@status=0; for check in check-floorplan-tile scan-shift-tile scan-shift-cgra four-state four-state-probe-case flat-timing check-links-final congestion-tile ir-maps-case ir-maps slvt check-spares cosim-tile cosim-tile-cases power-breakdown power-breakdown-case; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL: $$check"; status=1; }; \
	done; exit $$status

# cell models for simulation: the kit's RVT models, renamed for LVT and SLVT
# at run time, since the kit has them for RVT alone
ASAP7_VERILOG_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS = $(OWN_BUILD)/cells/asap7_cells.v
$(OWN_CELLS): $(ROOT)/flow/scripts/scan_shift_cells.py
	@python3 $< $@ $(sort $(wildcard $(ASAP7_VERILOG_DIR)/asap7sc7p5t_*_RVT_*.v)) $(ASAP7_VERILOG_DIR)/empty.v

# Each level's last netlist is the sign-off run's final one once it exists,
# else one written from the latest of the flow's databases.
OWN_TILE_DBS = $(addprefix $(TILE_BUILD)/,final/6_final.odb final.odb routed.odb cts.odb placed.odb)
OWN_CGRA_DBS = $(addprefix $(CGRA_BUILD)/,final/6_final.odb final.odb routed.odb cts.odb placed.odb)
own_latest = for candidate in $(1); do [ -f $$candidate ] && { echo $$candidate; break; }; done

# $(call own_last_netlist,sign-off run,databases,netlist)
own_last_netlist = mkdir -p $(dir $(3)) && \
  if [ -f $(1)/layout/final.v ]; then \
    cp $(1)/layout/final.v $(3) && echo "$(notdir $(3)) from $(1)/layout/final.v"; \
  else \
    db=$$($(call own_latest,$(2))); \
    [ -n "$$db" ] || { echo "FAIL: no final netlist in $(1) and none of $(2)"; exit 1; }; \
    DESIGN_DB=$$db NETLIST=$(3) REMOVE_PORTS= \
    $(call layout_script,$(ROOT)/flow/scripts/write_netlist.tcl,$(3).log) && echo "$(notdir $(3)) from $$db"; \
  fi

OWN_TILE_NETLIST = $(OWN_BUILD)/netlists/boiro_tile.v
OWN_CGRA_NETLIST = $(OWN_BUILD)/netlists/boiro_cgra.v
own-netlists:
	@$(call own_last_netlist,$(OWN_TILE_RUN),$(OWN_TILE_DBS),$(OWN_TILE_NETLIST))
	@$(call own_last_netlist,$(OWN_CGRA_RUN),$(OWN_CGRA_DBS),$(OWN_CGRA_NETLIST))

# scan shift: trace every chain in the netlist, then flush it in simulation
SCAN_BUILD = $(OWN_BUILD)/scan
scan_shift = mkdir -p $(SCAN_BUILD)/$(1) && \
  SIMULATE='$(call own_simulate,scan_shift_tb,files.f)' \
  python3 $(ROOT)/flow/scripts/scan_shift.py --cells $(OWN_CELLS) --bench $(ROOT)/tests/scan_shift_tb.sv \
    --work $(SCAN_BUILD)/$(1) $(2) > $(SCAN_BUILD)/$(1)/scan_shift.log 2>&1; \
  status=$$?; cat $(SCAN_BUILD)/$(1)/scan_shift.log; exit $$status

scan-shift-tile: $(OWN_CELLS) own-netlists
	@$(call scan_shift,tile,--top boiro_tile --chains 4 --netlist $(OWN_TILE_NETLIST) --clocks clk clk clk clk)

scan-shift-cgra: $(OWN_CELLS) own-netlists
	@$(call scan_shift,cgra,--top boiro_cgra --chains 9 --netlist $(OWN_CGRA_NETLIST) \
	  --clocks clk clk clk clk clk clk clk clk clk_rp \
	  --tile-netlist $(OWN_TILE_NETLIST) --tile-clocks clk clk clk clk --define SCAN_CGRA)

# four-state reset: the RTL, the synthesized netlists and the last netlists
# from X through both resets
FOUR_STATE_BUILD = $(OWN_BUILD)/four_state
FOUR_STATE_RTL = $(TILE_RTL) $(filter-out $(TILE_RTL),$(CGRA_RTL))
# sequence_written shows at no output when reset ends, so every run also
# watches it: the RTL's bit, and the register that holds it in each netlist
FOUR_STATE_REGISTER = u_register_port.sequence_written
FOUR_STATE_PROBES = $(FOUR_STATE_BUILD)/probes
FOUR_STATE_PROBE_RTL ?= $(FOUR_STATE_PROBES)/rtl.sv
FOUR_STATE_PROBE_SYNTH ?= $(FOUR_STATE_PROBES)/synth.sv
FOUR_STATE_PROBE_LAST ?= $(FOUR_STATE_PROBES)/last.sv
four_state = mkdir -p $(FOUR_STATE_BUILD)/$(1) && \
  for file in $(OWN_CELLS) $(2) $(3) $(ROOT)/tests/four_state_tb.sv; do echo $$file; done > $(FOUR_STATE_BUILD)/$(1)/files.f && \
  cd $(FOUR_STATE_BUILD)/$(1) && { $(call own_simulate,four_state_tb,files.f) > simulate.log 2>&1; \
    status=$$?; grep -E "^(FAIL|FOUR-STATE)" simulate.log | sed "s/^/$(1) /"; \
    grep -q "^FOUR-STATE PASS" simulate.log && [ $$status = 0 ] || { echo "FAIL: four-state $(1), see $(FOUR_STATE_BUILD)/$(1)/simulate.log"; exit 1; }; }

.PHONY: four-state-probes four-state-probe-case
four-state-probes: own-netlists
	@mkdir -p $(FOUR_STATE_PROBES)
	@for netlist in $(CGRA_NETLIST) $(OWN_CGRA_NETLIST); do \
	  grep -qF '\$(FOUR_STATE_REGISTER)$$_DFF_P_ ' $$netlist \
	    || { echo "FAIL: no register $(FOUR_STATE_REGISTER) in $$netlist"; exit 1; }; done
	@echo '`define FOUR_STATE_PROBE dut.$(FOUR_STATE_REGISTER)' > $(FOUR_STATE_PROBES)/rtl.sv
	@echo '`define FOUR_STATE_PROBE dut.\$(FOUR_STATE_REGISTER)$$_DFF_P_ .QN' > $(FOUR_STATE_PROBES)/synth.sv
	@cp $(FOUR_STATE_PROBES)/synth.sv $(FOUR_STATE_PROBES)/last.sv

four-state: $(OWN_CELLS) own-netlists four-state-probes
	@status=0; \
	( $(call four_state,rtl,$(FOUR_STATE_RTL),$(FOUR_STATE_PROBE_RTL)) ) || status=1; \
	( $(call four_state,synth,$(TILE_NETLIST) $(CGRA_NETLIST),$(FOUR_STATE_PROBE_SYNTH)) ) || status=1; \
	( $(call four_state,last,$(OWN_TILE_NETLIST) $(OWN_CGRA_NETLIST),$(FOUR_STATE_PROBE_LAST)) ) || status=1; \
	exit $$status

# The probe seen to fail: the RTL with the bit's reset taken out, so that it
# stays unknown from power-up until the first write of SEQUENCE.
PROBE_CASE_BUILD = $(FOUR_STATE_BUILD)/probe_case
four-state-probe-case: four-state-probes $(OWN_CELLS)
	@rm -rf $(PROBE_CASE_BUILD) && mkdir -p $(PROBE_CASE_BUILD)/rtl
	@cp $(CGRA_RTL) $(PROBE_CASE_BUILD)/rtl/
	@sed -i 's/sequence_written <= 1.b0;/sequence_written <= sequence_written;/' $(PROBE_CASE_BUILD)/rtl/cgra_register_port.sv
	@! grep -q "sequence_written <= 1'b0;" $(PROBE_CASE_BUILD)/rtl/cgra_register_port.sv \
	  && grep -q "sequence_written <= sequence_written;" $(PROBE_CASE_BUILD)/rtl/cgra_register_port.sv \
	  || { echo "FAIL: four-state probe case, the reset term was not found in the RTL"; exit 1; }
	@for file in $(OWN_CELLS) $(TILE_RTL) $(addprefix $(PROBE_CASE_BUILD)/rtl/,$(notdir $(filter-out $(TILE_RTL),$(CGRA_RTL)))) \
	  $(FOUR_STATE_PROBE_RTL) $(ROOT)/tests/four_state_tb.sv; do \
	  echo $$file; done > $(PROBE_CASE_BUILD)/files.f
	@cd $(PROBE_CASE_BUILD) && { $(call own_simulate,four_state_tb,files.f) > simulate.log 2>&1; true; }
	@grep -q "^FAIL: the probed register is unknown at clk edge E0 + 5" $(PROBE_CASE_BUILD)/simulate.log \
	  && grep -q "^FOUR-STATE FAIL" $(PROBE_CASE_BUILD)/simulate.log \
	  && echo "pass: four-state probe case, the bit without its reset fails at E0 + 5" \
	  || { echo "FAIL: four-state probe case did not fail as expected, see $(PROBE_CASE_BUILD)/simulate.log"; exit 1; }

# Flat timing across the hierarchy. A level that has its sign-off run's final
# netlist and parasitics is timed with them; else its latest database is, with
# estimated wires. Clocks are propagated once both levels have a clock tree.
# Modes func and shift are sign-off's; mode scan runs both clocks at the test
# rate with scan_en free, so it times scan_en's changes between shift and
# capture, which both sign-off modes hold constant.
# The top's wire on each link bit is measured in a session of the top alone,
# with the tile's slow view as a macro, because a flat session gives a tile
# pin the arrival of its net's driver. Mode func at SS holds every link to the
# specification's 190 ps of wire and 125 ps of clock.
FLAT_BUILD = $(OWN_BUILD)/flat
FLAT_SDC = $(CGRA_SDC_FILES)
FLAT_SS_LIBS = $(strip $(SYNTH_LIBS))
FLAT_FF_LIBS = $(strip $(subst _SS_,_FF_,$(SYNTH_LIBS)))

# $(call flat_level,level,sign-off run,databases,extra libraries)
flat_level = \
  if [ -f $(2)/layout/final.v ] && [ -f $(2)/parasitics/SS.spef ] && [ -f $(2)/parasitics/FF.spef ]; then \
    cp $(2)/layout/final.v $(FLAT_BUILD)/$(1).v && \
    cp $(2)/parasitics/SS.spef $(FLAT_BUILD)/$(1)_SS.spef && cp $(2)/parasitics/FF.spef $(FLAT_BUILD)/$(1)_FF.spef && \
    echo tree > $(FLAT_BUILD)/$(1).clock && echo "$(1): $(2), final netlist and parasitics"; \
  else \
    db=$$($(call own_latest,$(3))); \
    [ -n "$$db" ] || { echo "FAIL: $(1) has no final netlist in $(2) and none of $(3)"; exit 1; }; \
    DESIGN_DB=$$db NETLIST=$(FLAT_BUILD)/$(1).v REMOVE_PORTS= \
    $(call layout_script,$(ROOT)/flow/scripts/write_netlist.tcl,$(FLAT_BUILD)/$(1).v.log) && \
    DESIGN_DB=$$db LIBS='$(FLAT_SS_LIBS) $(4)' SPEF=$(FLAT_BUILD)/$(1)_SS.spef \
    $(call layout_script,$(ROOT)/flow/scripts/write_parasitics.tcl,$(FLAT_BUILD)/$(1)_SS.spef.log) && \
    cp $(FLAT_BUILD)/$(1)_SS.spef $(FLAT_BUILD)/$(1)_FF.spef && \
    case $$db in */placed.odb) echo ideal ;; *) echo tree ;; esac > $(FLAT_BUILD)/$(1).clock && \
    echo "$(1): $$db, estimated wires"; \
  fi

flat-timing:
	@rm -rf $(FLAT_BUILD) && mkdir -p $(FLAT_BUILD)
	@$(call flat_level,tile,$(OWN_TILE_RUN),$(OWN_TILE_DBS),)
	@$(call flat_level,cgra,$(OWN_CGRA_RUN),$(OWN_CGRA_DBS),$(CGRA_TILE_SLOW_LIB))
	@propagated=0; grep -q tree $(FLAT_BUILD)/tile.clock && grep -q tree $(FLAT_BUILD)/cgra.clock && propagated=1; \
	echo "propagated clocks: $$propagated"; \
	status=0; \
	LIBS='$(FLAT_SS_LIBS) $(CGRA_TILE_SLOW_LIB)' SDC='$(FLAT_SDC)' PROPAGATED=$$propagated \
	  TOP_NETLIST=$(FLAT_BUILD)/cgra.v TOP_SPEF=$(FLAT_BUILD)/cgra_SS.spef WIRES=$(FLAT_BUILD)/link_wires \
	  $(call layout_run,$(ROOT)/flow/scripts/link_wires.tcl) > $(FLAT_BUILD)/link_wires.log 2>&1 \
	  || { grep -h "^FAIL" $(FLAT_BUILD)/link_wires.log || tail -n 2 $(FLAT_BUILD)/link_wires.log; echo "FAIL: link wires, see $(FLAT_BUILD)/link_wires.log"; status=1; }; \
	grep -h "^link wires:" $(FLAT_BUILD)/link_wires.log; \
	for mode in func shift scan; do for corner in SS FF; do \
	  libs='$(FLAT_SS_LIBS)'; [ $$corner = FF ] && libs='$(FLAT_FF_LIBS)'; \
	  report=$(FLAT_BUILD)/$${mode}_$$corner.rpt; \
	  MODE=$$mode CORNER=$$corner LIBS="$$libs" SDC='$(FLAT_SDC)' PROPAGATED=$$propagated \
	  TILE_NETLIST=$(FLAT_BUILD)/tile.v TOP_NETLIST=$(FLAT_BUILD)/cgra.v \
	  TILE_SPEF=$(FLAT_BUILD)/tile_$$corner.spef TOP_SPEF=$(FLAT_BUILD)/cgra_$$corner.spef REPORT=$$report \
	  WIRES=$(FLAT_BUILD)/link_wires $(call layout_run,$(ROOT)/flow/scripts/flat_timing.tcl) > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 || status=1; \
	  [ $$mode$$corner != funcSS ] || cat $$report.links 2>/dev/null; \
	  grep -hE "^(pass|FAIL)" $$report 2>/dev/null | sed "s/^/$$mode $$corner /"; \
	  grep -q "failures$$" $$report 2>/dev/null || { echo "FAIL: $$mode $$corner did not finish, see $(FLAT_BUILD)/$${mode}_$$corner.log"; status=1; }; \
	done; done; exit $$status

# IR maps at 1.25 times the peak load, each tile's drop added at its placement
IR_MAPS_BUILD = $(OWN_BUILD)/ir_maps
IR_MAPS_TOP_DEF = $(firstword $(wildcard $(OWN_CGRA_RUN)/layout/final.def) $(CGRA_BUILD)/placed.def)
IR_MAPS_TILE_DEF = $(firstword $(wildcard $(OWN_TILE_RUN)/layout/final.def) $(TILE_BUILD)/placed.def)
ir_maps = python3 $(ROOT)/flow/scripts/ir_maps.py --scale 1.25 --supply 0.63 --limit-pct 3 \
  --top-ir $(1)/top --tile-ir $(1)/tile --top-def $(1)/top.def --tile-def $(1)/tile.def --out $(2)

ir-maps:
	@rm -rf $(IR_MAPS_BUILD) && mkdir -p $(IR_MAPS_BUILD)/top $(IR_MAPS_BUILD)/tile
	@for rail in VDD VSS; do \
	  ln -sf $(OWN_CGRA_RUN)/ir/$$rail.voltage.csv $(IR_MAPS_BUILD)/top/$$rail.voltage.csv; \
	  ln -sf $(OWN_TILE_RUN)/ir/$$rail.voltage.csv $(IR_MAPS_BUILD)/tile/$$rail.voltage.csv; \
	done
	@ln -sf $(IR_MAPS_TOP_DEF) $(IR_MAPS_BUILD)/top.def && ln -sf $(IR_MAPS_TILE_DEF) $(IR_MAPS_BUILD)/tile.def
	@echo "top: $(OWN_CGRA_RUN)/ir, $(IR_MAPS_TOP_DEF)"
	@echo "tile: $(OWN_TILE_RUN)/ir, $(IR_MAPS_TILE_DEF)"
	@$(call ir_maps,$(IR_MAPS_BUILD),$(IR_MAPS_BUILD)) --top-report $(OWN_CGRA_RUN)/report.json

# the hand-made case: the worst point of each placement lands where its
# orientation puts the tile's far corner
ir-maps-case:
	@rm -rf $(IR_MAPS_BUILD)_case
	@$(call ir_maps,$(ROOT)/tests/cases/ir_maps,$(IR_MAPS_BUILD)_case) > /dev/null || true
	@status=0; for line in \
	  "VDD   u_tile_r0_c0   N          2.50     5.00     7.50   1.19%    24.00,   24.00" \
	  "VDD   u_tile_r0_c2   FN         5.00     5.00    10.00   1.59%    56.00,   24.00" \
	  "VSS   u_tile_r1_c0   FS         7.50     5.00    12.50   1.98%    24.00,   31.00" \
	  "VSS   u_tile_r1_c3   S         11.25     5.00    16.25   2.58%    81.00,   31.00" \
	  "pass: VSS worst drop 16.25 mV, 2.58% against 3.0%"; do \
	  grep -qF "$$line" $(IR_MAPS_BUILD)_case/ir_maps.rpt 2>/dev/null || { echo "FAIL: ir_maps.py case, no line: $$line"; status=1; }; \
	done; [ $$status = 1 ] || echo "pass: ir_maps.py case, placements and sums as expected"; exit $$status

# SLVT share of each level's own instances
slvt: own-netlists
	@python3 $(ROOT)/flow/scripts/count_slvt.py --limit 28 boiro_tile=$(OWN_TILE_NETLIST) boiro_cgra=$(OWN_CGRA_NETLIST)

# one path of the flat timing session, read after make flat-timing:
#   make flat-path FLAT_MODE=func FLAT_CORNER=SS FLAT_THROUGH='u_tile_r0_c0/*_out_* u_tile_r1_c0/south_in_*'
#   make flat-path FLAT_MODE=shift FLAT_TO=rp_ack
FLAT_MODE ?= func
FLAT_CORNER ?= SS
FLAT_DELAY ?= max
.PHONY: flat-path
flat-path:
	@test -f $(FLAT_BUILD)/cgra_$(FLAT_CORNER).spef || { echo "FAIL: no flat timing files in $(FLAT_BUILD), run make flat-timing"; exit 1; }
	@libs='$(FLAT_SS_LIBS)'; [ $(FLAT_CORNER) = FF ] && libs='$(FLAT_FF_LIBS)'; \
	MODE=$(FLAT_MODE) CORNER=$(FLAT_CORNER) LIBS="$$libs" SDC='$(FLAT_SDC)' DELAY=$(FLAT_DELAY) \
	  THROUGH='$(FLAT_THROUGH)' TO='$(FLAT_TO)' \
	  TILE_NETLIST=$(FLAT_BUILD)/tile.v TOP_NETLIST=$(FLAT_BUILD)/cgra.v \
	  TILE_SPEF=$(FLAT_BUILD)/tile_$(FLAT_CORNER).spef TOP_SPEF=$(FLAT_BUILD)/cgra_$(FLAT_CORNER).spef \
	  REPORT=$(FLAT_BUILD)/path.rpt \
	  $(call layout_run,$(ROOT)/flow/scripts/flat_path.tcl) > $(FLAT_BUILD)/path.log 2>&1 || \
	  { tail -5 $(FLAT_BUILD)/path.log; echo "FAIL: flat-path, see $(FLAT_BUILD)/path.log"; exit 1; }; \
	grep -vE "^(Warning|$$)" $(FLAT_BUILD)/path.rpt

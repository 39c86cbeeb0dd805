export PLATFORM        = asap7
export DESIGN_NAME     = boiro_cgra
export DESIGN_NICKNAME = boiro_cgra

CGRA_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
CGRA_SCRIPTS := $(abspath $(CGRA_FLOW_DIR)/../scripts)

# netlist, constraints and the tile's abstract come from the project's make
export SYNTH_NETLIST_FILES = $(CGRA_NETLIST)
export SDC_FILE            = $(CGRA_FLOW_SDC)
export ADDITIONAL_LEFS     = $(CGRA_TILE_LEF)
export ADDITIONAL_LIBS     = $(CGRA_TILE_SLOW_LIB)
export ADDITIONAL_GDS      = $(CGRA_TILE_GDS)

# LVT first keeps flops and clock buffers on LVT
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CGRA_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CGRA_TILE_FAST_LIB)

export NUM_CORES = 4
export OR_SEED   = 1

# strips from the die edge to the tiles, channels between tiles
export CGRA_STRIP_WEST   = 9
export CGRA_STRIP_EAST   = 9
export CGRA_STRIP_NORTH  = 10
export CGRA_STRIP_SOUTH  = 5
export CGRA_CHANNEL      = 12
export CGRA_CORE_MARGIN  = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08
export PRE_FLOORPLAN_TCL   = $(CGRA_FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL  = $(CGRA_FLOW_DIR)post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CGRA_FLOW_DIR)tiles.tcl
export POST_MACRO_PLACE_TCL = $(CGRA_FLOW_DIR)guides.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement guides by instance name
# The ingress muxes lose their module's name in synthesis, so they are found as
# the drivers of the column-0 tiles' north and south link inputs.
export CGRA_PIN_BAND       = 1.08
export CGRA_GUIDE_DENSITY  = 0.5
export CGRA_WEST_CELLS     = u_ingress.*
export CGRA_EAST_CELLS     = u_egress.*
export CGRA_NORTH_CELLS    = u_register_port.* u_context_loader.* u_phase_sequencer.* \
                             u_core_reset_sync.* u_rp_reset_sync.* u_reset_pipeline.*
export CGRA_SOUTH_CELLS    =
export CGRA_CHANNEL_CELLS  = u_channel_%P.*
export CGRA_INGRESS_MUX_PINS = u_tile_r0_c0/south_in_* u_tile_r0_c0/north_in_* \
                               u_tile_r1_c0/south_in_* u_tile_r1_c0/north_in_*

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(CGRA_FLOW_DIR)pins.tcl
export CGRA_PIN_PLAN ?=
export PLACE_PINS_ARGS = -min_distance 0.5

# power grid and bumps
export PDN_TCL         = $(CGRA_FLOW_DIR)pdn.tcl
export POST_PDN_TCL    = $(CGRA_FLOW_DIR)bumps.tcl
# Most of the drop at the tiles ran along their M5 pins between M6 straps, and
# the rest across the M8 and M9 mesh, so M6 is twice as dense and M8 and M9 are
# wider than the first grid (5.4 um, and 1.6 um on an 8 um pitch).
export CGRA_M6_PITCH   = 2.7
export CGRA_M7_PITCH   = 10.8
export CGRA_M89_PITCH  = 6
export CGRA_M89_WIDTH  = 1.8
export CGRA_BUMP_PITCH = 50
export CGRA_BUMP_PAD   = 16
export CGRA_SUPPLY     = 0.63
export CGRA_BUMP_DIR  ?= $(RESULTS_DIR)/bumps
export PRE_FINAL_REPORT_TCL = $(CGRA_FLOW_DIR)layer_rc.tcl

# scan: eight chains through the tiles on clk, one of its own on clk_rp
export SCAN_SWAP_TCL      = $(CGRA_SCRIPTS)/scan_swap.tcl
export SCAN_STITCH_TCL    = $(CGRA_SCRIPTS)/scan_stitch.tcl
export SCAN_NO_CHAIN_END  = *sync.meta* u_core_reset_sync.* u_rp_reset_sync.*
export CGRA_RP_CHAIN      = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CGRA_FLOW_DIR)scan_stitch.tcl

# placement
export PLACE_DENSITY      = 0.5
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CGRA_FLOW_DIR)post_global_place.tcl

# link repeaters, after global placement and before the repairs
# Buffers are chosen by the length of the leg that they drive, up to the
# given length in um. The drive buffer is the tile's assumed link driver.
export CGRA_LINK_REPEATERS_TCL = $(CGRA_FLOW_DIR)link_repeaters.tcl
export CGRA_LINK_BUFFERS  = 30 BUFx4_ASAP7_75t_L 70 BUFx8_ASAP7_75t_L 1000 BUFx12_ASAP7_75t_L
export CGRA_LINK_DRIVER   = BUFx4_ASAP7_75t_L
export CGRA_LINK_OFFSET   = 1.8
export CGRA_LINK_MUX_STEP = 1.0
export CGRA_LINK_SELECT_BUFFER = BUFx12_ASAP7_75t_L

# spare islands where the channels cross the strips, after global placement
export SPARES_TCL    = $(CGRA_SCRIPTS)/spares.tcl
export SPARE_ISLANDS = crossings
export SPARE_VT      = L

# repair
export SETUP_SLACK_MARGIN = 0
# Sign-off's extraction read the channel-to-tile hops up to 11 ps shorter
# than the flow's estimate at FF, so hold is repaired with 20 ps in hand.
export HOLD_SLACK_MARGIN  = 20
export TNS_END_PERCENT    = 100

# clock tree
# The skew bound comes from the project's make, so CTS_ARGS repeats the
# settings that it replaces.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 40
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} $(CGRA_CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CGRA_FLOW_DIR)pre_cts.tcl
export POST_CTS_TCL           = $(CGRA_FLOW_DIR)post_cts.tcl
export CGRA_RP_CLOCK_BUFFER   = BUFx4_ASAP7_75t_L

# the merge leaves the tile cells empty until the routed tile's GDS is there
ifneq ($(CGRA_GDS_ALLOW_EMPTY),)
export GDS_ALLOW_EMPTY = $(CGRA_GDS_ALLOW_EMPTY)
endif
export CGRA_FLOW_SDC

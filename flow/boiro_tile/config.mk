export PLATFORM        = asap7
export DESIGN_NAME     = boiro_tile
export DESIGN_NICKNAME = boiro_tile

TILE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SHARED_SCRIPTS := $(abspath $(TILE_FLOW_DIR)/../scripts)

# netlist and constraints come from the project's make
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE            = $(TILE_SDC)

# libraries: LVT first, so flops and clock buffers stay LVT
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export NUM_CORES = 4
export OR_SEED   = 1

# floorplan: the core is sized from the scan-inserted cell area at this
# utilization, in whole rows
export TILE_UTILIZATION = 0.58
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/post_floorplan.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export TILE_PIN_PLAN      ?=

# scan
export SCAN_CHAINS        = 4
export SCAN_NO_CHAIN_END  = *sync*stage1* *sync*meta*
export SCAN_SWAP_TCL      = $(SHARED_SCRIPTS)/scan_swap.tcl
export SCAN_STITCH_TCL    = $(SHARED_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/post_global_place_skip_io.tcl

# placement
export PLACE_DENSITY       = 0.64
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TILE_BAND_DENSITY   = 0.64
export TILE_ROUTING_DEMAND_TARGET = 0.85
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/post_global_place.tcl

# spare islands, 4 x 4 over the core, after global placement
export SPARES_TCL    = $(SHARED_SCRIPTS)/spares.tcl
export SPARE_ISLANDS = grid 4 4
export SPARE_VT      = L
export TILE_SWITCH_CELLS   = u_switch.*
export TILE_DELAY_CELLS    = u_delay_line_* u_delay_pointer.*
export TILE_PE_CELLS       = u_pe_0.* u_pe_1.*

# repair
# the link outputs close on a few ps, so repair keeps some in hand there
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# clock tree
# Unbounded, the tree clocked the gated switch outputs 34 ps late. The skew
# bound comes from the project's make, so CTS_ARGS repeats the cluster settings.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 40
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_L $(TILE_CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_FLOW_SDC          = $(TILE_SDC)
export TILE_LINK_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/pre_global_route.tcl

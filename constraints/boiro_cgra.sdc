# Sign-off names its mode (func or shift); the flow runs without one (flow).
# Mode scan is the project's own: the test rate with scan_en free, which times
# scan_en's changes between shift and capture (the own flat timing check).
set top_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
}
set shift [expr {$top_mode in {shift scan}}]
set scan_en_free [expr {$top_mode in {flow scan}}]
# scan_en changes only while both clocks run at the test rate (specification,
# section Test), so its budgets count from that period in every mode
set test_period 10000.0

# clocks: the core period of the 1.2 GHz grade (specification, section
# Clocks), set here once; shift and scan run at the test rate
set core_period 833.0
set clk_period [expr {$shift ? 10000.0 : $core_period}]
set rp_period [expr {$shift ? 10000.0 : 4000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_rp -period $rp_period [get_ports clk_rp]
set_clock_uncertainty -setup 27 [get_clocks {clk clk_rp}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_rp}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
if {$top_mode eq "func"} {
  # scan_en is tied low in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# loads
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_rp [at_mean_arrival clk_rp]

# sample lanes, west in and east out, and the phase strobe on clk. The
# delays are the neighbours' times in ps (specification, section Clocks),
# not shares of the period: fixed in mode func and in the flow. Modes shift
# and scan keep the same shares of their test period.
set io_scale [expr {$shift ? $clk_period / $core_period : 1.0}]
set lane_inputs [get_ports {in_valid* in_data*}]
set lane_outputs [get_ports {out_valid* out_data*}]
set_input_delay {*}$on_clk -max [expr {365.0 * $io_scale}] $lane_inputs
set_input_delay {*}$on_clk -min 0 $lane_inputs
set_output_delay {*}$on_clk -max [expr {410.0 * $io_scale}] $lane_outputs
set_output_delay {*}$on_clk -min 0 $lane_outputs
set_input_delay {*}$on_clk -max [expr {320.0 * $io_scale}] [get_ports phase_strobe]
set_input_delay {*}$on_clk -min 0 [get_ports phase_strobe]

# register port on clk_rp
set rp_inputs [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set rp_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$on_rp -max [expr {0.5 * $rp_period}] $rp_inputs
set_input_delay {*}$on_rp -min 0 $rp_inputs
set_output_delay {*}$on_rp -max [expr {0.5 * $rp_period}] $rp_outputs
set_output_delay {*}$on_rp -min 0 $rp_outputs

# scan, on clk
set_input_delay {*}$on_clk -max [expr {0.3 * $test_period}] [get_ports scan_en]
set_input_delay {*}$on_clk -min 0 [get_ports scan_en]
if {$scan_en_free} {
  # The flow leaves scan_en free, so that shift paths get hold repair, and
  # so it also reaches clk_rp's registers and clock gates. Those ends take it
  # on clk_rp alone, not across from clk.
  set_input_delay {*}$on_rp -max [expr {0.3 * $test_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$on_rp -min 0 -add_delay [get_ports scan_en]
  # scan_en launched on clk does not cross to clk_rp's ends
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks clk_rp]
  # scan_en launched on clk_rp does not cross to clk's ends
  set_false_path -from [get_clocks clk_rp] -through [get_ports scan_en] -to [get_clocks clk]
}
if {$top_mode eq "flow"} {
  # The flow runs the clocks at their function periods, but scan_en changes
  # only at the test rate: its setup gets the test period, as in mode scan.
  # Hold keeps the clock's own relation.
  set_max_delay $test_period -from [get_ports scan_en]
}

# chains 0 to 7 shift on clk, chain 8 on clk_rp
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$on_clk -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$on_clk -min 0 $clk_scan_in
set_output_delay {*}$on_clk -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$on_clk -min 0 $clk_scan_out
set_input_delay {*}$on_rp -max [expr {0.4 * $rp_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$on_rp -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$on_rp -max [expr {0.4 * $rp_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$on_rp -min 0 [get_ports {scan_out[8]}]

# Across the array the mean arrival of clk is the tiles' registers, about 20 ps
# ahead of the top's own at SS, and that is where a chip counts these budgets
# from. The flow therefore repairs hold on the clk inputs as if they arrived
# 20 ps earlier. Sign-off and the modes keep the budget of 0.
if {$top_mode eq "flow"} {
  set_input_delay {*}$on_clk -min -20 [get_ports {in_valid* in_data* phase_strobe}]
  set_input_delay {*}$on_clk -min -20 $clk_scan_in
}

# asynchronous resets, each bounded to one core period: the release must
# reach its synchronizer's first stage within the cycle it is taken in, so
# the bound follows the core period in every mode
# rst_n only reaches the clear pins of its synchronizer on clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, its synchronizer takes the release
set_false_path -hold -from [get_ports rst_n]
# rst_rp_n only reaches the clear pins of its synchronizer on clk_rp
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_rp_n]
# rst_rp_n has no hold relation to clk_rp, its synchronizer takes the release
set_false_path -hold -from [get_ports rst_rp_n]

# register port crossings, each bounded to one core period: a level or a
# word must settle within one cycle of clk, the faster clock, so that the
# two-flop synchronizer's count of cycles holds; the bound follows the core
# period in every mode
set rp_request_level [get_cells u_register_port.request_level*]
set core_request_sync [get_cells u_register_port.u_request_sync.meta*]
set core_acknowledge_level [get_cells u_register_port.acknowledge_level*]
set rp_acknowledge_sync [get_cells u_register_port.u_acknowledge_sync.meta*]
set rp_request_words [get_cells {u_register_port.request_address* u_register_port.request_write* u_register_port.request_data*}]
set core_access_words [get_cells {u_register_port.access_address* u_register_port.access_write* u_register_port.access_data*}]
set core_read_data [get_cells u_register_port.read_data*]
set rp_read_data [get_cells u_register_port.response_data*]

# request level from clk_rp into its two-flop synchronizer on clk
set_max_delay $core_period -ignore_clock_latency -from $rp_request_level -to $core_request_sync
# the request level is asynchronous to clk, so it has no hold check
set_false_path -hold -from $rp_request_level -to $core_request_sync
# acknowledge level from clk into its two-flop synchronizer on clk_rp
set_max_delay $core_period -ignore_clock_latency -from $core_acknowledge_level -to $rp_acknowledge_sync
# the acknowledge level is asynchronous to clk_rp, so it has no hold check
set_false_path -hold -from $core_acknowledge_level -to $rp_acknowledge_sync
# request words are held while the synchronized request enables their capture on clk
set_max_delay $core_period -ignore_clock_latency -from $rp_request_words -to $core_access_words
# request words change only after the handshake ends, long after their capture, so they have no hold check
set_false_path -hold -from $rp_request_words -to $core_access_words
# read data is held while the synchronized acknowledge enables its capture on clk_rp
set_max_delay $core_period -ignore_clock_latency -from $core_read_data -to $rp_read_data
# read data changes only at the next access, long after its capture, so it has no hold check
set_false_path -hold -from $core_read_data -to $rp_read_data

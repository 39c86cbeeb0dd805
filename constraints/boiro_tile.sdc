# sign-off names its mode, the flow runs without one
set tile_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set tile_mode $::env(SIGNOFF_MODE)
}

# clock: the core period of the 1.2 GHz grade (specification, section Clocks),
# set here once; shift runs at the test rate
set core_period 833.0
set clk_period [expr {$tile_mode eq "shift" ? 10000.0 : $core_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
if {$tile_mode eq "func"} {
  # scan_en is tied low in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$tile_mode eq "shift"} {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# loads
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link ports
# One hop between tiles at 833 ps spends 125 ps of skew, 27 of uncertainty, 125 from
# clock to output, 190 on the top's wire and 335 from input to setup, and keeps 31
# (specification, section Link-hop timing). The tile's shares are fixed times, so
# the input delay is 833 - 27 - 335 = 471 and the output delay 833 - 27 - 125 = 681.
# Shift mode keeps the tile's own share and gives the rest of its period outside.
set link_inputs [get_ports {north_in_* east_in_* south_in_* west_in_*}]
set link_outputs [get_ports {north_out_* east_out_* south_out_* west_out_*}]
set_input_delay {*}$outside -max [expr {$clk_period - 27 - 335}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [expr {$clk_period - 27 - 125}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# configuration, context and reset, registered at the input, keep over half the period inside
set registered_inputs [get_ports {cfg_* ctx_* rst}]
set_input_delay {*}$outside -max [expr {0.49 * $clk_period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# scan
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

# Functional mode of lens_warper (ps, fF)

# Core clock period: 941.176 ps for the 1.0625 GHz grade, the default; the 1.2 GHz grade
# sets CORE_PERIOD_PS to 833.333 in its flow and sign-off settings (doc/plan.rst section 15).
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 941.176
}
set fabric_period 2500.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram*}]

# Scan is off in functional mode, so every flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Transition limits
# Clock edges are held to the 60 ps that sign-off holds at the typical corner, at every corner.
# Data stays within the Liberty tables' 160 ps point, a sixth of the 1.0625 GHz grade's period.
set_max_transition 60 -clock_path [all_clocks]
set_max_transition 160 -data_path [all_clocks]
set_max_transition 160 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

set request_in  [get_ports fs_req_ready]
set request_out [get_ports {fs_req_valid fs_req_addr[*] fs_req_beats[*]}]
set read_in     [get_ports {fs_rd_valid fs_rd_data[*]}]
set read_out    [get_ports fs_rd_ready]
set stream_in   [get_ports out_ready]
set stream_out  [get_ports {out_valid out_data[*] out_first out_last}]
set bus_in      [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready frame_start}]
set bus_out     [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay {*}$core_outside -max 424 $request_in
set_input_delay {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max 424 $request_out
set_output_delay {*}$core_outside -min 0 $request_out

set_input_delay {*}$core_outside -max 376 $read_in
set_input_delay {*}$core_outside -min 0 $read_in
set_output_delay {*}$core_outside -max 376 $read_out
set_output_delay {*}$core_outside -min 0 $read_out

set_input_delay {*}$core_outside -max 376 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 376 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

set_input_delay {*}$fabric_outside -max 1250 $bus_in
set_input_delay {*}$fabric_outside -min 0 $bus_in
set_output_delay {*}$fabric_outside -max 1250 $bus_out
set_output_delay {*}$fabric_outside -min 0 $bus_out

# Core reset
# The core reset asserts without a clock and is released through its synchronizers, so its path is only bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# No removal check applies to an unclocked reset.
set_false_path -hold -from [get_ports rst_core_n]

# Bus reset into the core
# The bus reset reaches clk_core only through the core's bus-reset synchronizer, which it clears
# asynchronously. Its on-chip delay is bounded by one core period after its bus budget.
set_max_delay [expr {1250 + $core_period}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]

# Clock crossings
# Each crossing lands in a synchronizer or in held data behind one, so its delay is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same in the other direction.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Scan ports
# Chain 0 shifts on clk_fabric and chains 1 to 19 on clk_core. In this mode no flop takes its
# scan input, but the paths stay timed so that every endpoint is constrained.
set core_chain_in_names {}
set core_chain_out_names {}
for {set chain 1} {$chain < 20} {incr chain} {
  lappend core_chain_in_names "scan_in\[$chain\]"
  lappend core_chain_out_names "scan_out\[$chain\]"
}
set fabric_chain_in  [get_ports {scan_in[0]}]
set fabric_chain_out [get_ports {scan_out[0]}]
set core_chain_in    [get_ports $core_chain_in_names]
set core_chain_out   [get_ports $core_chain_out_names]

set_input_delay {*}$fabric_outside -max 200 $fabric_chain_in
set_input_delay {*}$fabric_outside -min 0 $fabric_chain_in
set_output_delay {*}$fabric_outside -max 200 $fabric_chain_out
set_output_delay {*}$fabric_outside -min 0 $fabric_chain_out
set_input_delay {*}$core_outside -max 200 $core_chain_in
set_input_delay {*}$core_outside -min 0 $core_chain_in
set_output_delay {*}$core_outside -max 200 $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out

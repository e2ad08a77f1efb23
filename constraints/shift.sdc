# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

# Scan shift mode of lens_warper (ps, fF)

set shift_period 5000.0

# Clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram*}]

# Shift holds the scan enable and test mode high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Transition limits
# Clock edges are held to the 60 ps that sign-off holds at the typical corner, at every corner.
# Data stays within the Liberty tables' 160 ps point, a sixth of the core period.
set_max_transition 60 -clock_path [all_clocks]
set_max_transition 160 -data_path [all_clocks]
set_max_transition 160 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Chain 0 shifts on clk_fabric and chains 1 to 19 on clk_core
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

set core_in    [get_ports {fs_req_ready fs_rd_valid fs_rd_data[*] out_ready}]
set core_out   [get_ports {fs_req_valid fs_req_addr[*] fs_req_beats[*] fs_rd_ready out_valid out_data[*] out_first out_last}]
set fabric_in  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready frame_start}]
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay {*}$fabric_outside -max 1000 $fabric_chain_in
set_input_delay {*}$fabric_outside -min 0 $fabric_chain_in
set_output_delay {*}$fabric_outside -max 1000 $fabric_chain_out
set_output_delay {*}$fabric_outside -min 0 $fabric_chain_out

set_input_delay {*}$core_outside -max 1000 $core_chain_in
set_input_delay {*}$core_outside -min 0 $core_chain_in
set_output_delay {*}$core_outside -max 1000 $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out

set_input_delay {*}$core_outside -max 1000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 1000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

set_input_delay {*}$fabric_outside -max 1000 $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max 1000 $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# Core reset
# The core reset asserts without a clock and is released through its synchronizers, so its path is only bounded.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
# No removal check applies to an unclocked reset.
set_false_path -hold -from [get_ports rst_core_n]

# Bus reset into the core
# The bus reset reaches clk_core only through the core's bus-reset synchronizer, which it clears
# asynchronously. Its on-chip delay is bounded by one shift period after its port delay.
set_max_delay [expr {1000 + $shift_period}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]

# Clock crossings
# Chains stay inside one clock domain and functional crossings land in synchronizers, so a crossing is only bounded by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same bound in the other direction.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same in the other direction.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

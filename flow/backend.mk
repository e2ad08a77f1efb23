# ============================================================================
# backend.mk
# Layout settings from the clock tree to the ECO
# ============================================================================

# Layout settings from the clock tree on, apart from the placement's so that changing them keeps the placement

# Clock tree, with timing repair after the constraints are read again against the built tree
export FLOW_SDC_FILE          = $(PROJECT_ROOT)/constraints/flow.sdc
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_skew 25 -max_sink_slew 50
export SRAM_CLOCK_LEAD        = 130
export SRAM_CLOCK_BUFFER      = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_REACH       = 80
export SRAM_CLOCK_BUFFER_REACH = 20

# Repair margins in ps, derived in plan section 9.4
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 4

# Global and detailed routing, signals on M2 to M7
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_ROOT)/flow/global_route_report.tcl
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_ROOT)/flow/detail_route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Clock ECO on the routed layout (flow/clock_eco.tcl): clock nets with a pin slower than the
# tree's -max_sink_slew at any corner, in ps; wire capacitance of routed clock nets in fF a
# micron, measured on release 1.2 (18.3 fF over 130 um on a leaf net, 5.4 fF over 54 um on an
# SRAM clock net)
export CLOCK_ECO_SLEW     = 50
export CLOCK_ECO_WIRE_CAP = 0.12

# Output ports driven by at least this buffer in the ECO (flow/port_drivers.tcl), the strength
# of the BUFx4 that sign-off assumes for the chip's drivers
export PORT_DRIVER = BUFx4f

# Threshold swap on the routed layout: setup margin at SS in ps in the router's timing, the
# least slack that a round may leave (the grade's bar), the
# drift allowed on paths that hold no swapped cell, and the share of the 160 ps data transition
# limit that a swapped cell's output may reach beforehand. Sign-off reads the result itself,
# because the router's timing is not sign-off's (runs/r11_recovery.rst).
export VT_SWAP_SETUP_MARGIN = 30
export VT_SWAP_SETUP_BAR    = 20
export VT_SWAP_SETUP_DRIFT  = 6
export VT_SWAP_SLEW_LIMIT   = 160
export VT_SWAP_SLEW_SHARE   = 0.75
export VT_SWAP_TEST_PORTS   = scan_en scan_mode

# Fillers alone after routing, since decap cells there can break spacing to the wires
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

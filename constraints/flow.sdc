# ============================================================================
# flow.sdc
# Constraints of the layout flow
# ============================================================================

# Layout flow constraints of lens_warper (ps, fF)

# Functional timing with scan_en and scan_mode left free. Repair then sees the shift paths
# for hold and buffers scan_en, which case analysis would hide. Sign-off reads func.sdc and shift.sdc.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports {scan_en scan_mode}]

# Scan enable
# It is static in use, but a budget inside one core period keeps its buffer tree from growing slow.
# scan_mode gets no delay and stays untimed.
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en into the fabric's flops
# The crossing bound of one core period also counts the core clock's mean latency, through the
# input delay's reference pin, which left the enable's tree to the fabric's flops about 170 ps at
# 833.333 ps (run r15). Those paths are test paths, which sign-off times in shift mode at 5 ns,
# so the flow bounds them by one fabric period.
set_max_delay $fabric_period -from [get_ports scan_en] -to [get_clocks clk_fabric]

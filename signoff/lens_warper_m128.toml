# ============================================================================
# lens_warper_m128.toml
# Sign-off configuration of the 256x128-cache derivative (release 1.6)
# ============================================================================

include = ["signoff/lens_warper_m128.limits.toml"]
design = "design_m128.json"
name = "lens_warper_m128"
patience = 3

[files]
synth = "build/synth/lens_warper.v"
def   = "build/layout/lens_warper.def"
gds   = "build/layout/lens_warper.gds"

# Drop-in for release 1.5: the same outline, ports, pin shapes and pin order as the layout that
# make rel15 rebuilds. The start is that DEF without its eight 256x256 cache macros and their net
# pins (scripts/def_frame.py), because this configuration's macro views hold no 256x256.
[frozen]
start = "build/rel15/frame.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# Modes: the functional constraints of every grade, with the core period of this one
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories: the coordinate ring's two and the cache's sixteen
[[macro]]
name = "fakeram_256x128"

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Outputs and inputs that the specification fixes
[[allow]]
what   = "constant_output"
names  = ["out_data[30]", "out_data[31]", "out_data[62]", "out_data[63]", "out_data[94]", "out_data[95]", "out_data[126]", "out_data[127]"]
reason = "bits 31:30 of each output pixel are zero by the pixel format"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, so only htrans[1] decides a transfer"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the block holds no test-mode logic; the port carries the chip's test strap to the block boundary"

# Clock-domain crossings
[[crossing]]
scheme = "qualified"
from   = ["u_param_sync.held_*"]
reason = "held parameter set, stable while a frame is open; the core loads it behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_param_sync.request_q", "u_param_sync.ack_q", "u_param_sync.busy_q", "u_param_sync.clipped_q", "u_param_sync.singular_q"]
reason = "request and acknowledge toggles and status levels, each into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_fabric_sync.stage1", "u_core_reset_fabric_sync.stage2"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_bus_reset_sync.stage1", "u_bus_reset_sync.stage2"]
modes  = ["func"]
reason = "bus reset, synchronous to clk_fabric, reaches clk_core only through its reset synchronizer"

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Committed views, compared with the ones that make views builds
[[rebuilt]]
committed = "views/m128/lens_warper.lef"
built     = "build/views/lens_warper.lef"

[[rebuilt]]
committed = "views/m128/lens_warper_slow.lib"
built     = "build/views/lens_warper_slow.lib"

[[rebuilt]]
committed = "views/m128/lens_warper_fast.lib"
built     = "build/views/lens_warper_fast.lib"

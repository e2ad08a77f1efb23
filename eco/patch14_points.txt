# ============================================================================
# patch14_points.txt
# Nets of the release 1.3 layout at the patch's ports
# ============================================================================
# An input names a routed net, a pin whose net it takes, or a port (the net
# behind its input buffers). An output names the pin that it drives in place
# of the pin's old net.

# Error terms: address above 0x054 or unaligned, size other than 32 bits, write to ID
error_terms      net eco13_x_u_ahb_regs._0131_
haddr[2]         port ahb_haddr[2]
haddr[3]         port ahb_haddr[3]
haddr[4]         port ahb_haddr[4]
haddr[5]         port ahb_haddr[5]
haddr[6]         port ahb_haddr[6]
error_terms_new  drives load_slew65765/A

# Read data bit 0 ahead of its hold cell, and the index decode: bits 2:0 and 4:3 not all zero
read_bit0        pin load_slew52671/A
index_low        net _2382_
index_high       net _1917_
read_bit0_new    drives load_slew52671/A

# ============================================================================
# repair14.txt
# Spare buffers of the release 1.4 repair
# ============================================================================
# Each line puts a spare buffer in front of one sink of a routed net. The
# first route of the patch left ahb_haddr[4] (net155, a BUFx3 and 20 fF of
# wire) at 166.6 ps of slew at its far sink at SS against the 160 ps limit,
# once the patch's branch loaded it; the buffer drives that sink alone.

buffer net155 eco13_x_u_ahb_regs._1007_/B3

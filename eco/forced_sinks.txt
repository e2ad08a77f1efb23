# Registers whose next state changes only for a transfer at 0x054, which the
# random patterns of patch_cones.py do not reach, taken as changed. The
# equivalence checks of the final netlist prove the whole.
u_ahb_regs.write_q$*/D
u_ahb_regs.index_q[[]*/D
u_ahb_regs.readyout_q$*/D
u_ahb_regs.resp_q$*/D

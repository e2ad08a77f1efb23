# ============================================================================
# config.mk
# Flow settings of the release 1.3 ECO stages
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# The start layout holds RVT cells from release 1.2's threshold swap
export ASAP7_USE_VT = LVT SLVT RVT

# The stages repeat exactly at this thread count
export NUM_CORES = 8

# RVT rows of the threshold swap need fillers of their own
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
                             FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Decompressor partition: two lanes, each with two dictionary copies
export DESIGN_NAME     = l15i_decomp
export DESIGN_NICKNAME = l15i_decomp
export PLATFORM        = asap7

L15I_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(L15I_HOME)/flow/lib/partition.mk

# Dictionary SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Outline: 217 rows of 5,947 sites. The die is 225 rows (60.75 um) tall and 323.298 um wide. With the top's
# south band below it, it fits under the bank row of a top with an aspect ratio of 1.8, and it leaves each
# south column of the top 38 um of core for the block index SRAM and the miss path. Its width and
# height follow from the area: the placed cells with two line buffers a lane came to 9,957 um2 with the
# SRAMs, and the tree, its hold buffers and repair add about 900 um2, which fills 58% of the
# 18,813 um2 core (runs decomp_v1c_1 and decomp_v1d_1; the plan's floorplan section has the derivation).
export DIE_AREA  = 0 0 323.298 60.75
export CORE_AREA = 1.08 1.08 322.218 59.67

# Global route. Its overflow lies where wires cross the middle SRAM pair, which leaves them M6 and
# the bands above and below it (about 8 um each in this outline). M6 carries almost nothing else, so
# it keeps its whole capacity. The horizontal layers keep more than the platform's default: with 0.50
# on M2 and 0.25 on M4, and the same with 0.40 and 0.15, global route did not converge there (runs
# decomp_v1d_1 and decomp_v1e_1, runs/decomp_route.rst).
export PRE_GLOBAL_ROUTE_TCL   = $(L15I_FLOW_LIB)/route_pre.tcl
export L15I_LAYER_ADJUSTMENTS = M2 0.30 M3 0.30 M4 0.10 M6 0.0

# Clock gates: the ring slots' and the aligners' gates each drive 256 to 512 registers. Split by
# location into copies of at most 24 (flow/lib/icg_clone.tcl), each copy lies near the tree's leaves.
export L15I_ICG_MAX_FANOUT = 24

# The copies still came out of the tree 86 ps apart at the slow corner. Branches clocked before the
# registers' 75th percentile get delay buffers ahead of them after the tree (flow/lib/cts.tcl), which
# took the skew to 35 ps for 379 buffers in the tree's own estimate. Routed, the 302.6 um outline read
# 75 ps, from 14 leaf nets that ran round the middle SRAM pair, hence the split below.
export L15I_CLOCK_BALANCE_PCT = 75

# A gate's registers on both sides of the middle SRAM pair get a leaf net round it: they go to a copy
# of the gate on the far side (flow/lib/cts_pre.tcl)
export L15I_ICG_SPLIT_AT_MACROS = 1

# The threshold-swap ECO after routing puts SLVT and RVT cells in the database, so their layouts join
# every later merge of the GDS too, not only the ECO's own (which loads them with its threshold list)
ifeq ($(findstring SLVT,$(ASAP7_USE_VT)),)
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
endif

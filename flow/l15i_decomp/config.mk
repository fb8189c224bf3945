# Decompressor partition: two lanes, each with two dictionary copies
export DESIGN_NAME     = l15i_decomp
export DESIGN_NICKNAME = l15i_decomp
export PLATFORM        = asap7

L15I_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(L15I_HOME)/flow/lib/partition.mk

# Dictionary SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Outline: 252 rows of 4,415 sites, kept to the south band's height. The synthesized cells (5,244 um2,
# with 9,664 flops that grow from 0.2916 to 0.3645 um2 as SDFHx1) and the four SRAMs (2,809 um2) fill
# 54% of its 16,221 um2.
export DIE_AREA  = 0 0 240.57 70.2
export CORE_AREA = 1.08 1.08 239.49 69.12

# Global route. Its overflow lay where wires cross the middle SRAM pair, which leaves them M6 alone
# (80 gcells over by 1 or 2 through three rounds of extra iterations), and beside the south pin
# group. M6 carried almost nothing else, so it keeps more of its capacity.
export PRE_GLOBAL_ROUTE_TCL   = $(L15I_FLOW_LIB)/route_pre.tcl
export L15I_LAYER_ADJUSTMENTS = M2 0.50 M3 0.35 M4 0.25 M6 0.10

# Clock gates: the ring slots' and the aligners' gates each drive 256 to 512 registers. Split by
# location into copies of at most 24 (flow/lib/icg_clone.tcl), each copy lies near the tree's leaves.
export L15I_ICG_MAX_FANOUT = 24

# Bank partition: four placed copies of one netlist
export DESIGN_NAME     = l15i_bank
export DESIGN_NICKNAME = l15i_bank
export PLATFORM        = asap7

L15I_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(L15I_HOME)/flow/lib/partition.mk

# Data SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Outline: 334 rows of 1,817 sites, about 92 um tall like the bank row, and as wide as the top's outline
# allows. The synthesized cells (1,810 um2, with 3,811 flops that grow from 0.2916 to 0.3645 um2 as SDFHx1)
# and the two SRAMs (2,809 um2) fill 55.3% of its 8,848 um2.
export DIE_AREA  = 0 0 100.278 92.34
export CORE_AREA = 1.08 1.08 99.198 91.26

# Clock gates: the response, fill and beat gates drive 256 to 281 registers each, and their deep trees
# put 45 ps of skew between the gated branches. Split by location into copies of at most 24
# (flow/lib/icg_clone.tcl), they sit near the leaves like the tag entries' gates.
export L15I_ICG_MAX_FANOUT = 24

# The threshold-swap ECO after routing puts SLVT and RVT cells in the database, so their layouts join
# every later merge of the GDS too, not only the ECO's own (which loads them with its threshold list)
ifeq ($(findstring SLVT,$(ASAP7_USE_VT)),)
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
endif

# Top level: the four banks and the decompressor placed as hardened macros
export DESIGN_NAME     = l15i_top
export DESIGN_NICKNAME = l15i_top
export PLATFORM        = asap7

L15I_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_DIR        = $(L15I_HOME)/flow/l15i_top
export L15I_FLOW_LIB  = $(L15I_HOME)/flow/lib

# Partition views, written by 'make top-abstracts'
TOP_ABSTRACTS ?= $(L15I_HOME)/build/orfs/abstracts
export TOP_ABSTRACTS
PARTITIONS = l15i_bank l15i_decomp

# Sources: the design description's file list. The partitions' Liberty views come first, so their RTL
# is left unused and each partition stays a black box.
L15I_DESIGN_JSON = $(L15I_HOME)/designs/$(DESIGN_NAME).json
export VERILOG_FILES ?= $(addprefix $(L15I_HOME)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(L15I_DESIGN_JSON)))
export SDC_FILE = $(TOP_DIR)/constraints_func.sdc

# The partitions' layouts, merged into the top's GDS (the SRAMs' views are empty, as the platform allows)
export ADDITIONAL_GDS = $(L15I_HOME)/build/orfs/results/asap7/l15i_bank/base/6_final.gds \
    $(L15I_HOME)/build/orfs/results/asap7/l15i_decomp/base/6_final.gds

# Macros: the block index SRAM and the partitions
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
    $(foreach name,$(PARTITIONS),$(TOP_ABSTRACTS)/$(name)/$(name).lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(foreach name,$(PARTITIONS),$(TOP_ABSTRACTS)/$(name)/$(name)_slow.lib)

# Synthesis. Without the platform's adder map, adders get the parallel-prefix carry instead of a
# ripple of full adders, which left the miss unit's start address 240 ps short at placement.
export CORNER             = WC
export ASAP7_USE_VT       = LVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =

# Timing at both corners; the SRAM has one view, used at each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(foreach name,$(PARTITIONS),$(TOP_ABSTRACTS)/$(name)/$(name)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(foreach name,$(PARTITIONS),$(TOP_ABSTRACTS)/$(name)/$(name)_fast.lib)

# Outline, from the partitions' outlines (bank 100.278 x 92.34 um, decompressor 323.298 x 60.75 um).
# Width: four banks and three 10 um channels, 431.112 um, in a core of 7,986 sites that starts 1.296 um in
# from the die (24 sites, 27 M5 tracks). Height, south to north: 11.34 um of R channel registers under the
# decompressor, the decompressor, the 11.88 um fill channel, the bank row and the 45.09 um north region, with
# the core 1.08 um in, so 223.56 um and an aspect of 1.94. The die is 96,988 um2. The channel heights are
# whole rows. The derivation is in the plan's floorplan section.
export DIE_AREA  = 0 0 433.836 223.56
export CORE_AREA = 1.296 1.08 432.54 222.48
export TOP_SOUTH_CHANNEL = 11.34
export TOP_FILL_CHANNEL  = 11.88
export TOP_BANK_CHANNEL  = 10.0
# The decompressor sits this close to the core's east edge (a channel of at most 12 um), which leaves the
# south-west column about 97 um wide for the block index SRAM, the miss unit and the read address logic
export TOP_EAST_COLUMN   ?= 11.0

# Floorplan
export FOOTPRINT_TCL      = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(L15I_FLOW_LIB)/scan_swap.tcl
export POST_TAPCELL_TCL    = $(TOP_DIR)/fill_channel.tcl
export PDN_TCL            = $(TOP_DIR)/pdn.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Placement, with setup repair before legalization, since the reset synchronizer's output drives
# every register's reset and, through single gates, ten output ports
export PLACE_DENSITY      = 0.60
export POST_RESIZE_TCL    = $(L15I_FLOW_LIB)/place_repair.tcl
# Global placement leaves some cells over the fill channel's blockage, and the legalizer's default
# reach (27 um) cannot take them out of a channel 240 um long
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 60}

# The fill route's data registers, between the decompressor's and the banks' pins, are moved into the
# fill channel at the median of their pins once global placement is done (fill_place.tcl). Then the
# scan chains are stitched by location, each partition
# chain as one segment, with its length from the partition's chain report. The hclk flops keep chain
# 9 to themselves, so that the constraints time scan_in[9] and scan_out[9] on hclk; the other eleven hold
# the clk flops.
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_post.tcl
export SCAN_BLOCK_REPORTS   ?= $(foreach name,$(PARTITIONS),$(L15I_HOME)/build/orfs/results/asap7/$(name)/base/scan_chains.txt)
export SCAN_CLOCK_CHAINS     = hclk 9

# Clock ECO on the routed database: a tap's or macro's registers may stand this far (ps) off the top's
# register mean before its own buffers change threshold
export L15I_CLOCK_ECO_TOLERANCE = 3

# Final report: resistance for the M8 and M9 mesh ahead of the drop analysis
export PRE_FINAL_REPORT_TCL = $(L15I_FLOW_LIB)/top_layer_rc.tcl

# The functional SDC holds scan_en only outside the flow
export FLOW_FREES_TEST_PINS = 1

# Clock tree: the trunk from the clk pin on the west edge to a tap in each region and to every macro's
# clock pin (clock_trunk.tcl), leaf trees below the taps by the tree builder, and then the taps and macro
# pins lined up on the top's registers (clock_balance.tcl), after the tree and again on a first global
# route: each partition's pin ahead by its own registers' mean clock arrival and the block index SRAM
# 50 ps ahead. A partition's lead is a number here (189 and 282 ps, the mean register arrivals that the
# project's clock check measured on the routed partitions of runs bank_final_3 and decomp_final_2) or the
# arrivals file that the check saved from its database.
# Clock nets that drive no register route on M5 to M7, the trunk at double spacing.
export PRE_CTS_TCL             = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(TOP_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export L15I_SDC_FILE           = $(TOP_DIR)/constraints_func.sdc
export CTS_BUF_LIST            = BUFx12f_ASAP7_75t_L
export CTS_BUF_DISTANCE        = 60
export MIN_CLK_ROUTING_LAYER   = M5
export L15I_SRAM_CLOCK_ADVANCE = 50
export L15I_MACRO_CLOCK_ADVANCE ?= l15i_bank 189 l15i_decomp 282
export L15I_ICG_MAX_FANOUT     = 24
export L15I_HOLD_BUFFER_PCT    = 40
export L15I_HOLD_DELAY_CELLS   = */HB*xp67_ASAP7_75t_L
export HOLD_SLACK_MARGIN       = 10

# Global route, reported at both corners before detailed routing starts, with the layer range put
# back to M2 to M7 (top_route_pre.tcl widens it for global route alone)
export POST_GLOBAL_ROUTE_TCL = $(L15I_FLOW_LIB)/top_route_post.tcl

# Final report at both corners
export POST_FINAL_REPORT_TCL = $(L15I_FLOW_LIB)/final.tcl

# Global route: clock nets across the partitions lose their double-spacing rule first, and the taps are
# lined up again on a trial global route (clock_rebalance.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(L15I_FLOW_LIB)/top_route_pre.tcl
export L15I_GRT_REBALANCE  ?= 1

# Repair keeps 20% of the slew and capacitance limits in hand: routed, the fill bus's drivers came out up
# to 6% over their capacitance and 17% over the slew limit that repair at global route had met (run
# top_signoff_3). The top's constraints hold every pin to 320 ps, the partitions' input pins among them.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# What repair leaves over that slew target takes a larger drive after global route (slew_fix.tcl):
# four AO221x1 drivers of bank 0's request bus read 263 to 277 ps there on run top_final_4 and 347 ps
# routed. 320 ps is the standard cells' max_transition in the slow Liberty.
export L15I_SLEW_LIMIT      = 320
export L15I_SLEW_FIX_MARGIN = 20

# Timing repair runs after global route. In run top_r4 the incremental route after repair_design had
# stopped on a gcell of overflow at the south edge among the read-data pins (GRT-0116), where the old
# tree clocked the R channel registers 880 ps late and their inputs took 1,700 hold buffers; with the
# designed tree the band keeps about 600 and the repair routes clean (runs t2a to t2g).

# Global-route capacity of the horizontal M4 and M6, in place of the platform's 0.25. The router takes a
# whole number of tracks in each gcell, so an adjustment acts in steps of a track: on the bank's placement M6's
# derated capacity is the same at 0.05 as at 0.10 (12.3% below the raw), and M4's is 8.3% below at 0.05 and
# 16.9% at 0.15, one track a gcell apart. With M4 at 0.15, the trial global route of the top on its
# partitions' final views kept 15 gcells of overflow after 30 extra iterations (runs/top_route.rst), and the
# incremental route that follows stops on any overflow left (GRT-0116).
export L15I_LAYER_ADJUSTMENTS = M4 0.05 M6 0.10

# Global route keeps its routes when some overflow is left, so that the result can be judged on the
# database before detailed routing starts
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The threshold-swap ECO after routing puts SLVT and RVT cells in the database, so their layouts join
# every later merge of the GDS too, not only the ECO's own (which loads them with its threshold list)
ifeq ($(findstring SLVT,$(ASAP7_USE_VT)),)
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
endif

# Settings shared by the hardened partitions, included from each config.mk after DESIGN_NAME and L15I_HOME

export PARTITION_DIR = $(L15I_HOME)/flow/$(DESIGN_NAME)
export L15I_FLOW_LIB = $(L15I_HOME)/flow/lib

# Sources: the design description's file list, read once, unless given on the command line
ifeq ($(origin VERILOG_FILES),undefined)
    L15I_DESIGN_FILES := $(shell python3 -c \
        'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        $(L15I_HOME)/designs/$(DESIGN_NAME).json)
    export VERILOG_FILES := $(addprefix $(L15I_HOME)/,$(L15I_DESIGN_FILES))
endif
export SDC_FILE = $(PARTITION_DIR)/constraints_func.sdc

# The functional SDC holds scan_en and test_mode only outside the flow
export FLOW_FREES_TEST_PINS = 1

# Synthesis. ABC maps the adders too: with the platform's FAx1/HAxp5 map the decompressor's aligner
# loop missed the clock by 0.39 ns at global placement, and by 0.10 ns without it.
export CORNER             = WC
export ASAP7_USE_VT       = LVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# Timing at both corners; the SRAMs have one view, used at each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FOOTPRINT_TCL      = $(PARTITION_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(L15I_FLOW_LIB)/scan_swap.tcl
export PDN_TCL            = $(PARTITION_DIR)/pdn.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# Placement, with setup repair before legalization
export PLACE_DENSITY   = 0.60
export POST_RESIZE_TCL = $(L15I_FLOW_LIB)/place_repair.tcl

# Scan chains are stitched by location once global placement has placed every cell
export POST_GLOBAL_PLACE_TCL = $(L15I_FLOW_LIB)/scan_stitch.tcl

# Scan chains are put in order again once the tree is built (cts.tcl): each chain passes its flops
# down the tree, leaf net by leaf net, in falling order of clock arrival at the fast corner, so that
# a shift step holds without a buffer. Arrivals within 1 ps count as equal.
export L15I_SCAN_ORDER_CORNER    = fast
export L15I_SCAN_ORDER_TOLERANCE = 1

# Clock tree. The tree step's own repair is skipped: cts.tcl repairs once the SRAM clocks hang on
# the register tree and the port budgets count from the built tree. It reads the SDC under a name of
# its own, since the flow unsets SDC_FILE after synthesis. BUFx12f with clock wires estimated on M5
# keeps the insertion delay short.
export PRE_CTS_TCL            = $(L15I_FLOW_LIB)/cts_pre.tcl
export POST_CTS_TCL           = $(L15I_FLOW_LIB)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export L15I_SDC_FILE          = $(PARTITION_DIR)/constraints_func.sdc
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L

# The SRAMs are clocked this much (ps) ahead of the registers' mean arrival, against their 50 ps of
# hold on every input. Their address inputs had 107 ps of setup slack after the tree.
export L15I_SRAM_CLOCK_ADVANCE = 50

# Hold is repaired to 10 ps at the fast corner, the margin for flat timing at the top (a block's
# hold reads 4 to 6 ps worse there) and for the change from estimated to extracted wires. Each scan
# flop's SI input then takes a hold buffer or two, so the tree step may add buffers up to 40% of the
# cells, not the default 20% (RSZ-0060 stopped the bank at 2,159).
export HOLD_SLACK_MARGIN    = 10
export L15I_HOLD_BUFFER_PCT = 40

# Global route, reported at both corners before detailed routing starts
export POST_GLOBAL_ROUTE_TCL = $(L15I_FLOW_LIB)/route_post.tcl

# Drivers that repair leaves over the slew limit less 20% after global route take a larger drive
# (slew_fix.tcl); 320 ps is the standard cells' max_transition in the slow Liberty
export L15I_SLEW_LIMIT      = 320
export L15I_SLEW_FIX_MARGIN = 20

# Final report at both corners. The stock report reads the extracted parasitics for one corner only.
export POST_FINAL_REPORT_TCL = $(L15I_FLOW_LIB)/final.tcl

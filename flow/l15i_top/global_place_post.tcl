# After global placement: the registers between partitions into the fill channel (fill_place.tcl), then
# the scan chains stitched by location (scan_stitch.tcl), which then see the registers' new places
source $::env(TOP_DIR)/fill_place.tcl
source $::env(L15I_FLOW_LIB)/scan_stitch.tcl

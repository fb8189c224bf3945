# After a partition's global route: the drivers that repair left over its slew target take a larger
# drive, then timing is reported at both corners
source $::env(L15I_FLOW_LIB)/slew_fix.tcl
source $::env(L15I_FLOW_LIB)/route.tcl

# Clock tree set-up

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average of
# 51 ohm/um, which overstates the tree's insertion delay
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins come off the net here, and cts.tcl hangs them on a register leaf.
# A hardened partition's abstract marks its clock pin as a signal, so a macro pin also counts as a
# clock pin when it sits on a clock's source net.
set clock_source_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_source_nets [get_full_name $source]
    }
}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![$iterm isClocked] && [lsearch -exact $clock_source_nets [$net getName]] < 0} {
            continue
        }
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::sram_clock_pins] macro clock pins taken off the tree"

# Large clock gates split by location (partitions that set L15I_ICG_MAX_FANOUT)
source $::env(L15I_FLOW_LIB)/icg_clone.tcl

# Clock arrival at every register, SRAM and partition clock pin of one level, at the slow corner
suppress_message STA 1212

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]

# Slow libraries of the threshold voltages in use, and the macros' views
set vts {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
        dict set vts [dict get {L LVT R RVT SL SLVT} $suffix] 1
    }
}
foreach vt [dict keys $vts] {
    foreach file {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
                  SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz} {
        read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $file]
    }
}

# A kit SRAM has one view; a partition has one for each corner
foreach name [dict keys $macros] {
    set views {}
    foreach dir $::env(TARGETS_LIB_DIRS) {
        lappend views {*}[glob -nocomplain $dir/$name.lib $dir/${name}_slow.lib]
    }
    if {![llength $views]} {
        puts "Error: no Liberty view of $name in $::env(TARGETS_LIB_DIRS)"
        exit 2
    }
    read_liberty [lindex $views 0]
}

read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]

# The tree's own delays, without the SDC's derates
unset_timing_derate

if {[file exists $::env(TARGETS_SPEF)]} {
    read_spef $::env(TARGETS_SPEF)
    set parasitics "extracted ($::env(TARGETS_SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# One line a sink: pin, master, kind, clocks and the latest arrival of its active edge in ps
set out [open $::env(TARGETS_OUT) w]
puts $out "# parasitics\t$parasitics"
puts $out "# sdc\t$::env(TARGETS_SDC)"
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^fakeram} $master]} {
        set kind sram
    } elseif {[dict exists $macros $master]} {
        set kind partition
    } else {
        set kind register
    }

    # ASAP7's DFFL flops take the falling edge
    set edge [expr {[regexp {^DFFL} $master] ? "fall" : "rise"}]
    set clocks [get_full_name [get_property $pin clocks]]
    set arrival [get_property $pin arrival_max_$edge]
    if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        set clocks -
        set arrival -
    }
    puts $out "[get_full_name $pin]\t$master\t$kind\t[join $clocks ,]\t$arrival"
}
close $out

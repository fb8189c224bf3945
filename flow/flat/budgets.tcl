# Port budgets of one partition in one mode, read from its SDC before the clock tree
set lib_list [open $::env(FLAT_LIBS)]
foreach lib [split [string trim [read $lib_list]]] { read_liberty $lib }
close $lib_list
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_DESIGN)
set out [open $::env(FLAT_OUT) w]

# Each port delay as the SDC sets it, labelled by the SDC's own port expression
proc record {command args} {
    set text [string trim [dict get [info frame -1] cmd]]
    if {[regexp {\[get_ports\s+\{?([^\]\}]*)\}?\]$} $text -> label]} {
    } elseif {![regexp {\$(\w+)$} $text -> label]} {
        set label [lindex $text end]
    }
    set sides [lmap side {max min} { if {"-$side" in $args || ("-max" ni $args && "-min" ni $args)} { set side } else continue }]
    set value [lindex $args end-1]
    foreach port [lindex $args end] {
        foreach side $sides { puts $::out [join [list delay $command $side $value $label [get_full_name $port]] \t] }
    }
    uplevel 1 [list ::flat_$command {*}$args]
}
proc record_uncertainty {args} {
    foreach side {setup hold} {
        if {"-$side" in $args} { puts $::out [join [list uncertainty $side [lindex $args end-1]] \t] }
    }
    uplevel 1 [list ::flat_set_clock_uncertainty {*}$args]
}
foreach command {set_input_delay set_output_delay} {
    rename $command ::flat_$command
    interp alias {} $command {} record $command
}
rename set_clock_uncertainty ::flat_set_clock_uncertainty
interp alias {} set_clock_uncertainty {} record_uncertainty

cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) { source $sdc }
puts $out [join [list clock [get_property [get_clocks clk] period]] \t]
close $out

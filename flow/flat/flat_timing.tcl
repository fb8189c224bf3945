# Flat timing of the top with each partition's own netlist and parasitics, one corner and one mode
set started [clock seconds]
set out [open $::env(FLAT_RUN_DIR)/raw.tsv w]
proc row {args} { puts $::out [join $args \t]; flush $::out }
proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

# Cells, then the three netlists
set lib_list [open $::env(FLAT_LIBS)]
foreach lib [split [string trim [read $lib_list]]] { read_liberty $lib }
close $lib_list
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_DECOMP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design l15i_top

# Every leaf needs a timing view, and every partition copy its netlist
set partitions {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {$master in {l15i_bank l15i_decomp}} {
        if {![get_property $cell is_hierarchical]} { error "[get_full_name $cell] ($master) is a black box" }
        dict set partitions [get_full_name $cell] $master
    } elseif {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
        error "[get_full_name $cell] ($master) has no timing view"
    }
}
if {![dict size $partitions]} { error "the top holds no partition" }
row run $::env(FLAT_MODE) $::env(FLAT_CORNER) [dict size $partitions]

# Parasitics: the top's own, then each partition copy's under its instance path
proc spef_of {level} { return $::env(FLAT_[string toupper $level]_SPEF) }
if {[spef_of top] ne ""} { read_spef [spef_of top] }
dict for {instance master} $partitions {
    set level [string map {l15i_ {}} $master]
    if {[spef_of $level] ne ""} { read_spef -path $instance [spef_of $level] }
}

# Drivers left without parasitics, counted by level. A driver with no load (a dummy clock load) needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "no parasitic annotation report" }
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    set level top
    dict for {instance master} $partitions {
        if {[string first $instance/ $name] == 0} { set level $instance }
    }
    dict incr missing "$level $section"
}
foreach level [concat top [dict keys $partitions]] {
    set master [expr {$level eq "top" ? "l15i_top" : [dict get $partitions $level]}]
    set spef [spef_of [string map {l15i_ {}} $master]]
    set counts [lmap section {unannotated {partially unannotated}} {
        expr {[dict exists $missing "$level $section"] ? [dict get $missing "$level $section"] : 0}
    }]
    row parasitics $level $master [expr {$spef eq "" ? "none" : $spef}] {*}$counts
}

# The top's constraints of this mode, on the built tree
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
find_timing_paths -path_delay max
row stage loaded [expr {[clock seconds] - $started}]

# Mean clock arrival at each partition's registers, and at the top's own, as the port budgets count it.
# The SRAMs are left out, as the flows do.
set sram_cells [lsort -unique [lmap cell [get_lib_cells */fakeram*] { get_name $cell }]]
set latencies [::clock_arrival::latencies $sram_cells]
set clock_name clk
set sums {}
dict for {pin corners} [dict get $latencies $clock_name] {
    set level top
    dict for {instance master} $partitions {
        if {[string first $instance/ [get_full_name $pin]] == 0} { set level $instance }
    }
    dict lappend sums $level [lindex [dict values $corners] 0]
}
set mean {}
dict for {level values} $sums {
    dict set mean $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    row latency $level [ps [dict get $mean $level]] [llength $values]
}
row stage latencies [expr {[clock seconds] - $started}]

# Worst path of one kind, and how many endpoints fail. A later search frees the path ends of an earlier one.
proc worst {level kind side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        row slack $level $kind $side none 0 - -
        return
    }
    set end [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
    set slack [$end slack]
    set start_pin [get_full_name [get_property $end startpoint]]
    set end_pin [get_full_name [get_property $end endpoint]]
    set report [open $::env(FLAT_RUN_DIR)/paths.rpt a]
    puts $report "\n$level, $kind, $side"
    close $report
    sta::redirect_file_append_begin $::env(FLAT_RUN_DIR)/paths.rpt
    sta::report_path_ends [list $end]
    sta::redirect_file_end
    set failing 0
    if {$slack < 0} {
        set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]]
    }
    row slack $level $kind $side [ps $slack] $failing $start_pin $end_pin
}

# Worst arrival (max or min) of clk-launched data at a pin, or required time on its paths; empty when untimed
proc clk_time {pin side what} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] || $clock ne $::clock_name} continue
                if {[string match "*(clock*" [$path tag]]} continue
                set time [$path $what]
                if {abs($time) > 1e-3} continue
                set pick [expr {($what eq "arrival") == ($side eq "max") ? "max" : "min"}]
                set found [expr {$found eq "" ? $time : [tcl::mathfunc::$pick $found $time]}]
            }
            $paths finish
        }
    }
    return $found
}

# Registers and SRAMs of each partition
set registers_of [dict map {instance master} $partitions { list }]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    dict for {instance master} $partitions {
        if {[string first $instance/ $name] == 0} { dict lappend registers_of $instance $cell }
    }
}

# Each port at the partition's own cell next to it: the first loads of an input, the driver of an
# output. The difference from the boundary is the partition's short stub of wire. The times are read
# before any search with -from or -through, which leaves the required times to be found again.
sta::find_requireds
set pins_of {}
dict for {instance master} $partitions {
    foreach pin [get_pins $instance/*] {
        set direction [get_property $pin direction]
        if {[get_name $pin] eq "clk" || $direction ni {input output}} continue
        dict lappend pins_of "$instance $direction" $pin
        set inside {}
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $instance/[get_name $pin]]] {
            if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
                lappend inside $leaf
            }
        }
        set times {}
        foreach {side what} [expr {$direction eq "input" ? {max arrival min arrival} : {max required min required}}] {
            set time {}
            foreach leaf $inside {
                set found [clk_time $leaf $side $what]
                if {$found eq ""} continue
                set pick [expr {($what eq "arrival") == ($side eq "max") ? "max" : "min"}]
                set time [expr {$time eq "" ? $found : [tcl::mathfunc::$pick $time $found]}]
            }
            lappend times [expr {$time eq "" ? "-" : [ps $time]}]
        }
        row port $instance [get_name $pin] $direction {*}$times [llength $inside]
    }
}
row stage ports [expr {[clock seconds] - $started}]

# Paths inside each partition, into it and out of it
file delete $::env(FLAT_RUN_DIR)/paths.rpt
dict for {instance master} $partitions {
    set registers [dict get $registers_of $instance]
    set checked [concat $registers [get_cells -quiet -filter "ref_name =~ ICG*" $instance/*]]
    foreach side {max min} {
        worst $instance inside $side -from $registers -to $checked
        worst $instance entering $side -through [dict get $pins_of "$instance input"]
        worst $instance leaving $side -through [dict get $pins_of "$instance output"]
    }
    row stage $instance [expr {[clock seconds] - $started}]
}

# The clock as the top's SDC sets it
row clock $clock_name [get_property [get_clocks $clock_name] period]
row stage done [expr {[clock seconds] - $started}]
close $out

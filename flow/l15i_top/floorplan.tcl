# Top floorplan: north region for the ports and crossbars, a row of four banks, the fill channel, and a
# south band with the miss path south-west, the decompressor in the centre and the AHB side south-east

source $::env(L15I_FLOW_LIB)/macros.tcl
source $::env(L15I_FLOW_LIB)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]

proc master_of {pattern} {
    return [[find_macro $pattern] getMaster]
}

proc width_of {master} {
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {master} {
    return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The lowest x at or above x (um) that puts the macro's M5 pins on the top's M5 tracks in the given
# orientation (R0 or MY)
proc on_track_x {x master orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer M5]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [$grid getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set pin_x ""
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M5"} {
                    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    break
                }
            }
            if {$pin_x ne ""} break
        }
        if {$pin_x ne ""} break
    }
    if {$orient eq "MY"} {
        set base [expr {($origin - [$master getWidth] + $pin_x) % $pitch}]
    } else {
        set base [expr {($origin - $pin_x) % $pitch}]
    }
    set steps [expr {int(ceil((round($x * $dbu) - $base) / double($pitch)))}]
    return [expr {($base + $steps * $pitch) / double($dbu)}]
}

# South band and the decompressor above it, TOP_EAST_COLUMN um at most from the core's east edge, so that
# the south-west column takes the rest of the width for the block index SRAM, the miss unit and the read
# address logic
set decomp [master_of u_decomp]
set decomp_y [expr {$core_y0 + $::env(TOP_SOUTH_CHANNEL)}]
set decomp_x [on_track_x [expr {$core_x1 - $::env(TOP_EAST_COLUMN) - [width_of $decomp]}] $decomp R0]
place_macro_at u_decomp $decomp_x $decomp_y R0
set decomp_top [expr {$decomp_y + [height_of $decomp]}]

# Bank row above the fill channel. Banks 2 and 3 are mirrored, so that every bank's pin groups lean
# towards the centre line.
set bank [master_of u_bank0]
set bank_y [expr {$decomp_top + $::env(TOP_FILL_CHANNEL)}]
set bank_x $core_x0
set bank_centres {}
foreach index {0 1 2 3} orient {R0 R0 MY MY} {
    set bank_x [on_track_x $bank_x $bank $orient]
    place_macro_at u_bank$index $bank_x $bank_y $orient
    lappend bank_centres [expr {$bank_x + [width_of $bank] / 2}]
    set bank_x [expr {$bank_x + [width_of $bank] + $::env(TOP_BANK_CHANNEL)}]
}
set bank_east [expr {$bank_x - $::env(TOP_BANK_CHANNEL)}]
if {$bank_east > $core_x1} {
    utl::error FLW 910 "the bank row ends at $bank_east um, beyond the core's $core_x1 um"
}
set north_height [expr {$core_y1 - $bank_y - [height_of $bank]}]

puts "Top floorplan: decompressor at $decomp_x $decomp_y, banks at $bank_y up to $bank_east, north region $north_height um"

# Block index SRAM at the west edge, mirrored so that its pins face the miss unit, and standing on the
# south band like the decompressor. Centred in the column it left a 14 um strip below it, too wide for a
# channel and too narrow for logic. Its M4 pins lie on the track grid at multiples of 2.16 um, which are
# whole rows too.
set sram [master_of u_bindex.u_sram.u_ram]
set sram_y [expr {floor($decomp_y / 2.16) * 2.16}]
place_macro_at u_bindex.u_sram.u_ram $core_x0 $sram_y MY

# North edge: each core's pins above its bank, in the order of the bank's own north pins
foreach index {0 1 2 3} centre $bank_centres {
    set bits [expand_port_bits [list \
        core${index}_rsp_data\[0:127\] \
        core${index}_rsp_valid core${index}_rsp_error core${index}_req_ready \
        core${index}_req_valid core${index}_req_addr \
        core${index}_rsp_data\[128:255\]]]
    if {$index >= 2} {
        set bits [lreverse $bits]
    }
    place_edge_pins N M5 $centre 4 $bits
}

# South edge: the read address channel south-west, the read data channel in the middle with the reset and
# test pins in its middle, and the AHB-Lite slave south-east, its group ending 2 um inside the core
set south_west [expr {($core_x0 + $decomp_x) / 2}]
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_pitch [expr {([lindex $m5_grid 1] - [lindex $m5_grid 0]) / double($dbu)}]
set ahb_pins {
    hclk hresetn
    ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata
    ahb_hrdata ahb_hreadyout ahb_hresp
}
set south_east [expr {$core_x1 - 2.0 - ([llength [expand_port_bits $ahb_pins]] - 1) * 4 * $m5_pitch / 2}]
place_edge_pins S M5 $south_west 4 {
    axi_arvalid axi_arready axi_arid axi_araddr axi_arlen
}
place_edge_pins S M5 $core_middle 4 {
    axi_rdata[0:127]
    axi_rvalid axi_rready axi_rid axi_rresp axi_rlast
    rst_n scan_en test_mode scan_in scan_out
    axi_rdata[128:255]
}
place_edge_pins S M5 $south_east 4 $ahb_pins

# The clock enters on the west edge in the fill channel's row, so that the wire to the root buffer at
# the clock centre runs along the channel and crosses no partition (clock_trunk.tcl)
place_edge_pins W M6 [expr {$decomp_top + $::env(TOP_FILL_CHANNEL) / 2}] 1 {clk}

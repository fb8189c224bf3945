# No cells in the fill channel above the decompressor but the fill route's data registers. Global route treats M7 over a partition as
# blocked too, since M6 under it is and M8 lies above the routing range, so a net from there to the
# south channel must go round the decompressor. With cells on both sides, the miss unit straddled it
# and global route kept 24,600 gcells of overflow. The blockage is soft, which global placement keeps to
# and the legalizer does not: under a hard one the legalizer took the channel's taps as out of rows
# (DPL-0033). The fill route's data registers, whose pins all lie on the channel's edges, are moved into
# it after global placement (fill_place.tcl), and the legalizer keeps them there.
set block [ord::get_db_block]
set decomp [[$block findInst u_decomp] getBBox]
set bank_y [[[$block findInst u_bank0] getBBox] yMin]
set blockage [odb::dbBlockage_create $block [$decomp xMin] [$decomp yMax] [$decomp xMax] $bank_y]
$blockage setSoft
puts "Fill channel: placement blockage from [$decomp xMin] [$decomp yMax] to [$decomp xMax] $bank_y"

# No cells in the bank row's three channels either, for the same reason: M1 to M6 over a bank are the
# bank's, so a net between cells in two of its channels must go round a bank, through the fill channel
# or the north region. The placer counts the straight line, and at top_1e94b86 it put the gates and
# buffers of five fill-route nets in two channels (u_decomp/fill_data[137] to an AND2 in the middle
# channel, to a buffer in the west one, to its register in the south-west column), whose routes east
# over u_bank1 were all of global route's 214 gcells of overflow. The clock trunk's buffers in the
# channels are placed by script, and repair buffers on nets that run up a channel may still be put there.
set banks [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l15i_bank"} { continue }
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
for {set i 0} {$i < [llength $banks] - 1} {incr i} {
    lassign [lindex $banks $i] - y0 x0 y1
    set x1 [lindex $banks [expr {$i + 1}] 0]
    set channel [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $channel setSoft
    puts "Bank channel $i: placement blockage from $x0 $y0 to $x1 $y1"
}

# No cells in the fill channel above the decompressor. Global route treats M7 over a partition as
# blocked too, since M6 under it is and M8 lies above the routing range, so a net from there to the
# south channel must go round the decompressor. With cells on both sides, the miss unit straddled it
# and global route kept 24,600 gcells of overflow. The fill bus crosses the channel as wires, and its
# register stage lies in the south-west and south-east regions as planned. The blockage is soft, which
# global placement keeps to: under a hard one the legalizer took the channel's taps as out of rows
# (DPL-0033).
set block [ord::get_db_block]
set decomp [[$block findInst u_decomp] getBBox]
set bank_y [[[$block findInst u_bank0] getBBox] yMin]
set blockage [odb::dbBlockage_create $block [$decomp xMin] [$decomp yMax] [$decomp xMax] $bank_y]
$blockage setSoft
puts "Fill channel: placement blockage from [$decomp xMin] [$decomp yMax] to [$decomp xMax] $bank_y"

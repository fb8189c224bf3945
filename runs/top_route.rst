Top: clock tree and routing
===========================

The top was placed with the partitions as macros, the bank's views from its routed database and the
decompressor's first from its global route (clocks propagated on placement estimates) and later from its
routed database. Ten scan chains were stitched by location (2,800 flops on each of nine ``clk`` chains,
with the partitions' chains taken whole, and 164 on the ``hclk`` chain).

Trial clock tree
----------------

The first tree (run top_cts_trial) used a decompressor view with ideal clocks inside, so its hold figures
against the decompressor were meaningless. It showed two things that held for the later runs. The tree's
registers sit at about 400 ps, so each partition's clock pin is hung ahead of them by the partition's own
mean register arrival (bank 214 ps, decompressor 261 ps). And the flow took ``scan_en`` to the ``hclk``
flops' scan enables under the ``clk``-to-``hclk`` crossing bound (-56 ps after repair); that path is false
in the flow SDC only, and the shift mode times it.

First global route
------------------

Global route ran all 30 of its extra iterations and kept 54,369 gcells of overflow. 38,200 of them came
from two clock nets::

    net:clk      24600
    net:net16268 13600

The ``clk`` pin sits under the decompressor, the root buffer that the tree builder added lay in the fill
channel north of it, and both root nets crossed the decompressor with the tree's double-spacing rule.
Over a partition only M7 is left, and global route takes it as blocked too, because M6 under it is and M8
is above the routing range. The rest of the overflow came from the miss unit, which the placer had put half
in the south channel and half in the fill channel, with hundreds of nets between the halves::

    net12852  _41997_:A1 (159, 89)  <-  place12854:Y (203, 9)
    net13619  _33709_:C  (221, 7)   <-  place13621:Y (174, 87)

Fixes: the clock nets that cross a partition drop their non-default rule before global route
(``flow/lib/top_route_pre.tcl``), and the fill channel above the decompressor holds no cells
(``flow/l15i_top/fill_channel.tcl``, a soft placement blockage made after the taps). A hard blockage made
in the floorplan script left 50 cells that the legalizer could not move out within its reach (DPL-0036),
and one made after the taps still made the legalizer's check reject the channel's taps as out of rows
(DPL-0033).

Clock tree on the final views
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - tree, before repair
     - -330.6
     - -134.6
     - -108.0
     -
   * - tree, after repair
     - -231.9
     - +14.8
     - +9.8
     - 5,962

Every path left short starts at the ``clk`` reset synchronizer (``u_rst_sync.u_stage2``), which gates
``axi_arvalid``, ``axi_rready`` and the core ports' handshakes directly and drives every register's
reset. With the fill channel empty its buffer tree runs across the die::

    u_rst_sync.u_stage2/QN  530.96
    place14165/Y            690.60   (85 ps of wire)
    _29943_/Y (AND2x6)     1061.81   (116 ps)
    axi_arvalid            1185.52   required 953.64, slack -231.88

The tree builder also clocked the block index SRAM 76 ps after its target (446 ps for 370 ps) and bank 3
61 ps after it, since the nearest tree nets to their pins were late ones.

The placement and tree of this run were built with the decompressor's views from before its threshold-swap
ECO. The ECO changed no port's timing, and the views were written again from the final database before
global route. The flow then took the new views for a change of its synthesis input and started the top
again from synthesis; that run was stopped, and the placed and clocked databases, from the same RTL and
settings, were kept by their dates.

Second global route
-------------------

With the clock nets' rule taken off and the fill channel free, global route came down from 11,104 gcells
of overflow after 5 extra iterations to 300 after 25. After its 30 iterations it took the double-spacing
rule off further clock nets (GRT-0273) and ran 30 more, and it ended after 57 minutes with overflow left::

    M2   1202578  522510  43.45%   2 / 0 / 29
    M4   1158422  442178  38.17%   3 / 0 / 133
    M6    735004  199905  27.20%   3 / 0 / 39
    M7    730564    4291   0.59%   0 / 0 / 0
    Total                          8 / 2 / 211
    [ERROR GRT-0116] Global routing finished with congestion.

Most of what is left is horizontal, in the south channel at x = 160 to 240 um, under the middle of the
decompressor where the AXI read-data pins meet the clock, reset and test pins. M7 carries 0.6% of its
capacity, because it is taken as blocked over every partition. The failed database holds no routes
(``grt::have_routes`` is false on it), so detailed routing could not start from it; routing the top
with the congestion allowed would have taken the run past the end of the session, and was not started.
The top therefore has no routed database, GDS or full sign-off run yet.

What the next run needs, from these reports:

* the ``clk`` reset distribution: one synchronizer cannot reach the north and south port groups within
  their budgets (-231.9 ps), which needs a design change (a registered copy of the synchronized reset
  for each port group, asserting at once and releasing on the same edge everywhere);
* more horizontal room in the south channel under the pin groups, or the south pins spread wider;
* the block index SRAM's and bank 3's clock pins hung closer to their targets.

Where the second global route's overflow sat
--------------------------------------------

Of the 128 horizontal gcells of overflow in its last congestion report, 97 lay at x = 200 to 220 um and
y < 20 um, under the middle of the decompressor, and 18 more just west of them. A count of the clocked
database's cells in the 13.5 um south band, by 40 um and 80 um slices, showed why (cell area against the
band's area)::

    x   0- 80   flops 178  hold buffers  141   163 of 1,080 um2
    x  80-160   flops 155  hold buffers   62   149 of 1,080 um2
    x 160-200   flops 189  hold buffers  498   195 of   540 um2
    x 200-240   flops 232  hold buffers 1172   267 of   540 um2
    x 240-320   flops 283  hold buffers  393   237 of 1,080 um2

The hold chains there end at the read-data registers (``u_axi_rd.beat_data``: 145 at D, 153 through the
reset AND ahead of D, 200 behind the input buffers of ``axi_rdata``) and at scan inputs of the read-data
registers (55) and of the miss unit's entries (about 110). So the read data's hold repair, against inputs at
the mean clock arrival, filled the band between the read-data pins and the decompressor's compressed-beat
pins, where the dictionary beats from the AHB side and the jobs from the miss unit also cross.

Fixes for the third run (commit 82dcd7c): the south band grows from 13.5 to 18.9 um, with the die
240.57 um tall; the ``clk`` reset leaves its synchronizer through nine copies of a third stage, one for each
group of loads; and global route keeps its routes when overflow is left (``-allow_congestion``), so that
the result can be judged on the database before detailed routing starts.

Third global route: no overflow, but every net round the decompressor
---------------------------------------------------------------------

With the 18.9 um south band the clock tree met setup (run top_cts_3: +0.7 ps at SS, 4,881 hold buffers,
no reset path left), and global route ended with no overflow (run top_grt_4)::

    M5   1185852   131961   11.13%   0 / 0 / 0
    M6    775033   183032   23.62%   0 / 0 / 0
    M7    763970     7647    1.00%   0 / 0 / 0
    Total                  20.86%    0 / 0 / 0

Its setup repair then stalled at -495 ps on 235 endpoints, all in ``u_ctrl`` (``index_base``,
``dict_base``), and was stopped after 17 minutes. The same global route without repair (run top_grt_a)
showed why, in the worst path::

    clk (in)                   586.1   109.5 fF on the root net
    wire16148/Y                770.3
    place13690/Y              2744.7   (812.9 ps on one net)
    _32992_/Y (NAND2x1)       4028.2   (1028.0 ps)
    slack                    -1854.4

The root net's guides run from the ``clk`` pin (x = 200 um, under the decompressor) east along the south
band to x = 320 um, up the channel between banks 2 and 3 into the north region, and back: no guide uses
M7 over a partition. A global route of the clock nets alone, every other net removed, settled it. As the
top is set up, M7 offers 763,970 units of capacity; with M8 put in the layer range, 1,148,135, and the
root net goes straight up on M7 over the decompressor. Global route takes M7 over a partition as
blocked while M6 under it is the partition's and no layer above it is in range.

Fix for the fourth run: for global route alone, M8 joins the layer range with no capacity (an adjustment
of 1.0), and after it the range goes back to M2 to M7, with a check that no guide lies on M8
(``flow/lib/top_route_pre.tcl``, ``flow/lib/top_route_post.tcl``). The tree was built again with
buffers every 60 um along its long branches (``CTS_BUF_DISTANCE``, run top_cts_cb): the south-west
registers were clocked about 120 ps after the north region's on placement estimates, and about 100 ps
with it, at 25 ps less insertion delay.

Fourth global route: M7 over the partitions in use
--------------------------------------------------

Run top_grt_5 (commit 66873b4) routed with M7 over the partitions counted and ended with no overflow, with
M7 carrying 2.3% of its capacity (26,047 of 1,148,135) and the total demand 5% lower::

    M6    775033   158167   20.41%   0 / 0 / 0
    M7   1148135    26047    2.27%   0 / 0 / 0
    M8         0        0    0.00%   0 / 0 / 0
    Total                   18.83%   0 / 0 / 0

Setup repair took the worst path from -415.4 to -181.1 ps and left 51 endpoints, all of them ``u_ctrl``
registers that load on the drained condition (``index_base``, ``dict_base``): the AND of the idle reports
from the ports in the north region, the miss unit in the south-west and the decompressor. That is a design
change: the reports are registered in ``u_ctrl`` first (run top_r4). Hold repair then started from 2,343
endpoints and -74.9 ns of total slack, and after 1,320 iterations in 45 minutes stood at -31.1 ns, with
-118.2 ps at ``u_bank3/fill_data[140]`` unmoved from the start; the run was stopped there.

Run top_r4: the idle reports registered
---------------------------------------

With the idle reports registered in ``u_ctrl`` (commit c3297c6) the tree met setup again on placement
estimates (+1.3 ps at SS, hold +11.4 ps SS and +9.9 ps FF, 6,725 hold buffers). Global route left 17
gcells of overflow after its 30 extra iterations, which it now allows, and the incremental route after
``repair_design`` then stopped on a single gcell at the south edge among the ``axi_rdata`` pins::

    [ERROR GRT-0116] Global routing finished with congestion.

The incremental route takes no ``-allow_congestion``. Timing repair after global route is therefore
skipped on the top (``SKIP_INCREMENTAL_REPAIR``), and the placed and clocked databases of run top_r4 go
on to routing as they are.

Global-route timing of the clocked database, from a global route in a session of its own on the same
settings, showed the other thing that the next run must fix: hold at the fast corner was -492.5 ps, with
the capture clock of the read-data and miss registers in the south band at 880 ps against 165 ps at the
decompressor's clock pin::

    clkbuf_4_8__f_clk_regs/Y (fill channel, 185, 93)      417.8
    clkbuf_leaf_143_clk_regs/Y (south band, 174, 8)       880.5   (462.7 ps on one net)

The net ``clknet_4_8__leaf_clk_regs`` drives 13 leaf buffers in the south band from a buffer in the fill
channel, across the decompressor.

Fifth global route: clean, and the top goes to detailed routing
---------------------------------------------------------------

The first try of the top_r4 databases without repair stopped the same way: with the repair skipped, the
flow still runs an incremental route for power recovery, and it stops on any overflow left. The overflow
of run top_r4 lay on the horizontal M4 and M6 (9 and 8 gcells), so the top gives them more global-route
capacity (adjustments 0.15 and 0.10 in place of the platform's 0.25). Run top_grt_6 then ended with no
overflow after 15 extra iterations, in 4 minutes, with 15% less wire (820,358 um against 959,268)::

    M4   1361810   369510   27.13%   0 / 0 / 0
    M6   1004464   206602   20.57%   0 / 0 / 0
    M7   1148135    12657    1.10%   0 / 0 / 0
    Total                   17.11%   0 / 0 / 0

Its timing on global-route parasitics, with no repair after the tree, from ``5_1_grt_corners.rpt``::

    grt slow setup: worst -58.0 ps, total -490.9 ps
    grt slow hold: worst -20.5 ps, total -855.6 ps
    grt fast setup: worst 247.7 ps, total 0.0 ps
    grt fast hold: worst -22.8 ps, total -1987.1 ps

The setup misses are inside the miss unit (``ready_head`` to the entries' state); the hold misses are the
core 3 request address into port 3's entries (an input at the mean clock arrival) and the fill data into
bank 0. Both are small enough for an ECO on the routed database, and detailed routing started from it.

Routed top (run top_final_1)
----------------------------

Detailed routing of top_grt_6 on eight threads took about 55 minutes to no markers (16,940 after the first
pass, then 3,409, 2,795, 113, 3 and 0). The first GDS merge stopped because the top named no layout for the
partitions (``[ERROR] LEF Cell 'l15i_bank' has no matching GDS/OAS cell``); with their final GDS in
``ADDITIONAL_GDS`` it merged. The final report at both corners::

    final slow setup: worst -50.4 ps, total -312.6 ps
    final slow hold: worst -15.3 ps, total -279.8 ps
    final fast setup: worst 250.5 ps, total 0.0 ps
    final fast hold: worst -17.9 ps, total -749.9 ps

Global route put 28% of the M2 capacity to use and M7 1.1%. The misses are those of global route, a little
smaller; they, and the slew and capacitance that repair after global route would have mended, are for a
scripted ECO on this routed database, which has not been written yet.

Designed clock trunk and the 1.8:1 outline
-------------------------------------------

Runs top_t2a_1 to top_t2h_1 (2026-12-26), on the synthesized top of the earlier RTL (without the miss unit's
changes of 6f4c978), judged at global route with the project's clock check reading the global-route
parasitics.

The old tree came from a clk pin under the decompressor and crossed it; the top's registers were clocked from
328 to 471 ps and the R channel registers about 880 ps late against a mean of 390 ps, which gave their inputs
1,700 hold buffers and the overflow at the south edge that had switched off repair after global route. The pin
now sits on the west edge in the fill channel's row, and clock_trunk.tcl places a repeater, the root buffer at
the clock centre and two trunks of placed buffers (to a buffer beside each partition's clock pin and the block
index SRAM, and to taps in every region), with leaf trees below the taps and clock_balance.tcl lining taps and
macro pins up on the top's registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew at the top's registers
     - Partitions' register means against the top's
     - Hold buffers (tree + global route)
     - Global route
   * - top_r4
     - old tree
     - 142.6 ps (routed)
     - -35 to +47 ps
     - 6,725
     - 17 gcells over, repair off
   * - top_t2a_1
     - trunk
     - 50.8 ps
     - -19 to +21 ps
     - 2,783 + 310
     - clean, repair ran
   * - top_t2f_1
     - delay cells for hold, trunk RC calibrated
     - 52.8 ps
     - -27 to -24 ps
     - 1,224 + 327
     - clean, repair ran
   * - top_t2g_1
     - north region fed up the bank channels
     - 42.0 ps
     - -31 to -14 ps
     - 1,285 + 330
     - clean, repair ran
   * - top_t2h_1
     - 402.732 x 223.56 um outline
     - 46.2 ps
     - -18.4 to -12 ps
     - 1,584
     - clean after 27 extra iterations

The test enable reached 335 clock-gate SE pins at 1.06 ns because the flow holds ``test_mode`` at 0, so
repair_design passes over its nets, and the gate split before the tree hung more SE pins on nets sized for
fewer. test_enable.tcl now builds their tree before the clock tree (groups of at most 12 pins) and runs
repair_design once with ``test_mode`` free. signoff's electrical check has not run on it yet.

On the 1.8:1 outline the placer spread the miss unit out of the narrower south-west column (192 of its 501
registers stayed there) and its merge compare missed setup by 262 ps after placement and about 290 ps after
the tree; a placement region for it broke legalization after the tree (DPL-0036). That is open, and the
decompressor's second line buffer has since made the column narrower still.

The routed top on the final partitions (runs top_m1_2 to top_final_3)
----------------------------------------------------------------------

The decompressor now sits 11 um from the core's east edge, which leaves the south-west column 63.9 um wide.
Placed that way (run top_m1_2), the miss unit's registers stay within x 18 to 66 um, its report registers line
the column's top by the fill channel, and the merge compare meets with 111 ps at placement. A placement region
for the unit was tried beside it (run top_m2_1) and had no effect, because global placement reads regions only
through groups; it was dropped. The stitch of that first placement stopped on a chain of 3,046 flops, since the
``clk`` flops of all levels now come to 27,418, which took the top to eleven scan ports.

The first route on the final partitions (run top_final_2) met timing at global route (+32.7 ps SS, +10.0 ps
FF, no overflow), but detailed routing kept 255 violations after eight passes::

    270 violation type: Rect Only        (of 292 after the fifth pass)
     63 srcs: net:clknet_trunk_north
     39 srcs: net:clknet_trunk_north_west
    213 on M5, 48 on M4

Every ASAP7 metal layer takes rectangles only, and the trunk's double-width wires made other shapes at pins and
vias. The run was stopped; the trunk keeps double spacing at the default width. Routed again from the tree
(run top_final_3), detailed routing ended clean after 1 h 40 min on eight threads. The routed database then went
through the threshold-swap ECO:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF
     - Cells
   * - global route
     - +5.8 ps
     - +10.0 ps
     - 1,520 + 390 hold buffers
   * - routed
     - +29.2 ps
     - -0.1 ps (1 endpoint)
     - 
   * - ECO
     - +33.6 ps
     - +3.3 ps
     - 167 slew drivers to SLVT, 16 hold cells to RVT

Clock, by the project's clock check on the routed database (slow corner, extracted, no derates): the top's
4,572 registers at 462.0 to 540.0 ps (78.0 ps apart, mean 499.2 ps), and the partitions' register means at
494.5 ps (decompressor) and 499.0 to 505.7 ps (banks), within 6.5 ps of the top's. The partitions meet the
target of 20 ps; the top's registers miss the 50 ps target. At global route the tap of port 1's gates
(880 registers) came out 25 ps after the others, and the balance after the tree cannot see that. A second
balance after global route, on its parasitics (run top_m3_1), lined the taps up within 17 ps, but the hold
repair that must follow it stopped on EST-0104 (inconsistent parasitics state) in three tries and was left
out of the flow.

Sign-off of this database passes slack (setup and hold at every corner and mode) and clocks (port skew) for the
first time; the electrical check still fails on 92 pins over slew and 9 drivers over capacitance at SS, the
worst on the fill route's data inverters, which drive the fill bus across the fill channel to every bank
(``route_fill_data[63]``, 98.0 fF against 92.16 fF), where no cell may stand. A driver over its capacitance needs
a larger cell or a buffer, which a threshold swap cannot give.

The top's registers lined up (runs top_rb_1, clock_eco_1 and top_final_4)
--------------------------------------------------------------------------

On top_final_3 the balance after the tree had left the tap groups within 17 ps of each other on placement
estimates, but the taps below the north trunk buffer came out some 25 ps late at global route, and the routed
top's registers were 78.0 ps apart. Two fixes went in.

A trial global route at the start of the global-route stage (``clock_rebalance.tcl``) pads the early taps and
macro pins on its parasitics, and the stage then routes again and repairs on the new tree. Tried on the tree
of top_final_3 (run top_rb_1), the stage's ``repair_design`` stopped on EST-0104 (inconsistent parasitics
state) until a placement estimate cleared the marks that the new nets had left. With that, the group means
went from 509.6-557.2 ps to 548.2-564.9 ps.

The second fix works on the routed database. ``clock_eco.tcl`` measures each tap's and each macro's registers
as the project's clock check does and swaps the buffers that only that group uses (its pad chain, trunk
buffer and leaf root) to RVT or SLVT, so no wire moves. On a copy of top_final_3 (run clock_eco_1) it took the
registers from 78.0 to 41.1 ps apart with 70 swaps.

Run top_final_4 built the top with both, the block index SRAM on the south band and a 20% slew and
capacitance margin in repair, from synthesis on:

.. list-table::
   :header-rows: 1

   * - Step
     - Top registers (SS, no derates)
     - Setup, SS
     - Hold, FF
   * - trial global route
     - 498.2 to 552.5 ps (54.3 ps)
     -
     -
   * - padded (14 buffers)
     - 512.0 to 552.5 ps (40.5 ps)
     -
     -
   * - global route, repaired (74 buffers, 780 hold buffers)
     - 512.1 to 570.0 ps (57.9 ps)
     - +0.7 ps
     - +10.0 ps
   * - routed (1 h 32 min on eight threads, no violations)
     - 471.4 to 546.7 ps (75.4 ps)
     - -26.0 ps
     - -9.2 ps
   * - clock ECO (94 swaps)
     - 491.4 to 532.1 ps (40.7 ps)
     -
     -
   * - timing ECO (45 slew drivers to SLVT, 3 hold cells to RVT)
     -
     - +14.9 ps
     - +3.6 ps

The stage's own route moved the west branches some 30 ps later than the trial route had put them, so the
padding at global route helped little, and the clock ECO did the work. By the project's clock check on the
routed database, the top's registers are 40.7 ps apart (target 50 ps) with a mean of 510.9 ps, and every
partition's register mean lies within 1.0 ps of it (509.9 to 511.9 ps; target 20 ps).

Bank request inputs and the buffer stage
----------------------------------------

The top built at 43e3727 routed clean, but 28 request inputs of ``u_bank2`` and ``u_bank3`` arrived after
their 770 ps budget, the worst ``u_bank3/req_tag[9]`` at 818.3 ps (run top_43e3727). The crossbar compared
each head with the pending line (23 bits) on the way to the grant that selects the bank's request mux. At
d402adc each port registers that compare with its head, against the line that its bank holds from the next
edge, so the grant starts from registers again (``make head-match`` proves the two equal).

The new compare itself sits behind the core's address pins (500 ps input delay), and after the tree it met
setup by 0.8 ps (``u_port3.head_line_match``, from ``core3_req_addr[8]``). The stage's route took 1 h 46 min on
eight threads (19,600, 4,101, 3,202, about 900, 1 and 0 violations).

.. list-table::
   :header-rows: 1

   * - Run
     - Late bank inputs (ECO count)
     - Worst
     - Setup, SS
     - Hold, SS and FF
   * - top_43e3727, after the swaps
     - 28 (u_bank2, u_bank3)
     - req_tag[9] 818.3 ps
     - +19.5 ps
     - FF +1.6 ps
   * - top_d402adc, after the swaps
     - 4 (u_bank3)
     - req_chunk[1] 806.6 ps
     - +9.1 ps
     - SS -1.8 ps, FF +3.0 ps

The four late inputs are driven each by the last gate of the request mux (AO221x2) over some 150 um of wire
to ``u_bank3``, which reaches the pin at 480 ps of slew: no threshold twin mends that. Sign-off on that
database (stopped after its first checks) failed two more items, one pin 0.4 ps over the 320 ps slew
limit (``_51815_/A``) and hold -1.8 ps at SS on a scan input (``u_port3.g_entry[3].entry_addr[2]/SI``),
which the swaps judge at FF only. The flat run there gave the same budget miss (-34.2 ps at
``u_bank3/req_chunk[1]``).

The buffer stage (``flow/l15i_top/buffer_eco.tcl``, ``make top-eco-buffers``) drives each late input and
each net over the slew limit from a BUFx12f SLVT buffer beside the old driver, puts a BUFx2 RVT buffer in
front of each endpoint that misses hold at either corner (where setup leaves 60 ps), legalises only the
new cells, and routes their nets and every signal net of a cell within 2 um again. The swaps then run once
more. On the database of top_d402adc it chose exactly the items above: the four late inputs, the slew pin
and the scan input, with two more endpoints at a hold margin of 3 ps. Both tries stopped in detailed route
on DRT-1231, no access point on the SE pin of ``u_port1.head_select[6]``, first with only the buffers' nets
routed again (7 min) and then with the 806 nets of 491 cells near them (9 min). A third try without the 3 ps
margin (so without the buffer for ``u_port1.rsp_data[93]/SI``, which held +0.6 ps) stopped on the same pin,
so that flop is not crowded by a new cell. A fourth try also routes that flop's nets again (its name as a
pattern in ``L15I_BUFFER_ECO_REROUTE_CELLS``), as the tool notes advise for DRT-1231. It passed pin access and
was in the router's first pass (3,038 violations at 80%, 19 min in) when the session had to end, so its result
is not known. The stage stays outside ``make top-final`` until it routes.

A fifth try of the same stage on the same database (run top_d402adc_buffers, try 5) passed pin access again and
ended the router's first pass at 3,994 violations after 8 minutes. It was stopped there, because the RTL
changed under it (two fill buffers a bank, commit 1adfaeb) and the top is laid out again from synthesis.

Two fill buffers a bank: the top beside the partitions' routes
--------------------------------------------------------------

Run top_c545f74 (``make top-final`` on bank_1adfaeb and decomp_43e3727) reached detailed route with twelve
scan chains (2,881 to 2,950 ``clk`` flops, 165 ``hclk``): setup -9.0 ps at SS on global route after extra
overflow iterations. It ended with its session in the router's first pass, and the build machine was then
replaced, so both partitions were built again from synthesis (bank_30afefc and decomp_30afefc, each equal to
its earlier run to the digit). The decompressor's detailed route alone took 2 h 29 min on eight threads.

To lay the top out beside it, ``make top-route-early`` writes the partitions' views from their global-route
databases (the built tree on placement estimates) and runs the top to its detailed route; ``make
top-final-late`` then waits for the partitions' final databases, finishes the top, writes the final views,
which must have the same LEF, and runs the ECO on them. Once both partitions were final, their final views
were written beside the early ones (``make top-abstracts TOP_ABSTRACTS=build/orfs/abstracts_final``). The
LEFs differed only on the implant layers that the partitions' threshold swaps add (RVT and SLVT on the bank,
SLVT on the decompressor), which neither placer nor router reads, so the compare now drops those
(``flow/lib/lef_routing_equal.py``). The clock latency did not match: the mean register arrival from the clock
pin, which the top's tree is hung by, read as follows.

.. list-table:: Partition register arrival (ps), early view (global-route database, tree on placement
   estimates) against final view (extracted)
   :header-rows: 1

   * - Partition
     - FF
     - typical
     - SS
   * - bank
     - 120.9 / 103.3
     - 144.7 / 126.7
     - 188.0 / 169.0
   * - decompressor
     - 186.6 / 155.6
     - 219.1 / 188.8
     - 278.0 / 248.5

A top whose tree is balanced to the early figures clocks the partitions 19 to 30 ps late against the final
views, which the tool notes also saw (a top balanced to an early view missed hold by 27 ps on the final ones).
So ``make signoff`` builds the top on the final views again, and the early build stays outside it.

Run top_1e94b86 did synthesis to the clock tree in 21 minutes (cts: setup +2.6 ps at SS, hold +9.9 ps at FF).
The clock rebalance's trial global route then left 214 gcells of overflow, 213 of them on M6, after 30 extra
iterations (41 min 34 s), and the incremental route after the rebalance stopped on GRT-0116. A route of the
tree's database with three iterations and a congestion report (a diagnostic outside the flow) gave 882
overflow gcells, every one of them horizontal at zero capacity over ``u_bank1`` and ``u_bank2`` on five nets.
Each joins cells in two bank channels, for example ``u_decomp/fill_data[137]`` to an AND2 in the middle
channel at (215, 115), on to a buffer in the west channel at (104, 105) and down to its fill route register in
the south-west column at (21, 61). Over a bank every layer to M6 is the bank's, so such a net must go round
through the fill channel or the north region; the placer counts the straight line. On that database 727
cells stood in the bank channels within the bank row (193, 344 and 190 west to east, most of them buffers),
and 21 nets had cells in two of them. The fill route's registers lay in the south-west column, the middle
channel, the north region and the south-east corner.

The fill channel has had a soft placement blockage for the same reason since the first top floorplans;
``flow/l15i_top/fill_channel.tcl`` now puts one over each bank channel within the bank row too. The clock
trunk's buffers there are placed by script, and repair buffers on nets that run up a channel may still be
legalised into it.

The blockages were tried first on the early views (run top_1e94b86_chan): 58 cells stayed in the bank channels,
all of them the trunk's and repair buffers, and no net had cells in two channels. The trial global route
reached no overflow in 15 minutes, and the stage finished, with one endpoint at -232.0 ps at SS:
``u_bank3/scan_in[2]``, driven straight from ``u_bank0/scan_out[2]`` some 330 um away over one wire with a
slew of 2,475 ps. The scan stitch, which orders chains by location at global placement, had put bank 0's
chain 2 ahead of bank 3's in one top chain, and that wire got no buffer.

Run top_77f265a then built the top on the final views with the blockages, from synthesis to the tree in 21
minutes (setup +2.3 ps at SS, hold +10.0 ps at FF; again no net in two channels). Its trial global route left
15 gcells of overflow (14 on M6, 1 on M2) after 30 extra iterations, and the incremental route after the
clock rebalance stopped on GRT-0116 as before.
The same route of its tree's database with a congestion report (30 iterations, the same 15 gcells) puts the
overflow in two gcells in the north region at x = 201.8 um, y = 212.6 and 217.2 um, each one track over
(demand 19 and 20 against 18 and 19), among the port logic between the pin groups of cores 1 and 2; M6 was
23.4% used over the die. A trial with M6's global-route adjustment at 0.05 in place of 0.10 (variant m6, the setting given on make's
command line) gave the same 15 gcells and the same total resource (6,598,487) as top_77f265a.

Why the M6 trial changed nothing: the router gives each gcell a whole number of tracks, so an adjustment acts
only in steps of a track. Global routes of the bank's placement (two extra iterations, a diagnostic outside the
flow) gave M6 the same derated capacity at 0.05 as at 0.10 (193,138, 12.3% under the raw 220,115), all of it at
0.0, and 144,028 at 0.3; M4 lost 8.3% at 0.05, 16.9% at 0.15 and 25.5% at 0.25, a track a gcell at each step.
So M4 now has 0.05 (flow/l15i_top/config.mk), one more M4 track a gcell than before, and M6 keeps 0.10.

The hot spot. The top was built again on the early views (variant early, views of the partitions' global-route
databases of this build, to the tree in 21 minutes), and its tree database routed globally as the trial route
does, with 30 extra iterations and three settings (the same diagnostic):

.. list-table::
   :header-rows: 1

   * - M4, M6 adjustments
     - extra iterations to no overflow
     - wire length
     - total resource
     - slews over 320 ps at SS on the routed estimate
   * - 0.15, 0.10 (before)
     - 19
     - 922,047 um
     - 6,598,543
     - 82 (worst 815 ps)
   * - 0.05, 0.10 (now)
     - 15
     - 902,808 um
     - 6,719,764
     - 60 (worst 744 ps)
   * - 0.15, 0.0
     - 17
     - 904,296 um
     - 6,717,831
     - not run

Every setting reached no overflow on these views, the old one with 2% more wire in detours. The densest
horizontal guides lie at x = 190 to 201 um, y = 212 to 218 um, where the final views' overflow was: port 2's
request queue (its entries, their clock gates and gated trees) was placed west of its own pin group, between
the pin groups of cores 1 and 2, where the return crossbar's wires between the west and east halves also run.

The top on the early views with the new setting then finished its global-route stage (run top_3d05bdf_early):
the trial route reached no overflow in 15 extra iterations (462 s) and the stage's own route in 17 (501 s), and the
incremental routes after the clock rebalance, repair and power recovery all passed. Slow setup read -6.5 ps at
one endpoint and hold +25.7 ps (SS) and +10.0 ps (FF). The slew fix after it left 288 drivers over its 256 ps
target, some of them over 1 ns on long return-crossbar and fill-bus nets with 100 to 230 um of their guides on
M2; the same route of the tree database with the old setting showed more slews over the limit (82 against 60)
than with the new, so they are not the setting's.

On the final views (run top_3d05bdf, ``make top-grt`` with M4 at 0.05) the top repeated top_77f265a's placement
and tree (cts slow setup +2.3 ps, fast hold +10.0 ps). The trial route reached no overflow after 20 extra
iterations (top_77f265a: 15 gcells after 30), the incremental route after the clock rebalance passed, the
stage's own route reached no overflow after 12, and every incremental route after repair passed: the stage
that ``make signoff`` stopped in now finishes. Its timing did not: slow setup read -135.7 ps on five
endpoints, all ``fill_data`` inputs of ``u_bank2`` and ``u_bank3`` driven from fill route registers in the
south-west column, for example ``u_bank3/fill_data[98]`` at the end of 826 ps of wire with a slew of 2,486 ps.

The cause: a partition's timing view gives its input pins no max_transition, and the top's constraints set
none, so no repair sees the slew at a partition's pin. On the placed top (placement estimates) the banks'
``fill_data`` pins read up to 1.4 ns, and a design-wide limit of 320 ps (the standard cells' max_transition at
SS) turns the 60 slew violations that repair saw into 935, most of them partition pins. The top's constraints
in both modes were given ``set_max_transition 320 [current_design]`` for a trial (run top_3a7c0ac_mt, from
synthesis): placement repair then added 1,678 buffers on 743 nets (and 1,887 on 1,135 nets before it), the tree
read +0.8 ps at SS and +10.0 ps at FF, and the trial global route still had overflow after 29 extra iterations,
when the router took the double spacing off ``clknet_trunk_fill`` (GRT-0273) and began 30 more; the run was
stopped there, 75 minutes into the route. The limit was taken out of the constraints again, since no top with
it has been routed; the fill bus's slew at the partitions' pins stays open with the -135.7 ps of top_3d05bdf.

The early-view top with M4 at 0.05 (before that limit) was also routed in detail (run
top_3d05bdf_early_route): the router went from 20,016 violations to none in nine passes, in 1 h 58 min on eight
threads with a peak of 28.3 GB. A first try beside the decompressor's route (19 GB) was stopped by the kernel's
out-of-memory killer, so two eight-thread routes of this size do not fit the build machine's 48 GB together.

The fill route's registers in the fill channel. The 256 data registers of the fill route each take one
of the decompressor's north pins and drive the same bit of all four banks' south pins. With the fill
channel under a soft blockage, global placement had put them in the south-west column and the band (up to
447 um, Manhattan, from a bank pin that they drive, on top_3d05bdf's placement), so each bit ran west along the
channel and back east. ``flow/l15i_top/fill_place.tcl`` now moves every register whose source is one
partition pin and whose sinks are only other partitions' pins, all on the channel's edges, to the median x
of its pins in the channel's middle row, with its reset gate and output inverter, and takes off the buffers
that placement's timing mode had put on those nets for the old place; the legalizer keeps them in the
channel (the blockage binds global placement only). The farthest bank pin is then 214 um from its register.
The top's constraints again hold every pin to 320 ps, so that repair sees the partitions' input pins.

Run top_fp (the tree of commit 7caca24, from synthesis, 42 minutes to the end of global route): 256
registers and 512 gates moved and 917 buffers taken off; placement repair 1,228 buffers on 447 nets (top_3a7c0ac_mt, with the
limit but the registers in the column: 1,678 on 743); tree +2.7 ps at SS, +9.9 ps hold at FF; trial
global route clean after 12 extra iterations, the stage's route after 5; repair at global route 49 buffers
on 42 nets; no driver over the slew fix's 256 ps target (top_3d05bdf: 295); slow setup +1.3 ps, hold +27.1 ps
at SS and +10.1 ps at FF. The same tree without the limit (run top_fpn) also routed clean, but left 196
drivers over the target, most of them the fill bus's inverters at up to 598 ps: the limit is what makes
repair buffer the bus to the banks' pins, and the registers' place is what keeps the buffering and the
route small. Run top_fp's databases became the base variant, from which ``make top-final`` continued.

The top of the present RTL on the final views (run top_3e902a6). ``make top-final`` went on from top_fp's
global route: the detailed route went from 17,967 violations to none in six passes, in 1 h 28 min on eight
threads with a peak of 27.9 GB, and the flow's report read setup -9.8 ps at SS (core0's request address into
port 0's head match) and hold -1.2 ps at FF. The routing repair and the clock ECO ran; the threshold ECO
stopped on STA-0100: with every pin held to 320 ps, the output port ``scan_out[0]`` was over its limit, and
the slew step asked for a port's net with ``get_nets -of_objects``, which takes only pins. With that mended
(commit 3e902a6) the swaps ran again from the repaired route with two rounds of the budget steps: 31 cells
to SLVT for setup, 3 drivers for slew, 4 neighbours, 4 cells to RVT for hold, 724 cells for the partitions'
budgets and 4 clock buffers for hold; the flow's report then read setup +28.9 ps at SS and hold +3.1 ps at FF.
A run of the swaps with ten rounds had reached its fifth round (66 inputs still within 5 ps of their hold
budget, no swap) in 85 minutes, the first two rounds taking 640 and 84 swaps and about 33 minutes each, when
it was lost to an edit of its script.

The final flat run on that top (run flat_3e902a6) met setup and hold inside every instance and failed 10
budget items. Three kinds of cause, as read from the netlist and the chain report: the by-location scan
stitch runs top chain 0 from bank 0's chain 2 to bank 3's chain 2 (about 330 um between their pins) and
ends it at the ``scan_out[0]`` port in the middle of the south edge (about 250 um on; that port is also 37 ps
over the slew limit), and ends chain 1 with bank 2's chain 2 at ``scan_out[1]``; bank 3's miss outputs reach the miss unit in the south-west column 140 ps after their budget; and the
swaps left ``u_bank3/req_tag[8]`` 3.6 ps late and ``u_decomp/cin_data[24]`` 9.3 ps early.

Its sign-off (run top_signoff_3e902a6, ``--record``, runs/signoff/l15i_top_3e902a6.txt) gave SIGNOFF FAIL:
26 checks pass, among them slack (39 of 39, setup +22.7 ps at SS, hold +3.3 ps at FF), routing, DRC, LVS,
equivalence and gate-level simulation; electrical fails on 4 pins over slew at SS (worst the port
``scan_out[0]``, 357 ps, the end of the long chain wire above, and ``place16624/A``, 335.2 ps) and clocks on 6
of 5,101 clock pins at TT (worst ``u_ahb.error_second`` at 61.5 ps against 60 ps); goals stay open on the
pending lane rate. Its 17 figures are now the top's rows of runs/signoff.csv.

L15I integration guide
======================

L15I is the compressed-shader instruction L1.5 of one shader cluster, built in ASAP7 for 900 MHz at SS,
0.63 V, 100 C. It is delivered as one hard block, ``l15i_top``, which holds four copies of the bank
partition (``l15i_bank``), one decompressor partition (``l15i_decomp``) and the top's logic. The four
shader cores abut its north edge, the GPU L2 reaches it over AXI4 on its south edge and the fabric reaches
its AHB-Lite slave at the south-east corner. What happens at the pins is specified in the interface
specification, and the reasons behind the sizes and margins are in the design plan.

Unless a paragraph says otherwise, coordinates are in um from the die's lower left corner and come from
the database of run top_1e94b86, which the committed floorplan made (macros and pins are placed at its
floorplan and do not move after it).

Outline
-------

=====  ==============  ==================  ==============================================
Area   Lower left      Upper right         Size
=====  ==============  ==================  ==============================================
die    (0, 0)          (433.836, 223.56)   433.836 x 223.56 um, 96,988 um2, aspect 1.94
core   (1.296, 1.08)   (432.54, 222.48)    431.244 x 221.4 um, 95,477 um2
=====  ==============  ==================  ==============================================

The width is set by the bank row (four banks of 100.278 um and three 10 um channels) and the height by the
regions stacked on it, as derived in the design plan (Floorplan). North to south, the core holds the north
region with the ports and crossbars (45.09 um), the bank row (92.34 um), the fill channel (11.88 um), the
decompressor (60.75 um) and the band of R channel registers under it (11.34 um). The decompressor sits
11 um from the core's east edge, so the south-west column beside it is 96.96 um wide for the miss unit, the
block index and the read address logic.

.. table:: Macros of the top (run top_1e94b86)

   ==========================  ===================  ==================================  ===========  ===============
   Instance                    Master               Origin                              Orientation  Size (um)
   ==========================  ===================  ==================================  ===========  ===============
   ``u_bank0``, ``u_bank1``    ``l15i_bank``        (1.296, 85.05), (111.6, 85.05)      R0           100.278 x 92.34
   ``u_bank2``, ``u_bank3``    ``l15i_bank``        (221.922, 85.05), (332.226, 85.05)  MY           100.278 x 92.34
   ``u_decomp``                ``l15i_decomp``      (98.256, 12.42)                     R0           323.298 x 60.75
   ``u_bindex.u_sram.u_ram``   ``fakeram_256x64``   (1.296, 10.8)                       MY           16.72 x 42.0
   ==========================  ===================  ==================================  ===========  ===============

The block index SRAM stands at the core's west edge, mirrored so that its pins face the miss unit, on the
south band like the decompressor, so the strip under it is a 9.72 um channel.

Pins
----

Each signal pin is a 0.24 um stub on M5 at one track in four (0.192 um apart) on the north and south
edges, except ``clk``, which enters on M6 on the west edge. The east edge has no pins. Each core's group is
centred over its bank. On the south edge the read address group is centred on the south-west column, the
read data group on the core's centre line, and the AHB-Lite group ends about 2 um inside the core's east
edge.

.. table:: Pin groups (run top_1e94b86)

   =====  =============================================  ========  ===========================================
   Edge   Group                                          Pins      Extent (um)
   =====  =============================================  ========  ===========================================
   N      core 0                                         292       x = 23.532 to 79.404
   N      core 1                                         292       x = 133.836 to 189.708
   N      core 2                                         292       x = 244.140 to 300.012
   N      core 3                                         292       x = 354.444 to 410.316
   S      AXI read address                               46        x = 45.468 to 54.108
   S      AXI read data with ``rst_n`` and test pins     292       x = 188.988 to 244.860
   S      AHB-Lite with ``hclk`` and ``hresetn``         84        x = 414.636 to 430.572
   W      ``clk``                                        1         y = 79.12, in the fill channel's row
   =====  =============================================  ========  ===========================================

Each core's pins follow the order of its bank's north pins. Banks 2 and 3 are mirrored, so cores 2 and 3
run the other way.

.. list-table:: Pin order, west to east
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Order
   * - cores 0 and 1
     - ``coreN_rsp_data[0:127]``, ``rsp_valid``, ``rsp_error``, ``req_ready``, ``req_valid``,
       ``req_addr[0:31]``, ``rsp_data[128:255]``
   * - cores 2 and 3
     - ``coreN_rsp_data[255:128]``, ``req_addr[31:0]``, ``req_valid``, ``req_ready``, ``rsp_error``,
       ``rsp_valid``, ``rsp_data[127:0]``
   * - AXI read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[0:3]``, ``axi_araddr[0:31]``, ``axi_arlen[0:7]``
   * - AXI read data
     - ``axi_rdata[0:127]``, ``axi_rvalid``, ``axi_rready``, ``axi_rid[0:3]``, ``axi_rresp[0:1]``,
       ``axi_rlast``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:11]``, ``scan_out[0:11]``,
       ``axi_rdata[128:255]``
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[0:1]``, ``ahb_hwrite``,
       ``ahb_hsize[0:2]``, ``ahb_haddr[0:7]``, ``ahb_hwdata[0:31]``, ``ahb_hrdata[0:31]``,
       ``ahb_hreadyout``, ``ahb_hresp``

Clocks
------

===========  ============================  =========================================  ===============================
Clock        Pin                           Period                                     Source and use
===========  ============================  =========================================  ===============================
``clk``      west edge                     1.111 ns (900 MHz)                         shader clock, for everything
                                                                                      but the AHB-Lite slave
``hclk``     south edge, AHB-Lite group    2.5 ns (400 MHz), asynchronous to ``clk``  fabric clock, for the AHB-Lite
                                                                                      slave, the registers and the
                                                                                      ``hclk`` half of the crossing
shift        ``clk`` and ``hclk``          10 ns on both                              scan shift only
===========  ============================  =========================================  ===============================

Both functional clocks carry 30 ps of setup and 10 ps of hold uncertainty and 5% of on-chip variation.
The only paths between ``clk`` and ``hclk`` are inside the crossing, where each control signal enters a
two-flop synchronizer and the data that it qualifies is bounded at 1.111 ns in both directions. The chip
need not keep any phase relation between the two clocks.

``clk`` enters on the west edge so that its wire to the root buffer runs along the fill channel and crosses
no partition. From the root a designed trunk feeds a tap in every region and a buffer beside each
partition's clock pin, hung ahead of the top's registers by that partition's mean register arrival, which
the partition's view carries (by the project's clock check, 189.2 ps for a bank and 281.2 ps for the
decompressor, run own_release_2_eco). The taps are lined up once more on a trial global route and again on
the routed database by threshold swaps of their own buffers. By the project's clock check on the routed top
(run own_release_2_eco on top_release_2_eco, SS, extracted, no derates) the top's registers are clocked at
485.6 to 524.6 ps with a mean of 502.3 ps, and the partitions' register means lie at 500.5 to 502.1 ps. The
port budgets below count from that mean, so for chip-level timing the block's insertion delay from the
``clk`` pin is 502.3 ps at SS.

Resets
------

=============  ================================================  ===================  ===========================
Reset          Domain                                            Minimum length       Synchronizer releases on
=============  ================================================  ===================  ===========================
``rst_n``      ``clk``, and ARESETn of the AXI4 interface        16 ``clk`` cycles    the third ``clk`` edge
``hresetn``    ``hclk`` (HRESETn)                                4 ``hclk`` cycles    the second ``hclk`` edge
=============  ================================================  ===================  ===========================

Both resets may be asserted asynchronously, and they may overlap in any way. ``hresetn`` must be released
synchronously to ``hclk``, as AMBA requires. Each reset enters through a synchronizer of its own, whose
flops assert at once and release on the domain's clock. The ``rst_n`` synchronizer drives ten copies of
its third stage, one for each group of loads, and those copies gate ``coreN_req_ready``,
``coreN_rsp_valid``, ``axi_arvalid`` and ``axi_rready`` directly, so no port takes or drives a transfer
from the moment ``rst_n`` falls.

``rst_n`` alone clears the ``clk`` domain: all cache lines and block index entries, the miss entries, the
expansion state, the dictionary-loaded and dictionary-failed flags and the counters. Requests accepted before
it are dropped without a response. Since ``rst_n`` is the ARESETn of the AXI4 interface, the L2's port must be
reset with it, and reads under way are then forgotten on both sides. While the ``hclk`` side sees the reset,
STATUS.CLK_RESET reads 1 and a COMMAND write gets an ERROR response. Afterwards the ``hclk`` side sends the
configuration again by itself, and with ENABLE set the ports reopen, but every line is an error line until
software loads the dictionary again.

``hresetn`` alone clears the ``hclk`` domain. CONTROL, INDEX_BASE and DICT_BASE return to 0 and posted
commands are dropped. The new configuration then closes the ports (ENABLE = 0) once every accepted request
has been answered under the old values, and the cache contents and the dictionary are kept. HREADYOUT is
high during the reset.

The minimum lengths come from the design plan (Clocks, resets and modes). The ``hclk`` side learns of a
``clk``-domain reset through a two-flop synchronizer, which needs three ``hclk`` edges (7.5 ns, 7 ``clk``
cycles), and 16 cycles leave twice that. Within the ``clk`` domain one edge after the synchronizer's
release clears the pipeline registers of the top and the banks, and the decompressor, which registers its
reset once more, follows one edge later. The ``hclk`` domain needs two edges for its synchronizer and one
to clear its registers.

Port budgets
------------

Each budget is counted from the mean clock arrival at the top's registers. An input budget is the time
after the edge by which the signal arrives at the pin, and an output budget is the time that the outside
needs before the next edge. Inputs are driven by a BUFx4_ASAP7_75t_L and outputs see 5 fF. Hold
budgets are 0 throughout.

.. table:: Top ports, functional mode

   ==========================  ==================  ========  ========  ==================================
   Ports                       Clock               Input     Output    Reason
   ==========================  ==================  ========  ========  ==================================
   ``core*``                   ``clk``             500 ps    500 ps    the cores abut
   ``axi_*``                   ``clk``             600 ps    600 ps    the L2 sits across the cluster
   ``ahb_*``                   ``hclk``            1.0 ns    1.0 ns    requirement
   ``scan_*``, ``test_mode``   ``clk``, chain 9    500 ps    500 ps    not derived in the plan
                               on ``hclk``
   ``rst_n``                   ``clk``             1.111 ns            bound to every load, no hold check
   ``hresetn``                 ``hclk``            2.5 ns              bound to every load, no hold check
   ==========================  ==================  ========  ========  ==================================

The core, AXI4 and AHB-Lite budgets are requirements of the block (design plan, Sizes and margins). Shift
mode keeps the same budgets against its 10 ns clock and holds both resets released. Each reset is timed as
a bound of one period of its own clock from the pin, because in test mode it bypasses its synchronizer and
reaches the registers and the gated outputs directly, and in functional mode it reaches nothing but its
synchronizer.

Inside the block, each partition has port budgets of its own, counted the same way from the partition's mean
register arrival. Both partitions are built and signed off on version 2 of them, which flat timing derived from
version 1 below.

.. list-table:: Partition budgets, version 1
   :header-rows: 1
   :widths: 12 38 16 34

   * - Partition
     - Ports
     - Budget
     - Derivation
   * - bank
     - ``req_*`` in
     - arrives by 850 ps
     - registered queue head, arbiter and mux about 0.3 ns, 340 um of buffered wire about 0.45 ns
   * - bank
     - ``fill_*``, ``ctl_*``, ``rst_n`` in
     - arrives by 700 ps
     - from the fill route register in the fill channel or the south band, up to 250 um away
   * - bank
     - ``rsp_*``, ``miss_*``, ``fill_done`` out
     - leaves by 300 ps
     - straight from registers at the bank edge
   * - decompressor
     - ``fill_free*``, ``job_*``, ``cin_*``, ``dict_start``, ``dict_beat_*``, ``rst_n`` in
     - arrives by 700 ps
     - from the top's registers in the south band
   * - decompressor
     - ``fill_*`` out
     - leaves by 350 ps
     - from the fill arbiter's registers
   * - decompressor
     - ``job_room*``, ``job_idle``, ``job_done_*``, ``dict_beat_free``, ``dict_done``, ``dict_loaded``,
       ``dict_failed`` out
     - leaves by 300 ps
     - not derived in the plan
   * - both
     - ``scan_en``, ``test_mode``, ``scan_in*`` in, ``scan_out*`` out
     - arrives by 700 ps, leaves by 300 ps
     - not derived in the plan

Flat timing across all three levels (run flat_3, on the routed top of top_final_4 with the partitions of
bank_final_2 and decomp_final_2) met setup and hold into, inside and out of every instance at both corners
and in both modes. It failed 30 items, all of them version 1 hold budgets at the partitions' edges (the
worst is bank 1's ``scan_out``, which must hold 55.4 ps past its own edge). The second version was derived
from that run, with 50 ps of setup and 10 ps of hold margin, and stands beside version 1 in
``flow/budgets`` and in each partition's constraints; the design plan (Budgets) gives its figures. The
partitions' sign-off on it is release run release_2 (figures as runs bank_final_3 and decomp_final_3).

The final flat run (flat_release_2_eco: release_2's three levels, the top after its ECO, extracted
parasitics of every level, both corners and both modes) meets setup, hold and every version 2 budget in
every instance. The closest items are a setup budget 16.9 ps inside at SS (bank 0's ``scan_in[0]``) and a
hold budget 5.0 ps inside at FF (the decompressor's ``cin_data[119]``). The top's ECO holds each partition
input to its budget as this run counts it, at the partition's first cells past its own wire from the pin
(18.0 ps on the decompressor's ``job_valid`` at SS), and lets no clock buffer swap push a partition output
towards its budgets.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. The partitions carry M1 and M2 rails, M5
and M6 straps and their supply pins on M6. The top repeats that grid under its cells, joins the
partitions' M6 pins with M7 and feeds everything from an M8 and M9 mesh. The block index SRAM's M4 rails
meet the M5 straps that cross it.

.. table:: Top grid

   ========  ==========  ============  ==========  ============================================================
   Layer     Width (um)  Spacing (um)  Pitch (um)  Use
   ========  ==========  ============  ==========  ============================================================
   M1, M2    0.018                     0.54        rails on the rows
   M5        0.12        0.072         5.4         pairs from 1.0 um into the core, as in the partitions
   M6        0.288       0.096         5.4         as in the partitions
   M7        0.544       0.136         10.8        one pair astride the decompressor's centre line
   M8, M9    1.6         0.9           5.0         power only, a strap of each rail every 5 um over the core
   ========  ==========  ============  ==========  ============================================================

Bumps. Each rail has a bump every 50 um in both directions with a 16 um pad, and only sites whose pad lies
inside the die are used. A VDD bump stands 12.5 um south of the decompressor's centre (228.8, 42.8) and a
VSS bump 12.5 um north of it, both on the M9 straps that run north and south through it, so each column of
bumps alternates VDD and VSS every 25 um. A bump feeds the M9 strap of its rail that is nearest to it, at
three points 6 um apart along the strap. The table is generated from the floorplan into the top's sign-off
configuration by ``make top-bumps``, and ``make top-bumps-check`` fails when the two differ. The sign-off
runs top_signoff_4 and top_release_2_eco_record used this table.

.. table:: Bump sites

   ====  ==========  ========================  ==================================  ======================
   Rail  Bumps       Bump centres, x (um)      Rows, y (um)                        Fed M9 straps, x (um)
   ====  ==========  ========================  ==================================  ======================
   VDD   32 (8 x 4)  28.8 to 378.8, every 50   30.295, 80.295, 130.295, 180.295    26.796 to 376.796
   VSS   32 (8 x 4)  28.8 to 378.8, every 50   55.295, 105.295, 155.295, 205.295   29.296 to 379.296
   ====  ==========  ========================  ==================================  ======================

Static IR drop is limited to 3% of the supply per rail, shared as 1.0% in each partition and 2.0% at the
top, because the drops of the two levels add. Sign-off's drop check works at the typical corner, so the
percentages are of 0.7 V. It loads each partition with the power of its own sign-off run and feeds that
current in at the partition's centre.

.. table:: Static drop

   =============  ================  =====  ====================================  =====  ==============
   Level          Power             VDD    VSS                                   Limit  Run
   =============  ================  =====  ====================================  =====  ==============
   bank (each)    15.34 mW          0.40%  0.38%                                 1.0%   release_2_bank
   decompressor   40.30 mW          0.40%  0.73%                                 1.0%   release_2_decomp
   top            120.06 mW in all  1.69%  1.71% (12.0 mV at (228.8, 41.0))      2.0%   top_release_2_eco_record
   =============  ================  =====  ====================================  =====  ==============

With the VSS bumps 25 um off the decompressor's centre in both directions, VSS had dropped 2.31% (run
top_signoff_3). The bump study behind the present table and the grid study before it are in the run record
"Top static drop".

Scan and test
-------------

Full scan covers both clock domains. Two pins control test, and both are held at 0 in functional
operation, where ``scan_in`` is ignored and ``scan_out`` has no defined value.

==============  ==================================================================================================
Pin             When 1
==============  ==================================================================================================
``scan_en``     the flops take their scan inputs, and the clock gates open through their test enable
                (``test_mode | scan_en``)
``test_mode``   the clock gates open, and both reset synchronizers are bypassed, so ``rst_n`` and ``hresetn``
                reach the registers and the gated outputs directly
==============  ==================================================================================================

The timed modes are functional (both pins 0) and shift (both pins 1, both resets held at 1, 10 ns on both
clocks). The tester must hold ``rst_n`` and ``hresetn`` released for the whole shift, as the scan shift
simulation does. No capture mode is constrained.

The top has twelve chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chain 9 holds the 165 ``hclk`` flops
alone, and the other eleven share the 31,963 ``clk`` flops of all levels. Each partition stitches four
chains (952 or 953 flops in a bank, 2,949 or 2,950 in the decompressor), and the top takes each of them
whole into one of its chains. A chain holds at most 3,000 flops, never mixes clocks and never ends on the
first stage of a synchronizer. The 14 reset-synchronizer flops (DFFASRHQNx1) are not scanned.

.. table:: Top chains (chain report of run top_1e94b86, stitched at placement)

   =======  ========  ==========================  ===================================================
   Chain    Clock     Flops                       Partition chains in it
   =======  ========  ==========================  ===================================================
   0        ``clk``   2,881                       bank 0 chains 1 and 2, bank 3 chain 2
   1        ``clk``   2,881                       bank 0 chain 3, bank 1 chain 2, bank 2 chain 2
   2        ``clk``   2,881                       bank 0 chain 0, bank 3 chain 3
   3        ``clk``   2,880                       bank 1 chain 3, bank 2 chain 3
   4        ``clk``   2,881                       bank 1 chain 0, bank 3 chain 0
   5        ``clk``   2,881                       bank 1 chain 1, bank 3 chain 1
   6        ``clk``   2,881                       bank 2 chains 1 and 0
   7, 8     ``clk``   2,950, 2,949                decompressor chains 3 and 0, one each alone
   9        ``hclk``  165                         none
   10, 11   ``clk``   2,949, 2,949                decompressor chains 1 and 2, one each alone
   =======  ========  ==========================  ===================================================

The chains are stitched by the flow, so ``scan_out`` is tied to 0 in the RTL and only the netlist shifts.
Sign-off compares the RTL with the layout only with ``scan_en`` at 0.

SRAMs
-----

The block holds 13 SRAMs from the kit, each behind one of the project's wrappers.

.. table::

   =============  =====================================================  ===================  ============  ==============
   Level          Instances                                              Macro                Size (um)     Power counted
   =============  =====================================================  ===================  ============  ==============
   bank           ``u_data_lo`` and ``u_data_hi`` in each, 8 in all      ``fakeram_256x128``  16.72 x 84.0  4 mW each
   decompressor   ``u_dict_a`` and ``u_dict_b`` in each lane, 4 in all   ``fakeram_256x64``   16.72 x 42.0  2.5 mW each
   top            ``u_bindex.u_sram.u_ram``                              ``fakeram_256x64``   16.72 x 42.0  2.5 mW
   =============  =====================================================  ===================  ============  ==============

The kit gives these SRAMs a typical timing view only, which the slow and the fast corner share. Their cell
delays are therefore derated by 10% early and late, where the rest of the design takes 5%, and sign-off
notes that paths touching them are estimates. It counts their power from the figures above alone, so the
power and drop figures are estimates too. Their inputs need about 50 ps of hold, so each SRAM gets a clock
buffer of its own, hung 50 ps ahead of the registers' mean. The kit's views of them are empty, so the
block's GDS has no layout inside them, and the deck and the layout-versus-schematic check take them as
black boxes with their LEF pins.

What is not signed off
----------------------

Both partitions are signed off on the second version of their port budgets: in release run release_3
(release 1.0, ``make signoff`` on a clean checkout of commit bc53003) the bank (run release_3_bank) and the
decompressor (run release_3_decomp) each gave SIGNOFF PASS, also under the release bars, with the figures of
release run release_2 to the digit. The top is not signed off. The figures below are release_2's, which
release_3 gave again (run top_release_3). On the top of that run after its ECO (run top_release_2_eco), its
sign-off (run top_release_2_eco_record) passes 28 checks, among them slack at every corner and mode (setup
+35.6 ps at SS, hold +4.9 ps at FF), electrical, routing with no violation, DRC, LVS, equivalence, gate-level
simulation, crossings, clocks and port skew and the drop check, and leaves one goal open. The final flat run
on it (run flat_release_2_eco) passes every item.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Item
     - Figure
     - Run
   * - lane rate at the pins
     - 8.799 cycles a line against 8.0 at the head of main, release 1.0's figure (8.000 at the decompressor's
       own ports, run decomp_final_3). A bank takes a line every five cycles with its two fill buffers, but the
       lines come in the order in which the ports miss, and a waiting port holds back its younger requests;
       the design plan (Miss and fill) gives the figures
     - ci_1e94b86

Release run release_3 built and checked all of it in one ``make signoff`` from a clean checkout, and the
hand-off views come from its databases and its flat run (handoff_4). The RTL has changed since then: the
fill slots give way to young requests, a waiting fill closes only the ports that last used its bank, a miss
entry holds from its line's start, the crossing keeps its holding registers still across resets, each port
registers the compare of its head with its bank's line, and each bank has two fill buffers, so its credit
comes back as a line starts. The second buffer makes the bank 100.278 um wide and the die 433.836 x 223.56
um (96,988 um2). Both partitions have been laid out at that RTL and signed off (runs bank_2200065 and
decomp_2200065), and the top has been routed from it (run top_3e902a6), but that top is not signed off: its
sign-off fails on 4 pins over slew and 6 clock pins over 60 ps at TT (worst 61.5 ps, on ``hclk``), and its final flat run on 10
port budgets (run flat_3e902a6; the README lists them). So the outline, macro, pin and chain figures in this
guide are of the committed floorplan as run top_1e94b86 placed it, while the clock, timing, flat, drop and DRC
figures and the views are release 1.0's.

The DRC deck of run top_release_2_eco_record ran on 189 of the die's 943 windows and found no violation in
the 258 rules that it ran; 172,267 markers lie in 20 rules that the kit's own cells break too, which it does
not judge. The layout-versus-schematic check traced the GDS's metal and vias to the cells' pins (the kit has
no LVS deck) and the partitions only to their pins.

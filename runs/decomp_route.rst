Decompressor partition: clock tree and global route
====================================================

The decompressor was synthesized and placed again from the RTL with the four-job lanes and the
scan chains (four chains of 2,417 flops), then taken through the clock tree and global routing with
the same stage settings as the bank. With that RTL it did not reach detailed routing: setup missed
by 150 to 170 ps on paths that the flow cannot shorten. The RTL that followed is covered at the
end. Times are at the slow corner for setup and at the
fast corner for hold.

Placement
---------

Placement ended 128.7 ps short, on the job room register::

    Startpoint: job_beats[1] (input port clocked by clk)
    Endpoint: u_intake.job_room[0]$_SDFF_PN0_
                            700.00  700.00 v input external delay
                           1180.64   data arrival time
                           -128.70   slack (VIOLATED)

After its 700 ps input budget, ``job_beats`` passes 14 gates (the fit test against each lane's
room, the choice of the least loaded lane, the subtraction and the maximum over the lanes) in the
411 ps that are left. That is a matter for the RTL or the budget.

Clock tree
----------

The four dictionary SRAMs got their own clock buffers, 254 to 264 ps against a target of 254.5 ps.
The tree's insertion delay reached 330 ps at the gated registers, and the clock gates sit 100 to
200 ps ahead of the registers' mean arrival, from which the port budgets count. Every endpoint
that fails after repair starts at ``rst_n``::

     2814    -89.4 rst_n -> g_lane[N].u_lane.u_ring.g_slot[N].data[N]/D
     1625    -75.5 rst_n -> g_lane[N].u_lane.u_line.g_pair[N].data[N]/D
       16   -153.2 rst_n -> g_lane[N].u_lane.u_ring.g_slot[N].u_gate.u_icg/ENA

The reset input fans out to about 9,700 synchronously reset flops and 53 clock-gate enables. Its
buffer tree takes 350 ps from the port, against 1,111 - 700 = 411 ps less setup and uncertainty,
and the gates' clocks come earlier still. Hold repair added 14,154 buffers (area from 8,844 to
10,273 um2, 63% of the core) and left -38.2 ps. Closing this needs a reset register stage inside
the partition or an earlier budget for ``rst_n``, both outside the flow.

Global route
------------

With the platform's adjustment of 0.25 on every layer, global routing kept 80 gcells over by 1 or
2 through three rounds of extra iterations, and was stopped. The overflow lay where wires cross the
back-to-back SRAM pair in the middle, which leaves them M6 alone, and beside the south pin group::

    comment: capacity:6 usage:7 overflow:1
    bbox = (107.1600, 53.0100) - (107.7300, 53.5800) on Layer -

M6 carried almost nothing else (0.04% in the bank), so the next run kept more of its capacity
(adjustment 0.10 on M6 and 0.20 on M4). It then routed with no overflow after three extra
iterations, M6 26% and M2 49% used. Timing repair at global route found 7,228 failing endpoints
and did not move the worst slack from -169 ps.

The floorplan puts the SRAMs at y = 14.04 um, where, as in the bank, their M4 pins lie a quarter
pitch off the track grid, so detailed routing would stall at their pins. At 15.12 um, a multiple
of 2.16 um, they would be on it. No decompressor run has tried that yet.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - area (um2)
   * - placement
     - -128.7
     - -0.58
     -
     -
     - 8,844
   * - tree, after repair
     - -153.4
     - -188.1
     - -38.2
     -
     - 10,273
   * - global route, stock adjustment
     -
     -
     -
     - 83 (stopped)
     -
   * - global route, M4 0.20, M6 0.10
     - -168.8
     - -331.6
     -
     - 0
     -

New RTL
-------

The RTL was changed during these runs to a local reset register and job results selected from
precomputed values. Placed again, the partition met setup (+9.7 ps, 8,844 um2). After the tree,
19 clock-gate enables missed by up to 147.3 ps, and setup repair brought them to a single one at
-32.1 ps (``g_lane[0].u_lane.u_align.u_window_gate.u_icg/ENA``). Hold stood at -88.8 ps (SS) and
-64.7 ps (FF) before repair, with about 54 ns of total negative slack at each corner. Hold repair
added 13,400 buffers (10,105 um2, 62% of the core) and stopped short (RSZ-0064) at -33.0 ps (SS)
and -32.8 ps (FF, total -1.46 ns). That tree is the saved database; global routing was not run on
it.


Clock gates split by location
-----------------------------

The tree report showed why the enables missed. Each ring slot's and aligner window's clock gate drove 256
to 512 registers, so the tree builder gave each gate a subtree three levels deep and clocked the gate
itself near the root, at about 100 ps, while the registers sat at about 350 ps. To line up the free
registers it put ten delay buffers ahead of their tree::

    delaybuf_23_clk/Y ... delaybuf_32_clk/Y      48.6 ... 215.6 ps
    g_lane[0].u_lane.u_align.u_window_gate.u_icg/CLK     1214.12 (next edge)
    g_lane[0].u_lane.u_align.u_window_gate.u_icg/ENA     1274.46    slack -147.34

So every enable lost about 250 ps of its cycle, and the coarse balance between gated and free branches
cost the hold buffers. ``flow/lib/icg_clone.tcl`` now splits every gate that drives more than 24
registers into copies by halving its registers along the longer side, before the tree is built (53 gates
into 409 copies). The gates then sit at about 170 ps against 290 ps at the registers.

Global route at M2 0.50, M3 0.35, M4 0.25 and M6 0.10
----------------------------------------------------

With the split gates the tree left -12.0 ps before global route and 9,510 hold buffers (against 13,400),
and global route at M4 0.20 and M6 0.10 had no overflow at -5.6 ps. Detailed routing on four threads
then took 49 minutes for its first pass and ended it with 20,099 markers, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Recheck             25      0   3218      0   2075      0    590
    Short                0      2   1756     83    538     13    423
    eolKeepOut           0      0   5523      0    683      0    624

Its second pass was half done after 34 minutes with 15,129 markers, and the run was stopped. M2 carried
45.8% of its capacity in global route and M5 7.7%, so the global router was left less of M2 and M3 (0.50
and 0.35) and M4 0.25, which moved wire to M5 (11.5%) and M6 (33.5%) with no overflow, at -16.6 ps after
the global-route repair. Detailed routing now runs on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold (ps)
     - Overflow
     - First-pass markers
   * - tree, gates whole
     - -32.1
     - -33.0
     -
     -
   * - tree, gates split at 24
     - -12.0
     - +9.7
     -
     -
   * - global route, M4 0.20, M6 0.10
     - -5.6
     - +6.4
     - 0
     - 20,099 (49 min, four threads)
   * - global route, M2 0.50, M3 0.35, M4 0.25, M6 0.10
     - -16.6
     - +5.9
     - 0
     - see the table of runs

Routed result and the threshold-swap ECO
----------------------------------------

With the new adjustments and eight threads, detailed routing took about 75 minutes (16,827, 2,315, 1,425
markers in the first three passes, then 22, 1, 1 and 0). The full sign-off run passed every check except
slack::

    fail setup/func/SS: -0.01451 ns (at least 0), g_lane[0].u_lane.u_align.offset_n[6]$_SDFFE_PN1P_/QN
    to g_lane[0].u_lane.u_align.u_window_gate.u_icg_clone_17/ENA; 10 of 20047 endpoints miss

The ten endpoints are lane 0's window-gate copies, at the end of the pointer loop. ``flow/lib/eco_vt.tcl``
(``make decomp-eco``, run by ``make decomp-final`` after routing) swaps each LVT cell on a path within 5 ps
of missing setup at SS for its SLVT twin, which has the same footprint and pins, so no wire changes and
only the GDS is written again. One round swapped 42 cells.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - routed
     - -14.5
     - +14.2
     - +4.3
   * - after the swap (flow's own timing, extracted parasitics)
     - +7.1
     - +14.2
     - +4.3

Second outline: two line buffers a lane
---------------------------------------

Runs decomp_v1c_1 to decomp_v1f_1 (2026-12-26), on the RTL with two line buffers a lane (commit 6aaa4e9) and
the partition flow's new tree and chain order, which the working tree held while they ran.

The top's outline must be 1.8 times as wide as tall, which leaves 72.09 um for the decompressor and the R
channel band under it, and the second line buffer of each lane added about 2,100 flops. At 317.466 x 58.32 um
the decompressor placed at 56% and stood at 61% after the tree (decomp_v1c_1), above the band of 51 to 60% once
routed, so it became 323.298 x 60.75 um: 53% placed, 57% after the tree with 1,652 hold buffers (9,510 in the
routed database of the first outline). Setup after the tree's repair was -11.8 ps, at a job_room register.

Global route did not converge. The overflow lay in the bands above and below the middle pair of dictionary
SRAMs, under the fill_data pins and above the compressed and dictionary beat pins (x 140 to 180 um):

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments M2, M3, M4, M6
     - Overflowing gcells in the router's reports
     - Result
   * - decomp_v1d_1
     - 0.50, 0.35, 0.25, 0.0
     - 117 to 242
     - stopped after 155 extra iterations
   * - decomp_v1e_1
     - 0.40, 0.35, 0.15, 0.0
     - 20 to 53
     - stopped after 48 extra iterations
   * - decomp_v1f_1
     - 0.30, 0.30, 0.10, 0.0
     - 5 to 24, 47 at the end
     - global route failed after 89 extra iterations (18 minutes)

The cause is in the RTL's structure: the fill arbiter selects among the current beats of all four line buffers,
so 1,024 wires from both lanes meet at the fill_data registers under the north pins, where the first outline
had 512. The next build selects between a lane's two buffers inside the lane, so that 512 wires cross again.
No decompressor of this outline was routed in these runs.

With the select inside each lane (run decomp_v1g_1), the same outline placed at 57%, took 1,855 hold buffers
at the tree, and global route ended with no overflow after 5 extra iterations, at 58% and -18.6 ps of setup
(M2, M3 and M4 adjustments 0.30, 0.30 and 0.10). Detailed routing had started when these notes were written.

Detailed route and the ECO (runs decomp_v1g_1 and decomp_final_2)
------------------------------------------------------------------

Detailed routing of run decomp_v1g_1 finished after 2 h 29 min on eight threads with no violation left, at
58% utilization. Its settings are the committed ones (the floorplan's pins, the gate split at macros, the
balance at 75%), so the database was taken as the base build rather than routed again. Its first full
sign-off failed on two checks::

    fail slew/func/SS: 72 pins over; worst g_lane[0].u_lane.u_ring.g_slot[7].u_gate.u_icg_clone_2/ENA 0.3619 ns (at most 0.32)
    fail hold/func/FF: -0.009584 ns (at least 0), u_loader.write_data[20]$_SDFF_PN0_/QN to g_lane[1].u_lane.u_dict_b.u_ram/wd_in[20]; 17 of 24407 endpoints miss

The slew sits on the enable nets of the split clock gates, which reach up to ten copies across a lane. The
hold paths run from the loader's write register to the dictionary SRAMs, whose clock has its own buffer
ahead of the registers' leaves. Both were fixed on the routed database by threshold swap, which keeps every
footprint and wire: the drivers of pins over their limit went to SLVT and the cells nearest the endpoint of
each hold path to RVT, each swap kept only while setup through the cell keeps 5 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Setup, SS
     - Hold, FF
     - Slew
   * - routed
     - 
     - 
     - -9.6 ps
     - 72 pins over
   * - setup swaps to SLVT
     - 82
     - +10.7 ps
     - -9.6 ps
     - 72 pins over
   * - slew drivers to SLVT
     - 12
     - +10.7 ps
     - -9.6 ps
     - none
   * - hold cells to RVT (3 ps margin)
     - 76
     - +10.2 ps
     - +3.2 ps
     - none

A first version of the hold step crashed OpenROAD, since it queried slacks while it still held the paths
of an earlier query; it now takes the pin names first. The database then passed every sign-off check
(SIGNOFF PASS, runs/signoff/l15i_decomp.txt, run decomp_final_2).

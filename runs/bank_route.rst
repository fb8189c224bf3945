Bank partition: clock tree to GDS
=================================

The bank was taken from its placed database (scan chains stitched, setup +38.6 ps at the slow
corner) through the clock tree, global and detailed routing on OpenROAD-flow-scripts, with the
settings of each stage in ``flow/lib/partition.mk`` and the hooks ``cts_pre.tcl``, ``cts.tcl``,
``route.tcl`` and ``final.tcl``. Times are at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner (FF) for hold, from estimated wires up to global route.

Clock tree, first run
---------------------

The SRAM clock pins were taken off the clock net before the tree was built and hung afterwards on
the nearest leaf of the ungated register tree. That leaf lay 36 um away, behind seven delay buffers
that the tree builder had added to balance the ungated registers against the gated ones, so the
SRAMs were clocked late::

    Clock tree: u_data_lo.u_ram/clk on clknet_4_14__leaf_clk_regs, driver 34.4 um away
    178.05 source latency fill_line_q[3]$_SDFF_PN0_/CLK ^
   -285.56 target latency u_data_lo.u_ram/clk ^
    tree fast hold: worst -71.3 ps, total -18078.6 ps
    [ERROR RSZ-0060] Max buffer count reached.

All 256 write-data inputs then needed about 70 ps of delay each, and hold repair stopped at 2,713
buffers. The fix gives each SRAM a clock buffer of its own beside its clock pin, fed from the tree
net that brings the pin closest to the registers' mean arrival less 50 ps. The address inputs had
107 ps of setup slack after the tree and the read path 637 ps, so the earlier clock costs nothing
there and takes 50 ps off every input's hold requirement::

    Clock tree: u_data_hi.u_ram/clk by sram_clock_buffer_0 from delaynet_1_clk, 169.5 ps for a target of 165.9
    tree fast hold: worst -29.6 ps, total -3244.8 ps

Clock tree, hold margin
-----------------------

By then the placement carried the scan chains, and every SI input joins a QN output over a short
wire. With a hold margin of 15 ps all 2,754 SI endpoints needed a buffer, and repair stopped again
at 2,159 (RSZ-0060, 20% of the cells). The margin was lowered to 10 ps, which still covers the
4 to 6 ps that a block loses in flat timing at the top, and the tree step may now add buffers up to
40% of the cells. Setup repair mended the only failing paths, from ``rst_n`` into the clock-gate
enables (-105.8 ps), by sizing and four buffers.

Global route
------------

Global routing left no overflow (M3 40% used, M2 22%) and 104,661 um of wire. Nine clock-gate
enables missed setup by up to 3.2 ps, on ``rst_n`` through one AO21 into ``gen_beat[1].u_gate``,
which was taken as nearly met, so detailed routing was started.

Detailed route
--------------

Detailed routing stalled between 54 and 121 markers from the eighth iteration on, and was stopped
after 53 minutes. Nearly all were M4 shorts and spacing markers against the SRAMs' obstruction, at
their pins::

    [WARNING DRT-0418] Term u_data_hi.u_ram/rd_out[0] has no pins on routing grid
    Short M4 74.702 23.232  inst:u_data_hi.u_ram net:data_hi\[67\]

The SRAM pins are 24 nm squares on M4 at 0.012 um plus a multiple of 0.048 um from the macro's
origin, and the M4 tracks start at 0.012 um with the same pitch. The floorplan snaps the SRAMs to
the row grid only, at y = 4.05 um, which puts every pin a quarter pitch off its track, so the router
reaches each one with a jog that overlaps the obstruction. An SRAM at a y that is a multiple of both
the row height and the M4 pitch (2.16 um) has every pin on a track.

Variant with the SRAMs on the track grid
----------------------------------------

A copy of the floorplan that rounds the SRAMs' y to a multiple of 2.16 um (4.32 um here) was run
from synthesis as the variant ``grid``, with every other setting unchanged. The router gave no
DRT-0418 warning and finished clean after five iterations (3,131, 335, 166, 4, then 0 markers)
in 29 minutes. On the extracted wires, read once for each corner, setup kept 8.1 ps at the slow
corner and hold 6.5 ps at the fast one::

    final slow setup: worst 8.1 ps, total 0.0 ps
    final slow hold: worst 26.1 ps, total 0.0 ps
    final fast setup: worst 131.9 ps, total 0.0 ps
    final fast hold: worst 6.5 ps, total 0.0 ps

Hold lost 3.5 ps of its 10 ps margin to extraction. The flow's static drop was 2.9 mV on VDD and
3.3 mV on VSS. The whole variant took 36 minutes on four threads. The committed floorplan still
places the SRAMs at 4.05 um, so the base run has no routed database yet.

Sign-off of the variant
-----------------------

The variant's database and GDS passed all 21 checks of the timing, layout, decks and logic groups,
run from a copy of the bank's sign-off configuration whose files point at the variant. Setup kept
13.1 ps at the slow corner and hold 6.5 ps at the fast one, in both modes. The clock reached the
registers at 206 ps (SS) with 45.6 ps of skew and 25.3 ps of port skew, and a clock-pin slew of
22 ps. Power on the workload was 15.26 mW (13.14 mW of it the SRAMs' stated power), the static
drop 0.39%, and the deck found no marker on 36 of the die's 100 windows. The committed
configuration, which reads the base run, fails every check that needs the final database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - router markers
     - area (um2)
   * - placement
     - +38.6
     - 0
     -
     -
     -
     - 4,450
   * - tree, SRAMs on a leaf
     - -105.9
     - -935
     - -71.3
     -
     -
     - stopped
   * - tree, own SRAM buffers, margin 10 ps
     - +0.1
     - 0
     - +9.8
     -
     -
     - 4,745
   * - global route
     - -3.2
     - -17.6
     - +10.0
     - 0
     -
     - 4,782
   * - detailed route, y = 4.05 um
     -
     -
     -
     -
     - 54 to 121, stopped
     -
   * - variant grid, global route
     - 0.0
     - 0
     - +10.0
     - 0
     -
     - 4,767
   * - variant grid, final (extracted)
     - +8.1
     - 0
     - +6.5
     - 0
     - 0
     - 4,767

Two fill buffers (runs bank_1adfaeb_t1, bank_1adfaeb_t2, bank_1adfaeb)
-----------------------------------------------------------------------

The second fill buffer adds 1,046 flops and a wider read mux to the bank, so the outline grew to 100.278 um,
as wide as the top's 97,000 um2 allows. The bank was built three times, each from synthesis in the variant
``dbuf`` on four threads and then copied into ``base``. The first two tries were stopped at global route on
the same cone, the set and tag lookup of the S1 stage into the tag entries' gate enables:

.. code-block:: text

   bank_1adfaeb_t1  grt slow setup: worst -41.1 ps   s1_fill -> u_tags.gen_entry[41].u_gate.u_icg/ENA
   bank_1adfaeb_t2  grt slow setup: worst -146.4 ps  s1_fill -> BUFx24 (100 loads) -> ... -> gen_entry[20] ENA

Synthesis had put the ``s1_fill`` select of the lookup line ahead of the set mux, so a fill slot's line choice
ran through the whole compare (the same cone met with 369 ps to spare at 43e3727). The fix is in the RTL: a
fill slot now loads its line's set and tag into the S1 input register from the buffer that it will read, so
the lookup starts from flops for requests and slots alike (commit 1adfaeb). The third build met at sign-off:

.. list-table::
   :header-rows: 1

   * - Stage (run bank_1adfaeb)
     - Slow setup (ps)
     - Fast hold (ps)
     - Note
   * - clock tree
     - -20.4
     - +9.9
     - 762 hold buffers, most on the fill data inputs, which now reach eight flops each
   * - global route
     - -26.0
     - +10.0
     - ``fill_valid`` to the buffer gates' enables, a clock gate's clock 100 ps ahead of the registers'
   * - detailed route
     - -13.6
     - +1.9
     - no violation, 112,598 um of wire
   * - threshold ECO
     - +6.1
     - +8.0
     - 167 cells to SLVT, 4 to RVT
   * - sign-off (extracted)
     - +6.4
     - +8.1
     - SIGNOFF PASS, 27 checks

The finished bank stands at 59.4% (``make targets-utilization``), inside the 51 to 60% band but with little to
spare, since the hold buffers on the fill data inputs grew with the fill buffer.

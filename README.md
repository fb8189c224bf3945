# L15I

L15I is the compressed-shader instruction L1.5 of a GPU shader cluster. Four shader cores fetch four 64-bit
instructions at a time from 32 KB of expanded lines in four banks. A miss finds its compressed line through a
256-entry block index, reads it from the GPU L2 over a 256-bit AXI4 master, expands it in a two-lane
decompressor and fills the bank. An AHB-Lite slave on the 400 MHz fabric clock loads the dictionary,
invalidates the cache and reports status. The design is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C, as
three levels: the bank partition (placed four times), the decompressor partition and the top.

![Routed top (run top_final_4): the port logic in the north region, the bank row, the fill channel, the decompressor 11 um from the east edge with the R channel registers under it, and the block index SRAM with the miss unit in the south-west column](doc/images/l15i_top_final.jpg)

## Status

The design is **not signed off**. The bank passes sign-off on the second budget version (SIGNOFF PASS, run
bank_final_3) and the decompressor on the first (run decomp_final_2). The decompressor is built and repaired on
the second (run decomp_v2_1: +5.4 ps SS and +6.9 ps FF in the flow's report), and its sign-off has not run. The top is routed on the partitions of the first version (run top_final_4: flow of commit 37f097e,
ECOs of commit 902ba6a). Its full sign-off (run top_signoff_4) fails only on electrical (4 pins over slew, 6
scan inputs without a port buffer) and the lane rate at the pins; its drop check passed on the new bump table
and failed only on the pending row that nothing failed under any more (removed). The second budget version is
derived (run flat_3) and applied to both partitions' constraints. Once the decompressor is signed off on it,
the top is built again on both partitions and the final flat run judges version 2. runs/runs.csv gives each run's
commit, and runs/signoff/ holds the summaries of the full sign-off runs.

What changed since the previous routed top (run top_final_3):

* The top's registers are lined up twice: once on a trial global route at the start of the global-route
  stage, and again on the routed database by swapping the threshold of each tap's own buffers
  (`flow/l15i_top/clock_eco.tcl`). By the project's clock check the top's registers are 40.7 ps apart
  (78.0 ps before) and every partition's register mean lies within 1.0 ps of the top's.
* Repair keeps 20% of the slew and capacitance limits in hand, so no driver is over its capacitance.
* VDD and VSS bumps stand 12.5 um south and north of the decompressor's centre (VSS dropped 2.31% with its
  bumps 25 um off both ways; now both rails pass).
* The block index SRAM stands on the south band, so no strip under it is wider than a channel.
* Flat timing reads the Liberty of all three threshold flavours and fails on any black box with pins; the
  earlier run flat_2 had linked the ECOs' SLVT and RVT cells as black boxes.
* The scan check lets a clock's chains differ as much as the partitions' chains, stitched whole, make them,
  and the top's stitch now puts a buffer at every scan input port (it takes effect at the next top build).
* The bank is built on the second budget version and repaired on its routed database by the same
  threshold-swap ECO as the decompressor's, with 10 ps of setup margin.

| Target | Limit | Measured | Source |
|---|---|---|---|
| hits per cycle, four ports, no bank conflict | at least 4.0 | 4.000 | top bench `+test=workload`, run top_signoff_4 |
| hit latency | at most 8 cycles | 5 | top bench `+test=workload`, run top_signoff_4 |
| lane rate at the decompressor's ports | at most 8.0 cycles a line | 8.000 | decompressor bench, run decomp_final_2 |
| lane rate at the pins | at most 8.0 cycles a line | **8.799 (open)** | top bench, run top_signoff_4 |
| mutants caught | 26 of 30, 14 of 20 | top 28 and 18, decompressor 28 and 18 (own bench), bank 30 and 20 (28 and 20 by the top bench alone, 93.3%) | runs top_signoff_4, decomp_final_2, bank_final_3 |
| coverage | 90% lines and branches | every level passes | runs top_signoff_4, decomp_final_2, bank_final_3 |
| bank sign-off | SIGNOFF PASS | **PASS** on version 2 budgets: setup +13.1 ps SS, hold +6.2 ps FF (version 1: +14.9 and +7.3 ps, run bank_final_2) | run bank_final_3 (commit ba90294), runs/signoff/l15i_bank.txt |
| decompressor sign-off | SIGNOFF PASS | **PASS** on version 1 budgets: setup +10.2 ps SS, hold +3.2 ps FF | run decomp_final_2 (commit ee271b4), runs/signoff/l15i_decomp.txt |
| top sign-off | SIGNOFF PASS | **FAIL**: 26 checks pass (DRC, LVS, equivalence, slack at every corner and mode with +14.9 ps at SS and +5.3 ps at FF, clocks and port skew among them) and the drop check passes once its stale pending row is removed (run top_pending_2); open are electrical (4 pins over slew at SS, 6 scan inputs without a port buffer) and the lane rate at the pins | run top_signoff_4 (commit 902ba6a), runs/signoff/l15i_top.txt |
| outline | at least 1.8 to 1, at most 97,000 um2 | 402.732 x 223.56 um (1.80, 90,035 um2) | `make targets-outline`, run top_final_4 |
| flat timing per instance | every instance meets setup, hold and its budgets | setup and hold met in every instance; 30 version 1 hold budgets fail at the partitions' edges, from which version 2 was derived; **the final run on version 2 is open** | run flat_3, runs/flat/flat_3_summary.txt |
| partition utilization | 54% (51 to 60% after repair) | bank 56.9%, decompressor 57.5% | sign-off of run bank_final_3, `make targets-utilization` on decomp_final_2 |
| channels | at most 12 um unless a logic region | every channel passes (9.72 um under the block index SRAM) | `make targets-channels`, run top_final_4 |
| SRAMs | 13 | 13 | `make targets-srams` |
| SLVT share | at most 35% a level | bank 0%, decompressor 0.2%, top 0.2% (the ECOs' swaps) | `make targets-slvt`, run top_final_4 |
| scan chains | at most 3,000 flops, one clock each, as even as whole partition chains allow | bank 4 of 691 or 692, decompressor 4 of 2,949 or 2,950, top 11 (2,603 to 2,950 on clk, 164 on hclk); every chain of every level shifts its pattern on the routed databases | `make scan-sim`, `make scan-sim-top`, run top_final_4 |
| static IR drop | 1.0% a partition, 2.0% top, 3% in all | bank 0.40% and 0.37%, decompressor 0.44% and 0.83% (VDD and VSS); top VDD 1.72% and VSS 1.75% | sign-off `ir`, runs bank_final_3, decomp_final_2, top_signoff_4 |
| clock trees | partitions' means within 20 ps of the top's, top registers within 50 ps | top registers 491.4 to 532.1 ps (40.7 ps), partitions' means 509.9 to 511.9 ps against the top's 510.9 ps; bank 17.1 ps skew, 189.2 ps mean (run bank_final_3); decompressor 43.5 ps, 281.9 ps | `make targets-clocks`, runs top_final_4, bank_final_3 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, both budget versions, flat report | `make handoff` builds them with a manifest of run and commit; tried on the databases of top_final_3; **not yet built from a signed-off top** | `make handoff` |

Open items, with their figures and causes, stand in signoff/pending. The lane rate at the pins misses 8.0
because the two lanes must both expand in every cycle, and at the pins lane 1 waits for beats or a job in 15%
of the window: the ports, each stopped at its oldest miss, report misses late. The plan's "Miss and fill"
section derives the entries' turnaround (L + 21.8 cycles), which does not bound the rate.

Own checks on these databases: `make targets` (utilization, channels, outline, SLVT, SRAMs and clocks), the
scan shift of every level, the four-state reset simulation and `make lint` pass. The IR split passes on the
report of run top_pending_2 (VDD 2.16%, VSS 2.57% in all against 3%); on the full run's report it stops at the
stale pending item, which it does not read. `make
flat-timing` fails on the 30 version 1 hold budgets of run flat_3, which version 2 answers once the partitions
are built on it.

RTL freeze. The RTL is frozen at commit b4ae525 (the top's ten scan ports). A later RTL change needs a reason
from a report, a review or a failing test, given in its commit message. These were made: 82dcd7c (the `clk`
reset leaves its synchronizer through nine third-stage copies, from the -231.9 ps of run top_cts_2),
c3297c6 (the idle reports are registered in `u_ctrl`, from the -181.1 ps of run top_grt_5), 6f4c978
(the miss unit's HOLD from the fill route, from the workload trace, and its queue heads in registers, from
the -50.4 ps of run top_signoff_1), 6aaa4e9 (two line buffers a lane and the oldest-first fill arbiter, from
the decompressor bench's 8.825 cycles a line), 3e9f66f (each lane selects between its own buffers, from
the global-route overflow of runs decomp_v1d_1 to decomp_v1f_1) and df59d9f (an eleventh scan port, from the
stitch's FLW-0914 in run top_m1_1).

## Documents

| document | contents |
|---|---|
| doc/interface.rst | pins, registers, formats, errors, resets and the outcome wherever requests meet |
| doc/plan.rst | the specification: units, hit pipeline, clocks and resets, floorplan, sizes and budgets |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| doc/integration.rst | what a chip integrator needs: outline, pins, clocks, resets, budgets, power, scan, SRAMs and what is open |
| runs/top_ir.rst | the top's static drop: its cause and the grid and bump study |
| model/murphi/README.rst | the protocol models and what they leave out |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
and Python 3 (standard library only); ImageMagick scales the README picture. `make model` also needs Debian's `rumur` and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls on a clean checkout. It runs `signoff run --only lock,design,bench,coverage,mutants`
at every level, the partitions through placement, `signoff run --early` at every level, the floorplan check and
the own target checks on their planted faults, and closes with a line `N passed, N failed`.

## Make targets

| target | what it does |
|---|---|
| `make signoff` | the sign-off command in full at every level, partitions first, then the own checks (`own-checks`) |
| `make bank-final`, `make decomp-final`, `make top-final` | each level to its routed database and GDS, through its ECO |
| `make bank-eco`, `make decomp-eco`, `make top-eco` | the threshold-swap ECO on the routed database (setup and slew to SLVT, hold to RVT), once after each route; the top's first lines up its taps (`flow/l15i_top/clock_eco.tcl`) |
| `make targets` | own checks of the targets that sign-off does not measure (`make targets-fault` must pass) |
| `make flat-timing` | flat timing across the levels in sta, per instance and port (`make flat-timing-fault`) |
| `make handoff` | hand-off views of every level in build/handoff, with `HANDOFF_BANK_RUN`, `HANDOFF_DECOMP_RUN`, `HANDOFF_TOP_RUN` and `HANDOFF_FLAT_RUN` naming the runs in its manifest (`make handoff-fault` must pass) |
| `make top-image-final` | picture of the routed top (doc/images/l15i_top_final.jpg was made from it with ImageMagick) |
| `make top-bumps`, `make top-bumps-check` | the bump table of the top's sign-off configuration, from the floorplan, and its check |
| `make images` | regenerates the testbench images in tests/cases from the reference model |
| `make lint` | Verilator lint of the whole RTL at -Wall, with the waivers and their reasons in flow/lint/waivers.vlt |
| `make bench` | sign-off's design and bench checks at every level |
| `make bank-place`, `make decomp-place`, `make top-place` | each level through global placement |
| `make check-floorplan` | floorplan and scan targets on the placed partitions |
| `make early` | `signoff run --early` on the placed levels |
| `make xcheck` | four-state reset simulation in Icarus (`make xcheck-fault` must fail) |
| `make model` | the Murphi protocol models (outside CI) |

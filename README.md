# L15I

L15I is the compressed-shader instruction L1.5 of a GPU shader cluster. Four shader cores fetch four 64-bit
instructions at a time from 32 KB of expanded lines in four banks. A miss finds its compressed line through a
256-entry block index, reads it from the GPU L2 over a 256-bit AXI4 master, expands it in a two-lane
decompressor and fills the bank. An AHB-Lite slave on the 400 MHz fabric clock loads the dictionary,
invalidates the cache and reports status. The design is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C, as
three levels: the bank partition (placed four times), the decompressor partition and the top.

![Routed top (run top_final_3): the port logic in the north region, the bank row, the fill channel, the block index SRAM and the miss unit in the south-west column, the decompressor 11 um from the east edge with the R channel registers under it; M7 crosses the partitions north to south](doc/images/l15i_top_final.jpg)

## Status

The design is **not signed off**. The bank and the decompressor pass sign-off on their routed databases
(SIGNOFF PASS, runs bank_final_2 and decomp_final_2). The top is routed on them (run top_final_3, commit
15984c9) and passes every sign-off check but three: electrical (92 pins over slew and 9 drivers over
capacitance at SS, on the fill bus across the fill channel), static drop, and the lane rate at the pins
(see the table; run top_signoff_3, whose slack and clocks checks failed only on pending rows that nothing
failed under any more; with the rows removed both pass, run top_pending_1). The second budget version has not been applied, so the final flat run
and the rebuild of the partitions on it are still to come. runs/runs.csv gives each run's commit, and
runs/signoff/ holds the summaries of the full sign-off runs.

What changed since the first routed top (run top_final_1):

* The decompressor has a self-checking bench of its own at its ports, and its lane rate there meets the
  locked goal of 8.0 cycles a line (8.000) with two line buffers a lane and an oldest-first fill arbiter.
  It was routed on that RTL and repaired on its routed database by threshold swap for slew and hold.
* Both partitions put their scan chains in order after the tree. The bank has a bench of its own at its
  ports as an extra bench, which catches the reset-value mutant that the top bench cannot see.
* The decompressor sits 11 um from the core's east edge, so that the 63.9 um south-west column holds the
  miss unit; centred, it left 38.4 um and the miss unit's merge compare missed by about 300 ps.
* The top has eleven scan chains, since the 27,418 `clk` flops of all levels no longer fit nine of 3,000.
* The top's clock is a designed trunk from a west-edge pin, at double spacing (double width broke the kit's
  rectangles-only rule at 270 places). The partitions' register means lie within 6.5 ps of the top's; the
  top's own registers are 78.0 ps apart (target 50 ps, open).
* The top's routed database is repaired by the same threshold-swap ECO as the decompressor's
  (`make top-eco`), and setup and hold are met at every corner and mode.
* The top's grid has an M7 pair astride the decompressor's centre line and M8 and M9 straps every 5 um, with
  bump sites written from the floorplan (`make top-bumps`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| hits per cycle, four ports, no bank conflict | at least 4.0 | 4.000 | top bench `+test=workload`, run top_signoff_3 |
| hit latency | at most 8 cycles | 5 | top bench `+test=workload`, run top_signoff_3 |
| lane rate at the decompressor's ports | at most 8.0 cycles a line | 8.000 | decompressor bench, run decomp_final_2 |
| lane rate at the pins | at most 8.0 cycles a line | **8.799 (open)** | top bench, run top_signoff_3 |
| mutants caught | 26 of 30, 14 of 20 | top 28 and 18, decompressor 28 and 18 (own bench), bank 30 and 20 (28 and 20 by the top bench alone, 93.3%) | runs top_signoff_3, decomp_final_2, bank_final_2 |
| coverage | 90% lines and branches | every level passes | runs top_signoff_3, decomp_final_2, bank_final_2 |
| bank sign-off | SIGNOFF PASS | **PASS**: setup +14.9 ps SS, hold +7.3 ps FF | run bank_final_2 (commit 75d521d), runs/signoff/l15i_bank.txt |
| decompressor sign-off | SIGNOFF PASS | **PASS**: setup +10.2 ps SS, hold +3.2 ps FF | run decomp_final_2 (commit ee271b4), runs/signoff/l15i_decomp.txt |
| top sign-off | SIGNOFF PASS | **FAIL**: 24 checks pass (DRC, LVS, equivalence, slack at every corner and mode, port skew among them); open are electrical (92 pins over slew, 9 drivers over capacitance at SS), drop on VSS (2.31%) and the lane rate at the pins; slack and clocks failed only on their stale pending rows, since removed | run top_signoff_3 (commit 15984c9), runs/signoff/l15i_top.txt |
| outline | at least 1.8 to 1, at most 97,000 um2 | 402.732 x 223.56 um (1.80, 90,035 um2) | `make targets-outline`, run top_final_3 |
| flat timing per instance | every instance meets setup, hold and its budgets | setup and hold met in every instance; **36 version 1 hold budgets fail** at the partitions' edges; version 2 not applied | run flat_2, runs/flat/flat_2_summary.txt |
| partition utilization | 54% (51 to 60% after repair) | bank 57.3%, decompressor 57.5% | `make targets-utilization`, runs bank_final_2, decomp_final_2 |
| channels | at most 12 um unless a logic region | **the 14.0 um gap under the block index SRAM fails**; every other channel passes | `make targets-channels`, run top_final_3 |
| SRAMs | 13 | 13 | `make targets-srams` |
| SLVT share | at most 35% a level | bank 0%, decompressor 0.2%, top 0.5% (the ECOs' swaps) | `make targets-slvt` |
| scan chains | at most 3,000 flops, one clock each | bank 4 of 691 or 692, decompressor 4 of 2,949 or 2,950, top 11 (2,603 to 2,950 on clk, 164 on hclk); every chain of every level shifts its pattern on the routed databases; **the top's own rule that chains of one clock differ by at most 2 flops fails** (2,603 to 2,950) | `make scan-sim`, `make scan-sim-top` |
| static IR drop | 1.0% a partition, 2.0% top, 3% in all | bank 0.40% and 0.37%, decompressor 0.44% and 0.83% (VDD and VSS); top VDD 1.62%, **VSS 2.31% (open)** | sign-off `ir`, runs bank_final_2, decomp_final_2, top_signoff_3 |
| clock trees | skew and insertion recorded | bank 19.4 ps skew, 192.2 ps mean; decompressor 43.5 ps, 281.9 ps; top registers 78.0 ps apart, partitions within 6.5 ps of the top's mean | `make targets-clocks` on the routed databases |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, both budget versions | made from the earlier databases (run handoff_top_1); not rebuilt | `make handoff` |

Open items, with their figures and causes, stand in signoff/pending. The lane rate at the pins misses 8.0
because the two lanes must both expand in every cycle, and at the pins lane 1 waits for beats or a job in 15%
of the window: the ports, each stopped at its oldest miss, report misses late. The plan's "Miss and fill"
section derives the entries' turnaround (L + 21.8 cycles), which does not bound the rate.

Own checks that fail on these databases: `make targets-channels` (the 14.0 um gap under the block index
SRAM, which stands centred in the taller south-west column), `make targets-ir` (the top's drop), the
top's scan check, whose rule that the chains of one clock differ by at most 2 flops cannot hold with the
decompressor's 2,950-flop chains taken whole (every chain shifts its pattern), and `make flat-timing` (36
version 1 hold budgets). `make targets-utilization`, `-outline`, `-slvt`, `-srams` and `-clocks`, the scan
shift of both partitions and the four-state reset simulation pass.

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
| `make bank-final`, `make decomp-final`, `make top-final` | each level to its routed database and GDS, the decompressor and the top through their ECO |
| `make decomp-eco`, `make top-eco` | the threshold-swap ECO on the routed database (setup and slew to SLVT, hold to RVT), once after each route |
| `make targets` | own checks of the targets that sign-off does not measure (`make targets-fault` must pass) |
| `make flat-timing` | flat timing across the levels in sta, per instance and port (`make flat-timing-fault`) |
| `make handoff` | hand-off views of every level in build/handoff |
| `make top-image-final` | picture of the routed top (doc/images/l15i_top_final.jpg was made from it with ImageMagick) |
| `make top-bumps`, `make top-bumps-check` | the bump table of the top's sign-off configuration, from the floorplan, and its check |
| `make images` | regenerates the testbench images in tests/cases from the reference model |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | sign-off's design and bench checks at every level |
| `make bank-place`, `make decomp-place`, `make top-place` | each level through global placement |
| `make check-floorplan` | floorplan and scan targets on the placed partitions |
| `make early` | `signoff run --early` on the placed levels |
| `make xcheck` | four-state reset simulation in Icarus (`make xcheck-fault` must fail) |
| `make model` | the Murphi protocol models (outside CI) |

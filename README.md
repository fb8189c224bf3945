# L15I

L15I is the compressed-shader instruction L1.5 of a GPU shader cluster. Four shader cores fetch four 64-bit
instructions at a time from 32 KB of expanded lines in four banks. A miss finds its compressed line through a
256-entry block index, reads it from the GPU L2 over a 256-bit AXI4 master, expands it in a two-lane
decompressor and fills the bank. An AHB-Lite slave on the 400 MHz fabric clock loads the dictionary,
invalidates the cache and reports status. The design is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C, as
three levels: the bank partition (placed four times), the decompressor partition and the top.

![Routed top (run top_final_1): the port logic in the north region, the bank row, the fill channel above the decompressor, the miss unit and block index SRAM south-west, the read-data registers under the decompressor and the AHB slave south-east; M7 crosses the partitions north to south](doc/images/l15i_top_final.jpg)

## Status

The design is **not signed off**. Both partitions are signed off (SIGNOFF PASS): the bank as routed, and the
decompressor after a threshold-swap ECO on its routed database. The top is routed with its GDS (run top_final_1,
commit 4e135a8), and its full sign-off run fails on timing and electrical limits (setup -50.4 ps and hold -17.9
ps at sign-off; slew on the test-enable net), on the clock port skew, on static drop (3.16% against 2.0%) and on
the partitions' stitched scan inputs; each stands in signoff/pending (run top_signoff_2,
runs/signoff/l15i_top.txt, which also found nothing left under the rows for levels and record, since removed).
DRC and LVS pass. The top has had no repair after global route and no ECO on its routed database yet. Flat
timing across the levels has run on the final netlists (run flat_1) and the second budget version is written
(flow/budgets/v2.csv, not yet applied). RTL freeze is declared at commit b4ae525, with two later changes for
reasons from reports (below). Figures name their run; runs/runs.csv gives each run's commit, and runs/signoff/
holds the summaries of the sign-off runs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| hits per cycle, four ports, no bank conflict | at least 4.0 | 4.000 | bench `+test=workload`, every level's sign-off run |
| hit latency | at most 8 cycles | 5 | bench `+test=workload` |
| lane rate at the pins | at most 8.0 cycles a line | **9.584 (open)** | bench `+test=workload` |
| mutants caught | 26 of 30, 14 of 20 | top 29 and 19, bank 29 and 20, decompressor 26 and 17 | `signoff --only mutants` at each level |
| coverage | 90% lines and branches | top 100% lines, 99.8% branches; passes at every level | `signoff --only coverage` (in CI) |
| bank sign-off | SIGNOFF PASS | **PASS**: setup +13.1 ps at SS, hold +6.5 ps at FF, drop 0.39%, DRC and LVS clean | run bank_final_1 (sign-off repeated with --record after the RTL changes), runs/signoff/l15i_bank.txt |
| decompressor sign-off | SIGNOFF PASS | **PASS**: setup +7.5 ps at SS, hold +4.3 ps at FF, drop 0.40%, DRC and LVS clean (after the ECO; -14.5 ps routed) | runs decomp_final_1 and decomp_eco_1 (sign-off repeated with --record after the RTL changes), runs/signoff/l15i_decomp.txt |
| top sign-off | SIGNOFF PASS | **FAIL** (routed, GDS; 21 groups pass, DRC and LVS among them): setup -50.4 ps at SS, hold -17.9 ps at FF, shift-mode -221 ps from `rst_n` to `axi_arvalid`, slew on the test-enable net, port skew, drop 3.16%, stitched partition scan inputs; see signoff/pending | runs top_final_1 and top_signoff_2, runs/top_route.rst, runs/signoff/l15i_top.txt |
| flat timing per instance | every instance meets setup, hold and its budgets | setup met in and out of every instance; **32 hold items fail** (bank 0 `fill_data` -42.6 ps against its budget at FF); v2 budgets proposed | run flat_1, `make flat-timing`, runs/flat/flat_1_summary.txt |
| partition utilization | 54% (51 to 60% after repair) | routed: bank 58.5%, **decompressor 61.7% (open: 9,510 hold buffers)**; placed: 54.6% and 54.1% | `make targets-utilization`, `make check-floorplan` |
| SRAMs | 13 | 13 | `make targets` |
| SLVT share | at most 35% a level | bank 0%, decompressor 0.1% (42 cells after the ECO), top 0% (routed) | `make targets-slvt` |
| scan chains | at most 3,000 flops, one clock each | bank 4 of 692, decompressor 4 of about 2,420, top 10 (9 of 2,800 on `clk`, 1 of 164 on `hclk`); every chain shifts in simulation, the top's on its routed database (run top_final_1, 415 s) | `make scan-sim`, `make scan-sim-top` |
| static IR drop | 1.0% a partition, 2.0% top, 3% in all | bank 0.39%, decompressor 0.40%, **top 3.16% (open)**, worst in the middle of the decompressor | sign-off `ir`, runs bank_final_1, decomp_eco_1, top_signoff_1 |
| clock trees | skew and insertion recorded | bank 206 ps insertion, 45.6 ps skew; decompressor 258 ps, 61.4 ps (SS, sign-off); top registers 328 to 471 ps, 142.6 ps skew (own check, routed top) | sign-off `clocks`, `make targets-clocks`, runs bank_final_1, decomp_eco_1, top_final_1 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, both budget versions | made for every level (the top from run top_final_1, Liberty at slow, typical and fast, each in a session of its own) | `make handoff`, run handoff_top_1 |

Open items, with their figures, stand in signoff/pending. The lane rate misses because the eight miss entries
bound the line rate at the pins (an entry lives about 32 cycles from allocation to wake with the L2 answering at
once).

RTL freeze. The RTL is frozen at commit b4ae525 (the top's ten scan ports). A later RTL change needs a reason
from a report, a review or a failing test, given in its commit message. Two were made: 82dcd7c (the `clk`
reset leaves its synchronizer through nine third-stage copies, from the -231.9 ps of run top_cts_2) and
c3297c6 (the idle reports are registered in `u_ctrl`, from the -181.1 ps of run top_grt_5).

## Documents

| document | contents |
|---|---|
| doc/interface.rst | pins, registers, formats, errors, resets and the outcome wherever requests meet |
| doc/plan.rst | the specification: units, hit pipeline, clocks and resets, floorplan, sizes and budgets |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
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
| `make bank-final`, `make decomp-final`, `make top-final` | each level to its routed database and GDS |
| `make targets` | own checks of the targets that sign-off does not measure (`make targets-fault` must pass) |
| `make flat-timing` | flat timing across the levels in sta, per instance and port (`make flat-timing-fault`) |
| `make handoff` | hand-off views of every level in build/handoff |
| `make top-image-final` | picture of the routed top (doc/images/l15i_top_final.jpg was made from it with ImageMagick) |
| `make images` | regenerates the testbench images in tests/cases from the reference model |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | sign-off's design and bench checks at every level |
| `make bank-place`, `make decomp-place`, `make top-place` | each level through global placement |
| `make check-floorplan` | floorplan and scan targets on the placed partitions |
| `make early` | `signoff run --early` on the placed levels |
| `make xcheck` | four-state reset simulation in Icarus (`make xcheck-fault` must fail) |
| `make model` | the Murphi protocol models (outside CI) |

# L15I

L15I is the compressed-shader instruction L1.5 of a GPU shader cluster. Four shader cores fetch four 64-bit
instructions at a time from 32 KB of expanded lines in four banks. A miss finds its compressed line through a
256-entry block index, reads it from the GPU L2 over a 256-bit AXI4 master, expands it in a two-lane
decompressor and fills the bank. An AHB-Lite slave on the 400 MHz fabric clock loads the dictionary,
invalidates the cache and reports status. The design is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C, as
three levels: the bank partition (placed four times), the decompressor partition and the top.

![Routed top of the present RTL (run top_3e902a6): the port logic in the north region, the bank row, the fill channel with the fill route's data registers, the decompressor 11 um from the east edge with the R channel registers under it, and the block index SRAM with the miss unit in the south-west column](doc/images/l15i_top_final.jpg)

## Status

The design is **not signed off**, and the top that is handed over is release 1.0's, of commit bc53003
(runs top_release_3, flat_release_3 and handoff_4). That top carries three faults that the RTL at the head of
main mends: a hit that meets a fill of its bank is answered after up to 11 cycles, against 8; the status
holding register of the clock-domain crossing is reloaded while the `hclk` side may copy it when `rst_n`
starts; and its hand-off views hold, under budgets/v1, constraints that select version 2.

The last finished layout of each level:

| level | RTL | layout | verdict |
|---|---|---|---|
| bank | 1adfaeb (two fill buffers) | run bank_2200065 (`make bank-final`, equal to bank_30afefc) | **SIGNOFF PASS**, run bank_signoff_2200065 |
| decompressor | 43e3727 | run decomp_2200065 (`make decomp-final`, equal to decomp_30afefc) | **SIGNOFF PASS**, run decomp_signoff_2200065 |
| top | 30afefc (the present RTL) | run top_3e902a6 (flow of 7caca24 to the route, ECO of 3e902a6), on the final views of both partition runs above | **SIGNOFF FAIL**, run top_signoff_3e902a6 (below) |
| top, handed over | bc53003 (release 1.0) | run top_release_3 | **SIGNOFF OPEN** (the lane rate at the pins) |

The top of the present RTL (run top_3e902a6, picture above): global route with no overflow, setup +1.3 ps at
SS and hold +10.1 ps at FF there and no driver over the slew target (run top_fp); detailed route to no
violation in 1 h 28 min on eight threads (peak 27.9 GB); after the ECO, setup +28.9 ps at SS and hold +3.1 ps
at FF in the flow's report. The fill route's data registers lie in the fill channel at the median of their
pins (`flow/l15i_top/fill_place.tcl`), and the top's constraints hold every pin to 320 ps, the partitions'
inputs among them.

Open on that top, each with its figure:
- Sign-off (run top_signoff_3e902a6, **SIGNOFF FAIL**): electrical fails on 4 pins over slew at SS, worst the
  output port `scan_out[0]` at 357 ps and `place16624/A` at 335.2 ps against 320 ps; clocks fails on 6 of
  5,101 clock pins at TT, worst `u_ahb.error_second` at 61.5 ps against 60 ps; goals open on the lane rate.
  The other 26 checks pass, among them slack (39 of 39; setup +22.7 ps at SS, hold +3.3 ps at FF), routing,
  DRC, LVS, equivalence, gate-level simulation and the drop.
- Final flat run (run flat_3e902a6, version 2 budgets): every instance meets setup and hold inside it, and 10
  budget items fail: `scan_out[2]` of banks 0, 2 and 3 leaves too late for the top (-129.5, -280.4 and
  -325.6 ps at SS: the by-location stitch runs top chain 0 from bank 0 to bank 3 and on to the south edge,
  and ends chain 1 with bank 2); `u_bank3/miss_tag[1]` -140.0 ps at SS (bank 3's miss outputs to the miss
  unit in the south-west column); `u_bank3/req_tag[8]` -3.6 ps at SS; `u_decomp/cin_data[24]` -9.3 ps
  against its hold budget at FF.
- By the top's ECO's own estimate, 4 inputs of `u_bank3` stay up to 5.8 ps after their budget and 26 of
  `u_decomp` up to 8.1 ps before their hold budget; the flat run, which judges, finds one of each above.
- `make signoff` from a clean checkout has not been run through: the top's stages were run here as `make
  top-grt` (variant fp, copied to the base variant), `make top-final` and, after the ECO stopped on a port
  over its slew limit (mended in 3e902a6), `make top-eco-again` (variant eco2, copied to the base variant).
- The own checks on that top (`make own-checks`, run own_70e9774) pass but for the flat run: scan shift
  through every chain of every level with both planted faults found, four-state reset, the crossing, the
  floorplan case and the targets. Not made: the top's hand-off level and the index. Open as before: the lane
  rate at the top's pins, 8.799 cycles a line against 8.0 (in signoff/pending with its cause).

runs/signoff.csv holds the figures of run top_signoff_3e902a6 for the top, written by its `--record`; that
run is not signed off. The early build (`make top-route-early`, `make top-final-late`) stays outside `make
signoff`: views of the partitions' global-route databases put their registers 19 ps (bank) and 30 ps
(decompressor) later at SS than the final views (runs/top_route.rst). `flow/l15i_top/buffer_eco.tcl` and
`make top-eco-buffers` stay outside the build; they last ran at commit 2a19be8. Every other ECO of the levels
is a scripted stage of the make targets.

Against release 1.0 the RTL at the head of main answers a hit that reaches its bank at once within 8 cycles
whatever it meets, closes after 16 cycles of a pending line only the ports whose last accepted request went to
its bank, gives each bank two fill buffers (a line every five cycles), keeps the crossing's holding registers
still across resets (`make cdc-check`), registers each port's compare of its head with its bank's line (`make
head-match`) and has a twelfth scan port. The bank is 100.278 um wide and the die 433.836 x 223.56 um (96,988
um2, within the 97,000 um2 goal). The lane window of the top bench reads 8.799, the same as release 1.0's RTL
on each of the eight tables of `make lane-tables`, with every hit still within 8 cycles.

Release 1.0 is release run release_3 (runs/release/release_3.txt): one `make signoff` on a clean clone of
commit bc53003, from 18:10 UTC on 2026-12-27 to 00:45 UTC on 2026-12-28 (6 h 34 min), with no step run by
hand. It gave the bank and the decompressor **SIGNOFF PASS**, also under the release bars (runs release_3_bank
and release_3_decomp), and the top **SIGNOFF OPEN** (run top_release_3: 29 checks pass, among them slack
with setup +35.6 ps at SS and hold +4.9 ps at FF, routing, DRC, LVS, equivalence, gate-level simulation,
clocks and the drop check; only the goals check was open, on the lane rate). Every own check passed (run
own_release_3), with the final flat run (flat_release_3), and the hand-off views came from its databases
(handoff_4). Those top figures and views belong to the RTL of bc53003, not to the RTL at the head of main; the
top's rows of runs/signoff.csv, which sign-off's record check compares, are still those of run
release_2_final, which release 1.0's top met within the check's bounds.

Figures of the table come from release_3 at commit bc53003, except where a row names a later run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| hits per cycle, four ports, no bank conflict | at least 4.0 | 4.000 | top bench `+test=workload`, run top_release_3 |
| hit latency | at most 8 cycles | 8 (5 in the hit window, 8 in the fill window, where hits meet fills and other ports in their bank); release 1.0's figure of 5 came from the hit window alone | top bench `+test=workload`, run top_bench_3d3f808 |
| lane rate at the decompressor's ports | at most 8.0 cycles a line | 8.000 with the lines' banks in turn (4.05 to 4.07 cycles a line for both lanes, 8.10 to 8.14 a lane, with the banks at random) | decompressor bench, run release_3_decomp |
| lane rate at the pins | at most 8.0 cycles a line | **8.799 (open)**, release 1.0's figure; 8.865 to 9.017 over seven other tables, each equal to release 1.0's RTL (run lane_tables_1adfaeb) | top bench `+test=workload`, run ci_1e94b86 |
| mutants caught | 26 of 30, 14 of 20 | top 29 and 19 (survivors 28 and 98, listed below), decompressor 28 and 18, bank 30 and 20 | run ci_1e94b86 |
| coverage | 90% lines and branches | every level 100% lines and branches (top 1,461 lines and 703 branches) | run ci_1e94b86 |
| bank sign-off | SIGNOFF PASS | **PASS** at the RTL of 1adfaeb (two fill buffers) on version 2 budgets: setup +6.4 ps SS, hold +8.1 ps FF, 11,469 cells; release 1.0: +13.1 and +6.2 ps, also with `--release` | run bank_signoff_2200065 (equal to bank_signoff_30afefc and bank_signoff_1adfaeb); runs release_3_bank and release_3_bank_rel |
| decompressor sign-off | SIGNOFF PASS | **PASS** on version 2 budgets, also with `--release`: setup +24.5 ps SS, hold +6.1 ps FF, no pin over slew (version 1: +10.2 and +3.2 ps, run decomp_final_2); the same at 43e3727 and again from synthesis on the new build machine | runs release_3_decomp and release_3_decomp_rel; decomp_43e3727 and decomp_43e3727_rel; decomp_signoff_30afefc and decomp_signoff_2200065 |
| top sign-off | SIGNOFF PASS | present RTL: **SIGNOFF FAIL**, 26 checks pass (slack 39 of 39: setup +22.7 ps SS, hold +3.3 ps FF; routing with no violation, DRC, LVS, equivalence, gate-level simulation, crossings, drop, mutants, coverage, levels); fails electrical (4 pins over slew at SS, worst the port `scan_out[0]` 357 ps) and clocks (6 clock pins over 60 ps at TT, worst `u_ahb.error_second` on `hclk` at 61.5 ps); goals open on the lane rate. Release 1.0 (bc53003): **SIGNOFF OPEN**, 29 checks pass (setup +35.6 ps SS, hold +4.9 ps FF), goals open on the lane rate; `--release`: SIGNOFF FAIL on that goal alone | runs top_signoff_3e902a6 (runs/signoff/l15i_top_3e902a6.txt); top_release_3 and top_release_3_rel |
| outline | at least 1.8 to 1, at most 97,000 um2 | 433.836 x 223.56 um (1.94, 96,988 um2) in the committed floorplan; release 1.0: 402.732 x 223.56 um (1.80, 90,035 um2) | flow/l15i_top/config.mk; `make targets-outline`, run own_release_3 |
| flat timing per instance | every instance meets setup, hold and its budgets | present top: **FAIL**, 10 budget items (listed under Status; setup and hold inside every instance met); release 1.0: **PASS**, closest budget items 16.9 ps (setup, `u_bank0/scan_in[0]`, SS) and 5.0 ps (hold, `u_decomp/cin_data[119]`, FF) | runs flat_3e902a6 and flat_release_3 |
| partition utilization | 54% (51 to 60% after repair) | bank 59.4% at 1adfaeb (55.0% placed), decompressor 56.9% | `make targets-utilization` on runs bank_1adfaeb and decomp_43e3727 |
| channels | at most 12 um unless a logic region | every channel passes (9.72 um under the block index SRAM) | `make targets-channels`, run own_release_3 |
| SRAMs | 13 | 13 | `make targets-srams`, run own_release_3 |
| SLVT share | at most 35% a level | present levels: bank 1.3%, decompressor 0.1%, top 1.1% (the ECOs' swaps); release 1.0: 0.7%, 0.1%, 0.3% | `make targets-slvt`, runs own_70e9774 and own_release_3 |
| scan chains | at most 3,000 flops, one clock each, as even as whole partition chains allow | bank 4 of 952 or 953, decompressor 4 of 2,949 or 2,950, top 12 (2,880 to 2,950 on clk, 165 on hclk) as stitched at placement in run top_fp (the present top); every chain of every level shifts its pattern on the routed databases of the present levels, and both planted faults are found | `make scan-sim scan-sim-top`, run own_70e9774 |
| static IR drop | 1.0% a partition, 2.0% top, 3% in all | present levels: bank 0.39% and 0.37%, decompressor 0.40% and 0.73% (VDD and VSS); top VDD 1.49% and VSS 1.68%; in all VDD 1.89% and VSS 2.42%; release 1.0: top 1.69% and 1.71%, in all 2.09% and 2.44% | sign-off `ir` (runs bank_signoff_2200065, decomp_signoff_2200065, top_signoff_3e902a6); the split by `make targets-ir`, run own_70e9774 |
| clock trees | partitions' means within 20 ps of the top's, top registers within 50 ps | present top: top registers 423.6 to 466.4 ps (42.9 ps), mean 445.4 ps; partitions' register means 468.5 to 473.2 ps, 23.1 to 27.8 ps after the top's (over the 20 ps aim; the check reports and does not judge); bank 20.0 ps skew, 196.5 ps mean; decompressor 48.3 ps, 281.2 ps. Release 1.0: 485.6 to 524.6 ps, partitions within 2 ps of the top's mean | `make targets-clocks`, runs own_70e9774 and own_release_3 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, both budget versions, flat report | the hand-off targets of `make` built 66 files with a manifest of run and commit from the databases of release_3_bank, release_3_decomp, top_release_3 and the flat run flat_release_3; **the top among them is not signed off** (the lane rate) and is release 1.0's. Their budgets/v1 holds the constraints as they are, which select version 2; `make handoff` now writes budgets/v1 and budgets/v2 each selecting its version; since then only the partitions' levels were written again, last from bank_30afefc and decomp_30afefc (run handoff_6_partitions, on a build machine since replaced, not committed), and the top's level and the index wait for a signed-off top | run handoff_4 (checkout 0efec78, no uncommitted changes) |

Open items, with their figures and causes, stand in signoff/pending. The top's own sign-off cannot see a
partition's budgets, since a partition's view carries only its own checks; the top's ECO counts them as the flat
run does, each input at the partition's first cells and each output from the top's required time, and the flat
run is the judge.

Weaknesses that are known and left as they are: a line still pending 16 cycles after it started (it reached an
idle bank, or left the queue after the last write of the line ahead) closes each port whose last accepted
request went to that bank, even if its next request would go elsewhere; a hit
behind an older request of its own port that still waits for the bank waits for that request too, so the bound of
8 cycles is for a hit that reaches its bank at once; the protocol models leave the 16-cycle hold out, so that a
fill ends while young requests keep arriving rests on the hold and on the tests; two mutants of the top's draw
survive the top bench: 98 (the block index FIFO written at its tail in every cycle, numbered 97 at d402adc and
96 before 43e3727), equivalent while index reads return one beat each in order, as two proofs on copies of the
miss unit outside the repository showed with the step between them taken by reading, and 28 (a bit of the fill
arbiter's line register stuck at 1 between grants), which no bench at the pins can see, since the banks and the
crossbar read a line's address only with its first beat. The bench's
L2 model names each read by its start beat, length and the lines still wanted, so the first burst of a line
split at a 4 KB page can be named after another line that starts in the same beat; it then counts the second
burst as a read that no request needs. The default table has no such line, while `make lane-tables` fails on
it for the tables of seeds 2, 7 and 8 (run lane_tables_1adfaeb; a trace of seed 2 showed each line read once,
and no AXI ID reused while in flight). The top's ECO guards
setup in its hold step with a slack scaled by 1e12, and its estimate of a partition output differs from the
flat run's by up to 3.2 ps, inside its 15 ps margin.

RTL freeze. The RTL is frozen at commit b4ae525 (the top's ten scan ports). A later RTL change needs a reason
from a report, a review or a failing test, given in its commit message. These were made: 82dcd7c (the `clk`
reset leaves its synchronizer through nine third-stage copies, from the -231.9 ps of run top_cts_2),
c3297c6 (the idle reports are registered in `u_ctrl`, from the -181.1 ps of run top_grt_5), 6f4c978
(the miss unit's HOLD from the fill route, from the workload trace, and its queue heads in registers, from
the -50.4 ps of run top_signoff_1), 6aaa4e9 (two line buffers a lane and the oldest-first fill arbiter, from
the decompressor bench's 8.825 cycles a line), 3e9f66f (each lane selects between its own buffers, from
the global-route overflow of runs decomp_v1d_1 to decomp_v1f_1) df59d9f (an eleventh scan port, from the
stitch's FLW-0914 in run top_m1_1) and 2be45b3 (a tenth reset copy, the decompressor's own, from the
535.2 ps `rst_n` of run flat_4), e7ba53a and 20ff23e (fill slots that give way to young requests, and the
crossing's holding registers kept still across resets, from the faults found after release 1.0 and the review
of e7ba53a), 43e3727 (the 16-cycle hold per bank and port, and the entry's hold from its line's start with the
crossbar holding back requests for the line, from the directed test's refused ports and the lane window),
d402adc (the ports register the compare of their head with its bank's line, from the late bank request inputs
of run top_43e3727), 1adfaeb (two fill buffers a bank, from the lane window of the workload test), c545f74 (a
twelfth scan port, from the stitch's FLW-0914 in run top_1adfaeb_t1). 06e0abc (probes of a waiting port, from the trace of the lane window) was taken out again at
d9cb058 after its review.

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
platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, SymbiYosys (`sby`) with Yices 2,
Verilator 5, Icarus Verilog, KLayout and Python 3 (standard library only); ImageMagick scales the README picture. `make model` also needs Debian's `rumur` and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls on a clean checkout. It runs `signoff run --only lock,design,bench,coverage,mutants`
at every level, the partitions through placement, `signoff run --early` at every level, the floorplan check, the routing repair's report cases,
the own target checks on their planted faults, the crossing check and the proof of the ports' registered line match, each with its
planted fault, and closes with a line `N passed, N failed`.

## Make targets

| target | what it does |
|---|---|
| `make signoff` | the sign-off command in full at every level, the two partitions side by side first, then the top, then the own checks (`own-checks`), which run whatever the top's verdict; it fails unless every level gives SIGNOFF PASS and every own check passes |
| `make bank-final`, `make decomp-final`, `make top-final` | each level to its routed database and GDS, through its ECO |
| `make top-route-early`, `make top-final-late` | the top to its detailed route on views of the partitions' global-route databases, then, once the partitions are final, its final stage, their final views (whose LEF must equal the early ones but for implant layers, `flow/lib/lef_routing_equal.py`) and its ECO; outside `make signoff`, since the early views' clock latency is 19 to 30 ps over the final views' |
| `make bank-eco`, `make decomp-eco`, `make top-eco` | the threshold-swap ECO on the routed database (setup and slew to SLVT, hold to RVT), once after each route; the top's first repairs the route's last violations (`flow/lib/route_fix.tcl`), lines up its taps (`flow/l15i_top/clock_eco.tcl`) and adds the steps for slew behind SLVT drivers, the partitions' budgets as the flat run counts them (each input past the partition's own wire, timed by `flow/lib/port_stubs.tcl`) and hold by clock buffers |
| `make top-eco-buffers` | buffers for what the swaps leave, placed beside the fixed cells and routed incrementally (`flow/l15i_top/buffer_eco.tcl`), then the swaps again and the GDS; outside `make top-final` until its route completes (below) |
| `make top-eco-again` | the top's swaps again from its repaired route (6_final_route), after a change to the ECO |
| `make route-fix-case` | the top's routing repair (`flow/lib/route_fix.tcl`, the first step of `make top-eco`) reads the router's report on cases in tests/cases/route_fix, and stops on the four bad ones |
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
| `make cdc-check` | the clock-domain crossing alone in Icarus: every copy of a holding register takes a still word, also around 600 pulses of each reset, and the handshakes recover after each (`make cdc-check-fault` must pass) |
| `make head-match` | proof in SymbiYosys that each port's registered match of its head with its bank's line equals the compare with the crossbar's line register (`make head-match-fault` must pass) |
| `make model` | the Murphi protocol models (outside CI) |
| `make lane-rates`, `make lane-tables` | the lane and miss rates of the top bench's rate windows, on the default table and then on the model's tables of eight more seeds (outside CI) |

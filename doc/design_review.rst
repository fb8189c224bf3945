Design review
=============

The plan was reviewed against the requirements before any design work, and a second set of cases was worked
through the plan later. Each row gives the failing case, its severity, the fix now in the plan and the
testbench run or flow run that covers it. Run names are those of the top testbench (``tb/l15i_tb.sv``,
``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A port's copy of the arbiter cannot see the bank's fill writer, so a port is granted a cycle that the
       fill takes and returns stale data
     - high
     - The request crossbar owns every bank cycle; it grants the fill slots itself, and each reaches the bank as
       a fill-write command on ``req_*``
     - ``directed`` (a fill against hits, round-robin bank conflicts)
   * - Three line reads outstanding with two free beat buffers: reordered or interleaved R beats fill both
       buffers, RREADY falls and every core stalls
     - high
     - Every read is issued only once its sink has room for all its beats; a dictionary load first waits until no
       line read is outstanding
     - ``commands`` (reordered and interleaved beats while a load waits), and RREADY checked high in every run
   * - An error line is never installed, so its port waits for a wake that never comes
     - high
     - The wake carries an error flag, the entry frees, the port answers with ``rsp_error`` and replays only the
       younger requests
     - ``errors`` (every error kind)
   * - Synchronous reset never reaches flops behind a closed clock gate
     - high
     - ``l15i_clock_gate`` opens the gate during reset
     - ``resets`` (no stale state after reset), and the four-state simulation
   * - Ports accept transfers for two edges after a reset is asserted
     - high
     - The reset synchronizer asserts at once and gates ready and valid outputs directly
     - ``resets`` (requests and AR in the two edges after ``rst_n`` falls)
   * - A reset of the ``clk`` domain alone loses its copy of the configuration
     - high
     - After a reset of either domain the ``hclk`` side sends the configuration again; the ports open only after it
     - ``resets`` (``rst_n`` alone, then an index miss)
   * - Partition areas leave out the flops, so the outline is too small
     - high
     - Area is estimated from flops and other cells separately
     - placed utilization of each partition (``flow/check_floorplan.py``)
   * - An AHB transfer in the first cycle after ``hresetn`` is dropped
     - medium
     - The slave captures its address phase whatever the reset and waits in the data phase until its reset releases
     - ``resets`` (AHB transfer in the first cycle after ``hresetn``)
   * - ``hresetn`` alone changes registers under an open command
     - medium
     - The ``clk`` side copies every carried register when it first sees the request; after ``hresetn`` the
       ``hclk`` side raises a new request only once the acknowledge is low
     - ``reset_sweep`` (resets at their minimum length at each cycle offset of a transfer)
   * - The outer-bank request path does not fit a 0.70 ns ``req_*`` arrival
     - medium
     - Registered queue head, ``req_*`` budgeted at 0.85 ns
     - placed timing of the top and the bank
   * - Eight miss entries and the L2 latency bound the miss rate below the lanes' rate
     - medium
     - The lane rate is stated and measured with the L2 answering at once
     - ``workload`` (``lane_cycles_per_line``)
   * - Compressed lines cross 4 KB pages
     - medium
     - Such a read is split into two bursts of one ID
     - ``directed`` (lines placed across a 4 KB page)
   * - The fill bus has no spare beat at two lanes, and a fill can be starved by hits
     - medium
     - A fill that has not been written 16 cycles after it started (its line reached an idle bank, or left
       the queue after the last write of the line ahead) closes, until its last slot, the ready of each
       port whose last accepted request went to that bank
     - ``directed``, ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``hresetn`` alone switches INDEX_BASE under live misses, so wrong instructions are returned and cached
     - high
     - A transfer drains every accepted request, miss and fill under the old values before it applies new ones
     - ``resets`` (``hresetn`` with misses live)
   * - Index sizes of 0 or above 17 hang the miss path or overrun the beat buffer
     - high
     - The size is checked at lookup; such a line is an error line with no read and no job
     - ``errors`` (size 0 and size 31)
   * - ``rst_n`` during a dictionary load reopens the ports on a half-written dictionary
     - high
     - A ``clk``-domain dictionary-loaded flag, cleared by ``rst_n`` and at load start, set by a clean load; while
       it is clear every line is an error line; STATUS shows it
     - ``resets`` (``rst_n`` during a load)
   * - An error wake for a younger miss is charged to the older, good request
     - high
     - The wake carries the line address; a port acts only on the wake of its oldest missed line
     - ``errors`` (two misses of one port, the younger fails first)
   * - ``hresetn`` can change the crossing's data before the ``clk`` side copies it
     - high
     - The holding register is not reset and is loaded only when a new request is raised with the acknowledge low
     - ``reset_sweep`` (resets at their minimum length at each cycle offset of a transfer)
   * - HREADYOUT is held low during reset, which AHB-Lite forbids
     - medium
     - HREADYOUT is high in reset and when idle, and low only in the data phase of a captured transfer
     - ``resets`` (HREADYOUT checked in reset)

Changes after the reviews
-------------------------

Later work changed the plan in a few places. Each change was worked through the same way, with the case that
could break it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Case worked through
     - Severity
     - Rule that holds it
     - Covered by
   * - Fill slots start at a line's first beat: a slot could write a chunk whose beat has not arrived
     - high
     - The fill arbiter sends a line's four beats on consecutive cycles, and slot k is granted no earlier than
       the cycle after beat k is in the fill buffer, so a slot never runs ahead of its beat
     - bank pipeline model ("no fill slot runs ahead of its beat"); every response checked in every run
   * - The bank returns its credit before its last slot: the next line could overwrite the last beat before the
       last slot has read it
     - high
     - The credit goes back the cycle after the last slot's grant, and the decompressor's fixed path from credit
       to bus puts the next first beat at the bank four cycles later
     - ``workload`` (back-to-back lines to one bank, 234 times at the minimum spacing)
   * - A younger request's line fails while its port waits for an older miss
     - high
     - Error wakes mark every held request of the line; the older request gets its data and the younger the error
     - ``directed`` seed 5; both Murphi models
   * - A late report meets an error entry that has just freed and reads the failed line again
     - medium
     - An error entry absorbs reports of its line for five cycles after its wake (one cycle more hangs a port, one
       less reads the line again)
     - ``errors``, ``random``; bank pipeline model variants
   * - Four jobs a lane: a lane could be given more beats than its eight slots
     - high
     - Every job reserves all its beats, and ``job_room`` counts the arriving job
     - every run (the bench checks that RREADY never falls)
   * - The decompressor's extra reset register: its ports could act in the first cycle after the top's reset
       releases
     - medium
     - Its inputs come from top registers that are still in reset, and the reset's minimum length covers the
       extra edge
     - ``reset_sweep``
   * - The miss unit finishes an entry from the fill route's beat 1, not from the bank's ``fill_done``: a
       replay could read the tags before the line is installed, or a late report could find the entry gone
     - high
     - The crossbar registers the line's last slot with its entry, and HOLD starts at the edge at which that slot
       sets the tag; the line's last report arrives while the entry is busy or in its first HOLD cycle and
       merges or is retried, and the first replay reads the new tag
     - bank pipeline model with the new timing (No error found, 693,290 states); every run of the top bench
   * - Two line buffers a lane and an oldest-first fill arbiter: two lines of one bank could leave out of order,
       or a line could wait for ever behind younger lines of other banks
     - medium
     - The arbiter grants the oldest finished line whose bank holds its credit, so the lines of one bank keep
       their order, and a waiting line is the oldest of its bank and goes once the credit returns
     - the decompressor's bench (every fill beat checked against the model; ``stalls`` with late credits and
       one-bank streams); the lane window fails above 8 cycles a line

Review of the implementation
----------------------------

The first routed top (run top_final_1) was worked through the same way. Each row gives what was found, the
fix and the run that shows it; rows whose fix is not yet on a routed top say so.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Case found
     - Severity
     - Fix
     - Shown by
   * - The top's tree is not designed: its root comes from a pin under the decompressor and crosses it, and
       the top's registers are clocked from 328 to 471 ps, which gives the port skew miss, most of the hold
       misses at the fast corner and the flat hold failures
     - high
     - The clk pin sits on the west edge in the fill channel's row; a placed trunk with its root at the clock
       centre feeds taps in every region and a buffer at each partition's clock pin, ahead by that
       partition's own insertion delay, and the leaf trees hang below the taps
     - run top_final_4, by the project's clock check on the routed top: the top's registers 40.7 ps apart
       and every partition's register mean within 1.0 ps of the top's, after the taps were lined up on a
       trial global route and again by threshold swap on the routed database (78.0 ps on top_final_3)
   * - Hold buffers on nearly every scan input (2,737 a bank, 9,510 in the decompressor), since the chains
       were stitched by location before the tree
     - high
     - Chains are put in order after the tree, leaf net by leaf net in falling order of clock arrival, and the
       partitions' gated branches are balanced
     - runs bank_v1b_1 (939) and decomp_v1g_1 (2,075 at global route)
   * - The second budget version was derived from an unbalanced top tree, so it asks bank 0 to hold
       ``fill_data`` 60 ps early
     - medium
     - Version 2 is derived again from a top with the designed tree, once, and the final flat run judges it
     - run flat_3 on top_final_4 (within both clock targets): every instance meets setup and hold; version 2
       written from it and applied; the bank built and signed off on it (run bank_final_3); the
       decompressor, the top and the final flat run on it are open
   * - The test-enable net reaches 335 clock-gate SE pins unbuffered at 1.06 ns of slew, because the flow
       holds the test enable constant and repair passes over it
     - high
     - Its buffer tree is built by a script before the clock tree
     - run top_signoff_3: no SE pin over its limit. With 20% slew and capacitance margin in repair, run
       top_signoff_4: no driver over capacitance; 4 pins over slew on bank 0's request bus (0.347 ns) and 6
       scan inputs without a port buffer, open
   * - The outline is 1.67 to 1 against "about twice as wide as tall"
     - medium
     - 402.732 x 223.56 um (1.80) with the decompressor at 323.298 x 60.75 um; the own targets check the
       aspect
     - ``make targets-outline`` (its planted case of the earlier die fails); routed at that outline (run
       top_final_3)
   * - Static drop at the top 3.16%, worst at the decompressor's centre, where the drop check feeds the
       partition's current
     - high
     - An M7 pair astride the decompressor's centre line, M8 and M9 straps every 5 um, and bumps placed from
       the floorplan with a VDD bump over the decompressor
     - run ir_study_1 (1.61% and 1.72% on the earlier layout); on the routed top VSS dropped 2.31% with its
       bumps 25 um off the centre (top_signoff_3); with VDD and VSS bumps 12.5 um south and north of the
       centre, run top_signoff_4 passes
   * - With the 323.298 um decompressor centred, each south column kept 38.4 um, and the placer spread the
       miss unit from the bank channels to the band; its merge compare missed setup by about 300 ps after
       the tree
     - high
     - The decompressor sits 11 um from the core's east edge, which leaves the south-west column 63.9 um
       wide; the AHB side moves to the band's east end
     - runs top_m1_2 (the miss unit's registers within x 18 to 66 um; the compare +111 ps at placement)
       and top_final_3
   * - The ``clk`` flops of all levels (27,418 with the decompressor's second line buffer) no longer fit
       nine chains of 3,000, and the stitch stopped
     - high
     - A tenth ``clk`` chain on ``scan_in[10]`` and ``scan_out[10]``; chain 9 stays on ``hclk``
     - run top_m1_2 (clk chains of 2,603 to 2,950 flops)
   * - The routed decompressor missed slew on 72 clock-gate enables (0.362 ns against 0.32 ns) and hold on
       17 paths into its dictionary SRAMs (-9.6 ps at the fast corner)
     - medium
     - The routed-database ECO swaps the drivers of pins over their slew limit to SLVT and cells on hold
       paths to RVT where setup keeps its margin; twins keep footprint and wires
     - run decomp_final_2 (SIGNOFF PASS)
   * - Setup -50.4 ps from ``index_head`` to ``setup_prefix`` in the miss unit
     - medium
     - Both queue heads are registers loaded one pop ahead
     - run top_final_3 (setup +29.2 ps at SS routed, +33.6 ps after the ECO)
   * - Shift mode: -221 ps from ``rst_n`` to ``axi_arvalid`` through the test-mode reset bypass
     - low
     - The shift SDC holds both resets released, with its reason, as the tester and the scan shift
       simulation do
     - run top_equiv_1 (output setup +8.48 ns in shift mode)
   * - equiv and rtl fail on the 20 partition scan inputs that the flow stitches, and 7 miss-entry registers
       are undecided
     - medium
     - The partitions' scan inputs are held at the RTL's tie for the comparison, since each partition's own
       equivalence shows them unread while its scan_en is low; the undecided registers are then proved
     - run top_equiv_1 (1,940 of 1,940 inputs and 4,737 of 4,737 registers)
   * - The lane rate misses 8.0: with one line buffer a lane, a finished line that waits for the bus stops its
       lane, and two lines in a row for one bank cost a bus cycle
     - high
     - Two line buffers a lane, used in turn, and a fill arbiter that grants the oldest line whose bank holds
       its credit; each lane selects between its own buffers
     - run decomp_lane_2 (8.000 at the decompressor's ports); the lane rate at the pins is open
   * - Probes of a waiting port (a trial for the lane rate at the pins) take bank slots like any request: a
       port that streams hits into bank 2 while a waiting port probes it is granted every other cycle, so its
       fifth hit reaches the pins after 9 cycles, and with three ports probing its fourth after 17
     - high
     - The probes were taken out again; probes granted only in bank cycles that no request or replay wants
       would answer it, and are not built
     - review of commit 06e0abc; run top_lane_3 (8.323 with the probes); the lane rate at the pins stays open
   * - With probes, five lines filled back to back into one set of bank 0 evict a port's oldest line before its
       woken replay wins a bank slot (the replay loses the slot after the install to the next fill and three
       other ports' probes), so the replay misses, needs a new entry and can lose again without bound
     - high
     - Taken out with the probes; a replay granted first after the fill under way, and an entry kept for a
       port's oldest miss, would answer it
     - review of commit 06e0abc
   * - A retry names no report, so a retry of a probe's report that arrives after the port's wake would rewind a
       port whose oldest answer is already in flight
     - medium
     - The port acts on a retry only while it waits (``resume`` needs ``waiting``), which rule 1 guarantees for
       the retry of its own oldest report; a later one is ignored and the request reports again in its turn.
       Without the probes only the requests already in the grant stages can draw such a retry. Rule 2 of the
       plan now says so
     - review of commit 06e0abc; read in ``rtl/l15i_port.v``, no directed test
   * - A request accepted at the edge of an error wake is not marked (rule 3), and with an empty queue its miss
       report reaches the error entry inside its five-cycle absorb window (rule 4); the plan does not say
       whether an absorbed report is woken, and if it is not, the port waits for ever
     - low
     - No change needed. A request accepted at the edge at which the ports register the wake is marked and
       answered with the error, and any report of it is absorbed. One accepted at the next edge, the marking
       edge, is not marked, and its report reaches the miss unit as the error entry frees, so it takes a new
       entry and the line is read again. No port waits for ever. The design plan (Miss protocol rules, rules 3
       and 4) gives the edges
     - found in the same review; read in ``rtl/l15i_port.v`` and ``rtl/l15i_miss.v``, no directed test at
       that edge
   * - Flat timing read only the LVT views, so the ECOs' SLVT and RVT cells linked as black boxes and the paths
       through them went untimed (in flat_2 the decompressor's and the top's ECO cells; on top_final_4 also the
       trunk buffers that the clock ECO had swapped, which left three partitions without a clock)
     - high
     - The flat run reads the views of all three flavours, and its report fails on a black box whose instances
       connect a pin
     - run flat_3 (its first try failed on 39 such masters; the rerun links every cell with pins)
   * - Six top scan inputs meet a partition's scan input with no buffer, since port buffering and hold repair
       pass over a port whose only load is a block's pin
     - low
     - The scan stitch puts a buffer at the port of a chain that starts at a block's scan input
     - run top_signoff_4 found them; the stitch is tried at placement (run top_pb_1), the routed top is open
   * - Repair after global route leaves drivers over its own slew target: 35 on the decompressor, among them an
       OR2x2 that drives eleven clock-gate enables over 140 um and failed sign-off at 0.333 ns once routed and
       swapped to SLVT; at the top, the request-bus drivers of bank 0
     - medium
     - At the end of global route every driver still over the limit less 20% takes the next larger drive of its
       own family, with an incremental global route (``flow/lib/slew_fix.tcl``). The same resizing as an ECO
       on the routed database did not serve: the detailed router reworked the whole block and stopped on a pin
       without access
     - run decomp_signoff_v2_1 found it; runs decomp_slew_1 and bank_slew_2 (the routed ECO); runs
       decomp_v2_2 (32 drivers resized, 4 left with no larger size or barred, none over the limit routed) and
       top_final_5 (332 resized)

   * - The partitions' timing views for the top read only the LVT Liberty, so the ECOs' SLVT and RVT cells
       linked as black boxes there too: the bank's scan_out[0] (chain 0 ends on an RVT flop) lost its arc, and
       paths through the swapped cells lost theirs (the views of decomp_final_2 that top_signoff_4 used had
       the same gap)
     - high
     - The views, and the hand-off views, read all three flavours, and the view script fails on any master
       with connected pins and no Liberty
     - run top_signoff_5 found it (unlisted crossings and unconstrained scan inputs); abstract_fault_1 (the
       check fails on the old setting); top_signoff_6 on the new views
   * - The top's ECO read its stage's SDC, whose port delays count from the register that was at the mean
       after clock tree synthesis; sign-off counts from the routed tree, so the ECO saw +2.7 ps of hold on
       ``core3_req_addr[9]`` into port 3's entries where sign-off found -0.96 ps, and both cells of that path
       were RVT already
     - high
     - The top's ECO reads the flow's SDC again after the parasitics, as sign-off does. Where a register
       still misses hold and its path can slow no further, the buffers between its clock pin and its clock
       gate take SLVT twins, each kept only while setup at every register below it keeps the margin and
       hold from them keeps its own
     - run top_signoff_6 found it; trial top_eco_e7 on top_final_5 (the ECO now sees -0.8 ps; seven clock
       buffers take the worst hold to +2.0 ps)
   * - One pin 0.2 ps over the slew limit (``_44001_/A``, 0.3202 ns) behind a driver that is SLVT already,
       which left the threshold-swap ECO nothing to swap
     - low
     - The ECO gives such a pin SLVT drivers one stage up (a sharper edge into its driver) and its own cell
       the RVT twin where that has the lighter input and setup keeps its margin
     - trial top_eco_e7 (no pin over the limit)
   * - The partitions' input budgets are not seen by the top's flow: a partition's view carries only its own
       checks, so the top passed the decompressor's ``rst_n`` (535.2 ps against 420 ps) and ``cin_valid``
       (53.3 ps against 60 ps at the fast corner) that the final flat run failed
     - high
     - The decompressor takes a reset copy of its own, placed at its pin, in place of the fill route's copy
       and its tree (an RTL change with the flat report as its reason). The top's ECO holds every partition
       input to its budget as the flat run counts it: from the partition's own SDC, and from its clock pin's
       arrival plus the register mean that the view's run saves for each corner
     - run flat_4 found them; flat_e7 on trial top_eco_e7 (``cin_valid`` passes after 38 swaps; ``rst_n``
       481.0 ps by swaps alone)
   * - The ECO's hold step guards setup with a slack read in the wrong unit (ps times 10^12), so it keeps a
       swap whenever setup stays positive instead of at its 5 ps margin
     - low
     - Open. The partitions' databases were built with it and pass sign-off with their setup margins; the
       steps added for the top read ps, and the script says so
     - found reading the clock step's log in trial top_eco_e7
   * - The top's detailed route left one M6 short between ``u_bank1`` and a signal net at (104.92, 91.66)
       um, 1.08 um inside the bank's west edge at its VSS supply pin's end (top_f6_1); the route on eight
       threads followed it pass by pass. The partitions' views block each occupied layer over the box of
       its shapes only, which on the bank starts 1.08 um inside its west edge and ends 1.08 um inside its
       east edge on M1 to M6, so the top's router could place wires in those strips against the pins' ends
     - medium
     - Each occupied layer of a partition's view is blocked over the partition's whole outline. The top's
       ECO begins with a routing repair that routes again the nets that the router's last report names,
       and a second round with the nets beside any marker left; it fails on any violation left
     - found reading the short's place against the bank's view; the top of release run release_2, the first
       on the new views, routed with no violation and the repair had nothing to do
   * - The top's ECO measured a partition's input at the partition's pin, and the final flat timing at its
       first cells inside, past the partition's own wire (18.0 ps at SS on the decompressor's ``job_valid``):
       release_2's top passed ``job_valid`` that the flat run found 0.2 ps late. The ECO could also put only
       LVT cells on an early path to RVT, so an SLVT cell on ``fill_free[2]``'s path stayed, and where every
       cell was RVT (``cin_data[119]``) it had nothing left
     - medium
     - Each partition's wire from its input pins to its first cells is timed on its routed database at both
       corners (``flow/lib/port_stubs.tcl``) and added by the ECO. An early input's path takes RVT twins
       from SLVT too, and where none is left its launch register's clock buffers take slower twins, each kept
       only while setup from and hold into the registers below keep their margins, no input arrives after its
       budget, and no partition output is pushed past 15 ps of its budgets, which the ECO now counts as the
       flat run does
     - flat_release_2 found them; trial top_eco2 (a slower clock root at the fill channel put
       ``fill_data[107]`` 1.0 ps past its hold budget at SS, which the ECO did not then count), top_eco3 and
       top_eco4; the final top of release_2 (top_release_2_eco) passes the flat run
   * - A partition's timing view gives its input pins no slew limit, and the top's constraints set none, so
       no repair saw the fill bus's wires: the fill route's data registers, left by the placer in the
       south-west column and the band, drove banks 2 and 3 at up to 2.5 ns of slew, 135.7 ps late at SS at
       global route
     - high
     - The top's constraints hold every pin to 320 ps, and every register between partitions whose pins lie
       on the fill channel's edges is moved into the channel at the median of its pins after global
       placement (``flow/l15i_top/fill_place.tcl``)
     - run top_3d05bdf found it; trials top_3a7c0ac_mt (the limit alone: global route not converged after
       29 extra iterations) and top_fpn (the placement alone: 196 drivers over the slew target); top_fp
       and the top of ``make top-final`` built from it

Review of the fill slots and the crossing
-----------------------------------------

The change that gives hits the bank ahead of fills, and the change to the clock-domain crossing, were worked
through the same way, cycle by cycle and in simulations of the units concerned.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Case found
     - Severity
     - Fix
     - Shown by
   * - A fill took its bank for four slots in a row ahead of waiting requests, so a hit accepted as the
       line's first beat reached the fill buffer was answered at edge 9, and with three ports in the bank at
       edge 11
     - high
     - Fill slots take only bank cycles in which no young head (a request at most three cycles old) asks for
       the bank; the credit goes back after the last slot, the entry holds from its line's start, and the
       crossbar keeps requests for the line out of the bank until that slot sets the tag
     - ``directed`` (a sweep of hits over every edge around 164 fills, one port and three ports; a port
       streaming behind a conflict beside a fill) and the fill window of ``workload``; both fail on the
       earlier RTL
   * - With every head ahead of the fill, ports that retried or replayed the line being filled kept its bank
       busy, and the fill never came (the workload test locked up)
     - high
     - Replays are at least six cycles old and wait for the slots; a line pending 16 cycles after its start
       (at an idle bank, or as it leaves the queue behind the line ahead) closes the ready of each port whose
       last accepted request went to its bank until its last slot
     - ``workload``, every run of the top bench; the bank pipeline model's liveness (every fill line is
       written)
   * - With only fresh heads (loaded from the pins at acceptance) ahead of the fill, a port streaming into a
       bank behind one conflict loads every later head from its queue, and a fill then held its hits to 10
       and 12 cycles
     - high
     - The young rule above, by age since acceptance rather than by the path into the head
     - ``directed`` (stream beside a fill: at most 7 cycles, 12 on the fresh-head RTL)
   * - The status holding register was loaded again while ``rst_n`` cleared the request, so the ``hclk`` side
       could copy a changing word
     - medium
     - The register loads only out of ``rst_n`` and, after a reset, only once the ``hclk`` side has
       acknowledged the word under way or seen the reset
     - ``make cdc-check`` (600 resets of each kind at stepped phases, every copy checked);
       ``make cdc-check-fault`` on the earlier status side
   * - Taking ``hresetn``, which asserts asynchronously, straight into the command side's load terms let
       ``req`` rise while part of the holding register kept its old word, and the request then delivered it
     - medium
     - ``raise`` takes a registered copy of ``hresetn``, and ``req`` does not look at ``hresetn``; a raised
       request waits for its acknowledge
     - found in a unit simulation with a delayed reset on ``req``; zero-delay simulation cannot show it
   * - A forced status acknowledge in ``hresetn`` counted as a delivered status word, so DICT_BUSY could
       clear ahead of STATUS
     - low
     - In ``hresetn`` the acknowledge follows only the ``clk``-domain reset
     - ``make cdc-check`` (status words checked after every reset)
   * - A line pending 16 cycles closed every port's ready, so ports whose banks no fill used were refused
       (260 of 1800 cycles at two such ports)
     - medium
     - The hold is kept per bank, and it closes only the ports whose last accepted request went to that bank
     - ``directed`` (own-bank streams beside the fills of each bank in turn; fails on the earlier RTL)
   * - The entry held only from the last slot, three cycles later than at release 1.0, and so did the
       bank's credit, so the lane window read 10.145 cycles a line
     - medium
     - The entry holds and wakes its ports from its line's start again, with the crossbar holding back
       requests for the line (9.657). The credit still comes back after the last slot; a second fill buffer in
       each bank would let it go back at once
     - the lane window of ``workload``; the bank pipeline model (rule 7); the lane rate stays open in
       signoff/pending

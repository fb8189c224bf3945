L15I design plan
================

L15I is the instruction L1.5 of one GPU shader cluster, built in ASAP7 for 900 MHz at the slow corner (SS,
0.63 V, 100 C). Four shader cores fetch 32 bytes at a time from four banks of expanded instructions. A miss looks
the line up in a block index, reads the compressed line from the GPU L2 over AXI4, expands it in the
decompressor and fills the bank. An AHB-Lite slave on the fabric clock loads the dictionary, invalidates the
cache and reports status. What is seen at the pins and registers is specified in the L15I interface
specification. This page explains how the block is built and why its sizes and margins are what they are.

Levels
------

The block has three levels. Each bank and the decompressor are hardened once and placed as macros in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - bank partition
     - ``l15i_bank``
     - ``u_bank0`` to ``u_bank3``
     - 2 x fakeram_256x128 (``u_data_lo``, ``u_data_hi``)
   * - decompressor partition
     - ``l15i_decomp``
     - ``u_decomp``
     - 2 x fakeram_256x64 per lane (``u_dict_a``, ``u_dict_b``), two lanes
   * - top
     - ``l15i_top``
     -
     - 1 x fakeram_256x64 (``u_bindex/u_sram``)

That is 13 SRAMs. The number of decode lanes is the parameter ``LANES`` of ``l15i_decomp`` (1 to 3). It is set
to 2 inside the module, since a hardened block takes no override from its parent. Every SRAM, clock gate and
synchronizer sits behind a wrapper (``l15i_sram_256x128``, ``l15i_sram_256x64``, ``l15i_clock_gate``,
``l15i_sync``, ``l15i_reset_sync``), and the RTL names kit cells only inside them.

Units
-----

Top. Each core has a port (``l15i_port``) with an eight-entry in-order queue, a registered head and a
registered ready. The request crossbar (``l15i_req_xbar``) holds one round-robin arbiter per bank over the four
port heads, grants the bank's fill slots in cycles that no young head wants, and drives the bank's ``req_*``
inputs. The return crossbar
(``l15i_rsp_xbar``) gives each port the answer of the bank that it was granted three cycles earlier. The miss unit
(``l15i_miss``) holds eight line entries, merges misses to one line and wakes the ports. The block index
(``l15i_bindex``) is one 256x64 SRAM with 256 valid flops. The AXI4 read master (``l15i_axi_rd``) issues index,
line and dictionary reads and steers the read beats. The fill route (``l15i_fill_route``) registers the fill bus
once on its way to the banks. The AHB-Lite slave and register file (``l15i_ahb``) run on ``hclk``. The crossing
(``l15i_cdc``) carries commands and configuration to the ``clk`` domain and status back, and ``l15i_ctrl``
carries out each transfer on the ``clk`` side.

Bank. It contains an input register, the tag array (16 sets of 4 ways, 19-bit tags with valid and parity, in
flops), the 4-way compare, a tree pseudo-LRU, the two data SRAMs, two one-line fill buffers with their writer, the
response register and the miss report register.

Decompressor. It contains job intake and, per lane, an eight-slot beat buffer, the token aligner, the two
dictionary copies, the expand stage and two line buffers that the lane fills in turn. A fill arbiter drives the
single 256-bit fill bus, and the dictionary loader writes all copies. Every output of the partition comes
straight from a register.

.. list-table:: Decompressor ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - shader clock
   * - ``rst_n``
     - in
     - 1
     - reset, registered once more at the pin, so the partition clears one edge after the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, opens the clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (0 in the RTL, stitched by the flow)
   * - ``job_valid``
     - in
     - 1
     - a line job, for one cycle
   * - ``job_entry``
     - in
     - 3
     - the job's miss entry, which is also the ID of its line read
   * - ``job_offset``
     - in
     - 2
     - the line's first 8-byte word in its first beat
   * - ``job_size``
     - in
     - 5
     - the line's compressed size in 8-byte words (1 to 17)
   * - ``job_beats``
     - in
     - 3
     - beats of its read
   * - ``job_line``
     - in
     - 25
     - fetch address [31:7], whose bits [1:0] are the bank
   * - ``job_room``
     - out
     - 3
     - the beats that the next job may have. A job on ``job_valid`` is counted only one cycle
       later, so jobs must be at least two cycles apart
   * - ``job_idle``
     - out
     - 1
     - 1 when no job, beat, expansion, finished line or dictionary word is inside
   * - ``job_done_valid``
     - out
     - 1
     - one report for each job, at most one a cycle, lowest lane first
   * - ``job_done_entry``
     - out
     - 3
     - the job's entry
   * - ``job_done_error``
     - out
     - 1
     - the line is an error line and does not go on the fill bus
   * - ``cin_valid``
     - in
     - 1
     - a compressed beat. Beats follow their job and come in order for one entry, and beats
       of different entries may interleave
   * - ``cin_entry``
     - in
     - 3
     - the beat's entry
   * - ``cin_data``
     - in
     - 256
     - the beat
   * - ``cin_error``
     - in
     - 1
     - the beat returned SLVERR or DECERR
   * - ``dict_start``
     - in
     - 1
     - starts a load, only while ``job_idle`` is 1. Then 64 beats follow, with word 4j + i
       at bits [64i+63:64i] of beat j
   * - ``dict_beat_valid``
     - in
     - 1
     - a dictionary beat
   * - ``dict_beat_data``
     - in
     - 256
     - the beat
   * - ``dict_beat_error``
     - in
     - 1
     - the beat returned SLVERR or DECERR
   * - ``dict_beat_free``
     - out
     - 1
     - one-cycle pulse that returns room for one beat. There is room for two at
       ``dict_start``
   * - ``dict_done``
     - out
     - 1
     - one-cycle pulse once word 255 is written
   * - ``dict_loaded``
     - out
     - 1
     - 0 from ``dict_start`` until a clean ``dict_done``, and after reset
   * - ``dict_failed``
     - out
     - 1
     - set by a dictionary beat with an error, cleared by a clean ``dict_done``
   * - ``fill_valid``
     - out
     - 1
     - a fill beat. The four beats of a line go on consecutive cycles
   * - ``fill_bank``
     - out
     - 2
     - the line's bank (``fill_line`` [1:0])
   * - ``fill_beat``
     - out
     - 2
     - the chunk k, 0 to 3
   * - ``fill_line``
     - out
     - 25
     - fetch address [31:7] of the line
   * - ``fill_entry``
     - out
     - 3
     - the line's miss entry
   * - ``fill_data``
     - out
     - 256
     - instructions 4k to 4k + 3 of the line, laid out as in a core's response
   * - ``fill_free``
     - in
     - 4
     - ``fill_free[b]`` is a one-cycle pulse that returns bank b's credit. Each bank has
       one credit after reset

Hit pipeline
------------

A hit that meets no bank conflict takes five cycles, against a limit of eight.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - 0
     - port queue head
     - the core's request arrives (input budget 500 ps)
   * - 1
     - bank input register
     - arbitration, request crossbar, up to 340 um of wire
   * - 2
     - SRAM address
     - tag lookup, 4-way compare, way select
   * - 3
     - bank response register
     - SRAM read (218 ps after the edge), at the bank's north edge
   * - 4
     - port output register
     - return crossbar, up to 340 um of wire
   * - 5
     - (core)
     - the core samples the response (output budget 500 ps)

The cycle is 1,111 ps. Less 30 ps of setup uncertainty and 5% of on-chip variation, a register-to-register
path has about 1,025 ps. The request crossbar owns all bank cycles. A fill slot reaches the bank as a
fill-write command on ``req_*``, so the bank does not arbitrate, and each arbiter agrees with what its bank does.

A request accepted at edge a is answered by edge a + 8 if its bank grants it by the cycle before edge a + 4.
The ports count the cycles since acceptance for each queued request and for the head, and a head whose
request is at most three cycles old is young. The fill slots take only cycles in which no young head asks for
the bank, one slot a cycle, and the bank's other requests (older heads and replays, which are at least six
cycles old) wait for them. A young head thus waits only for the other heads in the round robin, at most three
grants, and a hit that reaches its head at acceptance is answered by edge a + 8. Without the split, retrying
ports would keep the bank busy with replays of the very line that the fill brings. A line still pending 16
cycles after it started (it reached an idle bank, or left the queue after the last write of the line ahead)
closes, until its last slot, the ready of each port whose last accepted request went to its bank, so that no
new young heads arrive, and the longest a fill waits is then bounded by the heads already in the ports.

Because a granted request answers after a fixed number of cycles, each port knows which bank to listen to in
each cycle. On a miss the port drops the answers of its younger requests already under way, goes back to the missed
request and waits for a wake. The wake carries the line address, and a port acts only on the wake of its oldest
missed line (or on a retry), so that a younger line's error is not charged to an older request.

Miss and fill
-------------

A bank reports a miss on its south edge with the line and the port. The miss unit merges reports to one line,
so each line is read and filled once, and wakes each waiting port as soon as the line has reached its bank.
The crossbar keeps every request for a line that its bank is being filled with out of the bank until the last
write, so the woken replays find the new tag. An entry holds for four cycles from its line's start so that a
report already in the pipeline still merges. When no entry is free, an entry in that window is reused before a
port is told to retry.

Each entry looks its block up in the block index. On an index miss it reads the entry from the index table in
L2 (one beat), installs it and uses it at once. The line's start and size come from the entry. A size of 0 or
above 17 makes the line an error line without any read. Before a line read is issued, the decompressor must
have room for all its beats (``job_room``). The job goes to the decompressor first and the read follows, split
into two bursts at a 4 KB boundary. Every read thus has a sink for all its beats, RREADY never waits, and
interleaved or reordered IDs cannot block the read channel.

A lane starts on a line once all its beats are in, expands two tokens a cycle and finishes in eight cycles. It
holds up to four jobs and takes their beats while it works, and starts on the next one in the next cycle. So
eight short reads can be outstanding across the two lanes, one for each miss entry. By architecture, the token
pointer update is a one-cycle loop. The first tag selects its length, the second token is picked from four fixed
offsets, and the offset register moves by the sum. The decoded tokens address the two dictionary copies (one for
each token of a cycle), and a repeat in the second token forwards the first token's result. A lane expands into
its two line buffers in turn, so it goes on with the next line while a finished one waits for the bus. The fill
arbiter grants the oldest finished line whose bank holds its credit, four beats in four cycles. Lines of one
bank leave in the order they were finished, and a line that waits for its bank lets a line of another bank go
first. A bank has two fill buffers, which take its lines in turn. The beats are written straight from the pins
into one, and the four write slots read them from it. When the first beat reaches an idle bank, the crossbar marks the bank's
fill pending and grants its four write slots in order, in cycles without a young head, each no earlier than
one cycle after its beat is in the fill buffer. A line that reaches a pending bank waits queued in the second
buffer and becomes pending after the last slot of the line ahead, in a cycle in which no other line starts.
A head for the pending line would miss between the writes, so the crossbar holds such a head back,
without counting it as young. The compare of each head with its bank's line is registered in the port, with the
head, against the line that the bank holds from that edge on, so it adds no gates to the grant that drives the
bank's request mux (``make head-match`` proves the two equal). The bank clears the victim's
valid bit with the first write and sets the new tag with the last one, so any other request between the writes
misses on both the old and the new line. The bank's credit goes back as a line starts, when it reaches an idle
bank or leaves the queue, since the other buffer is then free. It must not come back earlier, at the last slot
of the line ahead, because the queued line's start can be held back by other banks' starts, and a third line
would then find no buffer (the bank pipeline model's counterexample). A bank can so take a line every five
cycles, while the bus needs four for a line.

Two lanes make one line every four cycles, which matches the 256-bit fill bus (four beats a line). A third lane
would therefore be held back by the bus. The lane rate is measured with the L2 answering at once, at the
pins and at the decompressor's ports. At the decompressor's ports, where a bank's one credit comes back five
cycles after its grant, the lines' banks come in turn, and two lanes then make exactly one line every 4.000
cycles. With the banks at random they make one every 4.05 to 4.07 cycles (8.10 to 8.14 a lane), because the
four line buffers at times hold only lines of a bank whose credit is still out. A single lane (``LANES`` = 1)
makes one line every 8.0 cycles in any bank order.

An entry's fixed turnaround, from allocation to the cycle in which it could be allocated again, is L + 21.8
cycles for an L2 latency of L: two cycles to the block index and the setup register, one to the job and the
read, one to the AR handshake, 0.8 for the beats after the first, three register stages to the lane, eight
cycles of expansion, one to the fill grant, two until the first beat leaves the fill route, two more until
the entry holds, and one from HOLD to the wake. The eight entries bound the rate at 8 / (L + 21.8) lines a
cycle. Lines also wait for the fill bus and for their bank's credit, and for lines whose blocks are in the block
index the measured rate is 0.137 to 0.143, 0.092 to 0.096 and 0.054 to 0.055 lines a cycle for L = 30, 60 and
120 over seven tables (run lane_rates_2), that is between 8 / (L + 29) and 8 / (L + 23). A line whose entry
must be read from the index table waits for that read as well: at L = 60 the rate is 0.072 to 0.076 with one
index read for each block of four lines and 0.053 to 0.054 with one for each line.

With L = 1 the entries allow a line every 2.9 cycles, more than the lanes' one every four, so at short
latencies the lanes and the bus set the rate. At the decompressor's ports two line buffers a lane and the
oldest-first arbiter reach the lanes' peak of 8.000 cycles a line with the banks in turn (run decomp_lane_2).
At the pins the lane window of the top bench reads 8.799 cycles a line a lane, the figure of release 1.0, and
8.87 to 9.02 over seven other tables (runs ci_1e94b86 and lane_tables_1adfaeb). There the lines come in the
order in which the ports miss, and the lanes also wait for the ports, since a waiting port issues nothing and
only the requests already in its grant stages report their misses. With one fill buffer a bank, whose credit
could come back only after its last slot, the window read 9.657, because two lines in a row for one bank then
stalled the bus. The lane rate at the pins stays above the requirement's 8.0 and open in signoff/pending.

Miss protocol rules
-------------------

These rules were settled while the message and bank pipeline models were checked (see Protocol models), and
the RTL follows them.

1. Wake and retry outputs of the miss unit are registered. A wake or retry caused by a report reaches the port
   no earlier than the edge after the port has recorded its miss.
2. A port replays on a retry, or on a clean wake that carries its oldest missed line. Other clean wakes are
   ignored. A retry replays from the oldest missed request, whichever of the port's reports was refused. A
   retry that arrives while the port is not waiting is ignored, and the refused request reports again when it
   is issued in its turn.
3. An entry ends in error at its setup (a size error or a failed index entry read), or with the decompressor's
   done report for its line, which for a failed beat can come several hundred cycles after the beat. Its error
   wake then goes to all ports. With the wake leaving the miss unit's register at edge W, each port registers
   it at W + 1 and at W + 2 marks each request that it holds for that line, so every request accepted up to
   W + 1 is marked. A request accepted at W + 2 is newer than the error and is not marked. It reaches a bank at
   W + 3 at the earliest and its miss report reaches the miss unit at W + 5, as the error entry frees (rule 4),
   so it takes a new entry and the line is read again. A marked request is answered with the error in its turn:
   in the slot of its bank answer if it is in flight, at once if it missed, and without being issued if it
   reaches the head. An older request thus always gets the data of its line.
4. A report merges with an entry of its line in any busy state. An error entry stays five cycles after its wake
   (it frees at W + 5) and absorbs late reports of its line. The last of them comes from a request granted at
   W + 2, the last request a port can issue before its marks are set, and reaches the miss unit at W + 4. Every
   absorbed report therefore belongs to a marked request, which its port answers from the mark. An entry in
   its hold window that has woken all its waiters is reused before a port is told to retry, even while its line
   is still being written (rule 7).
5. Misses of requests that the port later drops still merge or allocate entries. They act as prefetches.
6. The way that already holds a line (valid with a matching tag, whatever its parity) is checked first in the
   victim choice. A late refill thus rewrites the line in place and cannot put it in two ways.
7. The bank's fill slots follow the line's beats, slot k no earlier than the cycle after beat k is in the fill
   buffer, and may be spread out by young heads. A line that reaches a bank whose last line is still in its
   slots is queued in the second buffer. The bank returns its credit as a line starts, and the decompressor's
   fixed path from credit to bus puts the next line's first beat at the bank four cycles later at the
   earliest. A line starts in the
   cycle after its first beat is in the fill route register or, when queued, in a cycle after the line ahead's
   last slot, and from then until its last slot's grant the crossbar grants no head for the line and does not
   count such a head as young. The crossbar registers each line's start with the line's entry (one line a
   cycle, since a queued line starts only in a cycle without a new one), and the miss unit takes the entry
   into HOLD, and wakes its waiters, at the third edge after the start. A request that read the tags before
   the start reports its miss by the first HOLD cycle, where it merges or is retried. The woken replays, and
   any later request for the line, reach the bank only after the last slot has set the tag. The banks'
   ``fill_done`` outputs are not read.

The bank pipeline model reaches the report of rule 7 that meets the entry in its first hold cycle (its cover
"a miss report meets an installed entry"), so merging does need the hold window, and a copy of the model that
takes the entry into HOLD one edge earlier reads the line twice (run model_43e3727). The window costs little,
since a held entry is reused at once when the table is full.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.111 ns
     - everything but the AHB slave
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - AHB slave, registers and the ``hclk`` half of the crossing
   * - scan shift
     - 10 ns on ``clk`` and ``hclk``
     - shift mode

The modes are ``func`` and ``shift``. Uncertainty is 30 ps for setup and 10 ps for hold, on-chip variation is 5%
early and late, and the SRAMs, which have only a typical view, take 10%.

Each reset enters through ``l15i_reset_sync``. Its two flops (DFFASRHQNx1, not scanned, bypassed in test mode)
assert at once and release after two edges. For ``rst_n`` a third stage follows in ten copies, one for each group
of loads (each port with its bank and its core's pins, the crossbars, the read address side with the miss unit
and block index, the read data side, the fill route, the decompressor, and control with the crossing). Each copy
is set by ``rst_n`` like stage 2 and also asserts at once, and all copies release on the third edge. A single
stage 2 that drove every register and port gate from one place left the far ports 232 ps short after the clock
tree (run top_cts_2), and the decompressor, while it shared the fill route's copy, took its ``rst_n`` through
that copy's tree 535.2 ps after its registers' mean against a budget of 420 ps (run flat_4). The copies gate
``coreN_req_ready``, ``coreN_rsp_valid``, ``axi_arvalid`` and ``axi_rready`` directly, so that no port takes or
drives a transfer once ``rst_n`` is asserted. All other flops reset synchronously, because no ASAP7 scan flop has
an asynchronous reset, and ``l15i_clock_gate`` opens its gate during reset so that gated flops see their reset.
The AHB slave captures its address phase whatever the reset and holds HREADYOUT low only in the data phase of a
transfer that it captured before its reset released. HREADYOUT is high in reset.

The configuration (CONTROL, INDEX_BASE, DICT_BASE) lives on ``hclk``. A transfer to the ``clk`` domain is a
four-phase handshake. The ``hclk`` side loads a holding register, which no reset clears, only when it raises a
new request with the acknowledge low, and the ``clk`` side copies it when it first sees the request. The ``clk``
side raises the acknowledge at once and holds it until the work is done and the request has fallen, so that
the ``hclk`` side cannot mistake an old acknowledge for a new one. A transfer first drains the block (ports
closed, every accepted request answered, no miss or fill in flight), then applies the values. Requests
accepted under the old INDEX_BASE are thus always served with it, even when ``hresetn`` alone reset the registers.
After a reset of either domain the ``hclk`` side sends the configuration again, and the ports open only when that
transfer has closed with ENABLE set. The dictionary-loaded flag lives in the ``clk`` domain and is cleared by
``rst_n`` and at the start of each load. A load cut short by ``rst_n`` therefore cannot leave a half-written
dictionary in use.

Minimum reset lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``hclk`` cycles for ``hresetn``. The ``hclk``
side learns of a ``clk``-domain reset through a two-flop synchronizer, which needs the reset to cover three
``hclk`` edges (7.5 ns, 7 ``clk`` cycles) to be seen for certain, and 16 cycles leave twice that. Within the
``clk`` domain the synchronizer releases three edges after ``rst_n`` and one more edge clears all pipeline
registers of the top and the banks. The decompressor registers its reset once more and is therefore cleared one
edge later, because its reset net reaches 9,700 flops and the clock gate enables from a 0.70 ns input budget. The
``hclk`` domain needs two edges for its synchronizer and one to clear its registers, so 4 cycles.

Clock trees. Each level builds its ``clk`` tree of BUFx12f, estimated and routed on M5, with the SRAMs taken
off the tree before it is built. Each SRAM then gets a dedicated buffer beside its clock pin, hung on the tree
net that clocks it 50 ps ahead of the registers' mean arrival, which shortens the SRAMs' 50 ps hold on each
input. A clock gate that drives more than 24 registers is split by location into copies of at most 24 before
the tree is built. Left whole, a ring slot's or an aligner window's gate drove 256 to 512 registers through a
separate tree. The tree builder clocked the gate about 250 ps ahead of its registers, and each enable lost
that much of its cycle (the aligner's window gate missed by 147 ps). At the top a partition's clock pin is
hung the same way, ahead of the top's registers by the partition's mean register arrival, so that the
registers of both levels line up.

The top's tree is a placed trunk from the ``clk`` pin on the west edge to a tap in each region and a buffer at
each macro's clock pin, with leaf trees below the taps. It is lined up three times: after the tree on placement
estimates, at the start of global route on a trial route, and on the routed database, where the buffers of each
tap (its pad chain, trunk buffer and leaf root) take RVT or SLVT twins until its registers stand within 3 ps of
the top's mean or it has no buffer left to swap. Estimates moved too much between the stages for the first two to
hold alone. The routed top of run top_final_4 was 75.4 ps apart before that last step and 40.7 ps after it, with
every partition's register mean within 1.0 ps of the top's (targets 50 and 20 ps).

Full scan covers both domains. The top has ``scan_in[11:0]`` and ``scan_out[11:0]`` and each partition
``[3:0]``. A chain holds at most 3,000 flops of one clock and does not end on the first stage of a
synchronizer. Each partition stitches its four chains, and the top takes each of them whole into one of its
chains. Chain 9 holds the ``hclk`` flops alone, and the other eleven share the ``clk`` flops of all levels.
With two fill buffers a bank the ``clk`` flops of all levels come to about 31,600 (3,811 in each bank and
11,797 in the decompressor). Each decompressor chain of 2,950 flops fills a top chain nearly alone, so ten
``clk`` chains would leave six for about 19,800 flops, over 3,000 each, and the top has eleven. Whole partition
chains set the spread: the longest chain of a clock may stand at most 2 flops over the larger of the even
share and the longest partition chain (2,950). Clock gates take ``test_mode | scan_en`` on their test enable.

Floorplan
---------

The die is a rectangle about twice as wide as tall. North to south:

1. The top north region: port queues, arbiters and both crossbars, with core N's pins and port above bank N.
   Its height is set by the return crossbar (see below).
2. The bank row: four banks with plain channels of 10 um between them. Banks 0 and 1 are R0 and banks 2 and 3 are
   mirrored east-west, so every bank's pin clusters lean towards the centre line. In a bank, ``u_data_lo`` is
   mirrored at the west edge and ``u_data_hi`` is R0 at the east edge, so both pin edges face the logic column
   between them.
3. The fill channel, at most 12 um.
4. The south band: miss unit, block index SRAM and AR logic in the south-west column, the decompressor 11 um
   from the core's east edge with the R channel registers below it, and the AHB slave, registers and crossing
   at the band's east end. The fill bus leaves the decompressor's north edge beside its middle SRAM pair for
   the fill route's data registers in the fill channel, which drive it along the channel to the four banks.

Outline. The die is 223.56 um (828 rows) tall, from the heights below, and the bank row fixes its width at
433.836 um: four banks of 100.278 um, three 10 um channels and the core 1.296 um in from each side. That is an
aspect of 1.94 and 96,988 um2, just inside the 97,000 um2 of the outline at RTL freeze, which is what sets the
bank's width. The 2:1 of the requirement would need 216.9 um of height, which the SRAM heights (84 um in the
banks, 42 um in the decompressor) leave out of reach. Heights, south to north:

.. list-table::
   :header-rows: 1

   * - Region
     - Height
     - From
   * - core margin
     - 1.08 um
     - four rows
   * - R channel band
     - 11.34 um (42 rows)
     - what the decompressor leaves
   * - decompressor
     - 60.75 um
     - its area at 58% (see below)
   * - fill channel
     - 11.88 um
     - at most 12 um
   * - bank row
     - 92.34 um
     - the bank outline
   * - north region
     - 45.09 um
     - the return crossbar
   * - core margin
     - 1.08 um
     - four rows

The north region, the bank row, the fill channel and the margins take 151.47 um, which leaves 72.09 um for the
decompressor and the band under it. The decompressor with two line buffers a lane placed at 9,962 um2 with its
SRAMs (run decomp_v1d_1), and its tree, hold buffers and repair add about 900 um2, so at 58% it needs a core of
about 18,800 um2. At 60.75 um tall (a core of 58.59 um) it is 323.298 um wide, which leaves 78.1 um of the core's
width beside it in the first outline, 402.732 um wide. Centred, that gave each south column 38.4 um. The block index SRAM with its halos takes 20.7 x
46.0 um of the west column, and the miss unit, the block index logic and the read address side (1,134 um2 of
cells after the tree in run top_r4) would have filled about half of the rest. Area was not the whole story. With
a 302.562 um decompressor centred, the placer spread the miss unit out of the column into the band and the bank
channels, because it reads the banks' reports, wakes the ports and feeds the read address channel and the
decompressor. Its merge compare (the report's line against every entry's line) then missed setup by about 300 ps
after the tree (runs top_t2c_1 and top_t2h_1), where it had met with 189 ps to spare in the earlier 79.8 um
column. Hence the decompressor now sits 11 um from the core's east edge, the widest gap that still counts as a
channel, and the south-west column was 63.9 um wide, and is 96.9 um in the present outline. The miss unit
then stays there. Its registers lie within x 18
to 66 um, with its report registers along the column's top by the fill channel, and the merge compare meets with
111 ps to spare at placement (run top_m1_2). The AHB slave and the crossing moved to the band's east end. The
band keeps the R channel registers, 290 flops, under the read data pins.

No signal crosses a partition. The partitions fill M1 to M6, and the global router then takes M7 over them
as blocked too, since M8 lies above the top's routing range. The fill channel above the decompressor thus
holds no cells but the fill route's data registers (a soft placement blockage), and a net between the south
channel and the bank row runs round the decompressor through the south-west or south-east region. Each data
register takes one of the decompressor's north pins and drives the same bit of all four banks' south pins, so
after global placement it is moved into the channel at the median x of its five pins, with its reset gate and
output inverter (flow/l15i_top/fill_place.tcl), at most 214 um (Manhattan) from the farthest bank pin that it
drives (run top_fp); left to the placer, the registers lay in the south-west column and the band, up to 447 um
from a pin (run top_3d05bdf). A partition's timing view carries no slew
limit on its inputs, so the top's constraints hold every pin to the standard cells' 320 ps, and repair buffers
each bit to the banks' pins. In the first routed top the miss unit lay
half in each channel and global route overflowed in 54,000 gcells. The clock nets that must cross a
partition (the root from ``clk`` under the decompressor to the root buffer north of it) drop the tree's
double-spacing rule before global route.

Compressed data enters on the south edge and instructions leave on the north. Each bank takes fills on its south
edge and requests and read data on its north, and the decompressor follows the same pattern. Partitions route on
M1 to M6, with M5 and M6 straps and supply pins on M6. The top routes on M1 to M7 and puts its straps on M8 and
M9, fed at bump sites 50 um apart for each rail, with a VDD bump 12.5 um south and a VSS bump 12.5 um north of
the decompressor's centre, where the drop check feeds its current (run ir_study_2). The block index SRAM stands
on the south band at the column's west edge, so the strip under it is a 9.72 um channel.

Sizes and margins
-----------------

Cell area. A scan flop (SDFHx1) is 0.3645 um2 and any other cell is about 0.09 um2 on average. The partition
area is the flop area plus the other cells plus the SRAMs, divided by the 54% utilization target. We count every
flop as a scan flop from the start, because the flow swaps each DFFHQN (0.2916 um2) for an SDFHx1 after the
floorplan.

.. list-table:: First synthesis (ORFS, ASAP7 LVT, slow corner) and the outlines chosen from it
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Planned cells
     - Cell area with scan flops
     - SRAM area
     - Core at 54%
     - Outline
   * - bank (two fill buffers)
     - 11,191
     - 3,811
     - 18,000
     - 2,088 um2
     - 2,809 um2
     - 9,069 um2
     - 100.3 x 92.3 um
   * - decompressor (``LANES = 2``)
     - 34,743
     - 9,664
     - 21,000
     - 5,949 um2
     - 2,809 um2
     - 16,218 um2
     - 240.6 x 70.2 um
   * - top, own cells
     - 26,622
     - about 4,300
     - 13,000
     -
     - 1 x 702 um2
     -
     -

The first synthesis gives 97,000 cells in all (four banks, the decompressor and the top's own), against the
planned 106,000. The bank is half its planned count, because its tags and fill buffer map to flops with one
gate each, and the decompressor is two thirds over, because each lane holds its window in registers to keep
the pointer loop short. ``LANES`` stays at 2. One lane would give 21,300 cells in the decompressor and three
58,400, and either moves the total further from the plan than two (three would also be held back by the fill
bus). The planned sizes above are corrected to these counts. The bank keeps the plan's height of about 92 um.
With one fill buffer (8,920 cells, 2,765 flops) its width followed from the area, 92.5 um instead of 104 um.
The second fill buffer brings it to 11,191 cells and the total to about 106,000, and the outline at RTL freeze
then leaves it 100.3 um, so the bank is 55.3% full at synthesis instead of 54%. The decompressor keeps the south band's height
of 68 um of core, so it is 240.6 um wide instead of 170 um, which still leaves about 105 um on each side of it
in a 452 um die for the south-west and south-east units.

Bank pins. The north edge carries 29 request inputs and 258 response outputs (287 pins), the south edge 282
fill inputs, 27 miss outputs, ``fill_done`` and two control inputs (312 pins). On the vertical M5 tracks
(0.048 um pitch) at four tracks a pin, 312 pins take 60 um, which fits the bank width.

Return crossbar. Each bank's 256-bit answer runs across the full width of the north region, and each port taps
all four. Every vertical cut is then crossed by 1,024 answer bits and about 120 request bits, some 1,150 wires.
The horizontal layers M4 (0.048 um pitch) and M6 (0.064 um) give 937 + 703 = 1,640 tracks in 45 um, so the
north region is about 45 um tall at 70% track use.

Budgets. The partitions were first built and signed off with the port budgets of version 1 (``flow/budgets/v1.csv``
and the table below). They are revised once, from flat timing with extracted parasitics across both levels
(``make flat-timing`` writes the proposal), and both versions stand in ``flow/budgets`` and in each partition's
constraints, where ``L15I_BUDGETS`` selects one (version 2 by default).

Version 2 (``v2.csv``) comes from run flat_3 on the final netlists and extracted parasitics of all levels, in
both corners and both modes. It used the top of run top_final_4 after its ECOs, with registers within 40.7 ps of
each other and each partition's register mean within 1.0 ps of the top's, and the partitions of runs bank_final_2
and decomp_final_2. The budgets add 50 ps of setup margin and 10 ps of hold margin to what the run showed. flat_3
met setup and hold into, inside and out of every instance. Its 30 failures were all version 1 hold budgets at the
partitions' edges. Both partitions are built and signed off on version 2 (runs bank_final_3 and decomp_final_3).
The final flat run on it (run flat_4, on the top of top_final_5) meets setup and hold inside every instance and
fails 3 items, all at the decompressor's south inputs: ``rst_n`` arrives at 535.2 ps against 420 ps (it came
through the fill route's reset copy and its tree), and ``cin_valid`` holds 53.3 ps against 60 ps at FF. With the
decompressor's own reset copy and the top's ECO holding each partition input to its budget, the final flat run on
the later top passes all items (run flat_e8, on trial top_eco_e8 of run top_f6_1). There ``cin_valid`` holds 0.2
ps over its budget in shift mode at FF and ``cin_entry[0]`` arrives about 4 ps inside it. For release run
release_2 the flat run (flat_release_2) failed 3 items at the decompressor by 0.2 to 1.2 ps. ``job_valid``
arrived 0.2 ps late at SS, because the ECO counted it at the pin and the flat run at the first cells past 18.0 ps
of wire inside the partition. ``fill_free[2]`` and ``cin_data[119]`` held 1.2 ps short at FF on paths that the
ECO could slow no further. With the wire counted, RVT twins from SLVT, and the launch registers' clock buffers
where a path was all RVT, the final flat run passes all items (run flat_release_2_eco). The closest are a setup
budget 16.9 ps inside and a hold budget 5.0 ps inside. What moved from version 1:

.. list-table::
   :header-rows: 1

   * - Ports
     - Version 1 (earliest or hold, latest)
     - Flat run flat_3
     - Version 2
   * - bank ``req_*`` in
     - 0, 850 ps
     - no earlier than 46.0 ps, by 717.7 ps
     - 30, 770 ps
   * - bank ``fill_*``, ``ctl_*``, ``rst_n`` in
     - 0, 700 ps
     - 29.7 ps, 684.9 ps
     - 10, 740 ps
   * - bank ``rsp_*`` out
     - holds 0, leaves by 300 ps
     - holds -10.9 ps, may leave by 489.7 ps
     - 0, 430 ps
   * - bank ``miss_*``, ``fill_done`` out
     - 0, 300 ps
     - 36.6 ps, 723.6 ps
     - 50, 670 ps
   * - bank ``scan_out*``
     - 0, 300 ps
     - 55.4 ps, 865.8 ps
     - 70, 810 ps
   * - bank test inputs
     - 0, 700 ps
     - 5.9 ps, 615.0 ps
     - -10, 670 ps
   * - decompressor ``fill_free*`` in
     - 0, 700 ps
     - 106.3 ps, 517.9 ps
     - 90, 570 ps
   * - decompressor job, beat and dictionary inputs, ``rst_n``
     - 0, 700 ps
     - 70.1 ps, 362.2 ps
     - 60, 420 ps
   * - decompressor fill outputs
     - 0, 350 ps
     - 28.9 ps, 760.9 ps
     - 40, 710 ps
   * - decompressor job and dictionary outputs
     - 0, 300 ps
     - 23.9 ps, 407.3 ps
     - 40, 350 ps
   * - decompressor ``scan_out*``
     - 0, 300 ps
     - -56.0 ps, 519.2 ps
     - -40, 460 ps
   * - decompressor test inputs
     - 0, 700 ps
     - -12.5 ps, 585.6 ps
     - -30, 640 ps

Outputs may leave later than version 1 allowed, because the top's paths from the partitions' edges are short
next to its own. Several outputs must now hold past the edge (a bank's ``scan_out`` 70 ps, its miss
outputs 50 ps), because the top's capturing registers are clocked a little after the partitions' means and
their paths are short. Version 1 had assumed 0. Inputs that the top delivers early (the decompressor's south
inputs by 362 ps) give the partitions back time inside. Earlier flat runs (flat_1 on the first top, flat_2 on
top_final_3) also proposed versions, but from tops whose registers were 143 and 78 ps apart. flat_2 also
linked the ECOs' SLVT and RVT cells as black boxes because it read only the LVT views, and paths through them
went untimed. The flat check now reads all flavours and fails on any black box with pins.

Version 1 was derived as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - bank input ``req_*``
     - arrives 0.85 ns into the cycle
     - registered queue head, arbiter and mux about 0.3 ns, 340 um of buffered wire about 0.45 ns
   * - bank input ``fill_*``, ``ctl_*``
     - arrives 0.70 ns
     - from the fill route register in the fill channel or the south band, up to 250 um
   * - bank output ``rsp_*``, ``miss_*``, ``fill_done``
     - leaves by 0.30 ns
     - straight from registers at the bank edge
   * - decompressor ``fill_*`` out
     - leaves by 0.35 ns
     - from the fill arbiter's registers
   * - decompressor inputs
     - arrive 0.70 ns
     - from the top's registers in the south band
   * - top core ports
     - 500 ps in and out
     - the cores abut (requirement)
   * - top AXI4 ports
     - 600 ps
     - the L2 sits across the cluster (requirement)
   * - top AHB-Lite ports
     - 1.0 ns on ``hclk``
     - (requirement)

Because the SRAM inputs need about 50 ps of hold at every corner, each SRAM input pin has room for a hold buffer
in the logic column beside it.

Power. Static IR drop is limited to 3% of the supply per rail, shared as 1.0% in each partition and 2.0% at the
top, since the drops add. The SRAMs count 4 mW per 256x128 and 2.5 mW per 256x64. SLVT cells are at most 35% of
the cells at each level.

Scan. A bank has 2,765 flops in four chains (691 or 692 each) and the decompressor 11,797 in four (2,949 or
2,950 each). The top adds 4,561 ``clk`` flops and 164 on ``hclk``, for 27,582 in all. Its ten ``clk``
chains hold 2,603 to 2,950 flops each, partition chains included, and chain 9 holds the 164 ``hclk`` flops.

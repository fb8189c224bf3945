L15I interface specification
============================

L15I is the instruction L1.5 of one shader cluster. Four shader cores fetch 32 bytes (four 64-bit instructions)
at a time through valid/ready ports. The block holds 32 KB of expanded instructions in four banks. On a miss it
finds the compressed line through a block index, reads it from the GPU L2 over a 256-bit AXI4 read master,
expands it and installs it. Software controls the block through an AHB-Lite slave on the fabric clock.

This page states everything that can be seen at the pins and registers. A testbench that follows it needs no
other document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - shader clock, 1.111 ns (900 MHz), all ports but AHB-Lite
   * - ``rst_n``
     - active-low reset of the ``clk`` domain; also ARESETn of the AXI4 master
   * - ``hclk``
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``; AHB-Lite only
   * - ``hresetn``
     - active-low reset of the ``hclk`` domain (HRESETn)
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional operation
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - scan chains (chain 9 on ``hclk``, the others on ``clk``). In functional operation ``scan_in`` is
       ignored and ``scan_out`` has no defined value

Both resets may be asserted asynchronously. ``rst_n`` must be low for at least 16 ``clk`` cycles and ``hresetn``
for at least 4 ``hclk`` cycles. The ``rst_n`` length covers the three-edge reset synchronizer, the synchronous
reset of all pipeline registers and, with margin, the three ``hclk`` edges that the ``hclk`` side needs to see a
``clk``-domain reset. ``hresetn`` must be released synchronously to ``hclk``, as AMBA requires. The two resets
may overlap in any way.

Fetch ports
-----------

There are four ports, N = 0 to 3, each connected to one core.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``coreN_req_valid``
     - in
     - 1
     - fetch request
   * - ``coreN_req_ready``
     - out
     - 1
     - the port accepts a request at this edge
   * - ``coreN_req_addr``
     - in
     - 32
     - byte address (bits [4:0] are ignored)
   * - ``coreN_rsp_valid``
     - out
     - 1
     - response, high for one cycle
   * - ``coreN_rsp_data``
     - out
     - 256
     - instruction i (address + 8i) at bits [64i+63:64i]
   * - ``coreN_rsp_error``
     - out
     - 1
     - with ``rsp_valid``, the line could not be supplied (data is 0)

A request is accepted at a rising edge where ``req_valid`` and ``req_ready`` are both 1. ``req_ready`` does not
depend on ``req_valid``, and the core may change its request freely while ``req_ready`` is 0. Because the
response has no ready, the core must take each response. Each accepted request gets exactly one response, and a
port answers its requests in the order in which it accepted them. The ports are independent, and a miss at one
port does not delay the responses of another.

A hit without a bank conflict takes 5 cycles. A request accepted at edge 0 is answered with ``rsp_valid`` high
at edge 5. Requests of different ports that fall in different banks (address bits [8:7]) are served in the same
cycle, which lets the four ports together sustain four hits per cycle. Ports that address one bank in one
cycle are served in round-robin order, one per cycle, and the one that waits is answered one cycle later for
each request served ahead of it. A fill writes its line into the bank in four bank cycles that no request
accepted in the last three cycles wants, so it never delays a request that can still be answered in time. A
hit accepted at edge 0 whose port takes it to its bank at once (every older request of the port has already
gone to its bank, and the port does not wait for a miss) is therefore answered by edge 8 at the latest: 5
cycles, plus at most one for each of the three other ports, whatever the other ports and the fills do. A
request accepted behind an older one of its port that has not yet gone to its bank also waits for that one,
and a request behind a miss is answered after the miss. A request for a line that its bank is being filled
with waits until the fill's last write and is then answered as a hit. A miss is answered once the line has
been read, expanded and installed (typically the L2 latency plus about 30 cycles).

Misses are expanded by two lanes. Each lane expands one line in 8 cycles once the line's compressed beats have
arrived, and accepts the next line's beats while it works. The rate at which misses are installed depends on
the traffic. The figures here hold for an L2 that answers at once and misses always outstanding, over 128
blocks whose index entries are in the block index: one line of each block is fetched first, and then the other
three lines of each block one after another, block by block. With the three lines in bank order after the
first one and the fetches on the four ports in turn, the block installs one line every 4.15 to 4.26 cycles
(8.30 to 8.53 cycles a line a lane); with the first line in a random bank, the other three in random order
and each fetch on a random port, one every 4.27 to 4.38 cycles (8.55 to 8.77 a lane). Both ranges come from
eight tables of 3.9 to 4.0 units of 8 bytes a line on average, and lines of 11 units on average give 9.8 to
10.5 a lane. Lines of new blocks in random order, each of which waits for its own index entry read, give 9.3
to 10.0 a lane. Eight lines can be in flight, so for an L2 latency of L cycles the block installs between
8 / (L + 28) and 8 / (L + 22) lines a cycle for lines whose blocks are in the block index; a line whose entry
must be read from the index table also waits for that read. These figures come from ``make lane-rates`` and
``make lane-tables`` (run lane_tables_1adfaeb).

``req_ready`` is 0 while the port is closed. A port is closed from the moment ``rst_n`` is asserted until the
configuration has been delivered with ENABLE = 1 (see Control), while ENABLE is 0, and while an invalidate or a
change of configuration is in progress. A closed port still answers the requests it has already accepted.
``req_ready`` is also 0 while the port holds eight requests that are not yet answered. And when a fill has not
been written 16 cycles after it started (its line reached an idle bank, or left the queue after the last write
of the line ahead), ``req_ready`` is 0 at each port whose last accepted
request addressed that bank, from two cycles later until three cycles after the fill's last write, so that the
requests ahead of the fill drain. The other ports go on taking requests.

Memory image
------------

The cache line is 128 bytes (16 instructions). A block is four lines, one in each bank. A fetch address
splits as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - chunk (32 bytes within the line)
     - [6:5]
   * - line within the block, and bank
     - [8:7]
   * - set within the bank (16 sets of 4 ways)
     - [12:9]
   * - block index
     - [16:9]
   * - block tag
     - [31:17]

Each set of a bank holds four lines, in ways 0 to 3. A line is installed into the way that already holds it, if
one does, else into the lowest-numbered way that is invalid or whose tag has a parity error, else into the way
that a tree pseudo-LRU names. The tree has three bits for each set. One names the pair of ways (0 and 1, or 2
and 3) that holds the victim, and one in each pair names the victim within it. Each hit or install points the
pair bit, and the bit of the pair it used, away from the way it used. A hit counts when the bank looks the
request up, including the lookup of a younger request whose answer the port drops after an older miss and
requests again later. For example, after four installs into an empty set (ways 0, 1, 2 and 3 in turn) the victim
is way 0, and a hit on way 1 then makes it way 2. The tree needs no reset value, because the four installs that
fill a set after ``rst_n`` or INVALIDATE write all three bits.

The index table holds 256 entries of 64 bits at ``INDEX_BASE``. Entry b is at ``INDEX_BASE + 8b`` and describes
all blocks whose index is b. Bits [48:20] hold the compressed base in 8-byte units (byte address divided by 8),
and bits [5k+4:5k] hold the compressed size of line k in 8-byte units, for k = 0 to 3. Bits [63:49] are ignored.
Line k starts at byte address (base + size of lines 0 to k-1) times 8. A legal size is 1 to 17.

A compressed line is 16 tokens packed LSB first from its start address. Each token starts with a 2-bit tag
and expands to one instruction, in order.

.. list-table::
   :header-rows: 1

   * - Tag
     - Token
     - Bits
     - Instruction
   * - 00
     - repeat
     - 2
     - the previous instruction of the same line
   * - 01
     - dictionary word
     - 10 (index in [9:2])
     - dictionary word [index]
   * - 10
     - patched word
     - 26 (index in [9:2], immediate in [25:10])
     - dictionary word [index] with bits [15:0] replaced by the immediate
   * - 11
     - literal
     - 66 (instruction in [65:2])
     - the literal

Bits after the sixteenth token up to the stated size are ignored. The dictionary is 256 words of 64 bits (2 KB)
at ``DICT_BASE``, word i at ``DICT_BASE + 8i``.

A line is an error line when any of these holds:

* its size is 0 or more than 17 (no line read is made);
* its first token is a repeat;
* its 16 tokens take more than its size;
* any beat of its read, or of the index entry read that its own miss issued, returns SLVERR or DECERR;
* no dictionary has been loaded cleanly since the last ``rst_n`` or the last DICT_LOAD command started
  (STATUS.DICT_LOADED = 0) when the line is expanded.

An error line is not installed. A size error, or an error on the index entry read that the line's miss issued,
is found once the line's index entry has been looked up or read. The other errors are found when a lane of the
decompressor has expanded the line. For a failed beat that can be several hundred cycles after the beat,
because a lane takes its lines in order and starts each only once all its beats are in. Every request for the
line that a port accepted up to and including the edge at which the error reaches the ports is answered, in its
turn, with ``rsp_error`` = 1 and ``rsp_data`` = 0, and the port goes on with its next request. This also holds
for a younger request whose line fails while the port still waits for an older miss. The older request gets its
instructions and the younger one the error. A port that waits for the line gives the error answer three edges
after the error reaches the ports. A request for the line accepted at any later edge misses and reads the line
again.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
   * - ``axi_arid``
     - out
     - 4
   * - ``axi_araddr``
     - out
     - 32
   * - ``axi_arlen``
     - out
     - 8
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
   * - ``axi_rid``
     - in
     - 4
   * - ``axi_rdata``
     - in
     - 256
   * - ``axi_rresp``
     - in
     - 2
   * - ``axi_rlast``
     - in
     - 1

ARSIZE is always the bus width (32 bytes) and ARBURST is always INCR. Because these are the AXI4 defaults for
absent signals, the block has no such ports. All addresses are 32-byte aligned and no burst crosses a 4 KB
boundary. A line whose beats would cross one is read as two bursts with the same ID. IDs 0 to 7 are line reads
(one ID for each of the eight miss entries), ID 8 is an index entry read (one beat) and ID 9 a dictionary read
(one beat). Beats of different IDs may come back in any order and interleaved, and ``axi_rready`` is 1 whenever
the block is out of reset, because every read is issued only once a sink has room for all its beats.
``axi_arvalid`` and ``axi_rready`` are 0 from the moment ``rst_n`` is asserted.

Each line is read once while it is being filled, however many ports miss on it (eight lines can be in flight).
Because index entries are kept in a 256-entry direct-mapped block index, a fetch reads the index table only on a
block index miss. Misses on lines of one block that arrive while its entry is being read wait for that read, and
the entry is read once. When that read returns an error, nothing is installed and only the line whose miss
issued the read becomes an error line. The lines that waited read the entry again and get their data.

AHB-Lite slave and registers
----------------------------

The slave has ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp``, all on
``hclk``. All registers are 32-bit words. A transfer whose HSIZE is not a word, or whose HADDR[1:0] is not 0,
gets an ERROR response and has no effect. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C150100
   * - 0x04
     - CONTROL
     - RW
     - [0] ENABLE, [1] PARITY_INJECT; bits [31:2] read 0; reset 0
   * - 0x08
     - COMMAND
     - WO
     - [0] INVALIDATE, [1] DICT_LOAD; reads 0
   * - 0x0C
     - STATUS
     - RO
     - [0] BUSY, [1] INV_BUSY, [2] DICT_BUSY, [3] DICT_LOADED, [4] DICT_FAILED, [5] PORTS_OPEN, [6] CLK_RESET;
       bits [31:7] read 0
   * - 0x10
     - INDEX_BASE
     - RW
     - [31:11]; bits [10:0] read 0; reset 0
   * - 0x14
     - DICT_BASE
     - RW
     - [31:11]; bits [10:0] read 0; reset 0
   * - 0x18
     - MISS_COUNT
     - RO
     - [15:0] lines read from L2, wrapping
   * - 0x1C
     - ERROR_COUNT
     - RO
     - [15:0] error lines, wrapping. One for each time a line is found to be an error line, however many
       requests it answers
   * - 0x20
     - PARITY_COUNT
     - RO
     - [15:0] misses that met a tag parity error, wrapping. A miss counts when any valid tag of its set has a
       parity error

Control
-------

CONTROL, INDEX_BASE and DICT_BASE are held on ``hclk``. The ``clk`` domain works from a copy, which is delivered
by a transfer across the clock boundary. A write to any of these three registers requests such a transfer, as do
the end of ``hresetn`` and the end of a ``rst_n`` that the ``hclk`` side has seen (STATUS.CLK_RESET). A posted
command requests a transfer too. A transfer closes the ports, waits until all accepted requests have been
answered and no miss or fill is in flight, applies the new values and then reopens the ports if ENABLE is 1.
Accepted requests are therefore always served under the values that were in force when they were accepted. A
transfer that carries only DICT_LOAD leaves the ports open. Accepted requests that miss then wait for the load
and expand with the new dictionary, unless their line was already being read. Changing INDEX_BASE or DICT_BASE
does not invalidate what is cached. Software issues INVALIDATE, and DICT_LOAD, for that.

A write of 1 to COMMAND.INVALIDATE or COMMAND.DICT_LOAD posts a command. A command travels with the next
transfer, together with the current register values, and STATUS.INV_BUSY or DICT_BUSY stays 1 until it has
completed. Commands and register writes may be posted while a transfer is open, and are gathered into the next
transfer.

* INVALIDATE closes the ports, waits as above, clears all cache lines and block index entries, and reopens the
  ports.
* DICT_LOAD stops new line reads and waits until no line read is outstanding and the expansion is idle. It then
  reads the 2 KB dictionary at DICT_BASE and writes it. Hits go on during the load while misses wait. A load in
  which any beat returned an error sets DICT_FAILED and leaves DICT_LOADED at 0. A clean load sets DICT_LOADED
  and clears DICT_FAILED. DICT_LOADED is 0 from the start of a load until it ends cleanly.
* When a transfer delivers PARITY_INJECT as 1, each bank is armed once, and the next tag that the bank writes
  gets wrong parity. A fetch of that line then misses, counts in PARITY_COUNT and refills the line, which then
  hits. Software clears the bit when it is done.

When both commands are posted together, the invalidate is done first. STATUS.BUSY is 1 while any transfer is
posted or open. STATUS.PORTS_OPEN, DICT_LOADED, DICT_FAILED and the three counters are copied continuously from
the ``clk`` domain and lag it by a few ``hclk`` cycles.

On AHB-Lite, HREADYOUT is 1 when the slave is idle and from the first ``hclk`` edge in reset onwards. A transfer
takes no wait state, except that a transfer whose address phase falls in the first cycles after ``hresetn`` has
been released is captured and held with HREADYOUT = 0 until the slave's internal reset has released (at most two
``hclk`` cycles). An ERROR response takes two cycles, as AHB-Lite requires.

Resets
------

``rst_n`` alone clears the ``clk`` domain: all cache lines, block index entries, miss entries, expansion state,
DICT_LOADED, DICT_FAILED and the counters. The ports close at once. From the moment ``rst_n`` is asserted,
``req_ready``, ``rsp_valid``, ``axi_arvalid`` and ``axi_rready`` are 0, and requests accepted before it are
dropped without a response. Because the AXI4 slave resets with ARESETn, reads under way are forgotten on both
sides. STATUS.CLK_RESET reads 1 while the ``hclk`` side sees the reset, and a COMMAND write in that time gets an
ERROR response. After the reset the ``hclk`` side transfers the configuration again by itself. With ENABLE = 1
the ports reopen, but all lines are error lines until a dictionary is loaded again. A command that the ``hclk``
side had already sent to the ``clk`` domain before it saw the reset is lost, and its busy bit clears. A command
that was still posted then is kept and travels with the transfer after the reset.

``hresetn`` alone clears the ``hclk`` domain. CONTROL, INDEX_BASE and DICT_BASE return to 0, posted commands are
dropped, and a new transfer is requested. It closes the ports (ENABLE = 0) once all accepted requests have been
answered under the old values. Cache contents and the dictionary are kept. A transfer that was already
requested when ``hresetn`` came is still taken by the ``clk`` domain and completes with the values it carried.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more ports fetch the same line while it misses
     - One read, and each port is answered with the line once it is installed. The order of the answers
       across ports is free.
   * - A port fetches a line that is being filled
     - Merged with the fill; answered after the install.
   * - A hit on a line of the set that the fill will replace
     - Before the fill's first write the old line is returned whole; from then on the old line misses.
   * - Two ports in one bank in one cycle
     - Round robin. Both are answered, the loser one cycle later.
   * - A fill against requests
     - Requests accepted in the last three cycles go first. Older requests and replays wait while the fill is
       written, and requests for the line being written wait for its last write.
   * - Several misses of one port
     - Answered in request order. A line's error is reported only for the requests of that line, and for each
       of those that the port accepted until the error reached it, whatever their order.
   * - INVALIDATE or a configuration transfer against traffic
     - Requests accepted before it are answered under the old state; new ones wait for the ports to reopen.
   * - DICT_LOAD against traffic
     - Hits go on. Misses wait for the load and expand with the new dictionary.
   * - A COMMAND write during ``rst_n``
     - ERROR response, no effect.
   * - Eight lines in flight and a ninth miss
     - The ninth waits, is retried and is answered once an entry frees.

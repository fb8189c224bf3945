// Self-checking testbench of the bank partition at its own ports
`timescale 1ns/1ps

module l15i_bank_tb;

  localparam int SETS = 16;
  localparam int WAYS = 4;
  localparam int ANY = -1;
  localparam int MISS = 0;
  localparam int HIT = 1;

  typedef struct {
    logic [18:0] tag;
    logic [3:0] set;
  } line_t;

  typedef struct {
    bit valid;
    line_t line;
    logic [1:0] port;
    logic [1:0] chunk;
    int expect_hit;
  } request_t;

  // Run options
  string test_name = "basic";
  int unsigned seed = 1;
  real period_ns = 1.111;
  int failures = 0;
  longint unsigned cyc = 0;

  // Design under test
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [3:0] scan_in = 0;
  wire [3:0] scan_out;

  logic req_valid = 0;
  logic req_fill = 0;
  logic [1:0] req_port = 0;
  logic [18:0] req_tag = 0;
  logic [3:0] req_set = 0;
  logic [1:0] req_chunk = 0;
  wire rsp_valid;
  wire rsp_hit;
  wire [255:0] rsp_data;

  logic fill_valid = 0;
  logic [1:0] fill_beat = 0;
  logic [22:0] fill_line = 0;
  logic [255:0] fill_data = 0;
  wire fill_done;

  wire miss_valid;
  wire [1:0] miss_port;
  wire [18:0] miss_tag;
  wire [3:0] miss_set;
  wire miss_parity;

  logic ctl_invalidate = 0;
  logic ctl_parity_inject = 0;

  l15i_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_fill(req_fill),
    .req_port(req_port),
    .req_tag(req_tag),
    .req_set(req_set),
    .req_chunk(req_chunk),
    .rsp_valid(rsp_valid),
    .rsp_hit(rsp_hit),
    .rsp_data(rsp_data),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_line(fill_line),
    .fill_data(fill_data),
    .fill_done(fill_done),
    .miss_valid(miss_valid),
    .miss_port(miss_port),
    .miss_tag(miss_tag),
    .miss_set(miss_set),
    .miss_parity(miss_parity),
    .ctl_invalidate(ctl_invalidate),
    .ctl_parity_inject(ctl_parity_inject)
  );

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string what);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL %0.3f ns (clk %0d): %s", $realtime, cyc, what);
    if (failures == 25) begin
      $display("BENCH FAIL too many failures, run stopped");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Clock

  initial begin : clock
    longint unsigned half;
    real next;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = 0;
    forever begin
      half++;
      next = half * period_ns / 2.0;
      #(next - $realtime);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------
  // Reference model at the pins
  //
  // A request registered at edge E is looked up before E+1, reports a miss at E+1 and answers at E+2. Fill
  // beat c is registered at edge F+c and its write slot at F+c+1 or later. Slot 0 picks the victim and clears
  // its valid bit, slot 3 sets the tag, and fill_done follows two edges after slot 3. The bank holds two
  // lines, so the next line's beats may come while the slots of the oldest wait.

  bit known = 0;

  // Tag array and data
  bit way_valid [SETS][WAYS];
  logic [18:0] way_tag [SETS][WAYS];
  bit way_bad [SETS][WAYS];
  logic [2:0] lru [SETS];
  logic [255:0] lines [SETS][WAYS][4];

  // Pipeline
  bit s1_valid, s1_fill;
  logic [1:0] s1_port, s1_chunk;
  logic [18:0] s1_tag;
  logic [3:0] s1_set;
  bit s2_valid, s2_hit, s2_final;
  logic [255:0] s2_data;
  logic [22:0] fill_lines [2];
  logic [255:0] fill_beats [2][4];
  int fill_count [2];
  int lines_in = 0;
  int victim = 0;
  bit invalidate_q, inject_q, inject_armed;

  // Expected outputs after the last edge
  bit exp_rsp_valid, exp_rsp_hit, exp_fill_done, exp_miss_valid, exp_miss_parity;
  logic [255:0] exp_rsp_data;
  logic [1:0] exp_miss_port;
  logic [18:0] exp_miss_tag;
  logic [3:0] exp_miss_set;

  // What the test expects of each registered request, and counts
  int drive_expect = ANY;
  int expect_queue [$];
  bit zero_window = 0;
  bit reset_seen = 0;
  int responses = 0;
  int hits = 0;
  int misses = 0;
  int parity_misses = 0;
  int fills_done = 0;
  int resets = 0;

  function automatic int lookup(logic [3:0] set, logic [18:0] tag);
    for (int way = 0; way < WAYS; way++)
      if (way_valid[set][way] && !way_bad[set][way] && way_tag[set][way] == tag)
        return way;
    return ANY;
  endfunction

  function automatic bit set_bad(logic [3:0] set);
    for (int way = 0; way < WAYS; way++)
      if (way_valid[set][way] && way_bad[set][way])
        return 1;
    return 0;
  endfunction

  // The way that holds the line, else the lowest invalid or parity-bad way, else the tree's way
  function automatic int choose_victim(logic [3:0] set, logic [18:0] tag);
    for (int way = 0; way < WAYS; way++)
      if (way_valid[set][way] && way_tag[set][way] == tag)
        return way;
    for (int way = 0; way < WAYS; way++)
      if (!way_valid[set][way] || way_bad[set][way])
        return way;
    return lru[set][0] ? 2 + int'(lru[set][2]) : int'(lru[set][1]);
  endfunction

  // Point the pair bit and the bit of the used pair away from the way
  function automatic void touch(logic [3:0] set, int way);
    lru[set][0] = way < 2;
    if (way < 2)
      lru[set][1] = way == 0;
    else
      lru[set][2] = way == 2;
  endfunction

  function automatic void model_reset();
    for (int set = 0; set < SETS; set++) begin
      lru[set] = 0;
      for (int way = 0; way < WAYS; way++)
        way_valid[set][way] = 0;
    end
    {s1_valid, s1_fill, s1_port, s1_chunk, s1_tag, s1_set} = 0;
    {s2_valid, s2_hit, s2_final} = 0;
    {invalidate_q, inject_q, inject_armed} = 0;
    {exp_rsp_valid, exp_rsp_hit, exp_fill_done, exp_miss_valid, exp_miss_parity} = 0;
    exp_rsp_data = 0;
    exp_miss_port = 0;
    exp_miss_tag = 0;
    exp_miss_set = 0;
    lines_in = 0;
    expect_queue.delete();
  endfunction

  function automatic void model_edge();
    int way;
    bit clear_victim = 0;
    bit write_victim = 0;
    bit next_hit = 0;
    logic [255:0] next_data = 0;
    logic [3:0] fill_set = fill_lines[0][3:0];
    logic [18:0] fill_tag = fill_lines[0][22:4];

    // Registered outputs
    exp_rsp_valid = s2_valid;
    exp_rsp_hit = s2_hit;
    if (s2_hit)
      exp_rsp_data = s2_data;
    exp_fill_done = s2_final;
    exp_miss_valid = 0;

    // Slot in S1
    if (s1_valid && !s1_fill) begin
      way = lookup(s1_set, s1_tag);
      if (way != ANY) begin
        next_hit = 1;
        next_data = lines[s1_set][way][s1_chunk];
        touch(s1_set, way);
      end else begin
        exp_miss_valid = 1;
        exp_miss_port = s1_port;
        exp_miss_tag = s1_tag;
        exp_miss_set = s1_set;
        exp_miss_parity = set_bad(s1_set);
      end
    end
    if (s1_valid && s1_fill) begin
      if (lines_in == 0 || s1_chunk >= fill_count[0])
        fail($sformatf("test drives fill slot %0d before its beat", s1_chunk));
      if (s1_chunk == 0) begin
        victim = choose_victim(fill_set, fill_tag);
        clear_victim = 1;
      end
      lines[fill_set][victim][s1_chunk] = fill_beats[0][s1_chunk];
      if (s1_chunk == 3) begin
        write_victim = 1;
        way_tag[fill_set][victim] = fill_tag;
        way_bad[fill_set][victim] = inject_armed;
        touch(fill_set, victim);

        // Oldest line out
        fill_lines[0] = fill_lines[1];
        fill_beats[0] = fill_beats[1];
        fill_count[0] = fill_count[1];
        if (lines_in > 0)
          lines_in--;
      end
    end
    if (invalidate_q) begin
      for (int set = 0; set < SETS; set++)
        for (int w = 0; w < WAYS; w++)
          way_valid[set][w] = 0;
    end else if (write_victim)
      way_valid[fill_set][victim] = 1;
    else if (clear_victim)
      way_valid[fill_set][victim] = 0;
    if (inject_q)
      inject_armed = 1;
    else if (write_victim)
      inject_armed = 0;

    s2_valid = s1_valid && !s1_fill;
    s2_hit = next_hit;
    s2_data = next_data;
    s2_final = s1_valid && s1_fill && s1_chunk == 3;

    // Inputs taken at this edge
    invalidate_q = ctl_invalidate;
    inject_q = ctl_parity_inject;
    s1_valid = req_valid;
    s1_fill = req_fill;
    s1_port = req_port;
    s1_tag = req_tag;
    s1_set = req_set;
    s1_chunk = req_chunk;
    if (req_valid && !req_fill)
      expect_queue.push_back(drive_expect);
    if (fill_valid && fill_beat == 0) begin
      if (lines_in == 2)
        fail("test sends a third line into the bank");
      else
        lines_in++;
      fill_lines[lines_in - 1] = fill_line;
      fill_count[lines_in - 1] = 0;
    end
    if (fill_valid && lines_in > 0) begin
      fill_beats[lines_in - 1][fill_beat] = fill_data;
      fill_count[lines_in - 1] = int'(fill_beat) + 1;
    end
  endfunction

  always @(posedge clk) begin
    cyc++;
    zero_window = !rst_n || reset_seen;
    if (!rst_n) begin
      if (!reset_seen)
        resets++;
      reset_seen = 1;
      known = 1;
      model_reset();
    end else begin
      reset_seen = 0;
      model_edge();
    end
  end

  // ------------------------------------------------------------------
  // Output checks, half a cycle after each edge

  // scan_out is left out: the flow stitches the chains
  function automatic void check_outputs();
    if (zero_window && {rsp_valid, rsp_hit, rsp_data, fill_done, miss_valid, miss_port, miss_tag, miss_set,
                        miss_parity} !== 0)
      fail($sformatf("outputs not 0 in reset: rsp %b%b data %h done %b miss %b port %0d tag %h set %0d parity %b",
                     rsp_valid, rsp_hit, rsp_data, fill_done, miss_valid, miss_port, miss_tag, miss_set,
                     miss_parity));

    if (rsp_valid !== exp_rsp_valid || rsp_hit !== exp_rsp_hit)
      fail($sformatf("rsp_valid %b rsp_hit %b, expected %b %b", rsp_valid, rsp_hit, exp_rsp_valid, exp_rsp_hit));
    if (rsp_data !== exp_rsp_data)
      fail($sformatf("rsp_data %h, expected %h", rsp_data, exp_rsp_data));
    if (fill_done !== exp_fill_done)
      fail($sformatf("fill_done %b, expected %b", fill_done, exp_fill_done));
    if (miss_valid !== exp_miss_valid)
      fail($sformatf("miss_valid %b, expected %b", miss_valid, exp_miss_valid));

    // The report register holds between misses, so it is compared in every cycle
    if (miss_port !== exp_miss_port || miss_tag !== exp_miss_tag || miss_set !== exp_miss_set ||
        miss_parity !== exp_miss_parity)
      fail($sformatf("miss report port %0d tag %h set %0d parity %b, expected %0d %h %0d %b", miss_port, miss_tag,
                     miss_set, miss_parity, exp_miss_port, exp_miss_tag, exp_miss_set, exp_miss_parity));

    if (rsp_valid === 1) begin
      responses++;
      if (expect_queue.size() == 0)
        fail("response to no request");
      else begin
        int expected = expect_queue.pop_front();
        if (expected != ANY && rsp_hit !== expected[0])
          fail($sformatf("test expects %s, response has rsp_hit %b", expected == HIT ? "a hit" : "a miss", rsp_hit));
      end
      if (rsp_hit === 1)
        hits++;
    end
    if (miss_valid === 1) begin
      misses++;
      if (miss_parity === 1)
        parity_misses++;
    end
    if (fill_done === 1)
      fills_done++;
  endfunction

  always @(negedge clk)
    if (known)
      check_outputs();

  // ------------------------------------------------------------------
  // Drivers, each task starting at a falling edge and driving the inputs for the next rising one

  function automatic void quiet();
    req_valid = 0;
    req_fill = 0;
    fill_valid = 0;
    ctl_invalidate = 0;
    ctl_parity_inject = 0;
    drive_expect = ANY;
  endfunction

  function automatic void drive_request(request_t request);
    req_valid = 1;
    req_fill = 0;
    req_port = request.port;
    req_tag = request.line.tag;
    req_set = request.line.set;
    req_chunk = request.chunk;
    drive_expect = request.expect_hit;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) begin
      quiet();
      @(negedge clk);
    end
  endtask

  task automatic request(line_t line, int port, int chunk, int expect_hit);
    request_t request = '{1, line, 2'(port), 2'(chunk), expect_hit};
    quiet();
    drive_request(request);
    @(negedge clk);
  endtask

  // One fetch of each chunk, back to back, from rotating ports
  task automatic fetch_line(line_t line, int expect_hit);
    for (int chunk = 0; chunk < 4; chunk++)
      request(line, (chunk + 1) % 4, chunk, expect_hit);
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32*word +: 32] = $urandom();
    return beat;
  endfunction

  // The low tag bits keep the lines of one test apart
  function automatic line_t random_line(int set, int id);
    line_t line;
    line.tag = {16'($urandom()), 3'(id)};
    line.set = 4'(set);
    return line;
  endfunction

  // Four beats in a row, each followed one cycle later by its write slot. A cut fill stops after that many
  // cycles. The next fill may start on return, five cycles after this one's first beat.
  task automatic fill(line_t line, request_t lead = '{0, '{0, 0}, 0, 0, ANY}, int cut = 5);
    for (int step = 0; step < cut; step++) begin
      quiet();
      if (step < 4) begin
        fill_valid = 1;
        fill_beat = 2'(step);
        fill_line = {line.tag, line.set};
        fill_data = random_beat();
      end
      if (step > 0) begin
        req_valid = 1;
        req_fill = 1;
        req_port = 0;
        req_tag = line.tag;
        req_set = line.set;
        req_chunk = 2'(step - 1);
      end else if (lead.valid)
        drive_request(lead);
      @(negedge clk);
    end
  endtask

  // Miss, fill and a hit on the first edge after the last slot
  task automatic install(line_t line, int port = 0);
    request(line, port, 2, MISS);
    idle(1);
    fill(line);
    request(line, port, 2, HIT);
  endtask

  // Fill pins and request pins apart, for a test that drives them from two threads

  task automatic send_line(line_t line, int delay = 0);
    repeat (delay) @(negedge clk);
    for (int beat = 0; beat < 4; beat++) begin
      fill_valid = 1;
      fill_beat = 2'(beat);
      fill_line = {line.tag, line.set};
      fill_data = random_beat();
      @(negedge clk);
    end
    fill_valid = 0;
  endtask

  task automatic slot(line_t line, int chunk);
    req_valid = 1;
    req_fill = 1;
    req_port = 0;
    req_tag = line.tag;
    req_set = line.set;
    req_chunk = 2'(chunk);
    drive_expect = ANY;
    @(negedge clk);
    req_valid = 0;
    req_fill = 0;
  endtask

  task automatic hold(line_t line, int chunk, int expect_hit = HIT);
    drive_request('{1, line, 2'(chunk + 1), 2'(chunk), expect_hit});
    @(negedge clk);
    req_valid = 0;
    drive_expect = ANY;
  endtask

  // Reset for some cycles, asserted and released at a falling edge or a quarter cycle after a rising one.
  // An early reset leaves the last inputs driven, which the bank must ignore while in reset.
  task automatic reset(int cycles, bit early = 0);
    if (early) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    rst_n = 0;
    if (!early)
      quiet();
    repeat (cycles) @(negedge clk);
    if (early) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    rst_n = 1;
    if (early)
      @(negedge clk);
    quiet();
  endtask

  task automatic pulse_inject();
    quiet();
    ctl_parity_inject = 1;
    @(negedge clk);
    idle(2);
  endtask

  task automatic pulse_invalidate();
    quiet();
    ctl_invalidate = 1;
    @(negedge clk);
    idle(2);
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Miss, fill and hit, parity inject and invalidate
  task automatic test_basic();
    line_t a, b, c, d, e;
    reset(16);
    idle(4);

    a = random_line(5, 1);
    request(a, 2, 1, MISS);
    idle(3);
    fill(a);
    request(a, 2, 1, HIT);
    fetch_line(a, HIT);
    idle(3);

    // A second tag in the set, and a line of another set, filled back to back
    b = random_line(5, 2);
    c = random_line(12, 3);
    request(b, 1, 3, MISS);
    request(c, 3, 0, MISS);
    request(a, 0, 3, HIT);
    fill(b);
    fill(c);
    fetch_line(c, HIT);
    fetch_line(b, HIT);
    fetch_line(a, HIT);

    // An injected parity error makes the line miss and flags every miss in its set until it is refilled
    d = random_line(9, 4);
    e = random_line(9, 5);
    pulse_inject();
    request(d, 3, 2, MISS);
    idle(1);
    fill(d);
    request(d, 1, 0, MISS);
    request(e, 2, 1, MISS);
    idle(2);
    fill(d);
    fetch_line(d, HIT);
    request(e, 0, 2, MISS);
    idle(2);

    // Invalidate
    pulse_invalidate();
    request(a, 0, 0, MISS);
    request(c, 1, 0, MISS);
    request(d, 2, 0, MISS);
    idle(4);

    if (hits != 22 || misses != 10 || parity_misses != 2 || fills_done != 5)
      fail($sformatf("basic: %0d hits, %0d misses, %0d with parity, %0d fills done; expected 22, 10, 2 and 5",
                     hits, misses, parity_misses, fills_done));
  endtask

  // Reset with every output busy, in a fill, with slots and requests in flight, and in random traffic
  task automatic test_resets();
    line_t a, b, c, x;
    request_t traffic;
    reset(16);
    idle(2);

    // Every output away from 0 before the reset
    a = random_line(3, 1);
    x = random_line(7, 2);
    x.tag[0] = 1;
    install(a, 1);
    pulse_inject();
    request(x, 2, 0, MISS);
    idle(1);
    fill(x);
    request(a, 1, 1, HIT);
    request(x, 3, 2, MISS);
    idle(2);
    if (rsp_data === 0 || miss_tag === 0 || miss_parity !== 1 || miss_port !== 3)
      fail("outputs not set up before the reset");
    reset(16);
    idle(1);
    request(a, 1, 1, MISS);
    request(x, 3, 2, MISS);
    idle(3);

    // Cut in a fill, after slot 1
    b = random_line(11, 3);
    request(b, 0, 0, MISS);
    fill(.line(b), .cut(3));
    reset(1, 1);
    request(b, 0, 0, MISS);
    idle(2);
    fill(b);
    fetch_line(b, HIT);

    // Slot 3 and a request in flight, fill_done not yet out
    c = random_line(11, 4);
    request(c, 2, 3, MISS);
    idle(1);
    fill(c);
    request(b, 1, 0, HIT);
    reset(3);
    request(c, 2, 3, MISS);
    request(b, 1, 0, MISS);
    idle(3);

    // Random traffic to two lines, cut at random edges
    for (int round = 0; round < 6; round++) begin
      install(a, round % 4);
      install(b, (round + 1) % 4);
      repeat ($urandom_range(8, 1)) begin
        traffic = '{1, $urandom_range(1, 0) ? a : b, 2'($urandom()), 2'($urandom()), ANY};
        quiet();
        drive_request(traffic);
        @(negedge clk);
      end
      reset($urandom_range(3, 1), round % 2);
      request(a, 0, 0, MISS);
      request(b, 0, 0, MISS);
      idle(2);
    end

    install(c, 3);
    fetch_line(c, HIT);
    idle(3);
    if (resets != 10)
      fail($sformatf("resets: %0d resets seen, expected 10", resets));
  endtask

  // Victim choice in a full set, and a refill in place behind a hit on the old copy
  task automatic test_victims();
    line_t ways [4];
    line_t f, g;
    reset(16);
    idle(2);

    for (int way = 0; way < 4; way++) begin
      ways[way] = random_line(6, way);
      install(ways[way], way);
    end

    // A hit on way 1 moves the victim from way 0 to way 2
    request(ways[1], 0, 3, HIT);
    f = random_line(6, 4);
    request(f, 1, 0, MISS);
    idle(1);
    fill(f);
    request(f, 1, 0, HIT);
    request(ways[2], 2, 1, MISS);

    // Hits on ways 0, 1 and 3 in that order leave way 0 as the victim
    fetch_line(ways[0], HIT);
    fetch_line(ways[1], HIT);
    fetch_line(ways[3], HIT);
    g = random_line(6, 5);
    request(g, 3, 0, MISS);
    idle(1);
    fill(g);
    fetch_line(g, HIT);
    request(ways[0], 0, 0, MISS);
    request(ways[1], 0, 0, HIT);
    request(ways[3], 0, 0, HIT);
    idle(2);

    // A late refill of f goes to its own way. The hit beside beat 0 still reads the old data.
    fill(f, '{1, f, 2'd2, 2'd1, HIT});
    fetch_line(f, HIT);
    fetch_line(g, HIT);
    request(ways[1], 1, 2, HIT);
    request(ways[3], 2, 3, HIT);
    idle(4);
    if (hits != 35 || misses != 8 || fills_done != 7)
      fail($sformatf("victims: %0d hits, %0d misses, %0d fills done; expected 35, 8 and 7", hits, misses,
                     fills_done));
  endtask

  // Two lines in the bank, with the slots of the first held back by hits and requests between them.
  // Every slot k comes at least a cycle after beat k, and a line's slots only after the last slot of the
  // line ahead of it. The victims follow the hits made while the lines wait.
  task automatic test_overlap();
    line_t ways [4];
    line_t h, g, p, q, p2, q2, a, b, c;
    int hits_before, misses_before, fills_before;
    reset(16);
    idle(2);
    hits_before = hits;
    misses_before = misses;
    fills_before = fills_done;

    for (int way = 0; way < 4; way++) begin
      ways[way] = random_line(8, way);
      install(ways[way], way);
    end
    h = random_line(3, 4);
    g = random_line(3, 5);
    install(h, 1);
    install(g, 2);

    // Second line in before the first line's slot 0. Hits on ways 0, 3 and 1 turn the victim to way 2, the
    // miss on way 2 shows it cleared, and the hit on way 3 sends the second line to way 0.
    p = random_line(8, 5);
    q = random_line(8, 6);
    fork
      begin
        send_line(p);
        send_line(q);
      end
      begin
        hold(h, 0);
        hold(g, 1);
        hold(ways[0], 2);
        hold(h, 2);
        hold(g, 3);
        hold(ways[3], 1);
        hold(h, 0);
        hold(ways[1], 3);
        hold(g, 1);
        slot(p, 0);
        hold(ways[2], 0, MISS);
        slot(p, 1);
        slot(p, 2);
        hold(ways[3], 2);
        hold(h, 2);
        slot(p, 3);
        slot(q, 0);
        slot(q, 1);
        hold(ways[1], 0);
        slot(q, 2);
        slot(q, 3);
      end
    join
    quiet();
    fetch_line(p, HIT);
    fetch_line(q, HIT);
    request(ways[0], 0, 1, MISS);
    request(ways[2], 1, 2, MISS);
    request(ways[1], 2, 3, HIT);
    request(ways[3], 3, 0, HIT);
    idle(2);

    // Second line in between the first line's slots 1 and 2. The first goes to an empty set, the second
    // to way 1 of set 8.
    p2 = random_line(13, 1);
    q2 = random_line(8, 7);
    fork
      begin
        send_line(p2);
        send_line(q2, 1);
      end
      begin
        hold(h, 3);
        slot(p2, 0);
        hold(ways[1], 1);
        slot(p2, 1);
        hold(g, 0);
        hold(q, 2);
        hold(h, 1);
        slot(p2, 2);
        hold(ways[3], 3);
        slot(p2, 3);
        hold(g, 2);
        slot(q2, 0);
        slot(q2, 1);
        slot(q2, 2);
        hold(p, 1);
        slot(q2, 3);
      end
    join
    quiet();
    fetch_line(p2, HIT);
    fetch_line(q2, HIT);
    request(ways[1], 0, 2, MISS);
    request(q, 1, 0, HIT);
    request(p, 2, 3, HIT);
    request(ways[3], 3, 1, HIT);
    idle(2);

    // Three lines in a row, the third's beat 0 in the cycle after the first line's slot 3. All beats of the
    // third are in before the second line's slot 0. The second and third lines take ways 2 and 1 of set 8.
    a = random_line(13, 2);
    b = random_line(8, 4);
    c = random_line(8, 0);
    fork
      begin
        send_line(a);
        send_line(b);
        send_line(c, 2);
      end
      begin
        hold(h, 0);
        hold(g, 1);
        hold(p2, 2);
        hold(ways[3], 3);
        slot(a, 0);
        hold(h, 2);
        slot(a, 1);
        slot(a, 2);
        hold(q, 0);
        slot(a, 3);
        hold(g, 3);
        hold(h, 1);
        hold(p2, 0);
        hold(g, 2);
        slot(b, 0);
        slot(b, 1);
        hold(h, 3);
        slot(b, 2);
        slot(b, 3);
        slot(c, 0);
        slot(c, 1);
        hold(ways[3], 2);
        slot(c, 2);
        slot(c, 3);
      end
    join
    quiet();
    fetch_line(a, HIT);
    fetch_line(b, HIT);
    fetch_line(c, HIT);
    request(p, 0, 0, MISS);
    request(q2, 1, 1, MISS);
    request(q, 2, 2, HIT);
    request(ways[3], 3, 3, HIT);
    request(p2, 0, 1, HIT);
    request(h, 1, 2, HIT);
    request(g, 2, 3, HIT);
    idle(2);

    // An armed parity error waits for the next fill, so hits in the meantime must leave their tags alone
    pulse_inject();
    request(g, 0, 0, HIT);
    request(g, 1, 1, HIT);
    request(h, 2, 2, HIT);
    idle(4);
    if (hits - hits_before != 79 || misses - misses_before != 12 || fills_done - fills_before != 13)
      fail($sformatf("overlap: %0d hits, %0d misses, %0d fills done; expected 79, 12 and 13", hits - hits_before,
                     misses - misses_before, fills_done - fills_before));
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("l15i_bank_tb: test %s seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    @(negedge clk);

    case (test_name)
      "basic": test_basic();
      "resets": test_resets();
      "overlap": test_overlap();
      "victims": test_victims();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report();
  end

  task automatic report();
    @(posedge clk);
    $display("l15i_bank_tb: %0d responses, %0d hits, %0d misses (%0d with parity), %0d fills, %0d resets",
             responses, hits, misses, parity_misses, fills_done, resets);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d requests unanswered", expect_queue.size()));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 20.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

endmodule

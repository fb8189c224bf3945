// Self-checking top-level testbench of L15I
`timescale 1ns/1ps

module l15i_tb;

  localparam int PORTS = 4;
  localparam int CFG_A = 0;
  localparam int CFG_D = 1;
  localparam int CFG_I = 2;
  localparam int NONE = -1;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Registers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_COMMAND = 8'h08;
  localparam bit [7:0] REG_STATUS = 8'h0C;
  localparam bit [7:0] REG_INDEX = 8'h10;
  localparam bit [7:0] REG_DICT = 8'h14;
  localparam bit [7:0] REG_MISSES = 8'h18;
  localparam bit [7:0] REG_ERRORS = 8'h1C;
  localparam bit [7:0] REG_PARITY = 8'h20;
  localparam bit [31:0] ID_VALUE = 32'h4C15_0100;

  // STATUS fields
  localparam int BUSY = 1;
  localparam int INV_BUSY = 2;
  localparam int DICT_BUSY = 4;
  localparam int DICT_LOADED = 8;
  localparam int DICT_FAILED = 16;
  localparam int PORTS_OPEN = 32;
  localparam int CLK_RESET = 64;

  // Request flags
  localparam int F_ERROR = 1;
  localparam int F_MEASURE = 2;
  localparam int F_LANE = 4;
  localparam int F_NOTE = 8;
  localparam int F_WATCH = 16;

  // Workload bounds. The lane bound is the previous release's figure on the default table, which a change
  // may not exceed, compared as printed; +lane_max gives another table's own figure.
  localparam int HIT_CYCLES_MAX = 8;
  real lane_cycles_max = 8.799;

  // Random traffic kinds
  localparam int MODE_BALANCED = 0;
  localparam int MODE_CONFLICT = 1;
  localparam int MODE_MISSES = 2;
  localparam int MODE_CACHED = 3;
  localparam int MODE_HITS = 4;

  // Rate windows: line orders, banks and sizes
  localparam int ORDER_STREAM = 0;
  localparam int ORDER_SPREAD = 1;
  localparam int ORDER_LINE_BLOCKS = 2;
  localparam int ORDER_BLOCKS_OF_FOUR = 3;
  localparam int BANKS_UPPER = 0;
  localparam int BANKS_ROTATE = 1;
  localparam int BANKS_RANDOM = 2;
  localparam int SIZES_USUAL = 0;
  localparam int SIZES_SMALL = 1;
  localparam int SIZES_LARGE = 2;

  // Run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real hperiod_ns;
  real hphase_ns;
  int failures;
  longint unsigned cyc;
  longint unsigned hcyc;

  // Design under test
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  wire [11:0] scan_out;

  logic [3:0] req_valid;
  logic [31:0] req_addr [PORTS];
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [3:0] rsp_error;
  wire [255:0] rsp_data [PORTS];

  wire axi_arvalid;
  logic axi_arready;
  wire [3:0] axi_arid;
  wire [31:0] axi_araddr;
  wire [7:0] axi_arlen;
  logic axi_rvalid;
  wire axi_rready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // A second slave on the bus can stall HREADY
  logic bus_other_phase;
  logic bus_other_ready;
  assign ahb_hready = bus_other_phase ? bus_other_ready : ahb_hreadyout;

  l15i_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_addr(req_addr[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_data(rsp_data[0]),
    .core0_rsp_error(rsp_error[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_addr(req_addr[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_data(rsp_data[1]),
    .core1_rsp_error(rsp_error[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_addr(req_addr[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_data(rsp_data[2]),
    .core2_rsp_error(rsp_error[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_addr(req_addr[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_data(rsp_data[3]),
    .core3_rsp_error(rsp_error[3]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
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

  function automatic void note(string what);
    $display("NOTE %0.3f ns (clk %0d): %s", $realtime, cyc, what);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin : clock_clk
    longint unsigned half;
    real next;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    half = 0;
    forever begin
      half++;
      next = half * period_ns / 2.0;
      #(next - $realtime);
      clk = ~clk;
    end
  end

  initial begin : clock_hclk
    longint unsigned half;
    real next;
    int unsigned phase_seed;
    hperiod_ns = 2.5;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    hphase_ns = ((phase_seed * 7919 + 311) % 2500) / 1000.0;
    hclk = 0;
    half = 0;
    forever begin
      half++;
      next = hphase_ns + half * hperiod_ns / 2.0;
      #(next - $realtime);
      hclk = ~hclk;
    end
  end

  // ------------------------------------------------------------------
  // Images from the reference model

  bit [255:0] l2_mem [0:4095];
  bit [255:0] expect_a [0:4095];
  bit [255:0] expect_d [0:4095];
  bit [255:0] expect_i [0:4095];
  bit [63:0] lines_a [0:1023];
  bit [63:0] lines_i [0:1023];
  bit [31:0] params [0:8];
  int beat_lines [0:4095][4];
  int beat_line_count [0:4095];
  int unit_line [0:16383];

  bit [31:0] window_base;
  int window_bytes;
  bit [31:0] index_a;
  bit [31:0] index_b;
  bit [31:0] dict_a;
  bit [31:0] dict_b;

  task automatic load_images();
    $readmemh("tests/cases/l2_image.hex", l2_mem);
    $readmemh("tests/cases/expect_a.hex", expect_a);
    $readmemh("tests/cases/expect_d.hex", expect_d);
    $readmemh("tests/cases/expect_i.hex", expect_i);
    $readmemh("tests/cases/lines_a.hex", lines_a);
    $readmemh("tests/cases/lines_i.hex", lines_i);
    $readmemh("tests/cases/params.hex", params);
    window_base = params[0];
    window_bytes = int'(params[1]);
    index_a = params[2];
    index_b = params[3];
    dict_a = params[4];
    dict_b = params[5];
    if (window_bytes != 4096 * 32 || index_a[10:0] != 0 || dict_b[10:0] != 0)
      fail("memory images are missing or stale; run python3 model/l15i_model.py --out tests/cases");
    for (int beat = 0; beat < 4096; beat++)
      beat_line_count[beat] = 0;
    for (int unit = 0; unit < 16384; unit++)
      unit_line[unit] = NONE;
    for (int line = 0; line < 1024; line++)
      if (lines_a[line][55:52] != 0) begin
        int unit = int'((lines_a[line][31:0] - window_base) / 8);
        int beat = unit / 4;
        unit_line[unit] = line;
        if (beat_line_count[beat] < 4)
          beat_lines[beat][beat_line_count[beat]] = unit;
        beat_line_count[beat]++;
      end
  endtask

  // Fields of a line word
  function automatic bit [63:0] line_info(int cfg, int line);
    return (cfg == CFG_I) ? lines_i[line] : lines_a[line];
  endfunction

  function automatic bit line_bad(int cfg, int line);
    bit [63:0] info = line_info(cfg, line);
    return info[43:40] != 0;
  endfunction

  function automatic int line_kind(int cfg, int line);
    bit [63:0] info = line_info(cfg, line);
    return int'(info[43:40]);
  endfunction

  function automatic int line_start_beat(int cfg, int line);
    bit [63:0] info = line_info(cfg, line);
    if (info[55:52] == 0)
      return NONE;
    return int'((info[31:0] - window_base) / 32);
  endfunction

  // Lines start at distinct 8-byte units, though short ones share a beat
  function automatic int line_start_unit(int cfg, int line);
    bit [63:0] info = line_info(cfg, line);
    if (info[55:52] == 0)
      return NONE;
    return int'((info[31:0] - window_base) / 8);
  endfunction

  function automatic bit [255:0] expected_data(int cfg, bit [31:0] addr);
    int word = int'(addr[16:5]);
    case (cfg)
      CFG_D: return expect_d[word];
      CFG_I: return expect_i[word];
      default: return expect_a[word];
    endcase
  endfunction

  function automatic bit [31:0] make_addr(int tag, int block, int k, int chunk);
    bit [4:0] low = 5'($urandom);
    return {15'(tag), 8'(block), 2'(k), 2'(chunk), low};
  endfunction

  // ------------------------------------------------------------------
  // Bench state shared by the checkers and the test program

  bit clk_judge;
  bit hclk_judge;
  int clk_reset_edges;
  int clk_since_release;
  int hclk_reset_edges;
  int hclk_since_release;
  int hclk_rst_low;
  int hclk_rst_high;

  int cfg_now;
  int cfg_alt_now;
  bit dict_ok;
  bit ports_closed_expected;
  bit allow_index [2];
  bit [31:0] dict_base_use;

  // Shadow of the hclk registers
  bit [31:0] shadow_control;
  bit [31:0] shadow_index;
  bit [31:0] shadow_dict;
  longint last_config_write;
  longint last_invalidate_write;
  longint last_load_write;

  // ------------------------------------------------------------------
  // Fetch ports: sources, scoreboards and checks

  localparam int QUEUE = 512;
  localparam int SLOTS = 16;
  localparam int NOTES = 256;

  bit drive_valid [PORTS];
  bit [31:0] drive_addr [PORTS];
  int drive_flags [PORTS];
  int drive_note [PORTS];
  bit drive_random [PORTS];
  int drive_wait [PORTS];
  int refused [PORTS];

  // Address pins of an idle port, random unless a test holds them
  bit pins_held [PORTS];
  bit [31:0] pins_addr [PORTS];

  bit [31:0] queue_addr [PORTS][QUEUE];
  int queue_flags [PORTS][QUEUE];
  int queue_note [PORTS][QUEUE];
  int queue_head [PORTS];
  int queue_tail [PORTS];

  bit [31:0] board_addr [PORTS][SLOTS];
  int board_flags [PORTS][SLOTS];
  int board_note [PORTS][SLOTS];
  int board_cfg [PORTS][SLOTS];
  int board_alt [PORTS][SLOTS];
  bit board_nodict [PORTS][SLOTS];
  longint board_accept [PORTS][SLOTS];
  int board_head [PORTS];
  int board_count [PORTS];
  int board_max [PORTS];

  bit note_done [NOTES];
  bit note_error [NOTES];
  longint note_accept [NOTES];
  longint note_answer [NOTES];

  // Demand of outstanding requests, by start unit of their line and by index beat
  int need_line [0:16383];
  int need_index [2][64];

  // Random sources
  bit random_on [PORTS];
  int issue_percent;
  int change_percent;
  int traffic_mode;
  int tag_count;
  int tag_pool [8];
  int window_block;
  int error_percent;
  int hot_blocks [8];
  int hot_bank;
  int hit_blocks;

  // Statistics
  longint answers;
  longint answers_error;
  longint accepted_total;
  int latency_max;
  int measured;
  int lane_count;
  longint lane_answer [0:1023];

  // Hits beside fills
  int watched;
  int watched_max;
  int fill_tag;

  // Configuration switch with two possible outcomes
  bit switch_active;
  int switch_old;
  int switch_new;
  longint switch_old_last_answer;
  longint switch_old_last_accept;
  longint switch_new_first_accept;
  int switch_old_count;
  int switch_new_count;

  function automatic void demand(int cfg, bit [31:0] addr, int delta);
    int line = int'(addr[16:7]);
    int unit = line_start_unit(cfg, line);
    int table_index = (cfg == CFG_I) ? 1 : 0;
    if (unit != NONE)
      need_line[unit] += delta;
    need_index[table_index][addr[16:11]] += delta;
  endfunction

  function automatic bit [31:0] random_address(int port);
    int tag;
    int block;
    int k;
    case (traffic_mode)
      MODE_CONFLICT: begin
        tag = tag_pool[$urandom_range(1, 0)];
        block = hot_blocks[$urandom_range(7, 0)];
        k = ($urandom_range(99, 0) < 70) ? hot_bank : $urandom_range(3, 0);
      end
      MODE_MISSES: begin
        tag = tag_pool[$urandom_range(tag_count - 1, 0)];
        if ($urandom_range(99, 0) < error_percent)
          block = 240 + $urandom_range(15, 0);
        else
          block = $urandom_range(239, 0);
        k = $urandom_range(3, 0);
      end
      MODE_CACHED: begin
        tag = tag_pool[0];
        block = $urandom_range(31, 0);
        k = $urandom_range(3, 0);
      end
      MODE_HITS: begin
        tag = tag_pool[0];
        block = $urandom_range(hit_blocks - 1, 0);
        k = port;
      end
      default: begin
        tag = tag_pool[$urandom_range(tag_count - 1, 0)];
        if ($urandom_range(99, 0) < error_percent)
          block = 240 + $urandom_range(15, 0);
        else if ($urandom_range(99, 0) < 80)
          block = (window_block + $urandom_range(23, 0)) % 240;
        else
          block = $urandom_range(239, 0);
        k = $urandom_range(3, 0);
      end
    endcase
    return make_addr(tag, block, k, $urandom_range(3, 0));
  endfunction

  function automatic void port_accept(int port);
    int slot = (board_head[port] + board_count[port]) % SLOTS;
    board_addr[port][slot] = drive_addr[port];
    board_flags[port][slot] = drive_flags[port];
    board_note[port][slot] = drive_note[port];
    board_cfg[port][slot] = cfg_now;
    board_alt[port][slot] = cfg_alt_now;
    board_nodict[port][slot] = !dict_ok;
    board_accept[port][slot] = longint'(cyc);
    board_count[port]++;
    if (board_count[port] > board_max[port])
      board_max[port] = board_count[port];
    accepted_total++;
    demand(cfg_now, drive_addr[port], 1);
    if ((drive_flags[port] & F_NOTE) != 0)
      note_accept[drive_note[port]] = longint'(cyc);
    if (ports_closed_expected)
      fail($sformatf("port %0d accepted %08x while its port must be closed", port, drive_addr[port]));
    if (board_count[port] > 8)
      fail($sformatf("port %0d holds %0d unanswered requests", port, board_count[port]));
  endfunction

  function automatic bit answer_matches(int cfg, int slot_flags, bit nodict, bit [31:0] addr,
                                        bit error, bit [255:0] data);
    bit expect_error;
    expect_error = (slot_flags & F_ERROR) != 0 || nodict || line_bad(cfg, int'(addr[16:7]));
    if (expect_error)
      return error && data == 0;
    return !error && data == expected_data(cfg, addr);
  endfunction

  function automatic void port_answer(int port);
    int slot;
    bit [31:0] addr;
    int latency;
    int cfg;
    int alt;
    bit first_ok;
    bit alt_ok;
    int flags;
    int cls;
    if (board_count[port] == 0) begin
      fail($sformatf("port %0d answered with no request outstanding", port));
      return;
    end
    slot = board_head[port];
    addr = board_addr[port][slot];
    cfg = board_cfg[port][slot];
    alt = board_alt[port][slot];
    flags = board_flags[port][slot];
    latency = int'(longint'(cyc) - board_accept[port][slot]);
    first_ok = answer_matches(cfg, flags, board_nodict[port][slot], addr, rsp_error[port], rsp_data[port]);
    alt_ok = (alt != NONE) && answer_matches(alt, flags, board_nodict[port][slot], addr, rsp_error[port],
                                             rsp_data[port]);
    if (!first_ok && !alt_ok) begin
      if (rsp_error[port] && rsp_data[port] != 0)
        fail($sformatf("port %0d %08x: error answer with data not 0", port, addr));
      fail($sformatf("port %0d %08x accepted at clk %0d: got error %0d data %064x, expected error %0d data %064x",
                     port, addr, board_accept[port][slot], rsp_error[port], rsp_data[port],
                     ((flags & F_ERROR) != 0 || board_nodict[port][slot] || line_bad(cfg, int'(addr[16:7]))),
                     expected_data(cfg, addr)));
      for (int i = 1; i < board_count[port]; i++) begin
        int other = (slot + i) % SLOTS;
        if (!rsp_error[port] && rsp_data[port] == expected_data(board_cfg[port][other], board_addr[port][other]))
          fail($sformatf("port %0d: the data belongs to its younger request %08x, %0d places behind", port,
                         board_addr[port][other], i));
      end
    end

    // Which side of a configuration switch the answer came from
    if (switch_active) begin
      cls = NONE;
      if (alt == NONE)
        cls = cfg;
      else if (first_ok && !alt_ok)
        cls = cfg;
      else if (alt_ok && !first_ok)
        cls = alt;
      if (cls == switch_old) begin
        switch_old_count++;
        if (longint'(cyc) > switch_old_last_answer)
          switch_old_last_answer = longint'(cyc);
        if (board_accept[port][slot] > switch_old_last_accept)
          switch_old_last_accept = board_accept[port][slot];
      end else if (cls == switch_new) begin
        switch_new_count++;
        if (board_accept[port][slot] < switch_new_first_accept)
          switch_new_first_accept = board_accept[port][slot];
      end
    end

    if ((flags & F_MEASURE) != 0) begin
      measured++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != 5)
        fail($sformatf("port %0d %08x: conflict-free hit took %0d cycles, not 5", port, addr, latency));
    end
    if ((flags & F_WATCH) != 0) begin
      watched++;
      if (latency > watched_max)
        watched_max = latency;
      if (latency > HIT_CYCLES_MAX)
        fail($sformatf("port %0d %08x: hit beside a fill took %0d cycles, bound %0d", port, addr, latency,
                       HIT_CYCLES_MAX));
    end
    if ((flags & F_LANE) != 0 && lane_count < 1024) begin
      lane_answer[lane_count] = longint'(cyc);
      lane_count++;
    end
    if ((flags & F_NOTE) != 0) begin
      note_done[board_note[port][slot]] = 1;
      note_error[board_note[port][slot]] = rsp_error[port];
      note_answer[board_note[port][slot]] = longint'(cyc);
    end
    answers++;
    if (rsp_error[port])
      answers_error++;
    demand(cfg, addr, -1);
    board_head[port] = (board_head[port] + 1) % SLOTS;
    board_count[port]--;
  endfunction

  function automatic void port_flush();
    for (int port = 0; port < PORTS; port++) begin
      board_head[port] = 0;
      board_count[port] = 0;
    end
    for (int unit = 0; unit < 16384; unit++)
      need_line[unit] = 0;
    for (int t = 0; t < 2; t++)
      for (int beat = 0; beat < 64; beat++)
        need_index[t][beat] = 0;
  endfunction

  // Next request of a port, after the edge
  function automatic void port_drive(int port, bit accepted);
    if (accepted) begin
      drive_valid[port] = 0;
      drive_wait[port] = 0;
    end
    if (drive_valid[port] && drive_random[port]) begin
      if (!random_on[port])
        drive_valid[port] = 0;
      else if ($urandom_range(99, 0) < change_percent) begin
        if ($urandom_range(1, 0) == 0)
          drive_valid[port] = 0;
        else
          drive_addr[port] = random_address(port);
      end
    end
    if (!drive_valid[port]) begin
      if (queue_head[port] != queue_tail[port]) begin
        drive_valid[port] = 1;
        drive_random[port] = 0;
        drive_addr[port] = queue_addr[port][queue_head[port] % QUEUE];
        drive_flags[port] = queue_flags[port][queue_head[port] % QUEUE];
        drive_note[port] = queue_note[port][queue_head[port] % QUEUE];
        queue_head[port]++;
      end else if (random_on[port] && $urandom_range(99, 0) < issue_percent) begin
        drive_valid[port] = 1;
        drive_random[port] = 1;
        drive_addr[port] = random_address(port);
        drive_flags[port] = (traffic_mode == MODE_HITS) ? F_MEASURE : 0;
        drive_note[port] = 0;
      end
    end
    if (drive_valid[port])
      drive_wait[port]++;
    else
      drive_wait[port] = 0;
    req_valid[port] = drive_valid[port];
    if (drive_valid[port])
      req_addr[port] = drive_addr[port];
    else
      req_addr[port] = pins_held[port] ? pins_addr[port] : $urandom;
  endfunction

  // ------------------------------------------------------------------
  // L2 behind the AXI4 read master

  localparam int BURSTS = 48;
  bit burst_used [BURSTS];
  int burst_id [BURSTS];
  bit [31:0] burst_addr [BURSTS];
  int burst_left [BURSTS];
  int burst_index [BURSTS];
  longint burst_ready [BURSTS];
  longint burst_order [BURSTS];
  int burst_error_beat [BURSTS];
  bit [1:0] burst_error_code [BURSTS];
  int burst_kind [BURSTS];
  bit burst_hold [BURSTS];
  longint burst_sequence;

  int latency_line_min;
  int latency_line_max;
  int latency_index_min;
  int latency_index_max;
  int latency_dict_min;
  int latency_dict_max;
  int arready_percent;
  int rvalid_percent;
  bit interleave;
  int long_percent;

  int hold_line;
  bit hold_release;
  int poison_line;
  int poison_line_beat;
  int poison_index_table;
  int poison_index_beat;
  int poison_dict_beat;
  bit [1:0] poison_code;
  int poisons_used;

  bit id_busy [8];
  int id_line [8];
  int id_left [8];
  bit id_continue [8];
  bit [31:0] id_continue_addr [8];
  int id_continue_beats [8];
  int id_continue_error [8];
  int line_busy [0:4095];
  longint line_reads_at [0:4095];
  longint line_first_beat_at [0:4095];
  longint line_done_at [0:4095];
  int lines_in_flight;
  int lines_in_flight_max;
  longint line_reads;
  longint index_reads;
  longint dict_reads;

  bit dict_window;
  bit dict_seen [64];
  int dict_requested;
  int dict_bursts;
  int dict_loads_read;

  int r_slot;
  int r_last_slot;
  longint beats_interleaved;
  longint bursts_overtaken;
  longint ar_stalls;
  longint ahb_errors;
  bit ar_pending;
  bit [3:0] ar_pending_id;
  bit [31:0] ar_pending_addr;
  bit [7:0] ar_pending_len;

  function automatic int pick_latency(int low, int high);
    if (long_percent > 0 && $urandom_range(99, 0) < long_percent)
      return high + $urandom_range(200, 50);
    return $urandom_range(high, low);
  endfunction

  function automatic int free_burst();
    for (int slot = 0; slot < BURSTS; slot++)
      if (!burst_used[slot])
        return slot;
    fail("L2 model has no room for another burst");
    return 0;
  endfunction

  function automatic void push_burst(int id, bit [31:0] addr, int beats, int kind, int error_beat, bit hold,
                                     int latency);
    int slot = free_burst();
    burst_used[slot] = 1;
    burst_id[slot] = id;
    burst_addr[slot] = addr;
    burst_left[slot] = beats;
    burst_index[slot] = 0;
    burst_ready[slot] = longint'(cyc) + longint'(latency);
    burst_order[slot] = burst_sequence++;
    burst_error_beat[slot] = error_beat;
    burst_error_code[slot] = poison_code;
    burst_kind[slot] = kind;
    burst_hold[slot] = hold;
  endfunction

  function automatic bit in_range(bit [31:0] addr, int beats, bit [31:0] base, int bytes);
    longint offset = longint'(addr) - longint'(base);
    return offset >= 0 && offset + longint'(beats * 32) <= longint'(bytes);
  endfunction

  // Outstanding requests with different tags can share one compressed line
  function automatic int distinct_lines(int beat);
    bit [24:0] seen [32];
    int count = 0;
    for (int port = 0; port < PORTS; port++)
      for (int i = 0; i < board_count[port]; i++) begin
        int slot = (board_head[port] + i) % SLOTS;
        bit [24:0] line = board_addr[port][slot][31:7];
        bit known = 0;
        if (line_start_beat(board_cfg[port][slot], int'(line[9:0])) != beat)
          continue;
        for (int j = 0; j < count; j++)
          if (seen[j] == line)
            known = 1;
        if (!known && count < 32) begin
          seen[count] = line;
          count++;
        end
      end
    return count;
  endfunction

  function automatic void take_line_read(int id, bit [31:0] addr, int beats);
    int beat = int'((addr - window_base) / 32);
    int line;
    bit [63:0] info;
    int total;
    int first;
    int error_beat = NONE;
    bit hold = 0;

    // Second burst of a line split at a 4 KB boundary
    if (id_continue[id]) begin
      if (addr != id_continue_addr[id] || beats != id_continue_beats[id])
        fail($sformatf("second burst of ID %0d at %08x length %0d, expected %08x length %0d", id, addr,
                       beats, id_continue_addr[id], id_continue_beats[id]));
      id_continue[id] = 0;
      push_burst(id, addr, beats, 0, id_continue_error[id], hold_line == id_line[id] && !hold_release,
                 pick_latency(latency_line_min, latency_line_max));
      return;
    end

    if (id_busy[id])
      fail($sformatf("ID %0d reused while its line read is in flight", id));
    if (dict_window)
      fail($sformatf("line read %08x while a dictionary load is reading", addr));
    // Name the line: one that starts in this beat, has this burst length and is needed, if any
    line = NONE;
    for (int pass = 0; pass < 3 && line == NONE; pass++)
      for (int j = 0; j < beat_line_count[beat] && j < 4; j++) begin
        int unit = beat_lines[beat][j];
        bit [63:0] candidate = lines_a[unit_line[unit]];
        int length = candidate[48] ? int'(candidate[63:56]) : int'(candidate[55:52]);
        if (line == NONE && (pass == 2 || length == beats) && (pass >= 1 || need_line[unit] > 0))
          line = unit_line[unit];
      end
    if (line == NONE) begin
      fail($sformatf("line read at %08x, where no line starts", addr));
      push_burst(id, addr, beats, 0, NONE, 0, 1);
      return;
    end
    info = lines_a[line];
    total = int'(info[55:52]);
    first = info[48] ? int'(info[63:56]) : total;
    if (need_line[line_start_unit(CFG_A, line)] <= 0)
      fail($sformatf("line read at %08x (%0d beats) that no outstanding request needs", addr, beats));
    else if (line_busy[beat] >= distinct_lines(beat))
      fail($sformatf("line at %08x read %0d times at once for %0d line addresses", addr, line_busy[beat] + 1,
                     distinct_lines(beat)));
    if (beats != first)
      fail($sformatf("line read at %08x has %0d beats, expected %0d (line of %0d units at %08x, %0d beats, %0s)",
                     addr, beats, first, int'(info[39:32]), info[31:0], total,
                     info[48] ? "split at 4 KB" : "not split"));

    if (poison_line == beat) begin
      if (poison_line_beat < first)
        error_beat = poison_line_beat;
      id_continue_error[id] = (poison_line_beat >= first) ? poison_line_beat - first : NONE;
      poison_line = NONE;
      poisons_used++;
    end else
      id_continue_error[id] = NONE;
    hold = (hold_line == beat) && !hold_release;

    id_busy[id] = 1;
    id_line[id] = beat;
    id_left[id] = info[48] ? 2 : 1;
    id_continue[id] = info[48];
    id_continue_addr[id] = addr + first * 32;
    id_continue_beats[id] = total - first;
    line_busy[beat]++;
    line_reads_at[beat]++;
    line_reads++;
    lines_in_flight++;
    if (lines_in_flight > lines_in_flight_max)
      lines_in_flight_max = lines_in_flight;
    push_burst(id, addr, beats, 0, error_beat, hold, pick_latency(latency_line_min, latency_line_max));
  endfunction

  function automatic void take_index_read(bit [31:0] addr, int beats);
    int table_index = NONE;
    int entry_beat;
    int error_beat = NONE;
    if (beats != 1)
      fail($sformatf("index read at %08x has %0d beats", addr, beats));
    if (allow_index[0] && in_range(addr, 1, index_a, 2048))
      table_index = 0;
    else if (allow_index[1] && in_range(addr, 1, index_b, 2048))
      table_index = 1;
    if (table_index == NONE) begin
      fail($sformatf("index read at %08x outside the programmed index table", addr));
    end else begin
      entry_beat = int'((addr - (table_index == 1 ? index_b : index_a)) / 32);
      if (need_index[table_index][entry_beat] <= 0)
        fail($sformatf("index read at %08x that no outstanding request needs", addr));
      if (poison_index_table == table_index && poison_index_beat == entry_beat) begin
        error_beat = 0;
        poison_index_table = NONE;
        poisons_used++;
      end
    end
    index_reads++;
    push_burst(8, addr, 1, 1, error_beat, 0, pick_latency(latency_index_min, latency_index_max));
  endfunction

  function automatic void take_dict_read(bit [31:0] addr, int beats);
    int first;
    int error_beat = NONE;
    if (!in_range(addr, beats, dict_base_use, 2048)) begin
      fail($sformatf("dictionary read at %08x length %0d outside DICT_BASE %08x", addr, beats, dict_base_use));
      push_burst(9, addr, beats, 2, NONE, 0, 1);
      return;
    end
    if (lines_in_flight > 0)
      fail($sformatf("dictionary read at %08x while %0d line reads are in flight", addr, lines_in_flight));
    dict_window = 1;
    first = int'((addr - dict_base_use) / 32);
    for (int i = 0; i < beats; i++) begin
      if (dict_seen[first + i])
        fail($sformatf("dictionary beat %08x read twice in one load", addr + i * 32));
      dict_seen[first + i] = 1;
    end
    if (poison_dict_beat >= first && poison_dict_beat < first + beats) begin
      error_beat = poison_dict_beat - first;
      poison_dict_beat = NONE;
      poisons_used++;
    end
    dict_requested += beats;
    dict_bursts++;
    dict_reads++;
    push_burst(9, addr, beats, 2, error_beat, 0, pick_latency(latency_dict_min, latency_dict_max));
  endfunction

  function automatic void dict_window_close();
    dict_window = 0;
    dict_requested = 0;
    for (int i = 0; i < 64; i++)
      dict_seen[i] = 0;
  endfunction

  function automatic void take_ar(bit [3:0] id, bit [31:0] addr, bit [7:0] len);
    int beats = int'(len) + 1;
    if (addr[4:0] != 0)
      fail($sformatf("ARADDR %08x is not 32-byte aligned", addr));
    if (int'(addr[11:0]) + beats * 32 > 4096)
      fail($sformatf("burst at %08x of %0d beats crosses a 4 KB boundary", addr, beats));
    if (!in_range(addr, beats, window_base, window_bytes)) begin
      fail($sformatf("read at %08x (ID %0d, %0d beats) outside the L2 image", addr, id, beats));
      push_burst(int'(id), addr, beats, 3, NONE, 0, 1);
      return;
    end
    if (id < 8)
      take_line_read(int'(id), addr, beats);
    else if (id == 8)
      take_index_read(addr, beats);
    else if (id == 9)
      take_dict_read(addr, beats);
    else begin
      fail($sformatf("read with ID %0d", id));
      push_burst(int'(id), addr, beats, 3, NONE, 0, 1);
    end
  endfunction

  function automatic void burst_finished(int slot);
    int id = burst_id[slot];
    if (burst_kind[slot] == 0 && id < 8) begin
      id_left[id]--;
      if (id_left[id] <= 0) begin
        id_busy[id] = 0;
        line_busy[id_line[id]]--;
        line_done_at[id_line[id]] = longint'(cyc);
        lines_in_flight--;
      end
    end
    if (burst_kind[slot] == 2) begin
      dict_bursts--;
      if (dict_bursts == 0 && dict_requested >= 64) begin
        dict_loads_read++;
        dict_window_close();
      end
    end
    burst_used[slot] = 0;
  endfunction

  function automatic void l2_flush();
    for (int slot = 0; slot < BURSTS; slot++)
      burst_used[slot] = 0;
    for (int id = 0; id < 8; id++) begin
      id_busy[id] = 0;
      id_continue[id] = 0;
      id_left[id] = 0;
    end
    for (int beat = 0; beat < 4096; beat++)
      line_busy[beat] = 0;
    lines_in_flight = 0;
    dict_bursts = 0;
    dict_window_close();
    r_slot = NONE;
    r_last_slot = NONE;
    ar_pending = 0;
  endfunction

  function automatic bit l2_idle();
    for (int slot = 0; slot < BURSTS; slot++)
      if (burst_used[slot])
        return 0;
    return 1;
  endfunction

  // Choose the beat for the next edge
  function automatic void r_drive();
    int best;
    int candidates;
    if (r_slot != NONE && burst_used[r_slot])
      return;
    r_slot = NONE;
    axi_rvalid = 0;
    axi_rid = 4'($urandom);
    axi_rdata = {8{$urandom}};
    axi_rresp = 2'($urandom);
    axi_rlast = 1'($urandom);
    if (!rst_n || $urandom_range(99, 0) >= rvalid_percent)
      return;
    best = NONE;
    candidates = 0;
    for (int slot = 0; slot < BURSTS; slot++) begin
      bit oldest = 1;
      if (!burst_used[slot] || burst_hold[slot] || burst_ready[slot] > longint'(cyc) + 1)
        continue;
      for (int other = 0; other < BURSTS; other++)
        if (burst_used[other] && burst_id[other] == burst_id[slot] && burst_order[other] < burst_order[slot])
          oldest = 0;
      if (!oldest)
        continue;
      candidates++;
      if (best == NONE)
        best = slot;
      else if (interleave && $urandom_range(candidates - 1, 0) == 0)
        best = slot;
      else if (!interleave && burst_order[slot] < burst_order[best])
        best = slot;
    end
    if (best == NONE)
      return;
    if (r_last_slot != NONE && r_last_slot != best && burst_used[r_last_slot] && burst_index[r_last_slot] > 0)
      beats_interleaved++;
    r_slot = best;
    r_last_slot = best;
  endfunction

  function automatic void r_present();
    int slot = r_slot;
    if (slot == NONE)
      return;
    axi_rvalid = 1;
    axi_rid = 4'(burst_id[slot]);
    if (in_range(burst_addr[slot], 1, window_base, window_bytes))
      axi_rdata = l2_mem[(burst_addr[slot] - window_base) / 32];
    else
      axi_rdata = {8{$urandom}};
    axi_rresp = (burst_index[slot] == burst_error_beat[slot]) ? burst_error_code[slot] : 2'b00;
    axi_rlast = burst_left[slot] == 1;
  endfunction

  function automatic void r_taken();
    int slot = r_slot;
    burst_addr[slot] += 32;
    burst_index[slot]++;
    burst_left[slot]--;
    if (burst_kind[slot] == 0 && burst_index[slot] == 1 && burst_id[slot] < 8)
      line_first_beat_at[id_line[burst_id[slot]]] = longint'(cyc);
    if (burst_left[slot] == 0) begin
      for (int other = 0; other < BURSTS; other++)
        if (burst_used[other] && burst_order[other] < burst_order[slot])
          bursts_overtaken++;
      burst_finished(slot);
    end
    r_slot = NONE;
  endfunction

  // ------------------------------------------------------------------
  // clk edge: sample every clk-domain output, then drive the next inputs

  always @(posedge clk) begin : clk_edge
    bit [3:0] accepted;
    bit ar_fire;
    bit r_fire;
    cyc++;

    // Reset progress. Bench state is cleared here as well as at the edge of rst_n, because Verilator can
    // miss that edge event while another process waits on the same signal.
    if (!rst_n) begin
      clear_clk_state();
      clk_reset_edges++;
      clk_since_release = 0;
      if (clk_reset_edges >= 2)
        clk_judge = 1;
    end else begin
      clk_reset_edges = 0;
      clk_since_release++;
    end

    accepted = 0;
    ar_fire = 0;
    r_fire = 0;
    if (clk_judge) begin
      if ($isunknown({req_ready, rsp_valid, rsp_error, axi_arvalid, axi_rready}))
        fail("unknown value on a clk-domain control output");

      if (!rst_n || clk_since_release < 2) begin
        if (req_ready != 0 && rst_n == 0)
          fail($sformatf("req_ready %b during rst_n", req_ready));
        if (rsp_valid != 0 && rst_n == 0)
          fail($sformatf("rsp_valid %b during rst_n", rsp_valid));
        if (axi_arvalid && rst_n == 0)
          fail("ARVALID during rst_n");
        if (axi_rready && rst_n == 0)
          fail("RREADY during rst_n");
        if (rst_n && req_ready != 0)
          fail($sformatf("req_ready %b at the first edges after rst_n", req_ready));
        if (rst_n && rsp_valid != 0)
          fail($sformatf("rsp_valid %b at the first edges after rst_n", rsp_valid));
      end else begin
        if (!axi_rready && clk_since_release >= 4)
          fail("RREADY is 0 out of reset");

        // AR channel
        if (ar_pending) begin
          if (!axi_arvalid)
            fail("ARVALID dropped before ARREADY");
          else if (axi_arid != ar_pending_id || axi_araddr != ar_pending_addr || axi_arlen != ar_pending_len)
            fail("AR changed while ARVALID waited for ARREADY");
        end
        ar_fire = axi_arvalid && axi_arready;
        if (axi_arvalid && !axi_arready)
          ar_stalls++;
        ar_pending = axi_arvalid && !axi_arready;
        ar_pending_id = axi_arid;
        ar_pending_addr = axi_araddr;
        ar_pending_len = axi_arlen;
        if (ar_fire)
          take_ar(axi_arid, axi_araddr, axi_arlen);

        // R channel
        r_fire = axi_rvalid && axi_rready;
        if (axi_rvalid && !axi_rready)
          fail("R beat not taken");

        // Ports
        for (int port = 0; port < PORTS; port++) begin
          if (rsp_valid[port])
            port_answer(port);
          if (req_valid[port] && req_ready[port]) begin
            accepted[port] = 1;
            port_accept(port);
          end else if (req_valid[port])
            refused[port]++;
          if (drive_wait[port] > 6000)
            fail($sformatf("port %0d request %08x not accepted for 6000 cycles", port, drive_addr[port]));
          if (board_count[port] > 0 && longint'(cyc) - board_accept[port][board_head[port]] > 8000)
            fail($sformatf("port %0d request %08x unanswered for 8000 cycles", port,
                           board_addr[port][board_head[port]]));
        end
      end
    end

    #(0.1);

    // Next inputs
    for (int port = 0; port < PORTS; port++)
      port_drive(port, accepted[port]);
    if (r_fire && r_slot != NONE)
      r_taken();
    if (!rst_n) begin
      axi_arready = 1'($urandom);
      axi_rvalid = 0;
      r_slot = NONE;
    end else begin
      axi_arready = $urandom_range(99, 0) < arready_percent;
      if (hold_release)
        for (int slot = 0; slot < BURSTS; slot++)
          burst_hold[slot] = 0;
      r_drive();
      r_present();
    end
    scan_in = 12'($urandom);
  end

  function automatic void clear_clk_state();
    port_flush();
    l2_flush();
    dict_ok = 0;
    last_invalidate_write = -100;
    last_load_write = -100;
    reads_since_reset = line_reads;
    errors_low = answers_error;
    parity_expected = 0;
  endfunction

  // Outputs drop as soon as rst_n is asserted
  always @(negedge rst_n) begin
    clear_clk_state();
    #(0.02);
    if (clk_judge) begin
      if (req_ready != 0 || rsp_valid != 0 || axi_arvalid || axi_rready)
        fail($sformatf("rst_n asserted: req_ready %b rsp_valid %b ARVALID %b RREADY %b", req_ready, rsp_valid,
                       axi_arvalid, axi_rready));
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master on hclk

  localparam int TRANSFERS = 64;
  bit [7:0] tr_addr [TRANSFERS];
  bit tr_write [TRANSFERS];
  bit [2:0] tr_size [TRANSFERS];
  bit [31:0] tr_wdata [TRANSFERS];
  bit tr_seq [TRANSFERS];
  bit tr_done [TRANSFERS];
  bit [31:0] tr_rdata [TRANSFERS];
  bit tr_resp [TRANSFERS];
  int tr_expect [TRANSFERS];
  int tr_clk_reset [TRANSFERS];
  bit tr_early [TRANSFERS];
  longint tr_start [TRANSFERS];
  int tr_head;
  int tr_tail;
  bit bus_noise;
  int bus_gap;

  bit address_phase;
  bit address_other;
  int address_tr;
  bit data_phase;
  bit data_other;
  int data_tr;
  int data_waits;
  bit data_error_first;
  int other_waits;

  function automatic void check_read(int slot);
    bit [31:0] value = tr_rdata[slot];
    bit [31:0] expected;
    bit checked = 1;
    case (tr_addr[slot])
      REG_ID: expected = ID_VALUE;
      REG_CONTROL: expected = shadow_control;
      REG_COMMAND: expected = 0;
      REG_INDEX: expected = shadow_index;
      REG_DICT: expected = shadow_dict;
      REG_STATUS: begin
        checked = 0;
        if (value[31:7] != 0)
          fail($sformatf("STATUS %08x has reserved bits set", value));
        if (tr_clk_reset[slot] == 1 && !value[6])
          fail("STATUS.CLK_RESET is 0 during rst_n");
        if (tr_clk_reset[slot] == 0 && value[6])
          fail("STATUS.CLK_RESET is 1 out of rst_n");
        if (tr_start[slot] <= last_config_write + 2 && !value[0])
          fail("STATUS.BUSY is 0 just after a configuration write");
        if (tr_start[slot] <= last_invalidate_write + 2 && !value[1])
          fail("STATUS.INV_BUSY is 0 just after INVALIDATE");
        if (tr_start[slot] <= last_load_write + 2 && !value[2])
          fail("STATUS.DICT_BUSY is 0 just after DICT_LOAD");
      end
      REG_MISSES, REG_ERRORS, REG_PARITY: begin
        checked = 0;
        if (value[31:16] != 0)
          fail($sformatf("counter at %02x reads %08x", tr_addr[slot], value));
      end
      default: expected = 0;
    endcase
    if (checked && value != expected)
      fail($sformatf("AHB read of %02x gave %08x, expected %08x", tr_addr[slot], value, expected));
  endfunction

  function automatic void transfer_done(int slot, bit [31:0] rdata, bit resp, int waits);
    tr_rdata[slot] = rdata;
    tr_resp[slot] = resp;
    if (resp)
      ahb_errors++;
    if (tr_expect[slot] == 0 && resp)
      fail($sformatf("AHB %s of %02x size %0d got ERROR", tr_write[slot] ? "write" : "read", tr_addr[slot],
                     tr_size[slot]));
    if (tr_expect[slot] == 1 && !resp)
      fail($sformatf("AHB %s of %02x size %0d got OKAY, expected ERROR", tr_write[slot] ? "write" : "read",
                     tr_addr[slot], tr_size[slot]));
    if (!resp && waits > (tr_early[slot] ? 2 : 0))
      fail($sformatf("AHB transfer to %02x took %0d wait states", tr_addr[slot], waits));
    if (!resp && !tr_write[slot])
      check_read(slot);
    if (!resp && tr_write[slot]) begin
      case (tr_addr[slot])
        REG_CONTROL: begin
          shadow_control = tr_wdata[slot] & 32'h3;
          last_config_write = longint'(hcyc);
        end
        REG_INDEX: begin
          shadow_index = tr_wdata[slot] & 32'hFFFF_F800;
          last_config_write = longint'(hcyc);
        end
        REG_DICT: begin
          shadow_dict = tr_wdata[slot] & 32'hFFFF_F800;
          last_config_write = longint'(hcyc);
        end
        REG_COMMAND: begin
          if (tr_wdata[slot][0])
            last_invalidate_write = longint'(hcyc);
          if (tr_wdata[slot][1])
            last_load_write = longint'(hcyc);
          if (tr_wdata[slot][1:0] != 0)
            last_config_write = longint'(hcyc);
        end
        default: ;
      endcase
    end
    tr_done[slot] = 1;
  endfunction

  function automatic void transfer_start(int slot);
    bit bad;
    tr_start[slot] = longint'(hcyc);
    tr_early[slot] = hclk_since_release <= 3;
    bad = tr_size[slot] != 3'd2 || tr_addr[slot][1:0] != 0;
    if (!rst_n && hclk_rst_low >= 4)
      tr_clk_reset[slot] = 1;
    else if (rst_n && hclk_rst_high >= 12)
      tr_clk_reset[slot] = 0;
    else
      tr_clk_reset[slot] = 2;
    if (bad)
      tr_expect[slot] = 1;
    else if (tr_write[slot] && tr_addr[slot] == REG_COMMAND)
      tr_expect[slot] = tr_clk_reset[slot];
    else
      tr_expect[slot] = 0;
  endfunction

  always @(posedge hclk) begin : hclk_edge
    bit ready;
    hcyc++;
    ready = ahb_hready;

    if (!hresetn) begin
      clear_hclk_state();
      if (hclk_reset_edges >= 1 && hclk_judge && !ahb_hreadyout)
        fail("HREADYOUT is 0 during hresetn");
      hclk_reset_edges++;
      hclk_since_release = 0;
      if (hclk_reset_edges >= 2)
        hclk_judge = 1;
    end else begin
      hclk_reset_edges = 0;
      hclk_since_release++;
    end
    if (!rst_n) begin
      hclk_rst_low++;
      hclk_rst_high = 0;
    end else begin
      hclk_rst_high++;
      hclk_rst_low = 0;
    end

    if (hclk_judge && hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown value on HREADYOUT or HRESP");

      // Response protocol
      if (data_phase && !data_other) begin
        if (!ahb_hreadyout && ahb_hresp) begin
          if (data_error_first)
            fail("ERROR response longer than two cycles");
          data_error_first = 1;
        end else if (ahb_hreadyout && ahb_hresp) begin
          if (!data_error_first)
            fail("ERROR response without its first cycle");
        end else if (!ahb_hreadyout) begin
          if (data_error_first)
            fail("wait state inside an ERROR response");
        end else if (data_error_first)
          fail("ERROR response ended with OKAY");
      end else begin
        if (!ahb_hreadyout && hclk_since_release > 4)
          fail("HREADYOUT is 0 with no transfer in its data phase");
        if (ahb_hresp)
          fail("HRESP is high outside a data phase");
      end

      // Data phase ends where HREADY is high
      if (data_phase && ready) begin
        if (!data_other)
          transfer_done(data_tr, ahb_hrdata, ahb_hresp, data_waits);
        data_phase = 0;
      end else if (data_phase) begin
        data_waits++;
        if (data_waits > 40)
          fail("AHB transfer stalled");
      end

      // Address phase is taken where HREADY is high
      if (address_phase && ready) begin
        data_phase = 1;
        data_other = address_other;
        data_tr = address_tr;
        data_waits = 0;
        data_error_first = 0;
        other_waits = $urandom_range(3, 0);
        if (!address_other)
          transfer_start(address_tr);
        address_phase = 0;
      end

    end else if (!hresetn) begin
      // Transfers under way are lost with the reset
      if (data_phase && !data_other)
        tr_done[data_tr] = 1;
      if (address_phase && !address_other)
        tr_done[address_tr] = 1;
      data_phase = 0;
      address_phase = 0;
    end

    #(0.1);

    // Next address phase; SEQ follows its burst without a gap
    if (hclk_judge && hresetn && !address_phase) begin
      if (tr_head != tr_tail && tr_seq[tr_head % TRANSFERS]) begin
        address_phase = 1;
        address_other = 0;
        address_tr = tr_head % TRANSFERS;
        tr_head++;
      end else if (bus_gap > 0)
        bus_gap--;
      else if (tr_head != tr_tail && !(data_phase && bus_noise && $urandom_range(3, 0) == 0)) begin
        address_phase = 1;
        address_other = 0;
        address_tr = tr_head % TRANSFERS;
        tr_head++;
        if (bus_noise)
          bus_gap = ($urandom_range(3, 0) == 0) ? $urandom_range(2, 1) : 0;
      end else if (bus_noise && $urandom_range(9, 0) == 0) begin
        address_phase = 1;
        address_other = 1;
      end
    end

    if (address_phase && !address_other) begin
      ahb_hsel = 1;
      ahb_htrans = tr_seq[address_tr] ? 2'b11 : 2'b10;
      ahb_haddr = tr_addr[address_tr];
      ahb_hwrite = tr_write[address_tr];
      ahb_hsize = tr_size[address_tr];
    end else if (address_phase) begin
      ahb_hsel = 0;
      ahb_htrans = 2'b10;
      ahb_haddr = 8'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end else begin
      ahb_hsel = bus_noise ? 1'($urandom) : 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 8'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end
    ahb_hwdata = (data_phase && !data_other) ? tr_wdata[data_tr] : $urandom;
    bus_other_phase = data_phase && data_other;
    if (data_phase && data_other) begin
      bus_other_ready = other_waits == 0;
      if (other_waits > 0)
        other_waits--;
    end else
      bus_other_ready = 1;
  end

  function automatic void clear_hclk_state();
    shadow_control = 0;
    shadow_index = 0;
    shadow_dict = 0;
    last_config_write = -100;
    last_invalidate_write = -100;
    last_load_write = -100;
  endfunction

  always @(negedge hresetn)
    clear_hclk_state();

  // ------------------------------------------------------------------
  // Software and traffic helpers

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
  endtask

  function automatic int ahb_post(bit [7:0] addr, bit write, bit [2:0] size, bit [31:0] wdata);
    int slot = tr_tail % TRANSFERS;
    tr_addr[slot] = addr;
    tr_write[slot] = write;
    tr_size[slot] = size;
    tr_wdata[slot] = wdata;
    tr_seq[slot] = 0;
    tr_done[slot] = 0;
    tr_resp[slot] = 0;
    tr_rdata[slot] = 0;
    tr_tail++;
    return slot;
  endfunction

  task automatic ahb_transfer(bit [7:0] addr, bit write, bit [2:0] size, bit [31:0] wdata,
                              output bit [31:0] rdata, output bit resp);
    int slot = ahb_post(addr, write, size, wdata);
    while (!tr_done[slot])
      @(posedge hclk);
    rdata = tr_rdata[slot];
    resp = tr_resp[slot];
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit resp;
    ahb_transfer(addr, 1, 3'd2, data, rdata, resp);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    bit resp;
    ahb_transfer(addr, 0, 3'd2, 0, data, resp);
  endtask

  // Several reads back to back, the later ones as SEQ
  task automatic reg_read_burst(bit [7:0] first, int count);
    int slots [8];
    for (int i = 0; i < count; i++) begin
      slots[i] = tr_tail % TRANSFERS;
      tr_addr[slots[i]] = first + 8'(4 * i);
      tr_write[slots[i]] = 0;
      tr_size[slots[i]] = 3'd2;
      tr_wdata[slots[i]] = 0;
      tr_seq[slots[i]] = i > 0;
      tr_done[slots[i]] = 0;
      tr_tail++;
    end
    for (int i = 0; i < count; i++)
      while (!tr_done[slots[i]])
        @(posedge hclk);
  endtask

  task automatic status_wait(int mask, int value, int limit, string what, output bit [31:0] status);
    int polls = 0;
    reg_read(REG_STATUS, status);
    while ((status & mask) != value) begin
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS stays %08x", what, status));
        return;
      end
      wait_hclk(2);
      reg_read(REG_STATUS, status);
    end
  endtask

  task automatic status_idle(string what);
    bit [31:0] status;
    status_wait(BUSY | INV_BUSY | DICT_BUSY, 0, 2000, what, status);
  endtask

  task automatic expect_status(int mask, int value, string what);
    bit [31:0] status;
    wait_hclk(8);
    reg_read(REG_STATUS, status);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS %08x, expected %08x under mask %08x", what, status, value, mask));
  endtask

  task automatic expect_register(bit [7:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value)
      fail($sformatf("%s: register %02x reads %08x, expected %08x", what, addr, data, value));
  endtask

  task automatic set_enable(bit enable, bit parity);
    if (enable)
      ports_closed_expected = 0;
    reg_write(REG_CONTROL, {$urandom} & 32'hFFFF_FFFC | {30'd0, parity, enable});
  endtask

  task automatic dict_load(bit [31:0] base, bit invalidate, int poison);
    bit [31:0] status;
    int loads_before = dict_loads_read;
    dict_base_use = base;
    poison_dict_beat = poison;
    poison_code = ($urandom_range(1, 0) == 1) ? 2'b10 : 2'b11;
    if (poison == NONE)
      dict_ok = 1;
    reg_write(REG_COMMAND, {30'd0, 1'b1, invalidate});
    status_wait(DICT_BUSY | INV_BUSY, 0, 3000, "dictionary load", status);
    wait_hclk(6);
    if (poison == NONE)
      expect_status(DICT_LOADED | DICT_FAILED, DICT_LOADED, "after a clean dictionary load");
    else
      expect_status(DICT_LOADED | DICT_FAILED, DICT_FAILED, "after a failed dictionary load");
    if (poison == NONE && dict_loads_read != loads_before + 1)
      fail($sformatf("dictionary load read %0d of 64 beats", dict_seen_count()));
    dict_window_close();
  endtask

  function automatic int dict_seen_count();
    int n = 0;
    for (int i = 0; i < 64; i++)
      n += dict_seen[i];
    return n;
  endfunction

  task automatic software_init(bit load);
    reg_write(REG_INDEX, cfg_now == CFG_I ? index_b | 32'($urandom_range(2047, 0)) : index_a | 32'($urandom_range(2047, 0)));
    reg_write(REG_DICT, dict_a | 32'($urandom_range(2047, 0)));
    set_enable(1, 0);
    if (load)
      dict_load(dict_a, 0, NONE);
    status_idle("software init");
    expect_status(PORTS_OPEN | CLK_RESET, PORTS_OPEN, "after software init");
  endtask

  task automatic check_drained(string what);
    for (int port = 0; port < PORTS; port++)
      if (board_count[port] != 0)
        fail($sformatf("%s: STATUS shows the transfer done while port %0d has %0d requests unanswered", what,
                       port, board_count[port]));
  endtask

  task automatic issue(int port, bit [31:0] addr, int flags, int tag);
    int slot = queue_tail[port] % QUEUE;
    queue_addr[port][slot] = addr;
    queue_flags[port][slot] = flags | ((tag > 0) ? F_NOTE : 0);
    queue_note[port][slot] = tag;
    if (tag > 0)
      note_done[tag] = 0;
    queue_tail[port]++;
  endtask

  function automatic bit ports_idle();
    for (int port = 0; port < PORTS; port++)
      if (board_count[port] != 0 || queue_head[port] != queue_tail[port] || drive_valid[port])
        return 0;
    return 1;
  endfunction

  task automatic traffic_off();
    for (int port = 0; port < PORTS; port++)
      random_on[port] = 0;
  endtask

  task automatic traffic_on();
    for (int port = 0; port < PORTS; port++)
      random_on[port] = 1;
  endtask

  task automatic drain(string what);
    int waited = 0;
    traffic_off();
    while (!ports_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: requests still outstanding", what));
        return;
      end
    end
    while (!l2_idle() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(4);
  endtask

  task automatic wait_note(int tag, string what);
    int waited = 0;
    while (!note_done[tag]) begin
      @(posedge clk);
      waited++;
      if (waited > 10000) begin
        fail($sformatf("%s: no answer", what));
        return;
      end
    end
  endtask

  task automatic set_l2(int line_min, int line_max, int index_min, int index_max, int arready, int rvalid,
                        bit mix);
    latency_line_min = line_min;
    latency_line_max = line_max;
    latency_index_min = index_min;
    latency_index_max = index_max;
    latency_dict_min = line_min;
    latency_dict_max = line_max;
    arready_percent = arready;
    rvalid_percent = rvalid;
    interleave = mix;
    long_percent = 0;
  endtask

  // Counters against what the bench saw since the last rst_n
  longint reads_since_reset;
  longint errors_low;
  longint parity_expected;

  task automatic check_counters(string what, bit exact_errors);
    bit [31:0] misses;
    bit [31:0] errors;
    bit [31:0] parity;
    longint error_answers;
    wait_hclk(10);
    reg_read(REG_MISSES, misses);
    reg_read(REG_ERRORS, errors);
    reg_read(REG_PARITY, parity);
    if (misses[15:0] != 16'(line_reads - reads_since_reset))
      fail($sformatf("%s: MISS_COUNT %0d, %0d lines read since rst_n", what, misses[15:0],
                     line_reads - reads_since_reset));
    error_answers = answers_error - errors_low;
    if (exact_errors && errors[15:0] != 16'(error_answers))
      fail($sformatf("%s: ERROR_COUNT %0d, %0d error lines", what, errors[15:0], error_answers));
    if (!exact_errors && error_answers > 0 && errors[15:0] == 0)
      fail($sformatf("%s: ERROR_COUNT 0 after %0d error answers", what, error_answers));
    if (parity[15:0] != 16'(parity_expected))
      fail($sformatf("%s: PARITY_COUNT %0d, expected %0d", what, parity[15:0], parity_expected));
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic pulse_rst_n(int cycles);
    rst_n = 0;
    #(cycles * period_ns);
    rst_n = 1;
  endtask

  // A write posted with the release starts in the first hclk cycle after hresetn
  int early_slot;

  task automatic pulse_hresetn(int cycles, bit early_write);
    hresetn = 0;
    #(cycles * hperiod_ns);
    @(posedge hclk);
    #(0.05);
    hresetn = 1;
    if (early_write) begin
      early_slot = ahb_post(REG_INDEX, 1, 3'd2, index_a);
      while (!tr_done[early_slot])
        @(posedge hclk);
    end
  endtask

  // Strictly between two clk edges, so that a reset edge never lands in the same time step as a clk edge
  task automatic random_phase();
    @(posedge clk);
    #($urandom_range(999, 1) * period_ns / 1000.0);
  endtask

  // Register map, reset values and ERROR responses
  task automatic register_checks();
    bit [31:0] data;
    bit resp;
    bit [31:0] status;

    status_wait(BUSY, 0, 400, "first transfer after reset", status);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 0, "CONTROL after reset");
    expect_register(REG_INDEX, 0, "INDEX_BASE after reset");
    expect_register(REG_DICT, 0, "DICT_BASE after reset");
    expect_register(REG_COMMAND, 0, "COMMAND");
    expect_register(REG_MISSES, 0, "MISS_COUNT after reset");
    expect_register(REG_ERRORS, 0, "ERROR_COUNT after reset");
    expect_register(REG_PARITY, 0, "PARITY_COUNT after reset");
    expect_register(REG_STATUS, 0, "STATUS after reset");

    // Unlisted words read 0 and ignore writes
    for (int i = 0; i < 4; i++) begin
      bit [7:0] addr = 8'h24 + 8'(4 * $urandom_range(54, 0));
      reg_write(addr, $urandom);
      expect_register(addr, 0, "unlisted register");
    end
    reg_write(REG_ID, $urandom);
    reg_write(REG_STATUS, $urandom);
    reg_write(REG_MISSES, $urandom);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_MISSES, 0, "MISS_COUNT after a write");

    // Writable fields
    reg_write(REG_INDEX, 32'hFFFF_FFFF);
    reg_write(REG_DICT, 32'h5555_5555);
    expect_register(REG_INDEX, 32'hFFFF_F800, "INDEX_BASE mask");
    expect_register(REG_DICT, 32'h5555_5000, "DICT_BASE mask");
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    expect_register(REG_CONTROL, 0, "CONTROL mask");
    reg_write(REG_CONTROL, 0);
    reg_write(REG_INDEX, 0);
    reg_write(REG_DICT, 0);

    // Sizes and alignments that get ERROR and have no effect
    ahb_transfer(REG_CONTROL, 1, 3'd0, 32'h1, data, resp);
    ahb_transfer(REG_CONTROL, 1, 3'd1, 32'h1, data, resp);
    ahb_transfer(REG_INDEX, 1, 3'd3, 32'hFFFF_FFFF, data, resp);
    ahb_transfer(REG_INDEX + 8'd2, 1, 3'd2, 32'hFFFF_FFFF, data, resp);
    ahb_transfer(REG_COMMAND + 8'd1, 1, 3'd2, 32'h3, data, resp);
    ahb_transfer(REG_ID + 8'd1, 0, 3'd2, 0, data, resp);
    ahb_transfer(REG_ID, 0, 3'd1, 0, data, resp);
    ahb_transfer(REG_STATUS, 0, 3'd0, 0, data, resp);
    expect_register(REG_CONTROL, 0, "CONTROL after ERROR writes");
    expect_register(REG_INDEX, 0, "INDEX_BASE after ERROR writes");
    status_idle("after register checks");
    expect_register(REG_STATUS, 0, "STATUS after ERROR writes");
    reg_read_burst(REG_MISSES, 3);
  endtask

  task automatic boot();
    rst_n = 0;
    hresetn = 0;
    ports_closed_expected = 1;
    traffic_mode = MODE_MISSES;
    traffic_on();
    fork
      begin
        #(16 * period_ns + $urandom_range(300, 0) / 1000.0);
        rst_n = 1;
      end
      begin
        #(4 * hperiod_ns);
        repeat ($urandom_range(3, 0)) @(posedge hclk);
        @(posedge hclk);
        #(0.05);
        hresetn = 1;
      end
    join
    wait_clk(30);
    register_checks();
    drain("boot");
  endtask

  // ------------------------------------------------------------------
  // Tests

  int note_next;

  function automatic int new_note();
    note_next = (note_next % (NOTES - 1)) + 1;
    note_done[note_next] = 0;
    return note_next;
  endfunction

  task automatic fetch(int port, bit [31:0] addr, int flags, string what, output bit error);
    int tag = new_note();
    issue(port, addr, flags, tag);
    wait_note(tag, what);
    error = note_error[tag];
  endtask

  // Mixed traffic over a drifting working set
  task automatic random_traffic(int cycles);
    traffic_on();
    for (int i = 0; i < cycles; i += 100) begin
      wait_clk(100);
      if ($urandom_range(3, 0) == 0)
        window_block = (window_block + $urandom_range(8, 1)) % 240;
    end
  endtask

  // A good line of the bank in sets 8 to 15, under a tag not used before
  function automatic bit [31:0] fill_miss(int bank);
    int block;
    do
      block = 16 * $urandom_range(14, 0) + 8 + $urandom_range(7, 0);
    while (line_bad(CFG_A, 4 * block + bank));
    fill_tag++;
    return make_addr(fill_tag, block, bank, $urandom_range(3, 0));
  endfunction

  // Ports 0, 2 and 3 hit cached lines of one bank in sets 0 to 7, each waiting for its answer before the
  // next request, while port 1 keeps missing the other sets of that bank
  task automatic fill_window(int bank, int cycles);
    for (int block = 0; block < 8; block++)
      issue(0, make_addr('h1D4B, block, bank, 0), 0, 0);
    drain("fill window warm-up");
    for (int i = 0; i < cycles; i++) begin
      for (int port = 0; port < PORTS; port++)
        if (board_count[port] == 0 && queue_head[port] == queue_tail[port] && !drive_valid[port]) begin
          if (port == 1)
            issue(port, fill_miss(bank), 0, 0);
          else
            issue(port, make_addr('h1D4B, $urandom_range(7, 0), bank, $urandom_range(3, 0)), F_WATCH, 0);
        end
      @(posedge clk);
    end
    drain("fill window");
  endtask

  task automatic test_workload();
    int start;
    int stop;
    longint c0;
    longint c1;
    longint n0;
    longint n1;
    real hits;
    real lanes;
    longint reads_before;
    longint index_before;

    boot();
    software_init(1);

    // Mixed hits and misses
    set_l2(8, 40, 8, 30, 90, 90, 1);
    traffic_mode = MODE_BALANCED;
    tag_count = 2;
    error_percent = 0;
    issue_percent = 70;
    random_traffic(6000);
    drain("mixed workload");
    check_counters("mixed workload", 1);

    // Hit window: port N hits lines of bank N only
    tag_pool[0] = 'h1C3A;
    hit_blocks = 16;
    for (int block = 0; block < hit_blocks; block++)
      for (int port = 0; port < PORTS; port++)
        issue(port, make_addr(tag_pool[0], block, port, 0), 0, 0);
    drain("hit window warm-up");
    traffic_mode = MODE_HITS;
    issue_percent = 100;
    change_percent = 0;
    latency_max = 0;
    measured = 0;
    traffic_on();
    wait_clk(100);
    c0 = longint'(cyc);
    n0 = answers;
    wait_clk(2000);
    c1 = longint'(cyc);
    n1 = answers;
    drain("hit window");
    change_percent = 10;
    hits = real'(n1 - n0) / real'(c1 - c0);
    if (measured < 7000)
      fail($sformatf("hit window measured only %0d hits", measured));

    // Lane window: the L2 answers at once and every request misses
    set_l2(1, 1, 1, 1, 100, 100, 0);
    for (int block = 0; block < 128; block++)
      issue(block % 4, make_addr('h2B71, block, 0, 0), 0, 0);
    drain("block index warm-up");
    lane_count = 0;
    reads_before = line_reads;
    index_before = index_reads;
    for (int j = 0; j < 384; j++)
      issue(j % 4, make_addr('h2B71, j / 3, 1 + j % 3, $urandom_range(3, 0)), F_LANE, 0);
    drain("lane window");

    // Each of the 384 lines is read once and then hits; their blocks are all in the block index
    if (line_reads - reads_before != 384)
      fail($sformatf("lane window of 384 lines made %0d line reads", line_reads - reads_before));
    if (index_reads != index_before)
      fail($sformatf("lane window over known blocks made %0d index reads", index_reads - index_before));
    start = 40;
    stop = lane_count - 41;
    if (lane_count != 384 || stop <= start) begin
      fail($sformatf("lane window answered %0d of 384", lane_count));
      lanes = 0;
    end else begin
      lanes = 2.0 * real'(lane_answer[stop] - lane_answer[start]) / real'(stop - start);
      if ($rtoi(lanes * 1000.0 + 0.5) > $rtoi(lane_cycles_max * 1000.0 + 0.5))
        fail($sformatf("lane window took %0.3f cycles a line a lane, bound %0.3f", lanes, lane_cycles_max));
    end

    // Fill window, in bank 0 and then in a random bank; its hits count in the latency figure
    watched = 0;
    watched_max = 0;
    fill_tag = 'h6A00;
    fill_window(0, 1500);
    fill_window($urandom_range(3, 0), 1500);
    $display("l15i_tb: fill window: %0d hits, at most %0d cycles", watched, watched_max);
    if (watched < 1000)
      fail($sformatf("fill window measured only %0d hits", watched));
    if (watched_max > latency_max)
      latency_max = watched_max;
    check_counters("workload", 1);

    $display("FIGURE hits_per_cycle %0.3f", hits);
    $display("FIGURE hit_latency_max %0d", latency_max);
    $display("FIGURE lane_cycles_per_line %0.3f", lanes);
  endtask

  // Lane and miss rates, one window after another. Every window takes tags that no earlier window used,
  // so each of its lines misses, and its blocks are known only where a warm-up read their index entries.
  task automatic test_lane_rates();
    int next_tag;
    bit [31:0] window_addr [1024];
    int window_port [1024];
    bit pick [256][4];
    int warm [256];

    boot();
    software_init(1);
    next_tag = 'h3C00;

    for (int w = 0; w < 15; w++) begin
      string label;
      string figure;
      int order;
      int banks;
      int sizes;
      int latency;
      int count;
      int expected_index;
      int units;
      int start;
      int stop;
      longint span;
      longint reads_before;
      longint index_before;
      real value;
      bit [14:0] tag;

      order = ORDER_SPREAD;
      banks = BANKS_ROTATE;
      sizes = SIZES_USUAL;
      latency = 1;
      figure = "cycles_a_line_a_lane";
      case (w)
        0: begin
          label = "A random_banks_known_blocks";
          banks = BANKS_RANDOM;
        end
        1: begin
          label = "A random_banks_1_to_3_known_blocks";
          banks = BANKS_UPPER;
        end
        2: begin
          label = "A random_banks_known_blocks_small_lines";
          sizes = SIZES_SMALL;
        end
        3: begin
          label = "A random_banks_known_blocks_large_lines";
          sizes = SIZES_LARGE;
        end
        4: begin
          label = "B bank_order_1_to_3_known_blocks";
          order = ORDER_STREAM;
          banks = BANKS_UPPER;
        end
        5: begin
          label = "B bank_order_known_blocks";
          order = ORDER_STREAM;
        end
        6: begin
          label = "C random_new_blocks";
          order = ORDER_LINE_BLOCKS;
        end
        7: begin
          label = "D blocks_of_four_new_blocks";
          order = ORDER_BLOCKS_OF_FOUR;
        end
        8: begin
          label = "D blocks_of_four_new_blocks_small_lines";
          order = ORDER_BLOCKS_OF_FOUR;
          sizes = SIZES_SMALL;
        end
        9: begin
          label = "D blocks_of_four_new_blocks_large_lines";
          order = ORDER_BLOCKS_OF_FOUR;
          sizes = SIZES_LARGE;
        end
        10, 11, 12: begin
          latency = 30 << (w - 10);
          label = $sformatf("E L=%0d known", latency);
          order = ORDER_STREAM;
          figure = "lines_a_cycle";
        end
        13: begin
          label = "E L=60 blocks_of_four";
          order = ORDER_BLOCKS_OF_FOUR;
          latency = 60;
          figure = "lines_a_cycle";
        end
        default: begin
          label = "E L=60 new_blocks";
          order = ORDER_LINE_BLOCKS;
          latency = 60;
          figure = "lines_a_cycle";
        end
      endcase
      set_l2(1, 1, 1, 1, 100, 100, 0);
      count = 0;
      expected_index = 0;

      // Known blocks: a line of each block stays out of the window and warms the block index
      if (order == ORDER_STREAM || order == ORDER_SPREAD) begin
        tag = 15'(next_tag);
        next_tag++;
        for (int block = 0; block < 256; block++) begin
          int skip;
          case (banks)
            BANKS_UPPER: skip = 0;
            BANKS_RANDOM: skip = $urandom_range(3, 0);
            default: skip = (3 * block + 3) % 4;
          endcase
          for (int k = 0; k < 4; k++)
            pick[block][k] = sizes == SIZES_USUAL && block < 128 && k != skip;
        end

        // The 240 smallest or largest lines of the good blocks, at most three a block
        for (int step = 0; step < 17 && sizes != SIZES_USUAL; step++) begin
          int size;
          size = (sizes == SIZES_SMALL) ? 1 + step : 17 - step;
          for (int block = 0; block < 240; block++)
            for (int k = 0; k < 4; k++)
              if (count < 240 && int'(lines_a[4 * block + k][39:32]) == size
                  && pick[block][0] + pick[block][1] + pick[block][2] + pick[block][3] < 3) begin
                pick[block][k] = 1;
                count++;
              end
        end
        count = 0;

        // Warm-up
        for (int block = 0; block < 256; block++) begin
          warm[block] = NONE;
          for (int k = 3; k >= 0; k--)
            if (!pick[block][k] && (pick[block][0] || pick[block][1] || pick[block][2] || pick[block][3]))
              warm[block] = k;
          if (warm[block] != NONE)
            issue(block % 4, make_addr(tag, block, warm[block], $urandom_range(3, 0)), 0, 0);
        end
        drain("rate window warm-up");

        // Banks of a block in turn after its warm-up bank
        for (int block = 0; block < 256; block++) begin
          int line_banks [3];
          int n;
          n = 0;
          for (int i = 1; i < 4 && warm[block] != NONE; i++)
            if (pick[block][(warm[block] + i) % 4]) begin
              line_banks[n] = (warm[block] + i) % 4;
              n++;
            end
          for (int i = n - 1; i > 0 && order == ORDER_SPREAD; i--) begin
            int j;
            int other;
            j = $urandom_range(i, 0);
            other = line_banks[i];
            line_banks[i] = line_banks[j];
            line_banks[j] = other;
          end
          for (int i = 0; i < n; i++) begin
            window_addr[count] = make_addr(tag, block, line_banks[i], $urandom_range(3, 0));
            window_port[count] = (order == ORDER_SPREAD) ? $urandom_range(3, 0) : count % 4;
            count++;
          end
        end
      end

      // One line a block: blocks 0 to 127 under three tags each, in random order
      if (order == ORDER_LINE_BLOCKS) begin
        for (int block = 0; block < 128; block++)
          for (int t = 0; t < 3; t++) begin
            window_addr[count] = make_addr(next_tag + t, block, (3 * block + t) % 4, $urandom_range(3, 0));
            window_port[count] = $urandom_range(3, 0);
            count++;
          end
        for (int i = count - 1; i > 0; i--) begin
          int j;
          bit [31:0] other;
          j = $urandom_range(i, 0);
          other = window_addr[i];
          window_addr[i] = window_addr[j];
          window_addr[j] = other;
        end
        next_tag += 3;
        expected_index = count;
      end

      // Four lines a block, one on each port at the same queue depth. The usual sizes take three compact
      // blocks to one short one, as the lane window does; the small and large ones repeat the 32 short or
      // literal blocks under three tags.
      if (order == ORDER_BLOCKS_OF_FOUR) begin
        for (int i = 0; i < 96; i++) begin
          int block;
          case (sizes)
            SIZES_SMALL: block = 96 + i % 32;
            SIZES_LARGE: block = 192 + i % 32;
            default: block = (i < 72) ? i : 24 + i;
          endcase
          for (int k = 0; k < 4; k++) begin
            window_addr[count] = make_addr(next_tag + i / 32, block, k, $urandom_range(3, 0));
            window_port[count] = (i + k) % 4;
            count++;
          end
        end
        next_tag += 3;
        expected_index = 96;
      end

      // Window
      set_l2(latency, latency, latency, latency, 100, 100, 0);
      lane_count = 0;
      reads_before = line_reads;
      index_before = index_reads;
      units = 0;
      for (int i = 0; i < count; i++) begin
        units += int'(lines_a[int'(window_addr[i][16:7])][39:32]);
        issue(window_port[i], window_addr[i], F_LANE, 0);
      end
      drain(label);

      // Every line read once
      if (line_reads - reads_before != count)
        fail($sformatf("%s: %0d lines made %0d line reads", label, count, line_reads - reads_before));
      if (index_reads - index_before != expected_index)
        fail($sformatf("%s: %0d index reads, expected %0d", label, index_reads - index_before, expected_index));
      start = 40;
      stop = count - 41;
      if (lane_count != count || stop <= start) begin
        fail($sformatf("%s: %0d of %0d lines answered", label, lane_count, count));
        continue;
      end

      // Middle of the window
      span = lane_answer[stop] - lane_answer[start];
      if (figure == "lines_a_cycle")
        value = real'(stop - start) / real'(span);
      else
        value = 2.0 * real'(span) / real'(stop - start);
      $display("RATE %s %s %0.3f lines %0d index_reads %0d mean_units %0.2f", label, figure, value, count,
               index_reads - index_before, real'(units) / real'(count));
    end
    check_counters("lane rates", 1);
  endtask

  task automatic test_random(int variant);
    boot();
    software_init(1);
    bus_noise = 1;
    case (variant)
      0: begin
        traffic_mode = MODE_BALANCED;
        tag_count = 3;
        error_percent = 4;
        issue_percent = 60;
        set_l2(1, 60, 1, 40, 70, 80, 1);
        long_percent = 3;
      end
      1: begin
        traffic_mode = MODE_CONFLICT;
        tag_count = 2;
        error_percent = 0;
        issue_percent = 85;
        hot_bank = $urandom_range(3, 0);
        for (int i = 0; i < 8; i++)
          hot_blocks[i] = (i < 6) ? $urandom_range(239, 0) : 240 + $urandom_range(15, 0);
        set_l2(1, 20, 1, 10, 90, 95, 1);
      end
      default: begin
        traffic_mode = MODE_MISSES;
        tag_count = 8;
        error_percent = 5;
        issue_percent = 50;
        set_l2(20, 150, 10, 80, 60, 70, 1);
        long_percent = 5;
      end
    endcase
    for (int round = 0; round < 4; round++) begin
      random_traffic(3000);
      if (variant == 1) begin
        hot_bank = $urandom_range(3, 0);
        hot_blocks[$urandom_range(5, 0)] = $urandom_range(239, 0);
      end
      // Background register traffic, and a configuration write of the same values
      case (round)
        0: reg_read_burst(REG_ID, 8);
        1: set_enable(1, 0);
        2: reg_write(REG_INDEX, shadow_index);
        default: reg_read_burst(REG_MISSES, 3);
      endcase
    end
    drain("random traffic");
    status_idle("end of random traffic");
    check_counters("random traffic", 0);
    bus_noise = 0;
  endtask

  // Port 1 misses a line of bank 0 under a new tag, and the other ports hit bank 0 so that the hits are
  // accepted offset cycles after the line's last R beat. A request queued between edge T-1 and the bench's
  // drive 0.1 ns after it is accepted at edge T.
  task automatic fill_hit_round(int block, int offset, bit three, inout int hits, inout int worst,
                                inout int worst_offset);
    bit [31:0] miss = make_addr(fill_tag, block, 0, $urandom_range(3, 0));
    int beat = line_start_beat(CFG_A, 4 * block);
    longint start = longint'(cyc);
    longint last;
    int miss_tag = new_note();
    int hit_tags [PORTS];
    int waited = 0;

    fill_tag++;
    issue(1, miss, 0, miss_tag);
    while (line_done_at[beat] <= start && waited < 2000) begin
      @(posedge clk);
      #(0.2);
      waited++;
    end
    if (line_done_at[beat] <= start) begin
      fail($sformatf("miss of %08x made no line read", miss));
      return;
    end
    last = line_done_at[beat];

    while (longint'(cyc) < last + offset - 1) begin
      @(posedge clk);
      #(0.05);
    end
    for (int port = 0; port < PORTS; port++) begin
      hit_tags[port] = 0;
      if (port == 0 || (three && port != 1)) begin
        hit_tags[port] = new_note();
        issue(port, make_addr('h1E1E, port, 0, $urandom_range(3, 0)), 0, hit_tags[port]);
      end
    end

    wait_note(miss_tag, "miss beside timed hits");
    for (int port = 0; port < PORTS; port++)
      if (hit_tags[port] != 0) begin
        int latency;
        wait_note(hit_tags[port], "hit beside a fill");
        latency = int'(note_answer[hit_tags[port]] - note_accept[hit_tags[port]]);
        if (note_accept[hit_tags[port]] != last + offset)
          fail($sformatf("port %0d: hit accepted %0d cycles after the last R beat, not %0d", port,
                         note_accept[hit_tags[port]] - last, offset));
        hits++;
        if (latency > worst) begin
          worst = latency;
          worst_offset = offset;
        end
      end
  endtask

  task automatic test_directed();
    bit error;
    int tags [PORTS];
    longint reads_before;
    longint index_before;
    int beat;
    int line;
    int low;
    int latencies [PORTS];
    int count [PORTS];
    bit seen [16];

    boot();
    software_init(1);
    set_l2(10, 30, 5, 15, 100, 100, 1);

    // All four ports miss on one line in one cycle, then one after another
    for (int round = 0; round < 2; round++) begin
      bit [31:0] addr = make_addr('h0A0A + round, 40 + round, 2, 0);
      line = int'(addr[16:7]);
      beat = line_start_beat(CFG_A, line);
      reads_before = line_reads_at[beat];
      if (round == 1)
        set_l2(60, 60, 5, 5, 100, 100, 1);
      for (int port = 0; port < PORTS; port++) begin
        if (round == 1)
          wait_clk($urandom_range(8, 2));
        tags[port] = new_note();
        issue(port, {addr[31:7], 2'(port), addr[4:0]}, 0, tags[port]);
      end
      for (int port = 0; port < PORTS; port++)
        wait_note(tags[port], "four ports on one line");
      if (line_reads_at[beat] - reads_before != 1)
        fail($sformatf("four ports missing on one line made %0d reads", line_reads_at[beat] - reads_before));
    end
    set_l2(10, 30, 5, 15, 100, 100, 1);

    // A second line of a known block reads no index entry
    index_before = index_reads;
    fetch(1, make_addr('h0A0A, 40, 3, 1), 0, "block index hit", error);
    fetch(2, make_addr('h0A0A, 40, 0, 1), 0, "block index hit", error);
    if (index_reads != index_before)
      fail("a fetch of a block in the block index read the index table");
    index_before = index_reads;
    fetch(1, make_addr('h0A0B, 40, 3, 1), 0, "block index tag miss", error);
    if (index_reads != index_before + 1)
      fail("a fetch with another block tag did not read the index table");

    // Two misses of one port; the younger read returns first and fails
    begin
      bit [31:0] older = make_addr('h3003, 60, 0, 1);
      bit [31:0] younger = make_addr('h3003, 61, 1, 2);
      int older_tag;
      int younger_tag;
      int older_beat = line_start_beat(CFG_A, int'(older[16:7]));
      int younger_beat = line_start_beat(CFG_A, int'(younger[16:7]));
      fetch(3, make_addr('h3003, 60, 2, 0), 0, "index warm-up", error);
      fetch(3, make_addr('h3003, 61, 2, 0), 0, "index warm-up", error);
      hold_line = older_beat;
      hold_release = 0;
      poison_line = younger_beat;
      poison_line_beat = 0;
      poison_code = 2'b10;
      set_l2(5, 5, 5, 5, 100, 100, 1);
      older_tag = new_note();
      younger_tag = new_note();
      issue(0, older, 0, older_tag);
      issue(0, younger, F_ERROR, younger_tag);
      for (int i = 0; i < 400 && line_done_at[younger_beat] <= line_first_beat_at[older_beat]; i++)
        @(posedge clk);
      if (!(line_reads_at[younger_beat] > 0 && line_done_at[younger_beat] > line_first_beat_at[older_beat]))
        note("the younger miss was not read ahead of the older one");
      wait_clk(20);
      hold_release = 1;
      wait_note(older_tag, "older miss");
      wait_note(younger_tag, "younger miss");
      hold_release = 0;
      hold_line = NONE;
      if (note_error[older_tag] || !note_error[younger_tag])
        fail($sformatf("out-of-order misses of one port: older error %0d, younger error %0d (younger line read %0d times)",
                       note_error[older_tag], note_error[younger_tag], line_reads_at[younger_beat]));
      if (note_answer[older_tag] >= note_answer[younger_tag])
        fail("out-of-order misses of one port answered out of order");
      if (poison_line != NONE)
        fail("the younger line was never read");
      poison_line = NONE;
      set_l2(10, 30, 5, 15, 100, 100, 1);
    end

    // Three 5-beat lines of one block, the second one's read held back by the L2. The first goes to
    // lane 0 and the held one to lane 1, so the third has room in neither lane until lane 0 moves on.
    // Its beats must not land in the ring slots of the held line, which is only read after the release.
    begin
      int block = NONE;
      int ring_tags [3];
      bit [31:0] ring_lines [3];
      for (int candidate = 0; candidate < 240 && block == NONE; candidate++) begin
        bit usable = 1;
        for (int k = 1; k < 4; k++) begin
          bit [63:0] info = lines_a[4 * candidate + k];
          if (info[55:52] != 5 || info[48] || line_bad(CFG_A, 4 * candidate + k))
            usable = 0;
        end
        if (usable)
          block = candidate;
      end
      if (block == NONE)
        fail("no block holds three good 5-beat lines");
      else begin
        fetch(3, make_addr('h3113, block, 0, 0), 0, "held lane warm-up", error);
        for (int i = 0; i < 3; i++)
          ring_lines[i] = make_addr('h3113, block, 1 + i, i);
        set_l2(1, 1, 1, 1, 100, 100, 0);
        hold_line = line_start_beat(CFG_A, int'(ring_lines[1][16:7]));
        hold_release = 0;
        for (int i = 0; i < 3; i++) begin
          ring_tags[i] = new_note();
          issue(i, ring_lines[i], 0, ring_tags[i]);
          wait_clk(3);
        end
        wait_note(ring_tags[0], "line ahead of the held line");
        wait_clk(60);
        hold_release = 1;
        for (int i = 0; i < 3; i++)
          wait_note(ring_tags[i], "lines around the held line");
        hold_release = 0;
        hold_line = NONE;
        set_l2(10, 30, 5, 15, 100, 100, 1);
      end
    end

    // Bank conflicts between hits: the losers follow one cycle apart
    for (int port = 0; port < PORTS; port++)
      fetch(port, make_addr('h4444, port, 2, 0), 0, "conflict warm-up", error);
    for (int round = 0; round < 6; round++) begin
      int contenders = (round < 3) ? 2 : 4;
      for (int port = 0; port < contenders; port++) begin
        tags[port] = new_note();
        issue(port, make_addr('h4444, port, 2, $urandom_range(3, 0)), 0, tags[port]);
      end
      for (int port = 0; port < contenders; port++)
        wait_note(tags[port], "bank conflict");
      for (int i = 0; i < 16; i++)
        seen[i] = 0;
      for (int port = 0; port < contenders; port++) begin
        latencies[port] = int'(note_answer[tags[port]] - note_accept[tags[port]]);
        if (note_accept[tags[port]] != note_accept[tags[0]])
          fail("conflict requests were not accepted at one edge");
        if (latencies[port] >= 5 && latencies[port] < 16)
          seen[latencies[port]] = 1;
      end
      for (int i = 5; i < 5 + contenders; i++)
        if (!seen[i])
          fail($sformatf("%0d ports in one bank: no answer after %0d cycles", contenders, i));
      wait_clk(10);
    end

    // Sustained conflict of two ports is shared evenly
    for (int port = 0; port < PORTS; port++)
      count[port] = 0;
    begin
      longint a0 = answers;
      for (int i = 0; i < 400; i++) begin
        for (int port = 0; port < 2; port++) begin
          if (board_count[port] < 8 && queue_head[port] == queue_tail[port])
            issue(port, make_addr('h4444, port, 2, $urandom_range(3, 0)), 0, 0);
          if (rsp_valid[port])
            count[port]++;
        end
        @(posedge clk);
      end
      drain("sustained conflict");
      if (count[0] < 150 || count[1] < 150 || count[0] - count[1] > 4 || count[1] - count[0] > 4)
        fail($sformatf("two ports in one bank served %0d and %0d times in 400 cycles", count[0], count[1]));
    end

    // Hits of another port go ahead of a fill of their bank
    begin
      bit [31:0] miss = make_addr('h5151, 9, 2, 0);
      int miss_tag = new_note();
      int worst = 0;
      int hit_tags [64];
      hold_line = line_start_beat(CFG_A, int'(miss[16:7]));
      hold_release = 0;
      fetch(1, make_addr('h5151, 9, 0, 0), 0, "fill conflict warm-up", error);
      issue(0, miss, 0, miss_tag);
      wait_clk(60);
      hold_release = 1;
      for (int i = 0; i < 64; i++) begin
        hit_tags[i] = new_note();
        issue(1, make_addr('h4444, 1, 2, i % 4), 0, hit_tags[i]);
      end
      wait_note(miss_tag, "fill conflict miss");
      for (int i = 0; i < 64; i++) begin
        wait_note(hit_tags[i], "fill conflict hit");
        if (note_answer[hit_tags[i]] - note_accept[hit_tags[i]] > longint'(worst))
          worst = int'(note_answer[hit_tags[i]] - note_accept[hit_tags[i]]);
      end
      hold_release = 0;
      hold_line = NONE;
      if (worst > 8)
        fail($sformatf("a hit beside a fill of its bank took %0d cycles", worst));
    end
    drain("fill conflict");

    // Hits of bank 0 accepted at every edge from 2 to 42 cycles after a fill's last R beat, which spans
    // the fill's slots in the bank; port 0 alone, then ports 0, 2 and 3 at one edge
    begin
      int blocks [8];
      int found = 0;
      int hits = 0;
      int worst = 0;
      int worst_offset = NONE;
      set_l2(1, 1, 1, 1, 100, 100, 0);
      for (int port = 0; port < PORTS; port++)
        if (port != 1)
          fetch(port, make_addr('h1E1E, port, 0, 0), 0, "fill sweep warm-up", error);
      for (int block = 8; block < 240 && found < 8; block++)
        if (block % 16 >= 8 && !line_bad(CFG_A, 4 * block) && !lines_a[4 * block][48]) begin
          blocks[found] = block;
          found++;
        end
      fill_tag = 'h5E00;
      for (int three = 0; three < 2; three++)
        for (int offset = 2; offset <= 42; offset++)
          for (int i = 0; i < 2; i++)
            fill_hit_round(blocks[(2 * offset + i) % found], offset, three, hits, worst, worst_offset);
      drain("fill sweep");
      $display("l15i_tb: fill sweep: %0d hits of bank 0 beside its fills, at most %0d cycles", hits, worst);
      if (worst > 8)
        fail($sformatf("a hit accepted %0d cycles after a fill's last R beat took %0d cycles", worst_offset,
                       worst));
      set_l2(10, 30, 5, 15, 100, 100, 1);
    end

    // Port 0 streams hits into bank 0 one behind another after one conflict with port 1, so that its heads
    // come from its queue, while a line that port 2 missed is filled into bank 0
    begin
      int tags [40];
      int worst = 0;
      set_l2(1, 1, 1, 1, 100, 100, 0);
      for (int block = 0; block < 8; block++)
        fetch(0, make_addr('h1F1F, block, 0, 0), 0, "stream warm-up", error);
      fill_tag = 'h5F00;
      for (int delay = 0; delay <= 24; delay += 2) begin
        int miss_tag = new_note();
        issue(2, fill_miss(0), 0, miss_tag);
        wait_clk(delay);
        issue(1, make_addr('h1F1F, 0, 0, 1), 0, 0);
        for (int i = 0; i < 40; i++) begin
          tags[i] = new_note();
          issue(0, make_addr('h1F1F, i % 8, 0, i % 4), 0, tags[i]);
        end
        wait_note(miss_tag, "miss beside a stream");
        for (int i = 0; i < 40; i++) begin
          wait_note(tags[i], "streamed hit beside a fill");
          if (note_answer[tags[i]] - note_accept[tags[i]] > longint'(worst))
            worst = int'(note_answer[tags[i]] - note_accept[tags[i]]);
        end
        drain("stream beside a fill");
      end
      $display("l15i_tb: stream beside a fill: 520 hits, at most %0d cycles", worst);
      if (worst > 8)
        fail($sformatf("a streamed hit beside a fill of its bank took %0d cycles", worst));
      set_l2(10, 30, 5, 15, 100, 100, 1);
    end

    // Each port but one keeps req_valid at 1 with hits of its own bank while the next port misses a line of
    // bank f every 60 cycles, so that each fill of bank f waits for port f's hits. The streaming ports whose
    // banks no fill uses are never refused, and every miss is answered in bounded time. Every bank takes
    // the fills in turn.
    for (int fill_bank = 0; fill_bank < 4; fill_bank++) begin
      int misses [30];
      int worst = 0;
      int lines_before;
      int miss_port = (fill_bank + 1) % 4;
      set_l2(1, 1, 1, 1, 100, 100, 0);
      for (int block = 0; block < 4; block++)
        for (int port = 0; port < PORTS; port++)
          if (port != miss_port)
            fetch(port, make_addr('h2E2E, block, port, 0), 0, "own-bank stream warm-up", error);
      fill_tag = 'h5D00 + 'h40 * fill_bank;
      lines_before = line_reads;
      for (int port = 0; port < PORTS; port++)
        refused[port] = 0;
      for (int i = 0; i < 1800; i++) begin
        for (int port = 0; port < PORTS; port++)
          if (port != miss_port && queue_tail[port] - queue_head[port] < 4)
            issue(port, make_addr('h2E2E, $urandom_range(3, 0), port, $urandom_range(3, 0)), 0, 0);
        if (i % 60 == 0) begin
          misses[i / 60] = new_note();
          issue(miss_port, fill_miss(fill_bank), 0, misses[i / 60]);
        end
        @(posedge clk);
      end
      drain("own-bank streams beside fills");
      for (int i = 0; i < 30; i++)
        if (note_answer[misses[i]] - note_accept[misses[i]] > longint'(worst))
          worst = int'(note_answer[misses[i]] - note_accept[misses[i]]);
      $display("l15i_tb: own-bank streams beside fills of bank %0d: refused %0d, %0d, %0d, %0d cycles at ports 0 to 3, misses answered within %0d cycles",
               fill_bank, refused[0], refused[1], refused[2], refused[3], worst);
      for (int port = 0; port < PORTS; port++)
        if (port != miss_port && port != fill_bank && refused[port] != 0)
          fail($sformatf("port %0d was refused %0d cycles beside fills of bank %0d", port, refused[port], fill_bank));
      if (line_reads - lines_before != 30)
        fail($sformatf("30 misses beside own-bank streams made %0d line reads", line_reads - lines_before));
      if (worst > 100)
        fail($sformatf("a miss beside own-bank streams took %0d cycles", worst));
    end
    set_l2(10, 30, 5, 15, 100, 100, 1);

    // Two banks at a time stream hits from their own ports while the next port misses lines of each of
    // them, up to four at once. The slots of a line wait for the stream, so the next line of its bank
    // arrives in the second fill buffer, lines of the other bank pass the fill route while it waits, and
    // queued lines of both banks start one after another.
    for (int fill_bank = 0; fill_bank < 2; fill_bank++) begin
      int misses = 0;
      int lines_before;
      set_l2(1, 1, 1, 1, 100, 100, 0);
      for (int block = 0; block < 4; block++)
        for (int port = 0; port < PORTS; port++)
          fetch(port, make_addr('h2E2E, block, port, 0), 0, "queued fill warm-up", error);
      fill_tag = 'h5C00 + 'h100 * fill_bank;
      lines_before = line_reads;
      for (int i = 0; i < 1200; i++) begin
        for (int port = fill_bank; port < PORTS; port += 2) begin
          int miss_port = (port + 1) % 4;
          if (queue_tail[port] - queue_head[port] < 4)
            issue(port, make_addr('h2E2E, $urandom_range(3, 0), port, $urandom_range(3, 0)), 0, 0);
          if (queue_tail[miss_port] == queue_head[miss_port] && board_count[miss_port] < 4) begin
            issue(miss_port, fill_miss(port), 0, 0);
            misses++;
          end
        end
        @(posedge clk);
      end
      drain("misses beside streams");
      $display("l15i_tb: misses beside streams in banks %0d and %0d: %0d misses, %0d line reads", fill_bank,
               fill_bank + 2, misses, line_reads - lines_before);
      if (line_reads - lines_before != misses)
        fail($sformatf("%0d misses beside streams in banks %0d and %0d made %0d line reads", misses, fill_bank,
                       fill_bank + 2, line_reads - lines_before));
    end
    set_l2(10, 30, 5, 15, 100, 100, 1);

    // Eight lines in flight and more misses behind them
    set_l2(10, 10, 3, 3, 100, 100, 1);
    for (int block = 224; block < 232; block++)
      fetch(block % 4, make_addr('h6006, block, 0, 0), 0, "one-beat warm-up", error);
    set_l2(250, 300, 3, 3, 100, 100, 1);
    lines_in_flight_max = 0;
    for (int port = 0; port < PORTS; port++)
      board_max[port] = 0;
    for (int j = 0; j < 24; j++)
      issue(j % 4, make_addr('h6006, 224 + j / 3, 1 + j % 3, 0), 0, 0);
    drain("eight lines in flight");
    if (lines_in_flight_max != 8)
      fail($sformatf("at most %0d line reads were in flight, expected 8", lines_in_flight_max));
    for (int port = 0; port < PORTS; port++)
      if (board_max[port] < 6)
        fail($sformatf("port %0d held at most %0d requests", port, board_max[port]));

    // Every port fills its queue of eight
    for (int port = 0; port < PORTS; port++) begin
      board_max[port] = 0;
      for (int j = 0; j < 10; j++)
        issue(port, make_addr('h6106 + port, 224 + j % 8, port, 0), 0, 0);
    end
    drain("eight per port");
    for (int port = 0; port < PORTS; port++)
      if (board_max[port] != 8)
        fail($sformatf("port %0d held at most %0d requests, expected 8", port, board_max[port]));
    set_l2(10, 30, 5, 15, 100, 100, 1);

    // Lines that cross a 4 KB page
    low = 0;
    for (line = 0; line < 1024; line++) begin
      if (lines_a[line][48] && !line_bad(CFG_A, line)) begin
        fetch(low % 4, make_addr('h7007, line / 4, line % 4, low % 4), 0, "4 KB crossing line", error);
        low++;
      end
    end
    if (low < 4)
      fail("too few lines cross a 4 KB page");

    // Parity inject: each bank's next tag is written wrong
    set_enable(1, 1);
    expect_register(REG_CONTROL, 32'h3, "CONTROL with PARITY_INJECT");
    status_idle("parity inject");
    index_before = line_reads;
    for (int port = 0; port < PORTS; port++)
      fetch(port, make_addr('h0F0F, 70 + port, port, 0), 0, "parity fill", error);
    set_enable(1, 0);
    status_idle("parity inject off");
    reads_before = line_reads;

    // The wrong tag costs each line one more read, whichever fetch meets it first
    for (int port = 0; port < PORTS; port++)
      fetch(port, make_addr('h0F0F, 70 + port, port, 1), 0, "parity refetch", error);
    if (line_reads - index_before != 8)
      fail($sformatf("four lines with a tag parity error made %0d reads (%0d on their first fetch), expected 8",
                     line_reads - index_before, reads_before - index_before));
    if (reads_before - index_before != 4)
      note($sformatf("the tag parity error was met by the fetch that filled the line (%0d reads on it)",
                     reads_before - index_before));
    reads_before = line_reads;
    for (int port = 0; port < PORTS; port++)
      fetch(port, make_addr('h0F0F, 70 + port, port, 2), 0, "parity refilled", error);
    if (line_reads != reads_before)
      fail("refilled lines missed again");
    parity_expected = 4;

    // INVALIDATE clears lines and block index entries
    fetch(2, make_addr('h1111, 80, 1, 0), 0, "before invalidate", error);
    reads_before = line_reads;
    index_before = index_reads;
    fetch(2, make_addr('h1111, 80, 1, 1), 0, "hit before invalidate", error);
    if (line_reads != reads_before || index_reads != index_before)
      fail("a cached line was read again");
    reg_write(REG_COMMAND, 1);
    status_idle("invalidate");
    fetch(2, make_addr('h1111, 80, 1, 2), 0, "after invalidate", error);
    if (line_reads != reads_before + 1 || index_reads != index_before + 1)
      fail("a line and its block index entry were kept over INVALIDATE");

    drain("directed");
    check_counters("directed", 1);
  endtask

  // The n-th good line that crosses a 4 KB page, counted around
  function automatic int crossing_line(int n);
    int found = 0;
    int total = 0;
    for (int line = 0; line < 1024; line++)
      if (lines_a[line][48] && !line_bad(CFG_A, line))
        total++;
    for (int line = 0; line < 1024; line++)
      if (lines_a[line][48] && !line_bad(CFG_A, line)) begin
        if (found == n % total)
          return line;
        found++;
      end
    return 0;
  endfunction

  task automatic test_errors();
    bit error;
    int tags [8];
    bit [31:0] status;
    int kinds_seen [5];

    boot();

    // Fetch before any dictionary load
    reg_write(REG_INDEX, index_a);
    reg_write(REG_DICT, dict_a);
    set_enable(1, 0);
    status_idle("enable without dictionary");
    set_l2(5, 20, 5, 10, 100, 100, 1);
    for (int port = 0; port < PORTS; port++) begin
      fetch(port, make_addr('h2222, 10 + port, port, 0), 0, "fetch before a dictionary load", error);
      if (!error)
        fail("a fetch before any dictionary load was answered without error");
    end
    check_counters("before a dictionary load", 1);
    dict_load(dict_a, 0, NONE);

    // Static error lines, with younger hits and misses on the same port
    for (int i = 0; i < 5; i++)
      kinds_seen[i] = 0;
    for (int line = 240 * 4; line < 1024; line++) begin
      int port = line % 4;
      if (!line_bad(CFG_A, line))
        continue;
      kinds_seen[line_kind(CFG_A, line)]++;
      fetch(port, make_addr('h2222, 10 + port, port, 1), 0, "hit warm-up", error);
      tags[0] = new_note();
      tags[1] = new_note();
      tags[2] = new_note();
      tags[3] = new_note();
      issue(port, make_addr('h2223, line / 4, line % 4, $urandom_range(3, 0)), 0, tags[0]);
      issue(port, make_addr('h2222, 10 + port, port, 2), 0, tags[1]);
      issue(port, make_addr('h2224 + line, $urandom_range(127, 0), $urandom_range(3, 0), 3), 0, tags[2]);
      issue(port, make_addr('h2222, 10 + port, port, 3), 0, tags[3]);
      for (int i = 0; i < 4; i++)
        wait_note(tags[i], "error line and younger requests");
      if (!note_error[tags[0]])
        fail($sformatf("error line %0d (kind %0d) answered without error", line, line_kind(CFG_A, line)));
    end
    for (int kind = 1; kind < 5; kind++)
      if (kinds_seen[kind] < 2)
        fail($sformatf("image has too few error lines of kind %0d", kind));
    drain("static errors");
    check_counters("static errors", 1);

    // Same error line on all ports at once
    for (int port = 0; port < PORTS; port++) begin
      tags[port] = new_note();
      issue(port, make_addr('h2300, 242, 2, port), 0, tags[port]);
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_note(tags[port], "shared error line");
      if (!note_error[tags[port]])
        fail("shared error line answered without error");
    end
    drain("shared error line");

    // Every port keeps fetching a few error lines and a good line
    for (int i = 0; i < 1500; i++) begin
      for (int port = 0; port < PORTS; port++)
        if (queue_head[port] == queue_tail[port] && $urandom_range(99, 0) < 80) begin
          int pick = $urandom_range(4, 0);
          int line = (pick == 0) ? 4 * 10 + port : (pick == 1) ? 4 * 242 + 2 : (pick == 2) ? 4 * 243 + 3 :
                     (pick == 3) ? 4 * 246 : 4 * 245;
          issue(port, make_addr('h2300, line / 4, line % 4, $urandom_range(3, 0)), 0, 0);
        end
      @(posedge clk);
    end
    drain("error lines from every port");
    wait_hclk(10);
    errors_low = answers_error;
    reg_read(REG_ERRORS, status);
    errors_low -= longint'(status[15:0]);

    // SLVERR and DECERR on each beat of line reads, split lines included
    for (int round = 0; round < 12; round++) begin
      int line;
      int beats;
      bit [31:0] addr;
      int younger;
      if (round < 9) begin
        do
          line = (round < 6) ? 192 * 4 + $urandom_range(127, 0) : $urandom_range(959, 0);
        while (line_bad(CFG_A, line) || lines_a[line][48]);
      end else
        line = crossing_line(round - 9);
      beats = int'(lines_a[line][55:52]);
      addr = make_addr('h2400 + round, line / 4, line % 4, $urandom_range(3, 0));
      fetch(round % 4, make_addr('h2400 + round, line / 4, (line + 1) % 4, 0), 0, "index warm-up", error);
      poison_line = line_start_beat(CFG_A, line);
      poison_line_beat = (round >= 9) ? beats - 1 - (round - 9) % 2 : round % beats;
      poison_code = (round % 2 == 1) ? 2'b11 : 2'b10;
      tags[0] = new_note();
      tags[1] = new_note();
      younger = (round % 4 + 1) % 4;
      issue(round % 4, addr, F_ERROR, tags[0]);
      issue(round % 4, make_addr('h2222, 10 + round % 4, round % 4, 1), 0, tags[1]);
      wait_note(tags[0], "line read error");
      wait_note(tags[1], "younger request after a line read error");
      if (poison_line != NONE)
        fail("poisoned line was not read");
      poison_line = NONE;
      fetch(younger, addr, 0, "line after its read error", error);
      if (error)
        fail("a line read again after an error was answered with error");
      check_counters($sformatf("line read error round %0d", round), 1);
    end

    // SLVERR on an index entry read
    for (int round = 0; round < 2; round++) begin
      bit [31:0] addr = make_addr('h2500 + round, 100 + round * 9, 1, 0);
      poison_index_table = 0;
      poison_index_beat = int'(addr[16:11]);
      poison_code = (round == 1) ? 2'b11 : 2'b10;
      tags[0] = new_note();
      tags[1] = new_note();
      issue(1, addr, F_ERROR, tags[0]);
      issue(1, make_addr('h2222, 11, 1, 0), 0, tags[1]);
      wait_note(tags[0], "index read error");
      wait_note(tags[1], "younger request after an index read error");
      if (poison_index_table != NONE)
        fail("poisoned index entry was not read");
      poison_index_table = NONE;
      fetch(2, addr, 0, "block after its index read error", error);
      check_counters($sformatf("index read error round %0d", round), 1);
    end
    drain("read errors");
    check_counters("read errors", 1);

    // Error on a dictionary beat: DICT_FAILED, and every miss is an error line until a clean load
    dict_ok = 0;
    dict_load(dict_a, 1, $urandom_range(63, 0));
    expect_status(DICT_LOADED | DICT_FAILED | INV_BUSY | DICT_BUSY, DICT_FAILED, "failed dictionary load");
    for (int port = 0; port < PORTS; port++) begin
      fetch(port, make_addr('h2222, 10 + port, port, 0), 0, "fetch after a failed load", error);
      if (!error)
        fail("a miss after a failed dictionary load was answered without error");
    end
    drain("failed load");
    check_counters("failed load", 1);
    dict_load(dict_a, 0, NONE);
    for (int port = 0; port < PORTS; port++)
      fetch(port, make_addr('h2222, 10 + port, port, 0), 0, "fetch after a clean load", error);
    drain("errors");
    check_counters("errors", 1);
  endtask

  task automatic test_commands();
    bit [31:0] status;
    longint hits_during;
    longint first_beat;

    boot();
    software_init(1);
    bus_noise = 1;
    traffic_mode = MODE_BALANCED;
    tag_count = 2;
    error_percent = 2;
    issue_percent = 60;
    set_l2(5, 60, 5, 30, 80, 85, 1);

    // INVALIDATE and DICT_LOAD of the same values against traffic
    traffic_on();
    wait_clk(1500);
    reg_write(REG_COMMAND, 1);
    status_idle("invalidate against traffic");
    wait_clk(800);
    set_l2(80, 160, 5, 30, 80, 85, 1);
    wait_clk(300);
    hits_during = answers;
    if (lines_in_flight == 0)
      fail("no line read was in flight when DICT_LOAD was posted");
    dict_load(dict_a, 0, NONE);
    if (answers == hits_during)
      fail("no request was answered during a dictionary load");
    set_l2(5, 60, 5, 30, 80, 85, 1);
    wait_clk(800);

    // Commands posted while a transfer is open
    set_enable(1, 0);
    reg_write(REG_COMMAND, 1);
    reg_write(REG_COMMAND, 2);
    status_idle("commands behind a transfer");
    expect_status(DICT_LOADED | PORTS_OPEN, DICT_LOADED | PORTS_OPEN, "commands behind a transfer");
    wait_clk(800);

    // Hits go on while the dictionary is read slowly; misses wait
    set_l2(5, 10, 5, 10, 100, 100, 1);
    latency_dict_min = 150;
    latency_dict_max = 200;
    traffic_off();
    drain("before slow load");
    for (int port = 0; port < PORTS; port++)
      issue(port, make_addr('h3131, port, port, 0), 0, 0);
    drain("slow load warm-up");
    dict_base_use = dict_a;
    reg_write(REG_COMMAND, 2);
    while (!dict_window)
      @(posedge clk);
    first_beat = longint'(cyc);
    hits_during = answers;
    for (int i = 0; i < 20; i++)
      for (int port = 0; port < PORTS; port++)
        issue(port, make_addr('h3131, port, port, i % 4), F_MEASURE, 0);
    issue(0, make_addr('h3132, 5, 0, 0), 0, 0);
    wait_clk(100);
    if (!dict_window)
      fail("slow dictionary load ended early");
    if (answers - hits_during < 80)
      fail($sformatf("%0d hits answered while the dictionary was read, expected 80", answers - hits_during));
    status_idle("slow dictionary load");
    drain("slow load");
    measured = 0;

    // Index table B, switched with the ports closed
    set_l2(5, 60, 5, 30, 80, 85, 1);
    traffic_on();
    wait_clk(1000);
    set_enable(0, 0);
    allow_index[1] = 1;
    reg_write(REG_INDEX, index_b);
    reg_write(REG_COMMAND, 1);
    status_wait(BUSY | INV_BUSY | PORTS_OPEN, 0, 2000, "close for index B", status);
    ports_closed_expected = 1;
    check_drained("transfer with ENABLE 0");
    wait_clk(50);
    cfg_now = CFG_I;
    allow_index[0] = 0;
    set_enable(1, 0);
    wait_clk(2500);
    set_enable(0, 0);
    allow_index[0] = 1;
    reg_write(REG_INDEX, index_a);
    reg_write(REG_COMMAND, 1);
    status_wait(BUSY | INV_BUSY | PORTS_OPEN, 0, 2000, "close for index A", status);
    ports_closed_expected = 1;
    wait_clk(50);
    cfg_now = CFG_A;
    allow_index[1] = 0;
    set_enable(1, 0);
    wait_clk(1500);

    // Dictionary B against open traffic: answers from before and after must not mix
    reg_write(REG_DICT, dict_b);
    switch_active = 1;
    switch_old = CFG_A;
    switch_new = CFG_D;
    switch_old_last_answer = 0;
    switch_old_last_accept = 0;
    switch_new_first_accept = FOREVER;
    switch_old_count = 0;
    switch_new_count = 0;
    cfg_alt_now = CFG_D;
    dict_base_use = dict_b;
    reg_write(REG_COMMAND, 3);
    status_idle("switch to dictionary B");
    cfg_now = CFG_D;
    cfg_alt_now = NONE;
    wait_clk(2500);
    drain("dictionary B");
    switch_active = 0;
    if (switch_old_last_answer >= switch_new_first_accept)
      fail($sformatf("dictionary switch: an old answer at clk %0d after a new request at clk %0d",
                     switch_old_last_answer, switch_new_first_accept));
    if (switch_new_count == 0)
      fail("dictionary switch: no answer with dictionary B");
    expect_register(REG_DICT, dict_b, "DICT_BASE B");
    status_idle("end of commands");
    check_counters("commands", 0);
    bus_noise = 0;
  endtask

  // Reset in the middle of traffic and recovery
  task automatic recover_rst_n(bit load);
    int tags [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      tags[port] = new_note();
      issue(port, make_addr('h4A4A, 20 + port, port, 0), 0, tags[port]);
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_note(tags[port], "fetch in the first cycle after rst_n");
      if (!note_error[tags[port]])
        fail("a fetch after rst_n, before a dictionary load, was answered without error");
    end
    status_idle("configuration after rst_n");
    expect_status(DICT_LOADED | PORTS_OPEN | CLK_RESET, PORTS_OPEN, "after rst_n");
    if (load)
      dict_load(shadow_dict, 0, NONE);
  endtask

  task automatic recover_hresetn();
    bit [31:0] status;
    expect_register(REG_INDEX, index_a, "INDEX_BASE written in the first cycle after hresetn");
    expect_register(REG_CONTROL, 0, "CONTROL after hresetn");
    status_wait(BUSY | PORTS_OPEN, 0, 2000, "ports close after hresetn", status);
    ports_closed_expected = 1;
    wait_clk(20);
    reg_write(REG_INDEX, index_a);
    reg_write(REG_DICT, dict_a);
    set_enable(1, 0);
    status_idle("configuration after hresetn");
  endtask

  // STATUS and the counters read back to back through rst_n, a read in every hclk cycle. From the first
  // STATUS that shows CLK_RESET, no read may show a value from before the reset, and no counter may go back.
  // For 16 reads from the release of rst_n every read is PARITY_COUNT, since a stale copy there lasts only a
  // cycle or two after CLK_RESET falls and the rotation of four reads would step over it.
  task automatic counters_over_rst_n();
    bit [7:0] order [4];
    bit [31:0] earlier [4];
    bit [15:0] last [4];
    bit [31:0] lines [PORTS];
    bit [31:0] value;
    bit error;
    longint events;
    int first;
    int posted;
    int checked;
    int slot;
    int field;
    int seen_reads;
    int after_reads;
    int stage;
    int rotation;
    int release_reads;
    longint released;
    longint start_prev;
    bit judged;
    bit stop;

    order = '{REG_STATUS, REG_MISSES, REG_ERRORS, REG_PARITY};

    // A parity miss in each bank
    set_enable(1, 1);
    status_idle("parity inject before rst_n");
    for (int port = 0; port < PORTS; port++) begin
      lines[port] = fill_miss(port);
      fetch(port, lines[port], 0, "parity fill before rst_n", error);
    end
    set_enable(1, 0);
    status_idle("parity inject off before rst_n");
    for (int port = 0; port < PORTS; port++)
      fetch(port, {lines[port][31:7], 2'(lines[port][6:5] + 2'd1), lines[port][4:0]}, 0,
            "parity refetch before rst_n", error);
    parity_expected += 4;
    drain("counters before rst_n");
    check_counters("counters before rst_n", 1);

    // Every read must be able to tell an old word from a new one
    for (int i = 0; i < 4; i++)
      reg_read(order[i], earlier[i]);
    if ((earlier[0] & DICT_LOADED) == 0)
      fail($sformatf("STATUS %08x before rst_n: DICT_LOADED is 0", earlier[0]));
    for (int i = 1; i < 4; i++)
      if (earlier[i][15:0] == 0)
        fail($sformatf("register %02x reads 0 before rst_n", order[i]));

    // Stages: 0 until STATUS shows CLK_RESET, 1 while it does, 2 once it reads 0 again
    random_phase();
    fork
      pulse_rst_n(16 + $urandom_range(16, 0));
      begin
        first = tr_tail;
        posted = 0;
        checked = 0;
        seen_reads = 0;
        after_reads = 0;
        stage = 0;
        stop = 0;
        rotation = 0;
        release_reads = 0;
        released = 0;
        last = '{0, 0, 0, 0};
        while (!stop || checked < posted) begin
          // Only a few reads ahead, so that the choice of register follows the release
          while (!stop && posted - checked < 4) begin
            if (released != 0 && release_reads < 16) begin
              void'(ahb_post(REG_PARITY, 0, 3'd2, 0));
              release_reads++;
            end else begin
              void'(ahb_post(order[rotation % 4], 0, 3'd2, 0));
              rotation++;
            end
            posted++;
          end
          @(posedge hclk);
          if (released == 0 && rst_n && hclk_rst_high < 4)
            released = longint'(hcyc);
          while (checked < posted && tr_done[(first + checked) % TRANSFERS]) begin
            slot = (first + checked) % TRANSFERS;
            field = 0;
            for (int i = 1; i < 4; i++)
              if (tr_addr[slot] == order[i])
                field = i;
            value = tr_rdata[slot];
            checked++;
            if (stage > 0 && tr_start[slot] != start_prev + 1)
              fail($sformatf("reads through rst_n not back to back: hclk %0d after %0d", tr_start[slot], start_prev));
            start_prev = tr_start[slot];

            // rst_n is long enough for the hclk side to see it, so reads after its release are judged too
            judged = stage > 0 || (released != 0 && tr_start[slot] > released);
            if (judged && field == 0) begin
              if ((value & (DICT_LOADED | DICT_FAILED)) != 0)
                fail($sformatf("STATUS %08x after rst_n, before any dictionary load", value));
              if (stage == 2 && (value & CLK_RESET) != 0)
                fail("STATUS.CLK_RESET read 1 again after it had read 0");
            end else if (judged) begin
              case (field)
                1: events = line_reads - reads_since_reset;
                2: events = answers_error - errors_low;
                default: events = parity_expected;
              endcase
              if (longint'(value[15:0]) > events)
                fail($sformatf("register %02x reads %0d after rst_n (%0d before it), with %0d events since",
                               order[field], value[15:0], earlier[field][15:0], events));
              if (value[15:0] != last[field] && 16'(last[field] - value[15:0]) < 16'h8000)
                fail($sformatf("register %02x went back from %0d to %0d after rst_n", order[field], last[field],
                               value[15:0]));
              last[field] = value[15:0];
            end
            if (field == 0 && stage == 0 && (value & CLK_RESET) != 0)
              stage = 1;
            else if (field == 0 && stage == 1 && (value & CLK_RESET) == 0)
              stage = 2;
            if (stage == 1)
              seen_reads++;
            if (stage == 2)
              after_reads++;
          end
          if (!stop && stage == 0 && checked > 200) begin
            fail("STATUS.CLK_RESET never read 1 during rst_n");
            stop = 1;
          end
          if (!stop && stage == 1 && seen_reads > 400) begin
            fail("STATUS.CLK_RESET still reads 1 long after rst_n");
            stop = 1;
          end
          if (stage == 2 && after_reads + posted - checked >= 400)
            stop = 1;
        end
      end
    join
    $display("l15i_tb: %0d reads through rst_n, %0d with CLK_RESET seen, %0d after it, %0d of PARITY_COUNT at release",
             posted, seen_reads, after_reads, release_reads);
    recover_rst_n(1);
  endtask

  task automatic test_resets();
    bit [31:0] status;
    bit [31:0] data;
    bit resp;
    bit error;
    longint reads_before;
    longint index_before;
    int loads_before;

    boot();
    software_init(1);
    traffic_mode = MODE_BALANCED;
    tag_count = 2;
    error_percent = 2;
    issue_percent = 70;
    set_l2(20, 80, 10, 40, 80, 80, 1);

    // rst_n alone in the middle of traffic, with an AR waiting; no request and no AR in the edges after it
    traffic_on();
    wait_clk(1500);
    arready_percent = 0;
    issue_percent = 100;

    // ARREADY for the cycle under way was drawn before the change, so an AR may still be taken at the next edge
    @(posedge clk);
    while (!axi_arvalid)
      @(posedge clk);
    @(posedge clk);
    #(0.15 + $urandom_range(700, 0) * period_ns / 1000.0);
    if (!axi_arvalid)
      fail("AR did not wait for ARREADY");
    rst_n = 0;
    arready_percent = 100;
    wait_hclk(6);
    ahb_transfer(REG_STATUS, 0, 3'd2, 0, status, resp);
    ahb_transfer(REG_COMMAND, 1, 3'd2, 32'h2, data, resp);
    expect_status(DICT_BUSY, 0, "COMMAND written during rst_n");
    traffic_off();
    wait_clk(40);
    random_phase();
    rst_n = 1;
    issue_percent = 70;
    recover_rst_n(0);

    // The index read after rst_n uses the programmed INDEX_BASE
    index_before = index_reads;
    dict_load(shadow_dict, 0, NONE);
    fetch(1, make_addr('h4B4B, 33, 1, 0), 0, "index miss after rst_n", error);
    if (index_reads == index_before)
      fail("no index read after rst_n");
    check_counters("after rst_n", 1);

    // Counters set before rst_n and read back through it
    counters_over_rst_n();

    // hresetn alone while misses are live
    set_l2(150, 200, 100, 150, 100, 100, 1);
    traffic_mode = MODE_MISSES;
    tag_count = 8;
    error_percent = 0;
    traffic_on();
    wait_clk(60);
    wait_hclk($urandom_range(3, 0));
    #($urandom_range(999, 0) * hperiod_ns / 1000.0);
    if (lines_in_flight == 0 && index_reads == index_before)
      note("hresetn test: no read in flight");
    pulse_hresetn(4, 1);
    if (!tr_early[early_slot])
      fail("the write after hresetn did not start in its first cycles");
    traffic_off();
    expect_register(REG_INDEX, index_a, "INDEX_BASE written in the first cycle after hresetn");
    expect_register(REG_CONTROL, 0, "CONTROL after hresetn");
    status_wait(BUSY | PORTS_OPEN, 0, 3000, "ports close after hresetn", status);
    drain("hresetn");
    ports_closed_expected = 1;
    for (int port = 0; port < PORTS; port++)
      issue(port, make_addr('h4C4C, 1, port, 0), 0, 0);
    wait_clk(100);
    for (int port = 0; port < PORTS; port++)
      if (board_count[port] != 0)
        fail("a port accepted a request after hresetn had closed it");
    reg_write(REG_DICT, dict_a);
    set_enable(1, 0);
    status_idle("configuration after hresetn");
    expect_status(DICT_LOADED | PORTS_OPEN, DICT_LOADED | PORTS_OPEN, "dictionary kept over hresetn");
    drain("after hresetn");
    set_l2(10, 30, 5, 15, 100, 100, 1);

    // Cache contents are kept over hresetn
    fetch(0, make_addr('h4C4C, 1, 0, 1), 0, "warm", error);
    reads_before = line_reads;
    fetch(0, make_addr('h4C4C, 1, 0, 2), 0, "cached line after hresetn", error);
    if (line_reads != reads_before)
      fail("cached line missed");

    // hresetn during a dictionary load that the clk side has taken
    latency_dict_min = 100;
    latency_dict_max = 150;
    dict_base_use = dict_a;
    dict_ok = 1;
    loads_before = dict_loads_read;
    reg_write(REG_COMMAND, 2);
    while (!dict_window)
      @(posedge clk);
    wait_clk(10);
    pulse_hresetn(5, 0);
    reg_write(REG_INDEX, index_a);
    reg_write(REG_DICT, dict_b);
    set_enable(1, 0);
    status_wait(DICT_LOADED | BUSY, DICT_LOADED, 3000, "load completes over hresetn", status);
    if (dict_loads_read != loads_before + 1)
      fail("dictionary load did not finish after hresetn");
    reg_write(REG_DICT, dict_a);
    status_idle("after load over hresetn");
    for (int port = 0; port < PORTS; port++)
      fetch(port, make_addr('h4D4D, 2, port, 0), 0, "after load over hresetn", error);

    // rst_n during a dictionary load
    latency_dict_min = 60;
    latency_dict_max = 80;
    dict_base_use = dict_a;
    reg_write(REG_COMMAND, 2);
    while (!dict_window)
      @(posedge clk);
    wait_clk(20);
    random_phase();
    pulse_rst_n(16);
    status_wait(DICT_BUSY | BUSY, 0, 3000, "load lost with rst_n", status);
    expect_status(DICT_LOADED | DICT_BUSY | CLK_RESET, 0, "after rst_n during a load");
    recover_rst_n(1);
    for (int port = 0; port < PORTS; port++)
      fetch(port, make_addr('h4E4E, 3, port, 0), 0, "after a new load", error);

    // rst_n in test mode reaches the registers and gated outputs without its synchronizer
    test_mode = 1;
    random_phase();
    rst_n = 0;
    #(16 * period_ns);
    rst_n = 1;
    #(0.05);
    if (!axi_rready)
      fail("test mode: RREADY did not rise with the release of rst_n");
    wait_clk(4);
    test_mode = 0;
    status_idle("configuration after rst_n in test mode");
    dict_load(shadow_dict, 0, NONE);

    // With the clock gates open, a queued request takes the address on the pins at each edge. The
    // request is the port's first since rst_n, and it waits for its index read while the pins show
    // another chunk of its line, so its replay fetches that chunk.
    begin
      bit [31:0] first = make_addr('h5A5A, 50, 1, 0);
      bit [31:0] moved = {first[31:7], 2'd3, first[4:0]};
      int tag = new_note();
      set_l2(10, 30, 200, 200, 100, 100, 1);
      index_before = index_reads;
      issue(0, first, 0, tag);
      while (index_reads == index_before)
        @(posedge clk);
      pins_addr[0] = moved;
      pins_held[0] = 1;
      @(posedge clk);
      #(0.3);
      test_mode = 1;
      wait_clk(2);
      #(0.3);
      test_mode = 0;
      pins_held[0] = 0;
      if (board_count[0] != 1)
        fail("test mode: port 0 lost its waiting request");
      board_addr[0][board_head[0]] = moved;
      wait_note(tag, "queued request in test mode");
    end

    // Both resets together in the middle of traffic, in either order
    set_l2(20, 80, 10, 40, 80, 80, 1);
    traffic_mode = MODE_BALANCED;
    tag_count = 2;
    for (int round = 0; round < 3; round++) begin
      traffic_on();
      wait_clk(800);
      random_phase();
      fork
        begin
          if (round == 1)
            #(7.3);
          pulse_rst_n(16 + round * 7);
        end
        begin
          if (round == 2)
            #(5.1);
          pulse_hresetn(4 + round, 0);
        end
      join
      traffic_off();
      drain("both resets");
      ports_closed_expected = 1;
      wait_clk(30);
      expect_register(REG_CONTROL, 0, "CONTROL after both resets");
      expect_status(DICT_LOADED | PORTS_OPEN | CLK_RESET, 0, "after both resets");
      software_init(1);
    end
    traffic_on();
    wait_clk(1000);
    drain("resets");
    check_counters("resets", 0);
  endtask

  // Replacement model of every set: four ways, lowest free way first, else the tree pseudo-LRU
  bit [18:0] model_tag [PORTS][16][4];
  bit model_valid [PORTS][16][4];
  bit [2:0] model_lru [PORTS][16];
  longint model_misses;

  function automatic void model_clear();
    for (int bank = 0; bank < PORTS; bank++)
      for (int set = 0; set < 16; set++)
        for (int way = 0; way < 4; way++)
          model_valid[bank][set][way] = 0;
  endfunction

  function automatic int model_victim(int bank, int set);
    bit [2:0] lru = model_lru[bank][set];
    for (int way = 0; way < 4; way++)
      if (!model_valid[bank][set][way])
        return way;
    if (lru[0])
      return lru[2] ? 3 : 2;
    return lru[1] ? 1 : 0;
  endfunction

  // A hit or an install points the tree away from its way
  function automatic void model_touch(int bank, int set, int way);
    if (way < 2) begin
      model_lru[bank][set][0] = 1;
      model_lru[bank][set][1] = way == 0;
    end else begin
      model_lru[bank][set][0] = 0;
      model_lru[bank][set][2] = way == 2;
    end
  endfunction

  // One fetch of a set, alone in its bank, so that a hit takes exactly 5 cycles
  task automatic model_fetch(int bank, int set, bit [18:0] bank_tag, string what);
    bit [31:0] addr = {bank_tag, 4'(set), 2'(bank), 2'($urandom_range(3, 0)), 5'($urandom)};
    int way = NONE;
    int tag;
    int latency;
    for (int w = 0; w < 4; w++)
      if (model_valid[bank][set][w] && model_tag[bank][set][w] == bank_tag)
        way = w;
    tag = new_note();
    issue(bank, addr, 0, tag);
    wait_note(tag, what);
    latency = int'(note_answer[tag] - note_accept[tag]);
    if (way != NONE && latency != 5)
      fail($sformatf("%s: %08x should hit way %0d of bank %0d set %0d, answered after %0d cycles", what, addr,
                     way, bank, set, latency));
    if (way == NONE) begin
      way = model_victim(bank, set);
      if (latency <= 5)
        fail($sformatf("%s: %08x should miss and replace way %0d of bank %0d set %0d, answered after %0d cycles",
                       what, addr, way, bank, set, latency));
      model_tag[bank][set][way] = bank_tag;
      model_valid[bank][set][way] = 1;
      model_misses++;
    end
    model_touch(bank, set, way);
  endtask

  // Port N walks the sets of bank N: four installs, then random hits and misses over six tags
  task automatic replace_bank(int bank, int steps);
    bit [18:0] pool [6];
    for (int set = 0; set < 16; set++) begin
      for (int i = 0; i < 6; i++) begin
        bit fresh;
        do begin
          pool[i] = {15'($urandom), 4'($urandom_range(14, 0))};
          fresh = 1;
          for (int j = 0; j < i; j++)
            if (pool[j] == pool[i])
              fresh = 0;
        end while (!fresh);
      end
      for (int i = 0; i < 4; i++)
        model_fetch(bank, set, pool[i], "set fill");
      for (int i = 0; i < steps; i++) begin
        bit [18:0] pick;
        bit resident;
        do begin
          pick = pool[$urandom_range(5, 0)];
          resident = 0;
          for (int way = 0; way < 4; way++)
            if (model_valid[bank][set][way] && model_tag[bank][set][way] == pick)
              resident = 1;
        end while (resident != ($urandom_range(99, 0) < 55));
        model_fetch(bank, set, pick, "replacement");
      end
    end
  endtask

  task automatic test_replacement();
    longint reads_before;
    longint index_before;
    bit [14:0] tag;
    bit [14:0] index_tag [256];

    boot();
    software_init(1);
    set_l2(4, 16, 4, 12, 100, 100, 1);

    // Victim choice in every set of every bank
    reg_write(REG_COMMAND, 1);
    status_idle("invalidate before the replacement walk");
    model_clear();
    model_misses = 0;
    reads_before = line_reads;
    fork
      replace_bank(0, 16);
      replace_bank(1, 16);
      replace_bank(2, 16);
      replace_bank(3, 16);
    join
    if (line_reads - reads_before != model_misses)
      fail($sformatf("replacement walk made %0d line reads for %0d misses", line_reads - reads_before,
                     model_misses));
    drain("replacement walk");
    check_counters("replacement walk", 1);

    // INVALIDATE clears every block index entry: each of the 256 is read again, twice over
    tag = 15'($urandom);
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_COMMAND, 1);
      status_idle("invalidate before the block index walk");
      index_before = index_reads;
      for (int block = 0; block < 256; block++)
        issue(block % 4, make_addr(tag, block, $urandom_range(3, 0), $urandom_range(3, 0)), 0, 0);
      drain("block index walk");
      if (index_reads - index_before != 256)
        fail($sformatf("256 blocks after INVALIDATE made %0d index reads", index_reads - index_before));
    end

    for (int block = 0; block < 256; block++)
      index_tag[block] = tag;

    // The lines of one block that miss while its index entry is read share that read. Each port asks
    // for its line of up to three blocks, in its own order, so that every miss entry gets to read.
    set_l2(4, 10, 60, 90, 100, 100, 1);
    for (int round = 0; round < 16; round++) begin
      bit [14:0] tags [3];
      int blocks [3];
      bit used [3];
      int expected = 0;
      blocks[0] = $urandom_range(239, 0);
      blocks[1] = (blocks[0] + $urandom_range(100, 1)) % 240;
      blocks[2] = (blocks[0] + $urandom_range(200, 101)) % 240;
      for (int i = 0; i < 3; i++) begin
        do
          tags[i] = 15'($urandom);
        while (tags[i] == index_tag[blocks[i]]);
        index_tag[blocks[i]] = tags[i];
        used[i] = 0;
      end
      index_before = index_reads;
      for (int port = 0; port < PORTS; port++) begin
        int first = $urandom_range(2, 0);
        int count = $urandom_range(3, 1);
        for (int i = 0; i < count; i++) begin
          int pick = (first + i) % 3;
          used[pick] = 1;
          issue(port, make_addr(tags[pick], blocks[pick], port, $urandom_range(3, 0)), 0, 0);
        end
      end
      for (int i = 0; i < 3; i++)
        expected += used[i];
      drain("lines of one block");
      if (index_reads - index_before != expected)
        fail($sformatf("lines of %0d blocks missing together made %0d index reads", expected,
                       index_reads - index_before));
    end
    drain("replacement");
    check_counters("replacement", 1);
  endtask

  // Minimum-length resets at every clk offset of a configuration transfer
  task automatic test_reset_sweep(int offsets);
    bit [31:0] status;
    bit error;
    int kind;
    int offset;
    longint start;
    int longest;

    boot();
    software_init(1);
    set_l2(2, 12, 2, 8, 90, 95, 1);
    traffic_mode = MODE_CACHED;
    tag_pool[0] = 'h0BAD;
    issue_percent = 30;

    // Length of an idle transfer, from the end of the write until BUSY reads 0
    longest = 0;
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_CONTROL, shadow_control);
      start = longint'(cyc);
      status_wait(BUSY, 0, 400, "transfer length", status);
      $display("l15i_tb: transfer %0d took %0d clk cycles", i, longint'(cyc) - start);
      if (int'(longint'(cyc) - start) > longest)
        longest = int'(longint'(cyc) - start);
    end
    if (longest + 8 > offsets)
      offsets = longest + 8;
    $display("l15i_tb: a configuration transfer takes at most %0d clk cycles, resets at offsets 0 to %0d",
             longest, offsets - 1);
    for (int round = 0; round < 3 * offsets; round++) begin
      kind = round % 3;
      offset = round / 3;
      traffic_on();
      wait_clk($urandom_range(20, 5));

      // A configuration write of unchanged values starts a transfer
      case (offset % 3)
        0: reg_write(REG_CONTROL, shadow_control);
        1: reg_write(REG_INDEX, shadow_index);
        default: reg_write(REG_DICT, shadow_dict);
      endcase
      wait_clk(offset);
      random_phase();
      if (kind != 1)
        traffic_off();
      case (kind)
        0: pulse_rst_n(16);
        1: pulse_hresetn(4, 1);
        default: fork
             pulse_rst_n(16);
             pulse_hresetn(4, 0);
           join
      endcase
      case (kind)
        0: recover_rst_n(1);
        1: begin
          traffic_off();
          drain("hresetn in a transfer");
          recover_hresetn();
          expect_status(DICT_LOADED | PORTS_OPEN, DICT_LOADED | PORTS_OPEN, "after hresetn in a transfer");
        end
        default: begin
          drain("both resets in a transfer");
          ports_closed_expected = 1;
          expect_status(DICT_LOADED | PORTS_OPEN, 0, "after both resets in a transfer");
          software_init(1);
        end
      endcase
      fetch(offset % 4, make_addr('h0BAD, offset % 32, offset % 4, 0), 0, "after a reset in a transfer",
            error);
      if (error)
        fail("fetch after a reset in a transfer was answered with error");
    end
    drain("reset sweep");
    check_counters("reset sweep", 1);
  endtask

  // ------------------------------------------------------------------
  // Run

  // Bench state at time zero
  function automatic void init_state();
    failures = 0;
    cyc = 0;
    hcyc = 0;
    clk_judge = 0;
    hclk_judge = 0;
    clk_reset_edges = 0;
    clk_since_release = 0;
    hclk_reset_edges = 0;
    hclk_since_release = 0;
    hclk_rst_low = 0;
    hclk_rst_high = 0;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    req_valid = 0;
    for (int port = 0; port < PORTS; port++) begin
      req_addr[port] = 0;
      drive_valid[port] = 0;
      drive_addr[port] = 0;
      drive_flags[port] = 0;
      drive_note[port] = 0;
      drive_random[port] = 0;
      drive_wait[port] = 0;
      pins_held[port] = 0;
      pins_addr[port] = 0;
      queue_head[port] = 0;
      queue_tail[port] = 0;
      board_max[port] = 0;
      random_on[port] = 0;
    end
    port_flush();
    for (int i = 0; i < NOTES; i++) begin
      note_done[i] = 0;
      note_error[i] = 0;
      note_accept[i] = 0;
      note_answer[i] = 0;
    end
    for (int beat = 0; beat < 4096; beat++) begin
      line_reads_at[beat] = 0;
      line_first_beat_at[beat] = 0;
      line_done_at[beat] = 0;
    end
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    bus_other_phase = 0;
    bus_other_ready = 1;
    bus_noise = 0;
    bus_gap = 0;
    address_phase = 0;
    address_other = 0;
    address_tr = 0;
    data_phase = 0;
    data_other = 0;
    data_tr = 0;
    data_waits = 0;
    data_error_first = 0;
    other_waits = 0;
    tr_head = 0;
    tr_tail = 0;
    for (int i = 0; i < TRANSFERS; i++) begin
      tr_done[i] = 0;
      tr_seq[i] = 0;
      tr_expect[i] = 0;
      tr_early[i] = 0;
    end
    cfg_now = CFG_A;
    cfg_alt_now = NONE;
    dict_ok = 0;
    ports_closed_expected = 1;
    allow_index[0] = 1;
    allow_index[1] = 0;
    shadow_control = 0;
    shadow_index = 0;
    shadow_dict = 0;
    last_config_write = -100;
    last_invalidate_write = -100;
    last_load_write = -100;
    issue_percent = 50;
    change_percent = 10;
    traffic_mode = MODE_BALANCED;
    tag_count = 2;
    tag_pool = '{'h0000, 'h7FFF, 'h2A55, 'h5AA5, 'h1234, 'h6DB6, 'h0F0F, 'h7081};
    window_block = 0;
    error_percent = 0;
    hot_bank = 0;
    hit_blocks = 16;
    for (int i = 0; i < 8; i++)
      hot_blocks[i] = i;
    answers = 0;
    answers_error = 0;
    accepted_total = 0;
    latency_max = 0;
    measured = 0;
    lane_count = 0;
    watched = 0;
    watched_max = 0;
    fill_tag = 0;
    switch_active = 0;
    switch_old = NONE;
    switch_new = NONE;
    burst_sequence = 0;
    hold_line = NONE;
    hold_release = 0;
    poison_line = NONE;
    poison_line_beat = 0;
    poison_index_table = NONE;
    poison_index_beat = 0;
    poison_dict_beat = NONE;
    poison_code = 2'b10;
    poisons_used = 0;
    beats_interleaved = 0;
    bursts_overtaken = 0;
    ar_stalls = 0;
    ahb_errors = 0;
    lines_in_flight_max = 0;
    line_reads = 0;
    index_reads = 0;
    dict_reads = 0;
    dict_loads_read = 0;
    dict_base_use = 0;
    reads_since_reset = 0;
    errors_low = 0;
    parity_expected = 0;
    note_next = 0;
    l2_flush();
    latency_line_min = 5;
    latency_line_max = 30;
    latency_index_min = 5;
    latency_index_max = 20;
    latency_dict_min = 5;
    latency_dict_max = 30;
    arready_percent = 90;
    rvalid_percent = 90;
    interleave = 1;
    long_percent = 0;
  endfunction

  initial begin : main
    int offsets;
    init_state();
    test_name = "workload";
    seed = 1;
    offsets = 24;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("lane_max=%f", lane_cycles_max));
    void'($urandom(seed));
    load_images();
    $display("l15i_tb: test %s seed %0d, clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns", test_name, seed,
             period_ns, hperiod_ns, hphase_ns);

    case (test_name)
      "workload": test_workload();
      "lane_rates": test_lane_rates();
      "random": test_random(seed % 3);
      "directed": test_directed();
      "errors": test_errors();
      "commands": test_commands();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep(offsets);
      "replacement": test_replacement();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report();
  end

  // The verdict is read in a task of its own. Verilator 5.046 folds the zeros that the main process sets at
  // time zero into reads that follow its waits, and this keeps the counters out of its reach.
  task automatic report();
    @(posedge clk);
    $display("FIGURE cycles %0d", cyc);
    $display("l15i_tb: %0d requests, %0d answers, %0d error answers", accepted_total, answers, answers_error);
    $display("l15i_tb: %0d line reads, %0d index reads, %0d dictionary bursts, %0d injected read errors",
             line_reads, index_reads, dict_reads, poisons_used);
    $display("l15i_tb: %0d interleaved beats, %0d bursts overtaken, %0d AR stall cycles, %0d AHB ERROR responses",
             beats_interleaved, bursts_overtaken, ar_stalls, ahb_errors);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

endmodule

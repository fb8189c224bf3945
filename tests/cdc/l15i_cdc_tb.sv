// Unit bench of the clock-domain crossing l15i_cdc
`timescale 1ns/1ps

module l15i_cdc_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.5;
  localparam real PHASE_STEP = 0.173;
  localparam real EDGE_GAP = 0.005;
  localparam real FIRST_DELAY = 0.011;
  localparam int RST_CYCLES = 16;
  localparam int HRST_CYCLES = 4;
  localparam int FAIL_MAX = 20;

  int rst_n_rounds;
  int hresetn_rounds;
  int failures;
  bit released;

  function automatic void fail(string what);
    failures++;
    if (failures <= FAIL_MAX)
      $display("cdc: FAIL %s (at %0.3f ns)", what, $realtime);
    if (failures == FAIL_MAX) begin
      $display("cdc: FAIL, too many failures, run stopped");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  logic clk;
  logic hclk;
  realtime clk_last_at;
  realtime clk_next_at;
  realtime hclk_last_at;
  realtime hclk_next_at;
  real hclk_step;

  initial begin : clock_clk
    longint half;
    clk = 0;
    half = 0;
    clk_last_at = 0;
    clk_next_at = CLK_PERIOD / 2.0;
    forever begin
      #(clk_next_at - $realtime);
      clk = ~clk;
      half++;
      clk_last_at = $realtime;
      clk_next_at = (half + 1) * CLK_PERIOD / 2.0;
    end
  end

  // The test moves hclk against clk by stretching one low phase by hclk_step
  initial begin : clock_hclk
    hclk = 0;
    hclk_step = 0;
    hclk_last_at = 0;
    hclk_next_at = 0.37;
    forever begin
      #(hclk_next_at - $realtime);
      hclk = ~hclk;
      hclk_last_at = $realtime;
      hclk_next_at = $realtime + HCLK_PERIOD / 2.0;
      if (!hclk) begin
        hclk_next_at += hclk_step;
        hclk_step = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets, through synchronizers like the top's: each asserts at once and releases on the third clk
  // edge and the second hclk edge

  logic rst_n;
  logic hresetn;
  logic [2:0] rst_stage;
  logic [1:0] hrst_stage;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rst_stage <= 3'b000;
    else
      rst_stage <= {rst_stage[1:0], 1'b1};

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      hrst_stage <= 2'b00;
    else
      hrst_stage <= {hrst_stage[0], 1'b1};

  wire rst_sync_n = rst_stage[2];
  wire hrst_sync_n = hrst_stage[1];

  // ------------------------------------------------------------------
  // Design under test

  logic config_pulse;
  logic invalidate_pulse;
  logic dict_load_pulse;
  logic enable;
  logic parity_inject;
  logic [31:11] index_base;
  logic [31:11] dict_base;
  wire busy;
  wire inv_busy;
  wire dict_busy;
  wire clk_reset;
  wire status_dict_loaded;
  wire status_dict_failed;
  wire status_ports_open;
  wire [15:0] status_miss_count;
  wire [15:0] status_error_count;
  wire [15:0] status_parity_count;

  wire cmd_valid;
  wire cmd_config;
  wire cmd_invalidate;
  wire cmd_dict_load;
  wire cmd_enable;
  wire cmd_parity_inject;
  wire [31:11] cmd_index_base;
  wire [31:11] cmd_dict_base;
  wire cmd_busy;
  logic dict_loaded;
  logic dict_failed;
  logic ports_open;
  logic [15:0] miss_count;
  logic [15:0] error_count;
  logic [15:0] parity_count;

  // As the AHB block gives them: writes only out of hresetn, commands also refused during the clk reset
  wire config_write = config_pulse & hrst_sync_n;
  wire post_invalidate = invalidate_pulse & hrst_sync_n & ~clk_reset;
  wire post_dict_load = dict_load_pulse & hrst_sync_n & ~clk_reset;

  l15i_cdc dut (
    .clk(clk),
    .rst_n(rst_sync_n),
    .hclk(hclk),
    .hrst_n(hrst_sync_n),
    .config_write(config_write),
    .post_invalidate(post_invalidate),
    .post_dict_load(post_dict_load),
    .enable(enable),
    .parity_inject(parity_inject),
    .index_base(index_base),
    .dict_base(dict_base),
    .busy(busy),
    .inv_busy(inv_busy),
    .dict_busy(dict_busy),
    .clk_reset(clk_reset),
    .status_dict_loaded(status_dict_loaded),
    .status_dict_failed(status_dict_failed),
    .status_ports_open(status_ports_open),
    .status_miss_count(status_miss_count),
    .status_error_count(status_error_count),
    .status_parity_count(status_parity_count),
    .cmd_valid(cmd_valid),
    .cmd_config(cmd_config),
    .cmd_invalidate(cmd_invalidate),
    .cmd_dict_load(cmd_dict_load),
    .cmd_enable(cmd_enable),
    .cmd_parity_inject(cmd_parity_inject),
    .cmd_index_base(cmd_index_base),
    .cmd_dict_base(cmd_dict_base),
    .cmd_busy(cmd_busy),
    .dict_loaded(dict_loaded),
    .dict_failed(dict_failed),
    .ports_open(ports_open),
    .miss_count(miss_count),
    .error_count(error_count),
    .parity_count(parity_count)
  );

  // ------------------------------------------------------------------
  // Register side on hclk

  logic enable_next;
  logic parity_next;
  logic [31:11] index_next;
  logic [31:11] dict_next;

  always @(posedge hclk)
    if (!hrst_sync_n) begin
      enable <= 1'b0;
      parity_inject <= 1'b0;
      index_base <= '0;
      dict_base <= '0;
    end else if (config_write) begin
      enable <= enable_next;
      parity_inject <= parity_next;
      index_base <= index_next;
      dict_base <= dict_next;
    end

  // ------------------------------------------------------------------
  // Control side on clk: a command keeps cmd_busy for a few cycles, and the counters run in every cycle

  int busy_left;
  int commands;
  int invalidates;
  int dict_loads;
  bit load_failed;
  bit got_enable;
  bit got_parity;
  bit [31:11] got_index;
  bit [31:11] got_dict;

  assign cmd_busy = busy_left != 0;

  always @(posedge clk)
    if (!rst_sync_n) begin
      busy_left <= 0;
      dict_loaded <= 1'b0;
      dict_failed <= 1'b0;
      ports_open <= 1'b0;
      miss_count <= '0;
      error_count <= '0;
      parity_count <= '0;
    end else begin
      miss_count <= miss_count + 16'd1;
      if (miss_count[1:0] == 2'd0)
        error_count <= error_count + 16'd1;
      if (miss_count[2:0] == 3'd0)
        parity_count <= parity_count + 16'd1;
      if (cmd_valid) begin
        busy_left <= $urandom_range(12, 1);
        ports_open <= 1'b0;
        commands++;
        invalidates += cmd_invalidate;
        dict_loads += cmd_dict_load;
        got_enable = cmd_enable;
        got_parity = cmd_parity_inject;
        got_index = cmd_index_base;
        got_dict = cmd_dict_base;
        if (cmd_dict_load) begin
          load_failed = $urandom_range(1, 0);
          dict_failed <= load_failed;
          dict_loaded <= ~load_failed;
        end
      end else if (busy_left != 0)
        busy_left <= busy_left - 1;
      else
        ports_open <= got_enable;
    end

  // ------------------------------------------------------------------
  // Copies of the holding registers. A copy must take a word that has not changed since before the copying
  // clock's edge two edges earlier, where that side first sampled the request. A change is timed as it
  // happens and a copy is judged 1 ps after its edge, so that a change at the copying edge counts against it.

  wire [50:0] snap_word = {dut.snap_dict_loaded, dut.snap_dict_failed, dut.snap_ports_open, dut.snap_miss_count,
                           dut.snap_error_count, dut.snap_parity_count};
  wire [46:0] hold_word = {dut.hold_config, dut.hold_invalidate, dut.hold_dict_load, dut.hold_enable,
                           dut.hold_parity_inject, dut.hold_index_base, dut.hold_dict_base};
  realtime snap_changed_at;
  realtime hold_changed_at;
  realtime clk_edge_at [3];
  realtime hclk_edge_at [3];
  int status_copies;
  int command_copies;

  always @(snap_word)
    snap_changed_at = $realtime;

  always @(hold_word)
    hold_changed_at = $realtime;

  always @(posedge clk) begin : command_copy
    bit copy;
    clk_edge_at[2] = clk_edge_at[1];
    clk_edge_at[1] = clk_edge_at[0];
    clk_edge_at[0] = $realtime;
    copy = dut.rst_n === 1'b1 && dut.take === 1'b1;
    #0.001;
    if (copy) begin
      command_copies++;
      if (hold_changed_at >= clk_edge_at[2])
        fail($sformatf("command copied at the clk edge at %0.3f ns; it changed at %0.3f ns, not before the clk edge at %0.3f ns",
                       clk_edge_at[0], hold_changed_at, clk_edge_at[2]));
    end
  end

  always @(posedge hclk) begin : status_copy
    bit copy;
    hclk_edge_at[2] = hclk_edge_at[1];
    hclk_edge_at[1] = hclk_edge_at[0];
    hclk_edge_at[0] = $realtime;
    copy = dut.hrst_n === 1'b1 && dut.clk_reset === 1'b0 && dut.status_take === 1'b1;
    #0.001;
    if (copy) begin
      status_copies++;
      if (snap_changed_at >= hclk_edge_at[2])
        fail($sformatf("status word copied at the hclk edge at %0.3f ns; it changed at %0.3f ns, not before the hclk edge at %0.3f ns",
                       hclk_edge_at[0], snap_changed_at, hclk_edge_at[2]));
    end
  end

  // ------------------------------------------------------------------
  // Outputs known from the first release on, and status counts that only rise between resets

  bit [15:0] misses_seen;
  bit [15:0] misses_drop;

  always @(posedge clk)
    if (released && ^{cmd_valid, cmd_config, cmd_invalidate, cmd_dict_load, cmd_enable, cmd_parity_inject,
                      cmd_index_base, cmd_dict_base} === 1'bx)
      fail("unknown value on a clk-side output");

  always @(posedge hclk) begin
    if (released && ^{busy, inv_busy, dict_busy, clk_reset, status_dict_loaded, status_dict_failed,
                      status_ports_open, status_miss_count, status_error_count, status_parity_count} === 1'bx)
      fail("unknown value on an hclk-side output");
    if (!hrst_sync_n || clk_reset)
      misses_seen = 0;
    else if (released) begin
      misses_drop = misses_seen - status_miss_count;
      if (misses_seen != 0 && misses_drop != 0 && misses_drop < 16'h8000)
        fail($sformatf("STATUS miss count went back from %0d to %0d", misses_seen, status_miss_count));
      misses_seen = status_miss_count;
    end
  end

  // ------------------------------------------------------------------
  // Test steps

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
  endtask

  // A register write, a command, or both in one data phase
  task automatic post(bit write, bit invalidate, bit dict_load);
    @(posedge hclk);
    #0.1;
    enable_next = $urandom_range(1, 0);
    parity_next = $urandom_range(1, 0);
    index_next = 21'($urandom);
    dict_next = 21'($urandom);
    config_pulse = write;
    invalidate_pulse = invalidate;
    dict_load_pulse = dict_load;
    @(posedge hclk);
    #0.1;
    config_pulse = 0;
    invalidate_pulse = 0;
    dict_load_pulse = 0;
  endtask

  // Waits up to limit hclk cycles for the crossing to be idle
  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while ((busy !== 1'b0 || inv_busy !== 1'b0 || dict_busy !== 1'b0) && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: busy %b, inv_busy %b, dict_busy %b after %0d hclk cycles", what, busy, inv_busy, dict_busy,
                     limit));
  endtask

  // Keeps a reset edge EDGE_GAP away from every clock edge, since in a shared time step the event order
  // would decide which side of the edge it fell on
  task automatic off_edges();
    for (int i = 0; i < 4; i++)
      if ($realtime - clk_last_at < EDGE_GAP || clk_next_at - $realtime < EDGE_GAP ||
          $realtime - hclk_last_at < EDGE_GAP || hclk_next_at - $realtime < EDGE_GAP)
        #0.011;
  endtask

  task automatic pulse_rst_n();
    rst_n = 0;
    #((RST_CYCLES + $urandom_range(3, 0)) * CLK_PERIOD);
    off_edges();
    rst_n = 1;
  endtask

  // Released just after an hclk edge, as AHB asks
  task automatic pulse_hresetn();
    hresetn = 0;
    #((HRST_CYCLES + $urandom_range(2, 0)) * HCLK_PERIOD);
    @(posedge hclk);
    #0.05;
    hresetn = 1;
  endtask

  // After a reset: the transfer that the hclk side makes by itself delivers the registers, a command
  // posted then completes, and status words keep coming
  task automatic recover(string what);
    int waited = 0;
    int commands_before;
    int invalidates_before;
    int dict_loads_before;
    int changes = 0;
    bit [15:0] last;
    int kind;

    kind = $urandom_range(2, 0);
    while (!(rst_sync_n === 1'b1 && hrst_sync_n === 1'b1 && clk_reset === 1'b0) && waited < 100) begin
      @(posedge hclk);
      waited++;
    end
    if (waited >= 100) begin
      fail($sformatf("%s: the resets never released", what));
      return;
    end
    wait_idle(400, {what, ": transfer after the reset"});
    wait_clk(2);
    if (got_enable !== enable || got_parity !== parity_inject || got_index !== index_base || got_dict !== dict_base)
      fail($sformatf("%s: clk side holds enable %b parity %b index %h dict %h, registers %b %b %h %h", what, got_enable,
                     got_parity, got_index, got_dict, enable, parity_inject, index_base, dict_base));

    commands_before = commands;
    invalidates_before = invalidates;
    dict_loads_before = dict_loads;
    post(kind == 2, kind != 1, kind != 0);
    wait_idle(400, {what, ": command after the reset"});
    if (commands == commands_before || invalidates - invalidates_before != (kind != 1) ||
        dict_loads - dict_loads_before != (kind != 0))
      fail($sformatf("%s: command of kind %0d after the reset made %0d transfers, %0d invalidates, %0d loads", what,
                     kind, commands - commands_before, invalidates - invalidates_before,
                     dict_loads - dict_loads_before));

    last = status_miss_count;
    for (int i = 0; i < 100 && changes < 3; i++) begin
      @(posedge hclk);
      if (status_miss_count !== last)
        changes++;
      last = status_miss_count;
    end
    if (changes < 3)
      fail($sformatf("%s: status miss count changed %0d times in 100 hclk cycles", what, changes));
  endtask

  // Waits for a rise of a request at an edge of its own clock and returns the edge's time
  task automatic status_req_rise(output realtime at);
    bit low;
    do begin
      low = dut.status_req === 1'b0;
      @(posedge clk);
      #0.01;
    end while (!(low && dut.status_req === 1'b1));
    at = clk_last_at;
  endtask

  task automatic req_rise(output realtime at);
    bit low;
    do begin
      low = dut.req === 1'b0;
      @(posedge hclk);
      #0.01;
    end while (!(low && dut.req === 1'b1));
    at = hclk_last_at;
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin : main
    realtime span;
    realtime rise;
    int waiting_status;
    int waiting_command;

    span = 3 * HCLK_PERIOD;
    waiting_status = 0;
    waiting_command = 0;
    rst_n_rounds = 600;
    hresetn_rounds = 600;
    void'($value$plusargs("rst_n_rounds=%d", rst_n_rounds));
    void'($value$plusargs("hresetn_rounds=%d", hresetn_rounds));
    failures = 0;
    released = 0;
    status_copies = 0;
    command_copies = 0;
    commands = 0;
    invalidates = 0;
    dict_loads = 0;
    snap_changed_at = 0;
    hold_changed_at = 0;
    misses_seen = 0;
    for (int i = 0; i < 3; i++) begin
      clk_edge_at[i] = 0;
      hclk_edge_at[i] = 0;
    end
    config_pulse = 0;
    invalidate_pulse = 0;
    dict_load_pulse = 0;
    enable_next = 0;
    parity_next = 0;
    index_next = 0;
    dict_next = 0;

    // Power-up
    rst_n = 0;
    hresetn = 0;
    #(20 * CLK_PERIOD);
    off_edges();
    rst_n = 1;
    pulse_hresetn();
    wait (rst_sync_n === 1'b1 && hrst_sync_n === 1'b1);
    released = 1;
    recover("power-up");

    // rst_n from the rise of the status request, at delays stepped over three hclk periods
    for (int round = 0; round < rst_n_rounds; round++) begin
      hclk_step = PHASE_STEP;

      // Every other round, a register write in flight across the reset
      if (round % 2 == 0)
        fork
          post(1, 0, 0);
        join_none
      status_req_rise(rise);
      #(rise + FIRST_DELAY + span * round / rst_n_rounds - $realtime);
      off_edges();
      if (dut.status_req === 1'b1 && dut.status_ack_seen === 1'b0)
        waiting_status++;
      pulse_rst_n();
      recover($sformatf("rst_n %0d", round));
    end

    // hresetn from the rise of the command request of a register write
    for (int round = 0; round < hresetn_rounds; round++) begin
      hclk_step = PHASE_STEP;
      post(1, round % 3 == 1, round % 3 == 2);
      req_rise(rise);
      #(rise + FIRST_DELAY + span * round / hresetn_rounds - $realtime);
      off_edges();
      if (dut.req === 1'b1 && dut.ack_seen === 1'b0)
        waiting_command++;
      pulse_hresetn();
      recover($sformatf("hresetn %0d", round));
    end

    $display("cdc: %0d rst_n pulses, %0d with a status word waiting; %0d hresetn pulses, %0d with a command waiting",
             rst_n_rounds, waiting_status, hresetn_rounds, waiting_command);
    $display("cdc: %0d status and %0d command copies checked, %0d commands taken, %0.1f us", status_copies,
             command_copies, commands, $realtime / 1000.0);
    if (waiting_status < rst_n_rounds / 4)
      fail($sformatf("only %0d of %0d rst_n pulses came while a status word waited for its copy", waiting_status,
                     rst_n_rounds));
    if (waiting_command < hresetn_rounds / 4)
      fail($sformatf("only %0d of %0d hresetn pulses came while a command waited for its copy", waiting_command,
                     hresetn_rounds));
    if (failures == 0)
      $display("cdc: PASS");
    else
      $display("cdc: FAIL, %0d failures", failures);
    $finish;
  end

  initial begin : watchdog
    #2_000_000;
    $display("cdc: FAIL, watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule

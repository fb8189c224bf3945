// Fetch port of one core. Accepted requests wait in an eight-entry in-order queue, and the head
// register offers the oldest unissued one to the bank arbiters; it is refilled at the edge where it
// is granted, from the queue or straight from the core. We follow each grant for three edges, so
// the port always knows which bank holds its next answer. A miss rewinds the issue pointer to the
// missed request, drops the younger answers and waits for a matching wake from the miss unit. An
// error wake marks every queued request of its line, and a marked request is answered with the
// error in its turn without going to a bank.
module l15i_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // Core
    input  wire         req_valid,
    output reg          req_ready,
    input  wire [31:0]  req_addr,
    output reg          rsp_valid,
    output reg  [255:0] rsp_data,
    output reg          rsp_error,

    // Head to the bank arbiters
    output reg  [3:0]   head_request,
    output reg  [18:0]  head_tag,
    output reg  [3:0]   head_set,
    output reg  [1:0]   head_chunk,
    output wire         head_young,
    output reg          head_line_match,
    input  wire         grant,

    // Line that each bank holds from the next edge on, 23 bits a bank
    input  wire [91:0]  bank_line,

    // Bank answer through the return crossbar
    output reg  [3:0]   answer_select,
    input  wire         answer_hit,
    input  wire [255:0] answer_data,

    // Miss unit
    input  wire         wake_valid,
    input  wire [24:0]  wake_line,
    input  wire         wake_error,
    input  wire         wake_retry,

    // Control
    input  wire         ports_open,
    output wire         port_idle
);

    // Queue pointers, with a wrap bit above the entry index
    reg  [3:0]   tail;
    reg  [3:0]   retire;
    reg  [3:0]   load_ptr;

    reg          missed;
    reg          waiting;
    reg  [3:0]   granted_1;
    reg  [3:0]   granted_2;

    reg          woken;
    reg  [24:0]  woken_line;
    reg          woken_error;
    reg          woken_retry;
    reg          wake_replay;
    reg  [24:0]  oldest_line;
    reg  [7:0]   retire_select;
    reg  [24:0]  oldest_pick;
    reg  [7:0]   failed;
    reg  [7:0]   head_select;
    reg          head_failed;
    reg  [2:0]   head_age;
    integer      k;

    wire [215:0] queue_addr;
    wire [23:0]  queue_age;
    wire [7:0]   fail_mark;
    wire         answer_clk;

    wire         accept = req_valid & req_ready;
    wire [3:0]   held = tail - retire;
    wire         queued = load_ptr != tail;
    wire [26:0]  next_addr = queue_addr[27 * load_ptr[2:0] +: 27];
    wire [7:0]   load_select = 8'd1 << load_ptr[2:0];
    wire [2:0]   next_age = queue_age[3 * load_ptr[2:0] +: 3];

    // Error marks of the oldest request, of the next one to issue and of the head
    wire         retire_failed = |(failed & retire_select);
    wire         next_failed = |((failed | fail_mark) & load_select);
    wire         head_marked = (|head_request) & (|(fail_mark & head_select));
    wire         in_flight = (|granted_1) | (|granted_2) | (|answer_select);

    // Answer due now. We act on a miss one edge later, to keep the bank answer off the rewind
    // logic, so the answer due in that cycle is a younger one and is dropped.
    wire         answer_due = (|answer_select) & ~missed;
    wire         answer = answer_due & answer_hit & ~retire_failed;

    // Error answers: in the slot of a marked request's bank answer, for a marked request that
    // missed, or for a marked head once every older request is answered
    wire         late_fail = answer_due & retire_failed;
    wire         wait_fail = waiting & retire_failed;
    wire         head_fail = head_failed & ~in_flight & ~missed;
    wire         fail = late_fail | wait_fail | head_fail;

    // Wake decision
    wire         line_match = woken_line == oldest_line;
    wire         resume = waiting & wake_replay & ~retire_failed;

    // Head refill. The core's request enters the head only if accepted.
    wire         head_valid = (|head_request) | head_failed;
    wire         take = (grant | head_fail | ~head_valid) & (~waiting | resume);
    wire         load_queue = take & queued;
    wire         load_core = take & ~queued;

    // Line of the oldest request, through a one-hot copy of the retire pointer
    always @(*) begin
        oldest_pick = 25'd0;
        for (k = 0; k < 8; k = k + 1)
            oldest_pick = oldest_pick | ({25{retire_select[k]}} & queue_addr[27 * k + 2 +: 25]);
    end

    wire         fills_up = (held == 4'd8) | ((held == 4'd7) & accept);

    // The head's line against its bank's line, registered with the head so that the compare stays off
    // the arbiters' path. Each source of the next head is compared with the line its bank will hold.
    wire [1:0]   head_bank = {head_request[3] | head_request[2], head_request[3] | head_request[1]};
    wire         stay_match = {head_tag, head_set} == bank_line[23 * head_bank +: 23];
    wire         queue_match = next_addr[26:4] == bank_line[23 * next_addr[3:2] +: 23];
    wire         core_match = req_addr[31:9] == bank_line[23 * req_addr[8:7] +: 23];

    // A head accepted at most three cycles ago can still be answered by the eighth edge, so it goes ahead
    // of fills in its bank. Replays come later than that.
    assign head_young = ~head_age[2];

    // Dropped grants stay queued until replayed, so an empty queue has nothing left in a bank
    assign port_idle = held == 4'd0;

    // Queue entries
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [26:0] entry_addr;

            l15i_clock_gate u_gate (
                .clk         (clk),
                .enable      (accept & (tail[2:0] == i)),
                .reset_n     (rst_n),
                .test_enable (test_enable),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n)
                    entry_addr <= 27'd0;
                else
                    entry_addr <= req_addr[31:5];
            end

            // Cycles since acceptance, saturating at 4
            reg [2:0] entry_age;

            always @(posedge clk) begin
                if (!rst_n)
                    entry_age <= 3'd4;
                else if (accept & (tail[2:0] == i))
                    entry_age <= 3'd0;
                else if (~entry_age[2])
                    entry_age <= entry_age + 3'd1;
            end

            assign queue_addr[27 * i +: 27] = entry_addr;
            assign queue_age[3 * i +: 3] = entry_age;
            assign fail_mark[i] = woken_error & (entry_addr[26:2] == woken_line);
        end
    endgenerate

    // Error marks. A request accepted at the marking edge is newer than the error and keeps none.
    always @(posedge clk) begin
        if (!rst_n)
            failed <= 8'd0;
        else
            failed <= (failed | fail_mark) & ~({8{accept}} & (8'd1 << tail[2:0]));
    end

    // Head register
    always @(posedge clk) begin
        if (!rst_n) begin
            head_request <= 4'd0;
            head_age <= 3'd4;
            head_failed <= 1'b0;
            head_select <= 8'd0;
            head_tag <= 19'd0;
            head_set <= 4'd0;
            head_chunk <= 2'd0;
            head_line_match <= 1'b0;
        end else begin
            if (missed)
                head_request <= 4'd0;
            else if (load_queue)
                head_request <= next_failed ? 4'd0 : (4'b0001 << next_addr[3:2]);
            else if (load_core)
                head_request <= accept ? (4'b0001 << req_addr[8:7]) : 4'd0;
            else if (head_marked)
                head_request <= 4'd0;

            // Cycles since the head's request was accepted
            if (load_queue)
                head_age <= next_age[2] ? 3'd4 : next_age + 3'd1;
            else if (load_core)
                head_age <= 3'd0;
            else if (~head_age[2])
                head_age <= head_age + 3'd1;

            // A head whose request is marked before its grant leaves the arbiters and waits its turn
            if (missed)
                head_failed <= 1'b0;
            else if (load_queue)
                head_failed <= next_failed;
            else if (load_core)
                head_failed <= 1'b0;
            else if (head_marked)
                head_failed <= 1'b1;

            if (take)
                head_select <= load_select;

            if (load_queue) begin
                head_tag <= next_addr[26:8];
                head_set <= next_addr[7:4];
                head_chunk <= next_addr[1:0];
                head_line_match <= queue_match;
            end else if (load_core) begin
                head_tag <= req_addr[31:13];
                head_set <= req_addr[12:9];
                head_chunk <= req_addr[6:5];
                head_line_match <= core_match;
            end else begin
                head_line_match <= stay_match;
            end
        end
    end

    // Pointers, miss and wait
    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 4'd0;
            retire <= 4'd0;
            retire_select <= 8'd1;
            load_ptr <= 4'd0;
            missed <= 1'b0;
            waiting <= 1'b0;
        end else begin
            if (accept)
                tail <= tail + 4'd1;

            if (answer | fail) begin
                retire <= retire + 4'd1;
                retire_select <= {retire_select[6:0], retire_select[7]};
            end

            if (missed)
                load_ptr <= retire;
            else if (load_queue | (load_core & accept) | wait_fail)
                load_ptr <= load_ptr + 4'd1;

            missed <= answer_due & ~answer_hit & ~retire_failed;

            if (missed)
                waiting <= 1'b1;
            else if (resume | wait_fail)
                waiting <= 1'b0;
        end
    end

    // Grants in flight. The rewind clears the younger ones, so their answers are dropped.
    always @(posedge clk) begin
        if (!rst_n) begin
            granted_1 <= 4'd0;
            granted_2 <= 4'd0;
            answer_select <= 4'd0;
        end else begin
            granted_1 <= (grant & ~missed) ? head_request : 4'd0;
            granted_2 <= missed ? 4'd0 : granted_1;
            answer_select <= missed ? 4'd0 : granted_2;
        end
    end

    // Wake, two register stages. The second stage compares with the oldest request's line as
    // registered a cycle before. From the cycle after the miss answer on, that is the missed
    // line, so a wake may arrive as early as the miss answer itself. Error wakes act through the
    // marks, which are set from the first stage.
    always @(posedge clk) begin
        if (!rst_n) begin
            oldest_line <= 25'd0;
            woken <= 1'b0;
            woken_line <= 25'd0;
            woken_error <= 1'b0;
            woken_retry <= 1'b0;
            wake_replay <= 1'b0;
        end else begin
            oldest_line <= oldest_pick;
            woken <= wake_valid;
            woken_line <= wake_line;
            woken_error <= wake_error;
            woken_retry <= wake_retry;
            wake_replay <= woken & (woken_retry | (line_match & ~woken_error));
        end
    end

    // Core ready, registered
    always @(posedge clk) begin
        if (!rst_n)
            req_ready <= 1'b0;
        else
            req_ready <= ports_open & (answer | fail | ~fills_up);
    end

    // Output register
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_error <= 1'b0;
        end else begin
            rsp_valid <= answer | fail;
            rsp_error <= fail;
        end
    end

    // The data half only clocks when an answer is due or an error is reported
    l15i_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer_due | fail),
        .reset_n     (rst_n),
        .test_enable (test_enable),
        .gclk        (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (!rst_n || fail)
            rsp_data <= 256'd0;
        else
            rsp_data <= answer_data;
    end

endmodule

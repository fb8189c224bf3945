// Request crossbar. Each bank has a round-robin arbiter over the four port heads, and its fill line
// takes the bank one slot at a time (chunks 0 to 3) in cycles where no young head asks for it. A young
// head holds a request accepted at most three cycles ago, which a fill therefore never delays, while
// older requests and replays wait for the slot. A head for the line that its bank is filling waits
// until the last slot has set the line's tag, and it does not hold the slots back (the ports register
// the compare of each head with the line that its bank holds from the next edge). A bank has two fill
// buffers, so a second line can arrive while the first is in its slots; it waits queued and starts
// after the first. The winner is driven onto the bank's req_* inputs, which the bank registers. Port
// p's head sits at bits [4p+3:4p] of port_request (one bit per bank, all zero when empty).
module l15i_req_xbar (
    input  wire        clk,
    input  wire        rst_n,

    // Port heads
    input  wire [15:0] port_request,
    input  wire [75:0] port_tag,
    input  wire [15:0] port_set,
    input  wire [7:0]  port_chunk,
    input  wire [3:0]  port_young,
    input  wire [3:0]  port_line_match,
    output wire [3:0]  port_grant,

    // Fill buffers
    input  wire [3:0]  fill_line_ready,
    input  wire [2:0]  fill_entry,
    input  wire [22:0] fill_line,
    output wire        fill_busy,
    output reg  [3:0]  fill_free,
    output reg         fill_start_valid,
    output reg  [2:0]  fill_start_entry,
    output reg  [3:0]  fill_hold,
    output wire [91:0] bank_line_next,

    // Bank requests
    output wire [3:0]  bank_req_valid,
    output wire [3:0]  bank_req_fill,
    output wire [7:0]  bank_req_port,
    output wire [75:0] bank_req_tag,
    output wire [15:0] bank_req_set,
    output wire [7:0]  bank_req_chunk
);

    // Cycles a line may be pending before it closes the ready of the ports that last sent to its bank
    localparam [3:0] FILL_PATIENCE = 4'd15;

    // Grant of bank b to port p at [4b+p]
    wire [15:0] bank_grant;
    wire [3:0]  fill_pending;
    wire [3:0]  last_ready;
    wire [3:0]  fill_urgent;
    wire [3:0]  fill_fresh;
    wire [3:0]  fill_queued;
    wire [3:0]  promote_ready;
    wire [3:0]  fill_promote;
    wire [3:0]  fill_release;
    wire [11:0] queued_entry;

    genvar b;
    genvar p;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [3:0] request;
            wire [3:0] filling;
            wire [3:0] eligible;
            wire [3:0] young;
            wire [3:0] grant;
            wire       slot;
            reg        pending;
            reg  [1:0] chunk;
            reg  [3:0] first;
            reg  [22:0] line;
            wire [22:0] line_next;
            reg  [3:0] wait_count;
            reg        urgent;
            reg        queued;
            reg  [22:0] queued_line;
            reg  [2:0] queued_entry_q;
            wire       fresh;
            wire       promote;

            assign request = {port_request[12 + b], port_request[8 + b],
                              port_request[4 + b], port_request[b]};
            // Heads for the pending line, which would miss before its last slot
            assign filling = {4{pending}} & port_line_match;

            assign eligible = request & ~filling;
            assign young = eligible & port_young;

            // Port p loses to the ports ahead of it in the rotation that starts at first
            for (p = 0; p < 4; p = p + 1) begin : g_port
                assign grant[p] = ~slot
                                & eligible[p]
                                & ~(eligible[(p + 3) % 4] & ~first[p])
                                & ~(eligible[(p + 2) % 4] & (first[(p + 1) % 4] | first[(p + 2) % 4]))
                                & ~(eligible[(p + 1) % 4] & first[(p + 1) % 4]);
            end

            // Rotation start, one past the last winner
            always @(posedge clk) begin
                if (!rst_n)
                    first <= 4'b0001;
                else if (|grant)
                    first <= {grant[2:0], grant[3]};
            end

            // Fill slots in cycles without a young head. Slot k never runs ahead of beat k, because the
            // beats arrive one a cycle from the cycle before slot 0. Slot 3 waits while a lower bank's
            // slot 3 is ready, so that the miss unit hears of one finished line a cycle.
            assign last_ready[b] = pending & (chunk == 2'd3) & ~(|young);
            assign slot = pending & ~(|young) & ~((chunk == 2'd3) & (|(last_ready & ((4'd1 << b) - 4'd1))));

            // A line that arrives while the bank is filling waits queued in the other buffer. It starts
            // after the last slot, in a cycle without a new line and without a lower bank's start, so
            // that the miss unit hears of one started line a cycle.
            assign fresh = fill_line_ready[b] & ~pending & ~queued;
            assign promote_ready[b] = queued & ~pending;
            assign promote = promote_ready[b] & ~(|fill_line_ready) & ~(|(promote_ready & ((4'd1 << b) - 4'd1)));

            always @(posedge clk) begin
                if (!rst_n)
                    queued <= 1'b0;
                else if (fill_line_ready[b] & pending)
                    queued <= 1'b1;
                else if (promote)
                    queued <= 1'b0;
            end

            always @(posedge clk) begin
                if (fill_line_ready[b] & pending) begin
                    queued_line <= fill_line;
                    queued_entry_q <= fill_entry;
                end
            end

            // The ports compare their next heads with line_next, so line takes nothing else
            assign line_next = ~rst_n ? 23'd0 : fresh ? fill_line : promote ? queued_line : line;
            assign bank_line_next[23 * b +: 23] = line_next;

            always @(posedge clk)
                line <= line_next;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                    chunk <= 2'd0;
                end else begin
                    if (fresh | promote) begin
                        pending <= 1'b1;
                    end else if (slot & (chunk == 2'd3)) begin
                        pending <= 1'b0;
                    end
                    if (slot)
                        chunk <= chunk + 2'd1;
                end
            end

            // A line still pending FILL_PATIENCE cycles after it started (it reached an idle bank, or left
            // the queue after the last write of the line ahead) closes, until its last slot, the ports
            // whose last accepted request went to its bank, so that the young heads in it die out
            always @(posedge clk) begin
                if (!rst_n) begin
                    wait_count <= 4'd0;
                    urgent <= 1'b0;
                end else begin
                    if (~pending)
                        wait_count <= 4'd0;
                    else if (wait_count != FILL_PATIENCE)
                        wait_count <= wait_count + 4'd1;
                    urgent <= pending & ~(slot & (chunk == 2'd3)) & (urgent | (wait_count == FILL_PATIENCE));
                end
            end

            // Bank input mux
            assign bank_req_valid[b] = slot | (|eligible);
            assign bank_req_fill[b] = slot;
            assign bank_req_port[2 * b +: 2] = {grant[3] | grant[2], grant[3] | grant[1]};
            assign bank_req_tag[19 * b +: 19] = ({19{grant[0]}} & port_tag[18:0])
                                              | ({19{grant[1]}} & port_tag[37:19])
                                              | ({19{grant[2]}} & port_tag[56:38])
                                              | ({19{grant[3]}} & port_tag[75:57]);
            assign bank_req_set[4 * b +: 4] = ({4{grant[0]}} & port_set[3:0])
                                            | ({4{grant[1]}} & port_set[7:4])
                                            | ({4{grant[2]}} & port_set[11:8])
                                            | ({4{grant[3]}} & port_set[15:12]);
            assign bank_req_chunk[2 * b +: 2] = ({2{slot}} & chunk)
                                              | ({2{grant[0]}} & port_chunk[1:0])
                                              | ({2{grant[1]}} & port_chunk[3:2])
                                              | ({2{grant[2]}} & port_chunk[5:4])
                                              | ({2{grant[3]}} & port_chunk[7:6]);

            assign bank_grant[4 * b +: 4] = grant;
            assign fill_pending[b] = pending;
            assign fill_urgent[b] = urgent;
            assign fill_fresh[b] = fresh;
            assign fill_queued[b] = queued;
            assign fill_promote[b] = promote;
            assign queued_entry[3 * b +: 3] = queued_entry_q;
            // The credit goes back as a line starts, when the other buffer is free. It must wait for a
            // queued line's start, since a third line would find the bank with no place for it.
            assign fill_release[b] = fresh | promote;
        end

        // A head asks one bank only, so its grant is the OR over banks
        for (p = 0; p < 4; p = p + 1) begin : g_grant
            assign port_grant[p] = bank_grant[p] | bank_grant[4 + p] | bank_grant[8 + p] | bank_grant[12 + p];
        end
    endgenerate

    assign fill_busy = |(fill_pending | fill_queued);

    // Credit, started line and port hold, registered. A line starts two cycles after its beat 0 leaves
    // the route or after it leaves the queue: by then every head for the line that reached the bank
    // before the slots has read the tags, and later ones wait here.
    reg       start_valid;
    reg [2:0] start_entry;
    reg [2:0] promote_entry;
    integer   bank;

    always @* begin
        promote_entry = 3'd0;
        for (bank = 0; bank < 4; bank = bank + 1)
            promote_entry = promote_entry | (queued_entry[3 * bank +: 3] & {3{fill_promote[bank]}});
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_free <= 4'd0;
            start_valid <= 1'b0;
            start_entry <= 3'd0;
            fill_start_valid <= 1'b0;
            fill_start_entry <= 3'd0;
            fill_hold <= 4'd0;
        end else begin
            fill_free <= fill_release;
            start_valid <= |(fill_fresh | fill_promote);
            start_entry <= (|fill_fresh) ? fill_entry : promote_entry;
            fill_start_valid <= start_valid;
            fill_start_entry <= start_entry;
            fill_hold <= fill_urgent;
        end
    end

endmodule

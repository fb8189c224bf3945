// Cache bank: 16 sets of 4 ways of 128-byte lines, data in two 256x128 SRAMs
//
// Every slot that the request crossbar grants is registered at edge 1, looks its set up in the tag flops
// in S1 and, on a hit, addresses both SRAMs, whose data reach the response register at edge 3. A fill line
// collects in one of two fill buffers and is written by four fill slots, which the crossbar grants in order.
// Slot 0 picks the victim way and clears its valid bit, slot 3 writes the last chunk and sets the new tag, so
// a half-written line never hits.
module l15i_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         req_valid,
    input  wire         req_fill,
    input  wire [1:0]   req_port,
    input  wire [18:0]  req_tag,
    input  wire [3:0]   req_set,
    input  wire [1:0]   req_chunk,
    output reg          rsp_valid,
    output reg          rsp_hit,
    output reg  [255:0] rsp_data,

    input  wire         fill_valid,
    input  wire [1:0]   fill_beat,
    input  wire [22:0]  fill_line,
    input  wire [255:0] fill_data,
    output reg          fill_done,

    output reg          miss_valid,
    output reg  [1:0]   miss_port,
    output reg  [18:0]  miss_tag,
    output reg  [3:0]   miss_set,
    output reg          miss_parity,

    input  wire         ctl_invalidate,
    input  wire         ctl_parity_inject
);

    wire test_enable = test_mode | scan_en;

    // Scan chains are stitched by the flow
    assign scan_out = 4'b0000;

    // Input register
    // A fill slot takes its line's set and tag here, from the buffer that it will read, so that the tag
    // lookup in S1 starts from these flops alike for requests and slots.
    wire [22:0] fill_slot_line;
    reg        s1_valid;
    reg        s1_fill;
    reg [1:0]  s1_port;
    reg [18:0] s1_tag;
    reg [3:0]  s1_set;
    reg [1:0]  s1_chunk;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_fill <= 1'b0;
            s1_port <= 2'd0;
            s1_tag <= 19'd0;
            s1_set <= 4'd0;
            s1_chunk <= 2'd0;
        end else begin
            s1_valid <= req_valid;
            s1_fill <= req_fill;
            s1_port <= req_port;
            s1_tag <= req_fill ? fill_slot_line[22:4] : req_tag;
            s1_set <= req_fill ? fill_slot_line[3:0] : req_set;
            s1_chunk <= req_chunk;
        end
    end

    // Control inputs
    reg invalidate_q;
    reg inject_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            invalidate_q <= 1'b0;
            inject_q <= 1'b0;
        end else begin
            invalidate_q <= ctl_invalidate;
            inject_q <= ctl_parity_inject;
        end
    end

    // Fill buffers
    // Two lines, so the next line's beats can arrive while the slots of the last are held back by
    // requests. Beats are written from the pins into the write buffer, whose pointer turns after chunk 3,
    // and the slots read the read buffer, whose pointer turns after slot 3. The chunks take no reset,
    // since a slot reads only a chunk that its line has written.
    reg         fill_write_buffer;
    reg         fill_read_buffer;
    wire [2047:0] fill_buffer;
    wire [45:0]   fill_buffer_line_next;
    wire          fill_read_next = fill_read_buffer ^ (s1_valid & s1_fill & (s1_chunk == 2'd3));

    genvar buffer;
    genvar beat;
    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : gen_buffer
            wire       line_clk;
            wire       line_load = fill_valid & (fill_beat == 2'd0) & (fill_write_buffer == buffer);
            reg [22:0] line;

            l15i_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (line_load),
                .reset_n     (rst_n),
                .test_enable (test_enable),
                .gclk        (line_clk)
            );

            always @(posedge line_clk) begin
                if (!rst_n)
                    line <= 23'd0;
                else
                    line <= fill_line;
            end

            assign fill_buffer_line_next[23*buffer +: 23] = line_load ? fill_line : line;

            for (beat = 0; beat < 4; beat = beat + 1) begin : gen_beat
                wire        beat_clk;
                reg [255:0] data;

                l15i_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (fill_valid & (fill_beat == beat) & (fill_write_buffer == buffer)),
                    .reset_n     (1'b1),
                    .test_enable (test_enable),
                    .gclk        (beat_clk)
                );

                always @(posedge beat_clk)
                    data <= fill_data;

                assign fill_buffer[1024*buffer + 256*beat +: 256] = data;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_write_buffer <= 1'b0;
            fill_read_buffer <= 1'b0;
        end else begin
            if (fill_valid & (fill_beat == 2'd3))
                fill_write_buffer <= ~fill_write_buffer;
            fill_read_buffer <= fill_read_next;
        end
    end

    // Line of the read buffer at the next edge
    assign fill_slot_line = fill_read_next ? fill_buffer_line_next[45:23] : fill_buffer_line_next[22:0];

    wire [1023:0] fill_read_line = fill_read_buffer ? fill_buffer[2047:1024] : fill_buffer[1023:0];
    reg  [255:0]  fill_chunk;

    always @* begin
        case (s1_chunk)
            2'd0: fill_chunk = fill_read_line[255:0];
            2'd1: fill_chunk = fill_read_line[511:256];
            2'd2: fill_chunk = fill_read_line[767:512];
            default: fill_chunk = fill_read_line[1023:768];
        endcase
    end

    // Slot decode
    wire s1_request = s1_valid & ~s1_fill;
    wire s1_fill_slot = s1_valid & s1_fill;
    wire fill_first = s1_fill_slot & (s1_chunk == 2'd0);
    wire fill_final = s1_fill_slot & (s1_chunk == 2'd3);

    // Tag lookup
    // A fill slot looks up its own line, which finds the way that already holds it.
    wire [3:0]  lookup_set = s1_set;
    wire [18:0] lookup_tag = s1_tag;
    wire [3:0]  way_match;
    wire [1:0]  match_way;
    wire [1:0]  victim_way;
    wire        parity_error;
    wire [1:0]  access_way;
    reg         inject_armed;

    wire hit = s1_request & (|way_match);
    wire miss = s1_request & ~(|way_match);

    l15i_bank_tags u_tags (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .lookup_set   (lookup_set),
        .lookup_tag   (lookup_tag),
        .access_way   (access_way),
        .entry_clear  (fill_first),
        .entry_write  (fill_final),
        .parity_flip  (inject_armed),
        .lru_touch    (hit | fill_final),
        .invalidate   (invalidate_q),
        .way_match    (way_match),
        .match_way    (match_way),
        .victim_way   (victim_way),
        .parity_error (parity_error)
    );

    // Victim way for slots 1 to 3
    reg [1:0] victim_q;

    always @(posedge clk) begin
        if (!rst_n)
            victim_q <= 2'd0;
        else if (fill_first)
            victim_q <= victim_way;
    end

    wire [1:0] fill_way = (s1_chunk == 2'd0) ? victim_way : victim_q;

    assign access_way = s1_fill ? fill_way : match_way;

    // Parity inject
    always @(posedge clk) begin
        if (!rst_n)
            inject_armed <= 1'b0;
        else if (inject_q)
            inject_armed <= 1'b1;
        else if (fill_final)
            inject_armed <= 1'b0;
    end

    // Data SRAMs
    wire         sram_ce = hit | s1_fill_slot;
    wire [7:0]   sram_addr = {lookup_set, access_way, s1_chunk};
    wire [127:0] data_lo;
    wire [127:0] data_hi;

    l15i_sram_256x128 u_data_lo (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (s1_fill_slot),
        .addr  (sram_addr),
        .wdata (fill_chunk[127:0]),
        .rdata (data_lo)
    );

    l15i_sram_256x128 u_data_hi (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (s1_fill_slot),
        .addr  (sram_addr),
        .wdata (fill_chunk[255:128]),
        .rdata (data_hi)
    );

    // Miss report
    wire miss_clk;

    l15i_clock_gate u_miss_gate (
        .clk         (clk),
        .enable      (miss),
        .reset_n     (rst_n),
        .test_enable (test_enable),
        .gclk        (miss_clk)
    );

    always @(posedge miss_clk) begin
        if (!rst_n) begin
            miss_port <= 2'd0;
            miss_tag <= 19'd0;
            miss_set <= 4'd0;
            miss_parity <= 1'b0;
        end else begin
            miss_port <= s1_port;
            miss_tag <= s1_tag;
            miss_set <= s1_set;
            miss_parity <= parity_error;
        end
    end

    // S2
    reg s2_valid;
    reg s2_hit;
    reg s2_fill_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            miss_valid <= 1'b0;
            s2_valid <= 1'b0;
            s2_hit <= 1'b0;
            s2_fill_final <= 1'b0;
        end else begin
            miss_valid <= miss;
            s2_valid <= s1_request;
            s2_hit <= hit;
            s2_fill_final <= fill_final;
        end
    end

    // Response register
    // The SRAM data are undefined after a cycle without ce, so the data register loads on a hit only.
    wire rsp_clk;

    l15i_clock_gate u_rsp_gate (
        .clk         (clk),
        .enable      (s2_hit),
        .reset_n     (rst_n),
        .test_enable (test_enable),
        .gclk        (rsp_clk)
    );

    always @(posedge rsp_clk) begin
        if (!rst_n)
            rsp_data <= 256'd0;
        else
            rsp_data <= {data_hi, data_lo};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_hit <= 1'b0;
            fill_done <= 1'b0;
        end else begin
            rsp_valid <= s2_valid;
            rsp_hit <= s2_hit;
            fill_done <= s2_fill_final;
        end
    end

endmodule

// Fill bus register stage between the decompressor and the four banks. It also tells the request
// crossbar when a bank's line starts.
module l15i_fill_route (
    input  wire         clk,
    input  wire         rst_n,

    // from the decompressor
    input  wire         fill_valid,
    input  wire [1:0]   fill_bank,
    input  wire [1:0]   fill_beat,
    input  wire [24:0]  fill_line,
    input  wire [2:0]   fill_entry,
    input  wire [255:0] fill_data,

    // to the banks, the miss unit and the request crossbar
    output reg  [3:0]   bank_fill_valid,
    output reg  [1:0]   bank_fill_beat,
    output reg  [22:0]  bank_fill_line,
    output reg  [2:0]   bank_fill_entry,
    output reg  [255:0] bank_fill_data,
    output wire [3:0]   fill_line_ready
);

    integer b;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_fill_valid <= 4'd0;
            bank_fill_beat  <= 2'd0;
            bank_fill_line  <= 23'd0;
            bank_fill_entry <= 3'd0;
            bank_fill_data  <= 256'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                bank_fill_valid[b] <= fill_valid & (fill_bank == b[1:0]);
            end
            bank_fill_beat  <= fill_beat;
            bank_fill_line  <= fill_line[24:2];
            bank_fill_entry <= fill_entry;
            bank_fill_data  <= fill_data;
        end
    end

    // The bank's fill slots may start with beat 0, which is in the bank's fill buffer one edge later
    assign fill_line_ready = bank_fill_valid & {4{bank_fill_beat == 2'd0}};

endmodule

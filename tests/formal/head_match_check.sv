// Proof harness of l15i_port's registered head-line match. The request crossbar loads each bank's line
// register from bank_line_next at every edge, so the registered match of a requesting head must equal the
// compare of the head with the line that its bank holds now.
module head_match_check (
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         req_valid,
    input  wire [31:0]  req_addr,
    input  wire         grant,
    input  wire         answer_hit,
    input  wire [255:0] answer_data,
    input  wire         wake_valid,
    input  wire [24:0]  wake_line,
    input  wire         wake_error,
    input  wire         wake_retry,
    input  wire         ports_open,
    input  wire [91:0]  bank_line
);

    // A clock that toggles at every solver step, so that each window of steps holds clock edges
    reg         clk = 1'b0;

    always @($global_clock)
        clk <= ~clk;

    wire [3:0]  head_request;
    wire [18:0] head_tag;
    wire [3:0]  head_set;
    wire        head_line_match;

    l15i_port u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .req_valid       (req_valid),
        .req_ready       (),
        .req_addr        (req_addr),
        .rsp_valid       (),
        .rsp_data        (),
        .rsp_error       (),
        .head_request    (head_request),
        .head_tag        (head_tag),
        .head_set        (head_set),
        .head_chunk      (),
        .head_young      (),
        .head_line_match (head_line_match),
        .grant           (grant),
        .bank_line       (bank_line),
        .answer_select   (),
        .answer_hit      (answer_hit),
        .answer_data     (answer_data),
        .wake_valid      (wake_valid),
        .wake_line       (wake_line),
        .wake_error      (wake_error),
        .wake_retry      (wake_retry),
        .ports_open      (ports_open),
        .port_idle       ()
    );

    // The crossbar's line registers
    reg [91:0] line;
    reg        started = 1'b0;

    always @(posedge clk) begin
        line <= bank_line;
        started <= 1'b1;
    end

    wire [1:0]  bank = {head_request[3] | head_request[2], head_request[3] | head_request[1]};
    wire [22:0] bank_held = line[23 * bank +: 23];

    always @(posedge clk) begin
        if (started && (|head_request))
            assert (head_line_match == ({head_tag, head_set} == bank_held));
    end

endmodule

// Reset synchronizer: asserts at once, releases after two edges. With COPIES > 0, a third stage is
// duplicated COPIES times, so that each group of loads has a copy of its own nearby; every copy releases
// on the third edge, and rst_n_out (stage 2) is then only for the copies and for readers in other
// clock domains.
module l15i_reset_sync #(
    parameter COPIES = 0
) (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out,
    output wire [(COPIES > 0 ? COPIES : 1) - 1:0] rst_n_copy
);

    // The cells have only QN. Stage 1 is cleared and stage 2 is set by the reset, so
    // QN of stage 2 is low at once and rises at the second edge after release.
    wire stage1_qn;
    wire stage2_qn;

    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n_in),
        .SETN   (1'b1),
        .QN     (stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2 (
        .CLK    (clk),
        .D      (stage1_qn),
        .RESETN (1'b1),
        .SETN   (rst_n_in),
        .QN     (stage2_qn)
    );

    // Test mode bypass
    assign rst_n_out = test_mode ? rst_n_in : stage2_qn;

    // Third stage copies: each is set by the reset, like stage 2, so its QN is low at once; it takes
    // stage 2's Q (the inverse of its QN) and so follows stage 2 one edge later.
    generate
        if (COPIES > 0) begin : g_copies
            wire stage2_q = ~stage2_qn;
            genvar i;
            for (i = 0; i < COPIES; i = i + 1) begin : g_copy
                wire stage3_qn;
                (* keep *)
                DFFASRHQNx1_ASAP7_75t_L u_stage3 (
                    .CLK    (clk),
                    .D      (stage2_q),
                    .RESETN (1'b1),
                    .SETN   (rst_n_in),
                    .QN     (stage3_qn)
                );
                assign rst_n_copy[i] = test_mode ? rst_n_in : stage3_qn;
            end
        end else begin : g_no_copies
            assign rst_n_copy = rst_n_out;
        end
    endgenerate

endmodule

// Command crossing hclk -> clk and status crossing clk -> hclk, both four-phase handshakes.
// On hclk, register writes and commands set pending flags, and with the handshake idle the flags and the
// register values are loaded into a holding register and req rises. The clk side copies the holding register
// when it first sees req and raises ack, and it drops ack only once the command has completed and a status
// word taken after the completion has reached hclk, so the busy bits never clear ahead of the status.
// Status words repeat continuously. Both holding registers have no reset and are loaded only while their
// own side is out of reset and their handshake is idle, so a word is still whenever the other side may copy
// it. A request under way when hresetn comes is kept until it is acknowledged, and after rst_n the clk side
// loads no status word until the hclk side has acknowledged the one under way or seen the reset.
module l15i_cdc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hrst_n,

    input  wire         config_write,
    input  wire         post_invalidate,
    input  wire         post_dict_load,
    input  wire         enable,
    input  wire         parity_inject,
    input  wire [31:11] index_base,
    input  wire [31:11] dict_base,
    output wire         busy,
    output wire         inv_busy,
    output wire         dict_busy,
    output wire         clk_reset,
    output reg          status_dict_loaded,
    output reg          status_dict_failed,
    output reg          status_ports_open,
    output reg  [15:0]  status_miss_count,
    output reg  [15:0]  status_error_count,
    output reg  [15:0]  status_parity_count,

    output reg          cmd_valid,
    output reg          cmd_config,
    output reg          cmd_invalidate,
    output reg          cmd_dict_load,
    output reg          cmd_enable,
    output reg          cmd_parity_inject,
    output reg  [31:11] cmd_index_base,
    output reg  [31:11] cmd_dict_base,
    input  wire         cmd_busy,

    input  wire         dict_loaded,
    input  wire         dict_failed,
    input  wire         ports_open,
    input  wire [15:0]  miss_count,
    input  wire [15:0]  error_count,
    input  wire [15:0]  parity_count
);

    // clk-side state seen by the hclk half
    reg         ack;
    reg         snap_after_done;
    reg         snap_delivered;
    reg         status_req;
    reg         snap_dict_loaded;
    reg         snap_dict_failed;
    reg         snap_ports_open;
    reg  [15:0] snap_miss_count;
    reg  [15:0] snap_error_count;
    reg  [15:0] snap_parity_count;

    // ==== hclk side ====

    // Synchronizers into hclk
    wire ack_seen;
    wire clk_running;
    wire status_req_seen;

    l15i_sync u_ack_sync (
        .clk (hclk),
        .d   (ack),
        .q   (ack_seen)
    );

    l15i_sync u_clk_reset_sync (
        .clk (hclk),
        .d   (rst_n),
        .q   (clk_running)
    );

    l15i_sync u_status_req_sync (
        .clk (hclk),
        .d   (status_req),
        .q   (status_req_seen)
    );

    assign clk_reset = ~clk_running;

    // Pending flags
    reg  pend_config;
    reg  pend_invalidate;
    reg  pend_dict_load;
    reg  req;

    wire pending = pend_config | pend_invalidate | pend_dict_load;
    reg  hrst_q;
    wire raise   = hrst_q & pending & ~req & ~ack_seen & clk_running;

    // hresetn asserts asynchronously, so raise takes it from a flop, and the holding register and req
    // load together at every edge
    always @(posedge hclk)
        hrst_q <= hrst_n;

    // The clk-domain reset and hresetn both ask for the configuration to be sent again
    always @(posedge hclk) begin
        if (!hrst_n)
            pend_config <= 1'b1;
        else
            pend_config <= clk_reset | config_write | (pend_config & ~raise);
    end

    always @(posedge hclk) begin
        if (!hrst_n)
            pend_invalidate <= 1'b0;
        else
            pend_invalidate <= post_invalidate | (pend_invalidate & ~raise);
    end

    always @(posedge hclk) begin
        if (!hrst_n)
            pend_dict_load <= 1'b0;
        else
            pend_dict_load <= post_dict_load | (pend_dict_load & ~raise);
    end

    // Request; a clk-domain reset drops it, and the transfer it carried is lost. hresetn leaves a raised
    // request until its acknowledge, since the clk side may be copying the holding register.
    always @(posedge hclk) begin
        if (clk_reset)
            req <= 1'b0;
        else if (raise)
            req <= 1'b1;
        else if (ack_seen)
            req <= 1'b0;
    end

    // Holding register, without reset
    reg         hold_config;
    reg         hold_invalidate;
    reg         hold_dict_load;
    reg         hold_enable;
    reg         hold_parity_inject;
    reg [31:11] hold_index_base;
    reg [31:11] hold_dict_base;

    always @(posedge hclk) begin
        if (raise) begin
            hold_config        <= pend_config;
            hold_invalidate    <= pend_invalidate;
            hold_dict_load     <= pend_dict_load;
            hold_enable        <= enable;
            hold_parity_inject <= parity_inject;
            hold_index_base    <= index_base;
            hold_dict_base     <= dict_base;
        end
    end

    // Busy bits
    wire transfer_open = req | ack_seen;

    assign busy      = pending | transfer_open;
    assign inv_busy  = pend_invalidate | (hold_invalidate & transfer_open);
    assign dict_busy = pend_dict_load | (hold_dict_load & transfer_open);

    // Status copy
    reg  status_ack;

    wire status_take = status_req_seen & ~status_ack;

    // Also raised while hclk sees the clk-domain reset, which tells the clk side that no copy of the old
    // word is under way. In hresetn no word is copied, so only the reset is acknowledged.
    always @(posedge hclk) begin
        if (!hrst_n)
            status_ack <= clk_reset;
        else
            status_ack <= status_req_seen | clk_reset;
    end

    // Cleared while the clk domain is in reset, which is what it will report afterwards
    always @(posedge hclk) begin
        if (!hrst_n | clk_reset) begin
            status_dict_loaded  <= 1'b0;
            status_dict_failed  <= 1'b0;
            status_ports_open   <= 1'b0;
            status_miss_count   <= 16'd0;
            status_error_count  <= 16'd0;
            status_parity_count <= 16'd0;
        end else if (status_take) begin
            status_dict_loaded  <= snap_dict_loaded;
            status_dict_failed  <= snap_dict_failed;
            status_ports_open   <= snap_ports_open;
            status_miss_count   <= snap_miss_count;
            status_error_count  <= snap_error_count;
            status_parity_count <= snap_parity_count;
        end
    end

    // ==== clk side ====

    // Synchronizers into clk
    wire req_seen;
    wire status_ack_seen;

    l15i_sync u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_seen)
    );

    l15i_sync u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_seen)
    );

    // Command copy

    wire take     = req_seen & ~ack;
    wire finished = ack & ~cmd_valid & ~cmd_busy;
    wire ack_drop  = finished & ~req_seen & snap_delivered;

    always @(posedge clk) begin
        if (!rst_n)
            ack <= 1'b0;
        else if (take)
            ack <= 1'b1;
        else if (ack_drop)
            ack <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cmd_valid <= 1'b0;
        else
            cmd_valid <= take;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_config        <= 1'b0;
            cmd_invalidate    <= 1'b0;
            cmd_dict_load     <= 1'b0;
            cmd_enable        <= 1'b0;
            cmd_parity_inject <= 1'b0;
            cmd_index_base    <= 21'd0;
            cmd_dict_base     <= 21'd0;
        end else if (take) begin
            cmd_config        <= hold_config;
            cmd_invalidate    <= hold_invalidate;
            cmd_dict_load     <= hold_dict_load;
            cmd_enable        <= hold_enable;
            cmd_parity_inject <= hold_parity_inject;
            cmd_index_base    <= hold_index_base;
            cmd_dict_base     <= hold_dict_base;
        end
    end

    // Status word sent after the command finished, then acknowledged by hclk

    reg  status_wait;

    wire status_load = rst_n & ~status_wait & ~status_req & ~status_ack_seen;

    // After a reset, until the hclk side has acknowledged or seen it
    always @(posedge clk) begin
        if (!rst_n)
            status_wait <= 1'b1;
        else if (status_ack_seen)
            status_wait <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            snap_after_done <= 1'b0;
        else if (!ack)
            snap_after_done <= 1'b0;
        else if (finished & status_load)
            snap_after_done <= 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            snap_delivered <= 1'b0;
        else if (!ack)
            snap_delivered <= 1'b0;
        else if (snap_after_done & status_req & status_ack_seen)
            snap_delivered <= 1'b1;
    end

    // Status request
    always @(posedge clk) begin
        if (!rst_n)
            status_req <= 1'b0;
        else if (status_load)
            status_req <= 1'b1;
        else if (status_ack_seen)
            status_req <= 1'b0;
    end

    // Status holding register, without reset
    always @(posedge clk) begin
        if (status_load) begin
            snap_dict_loaded  <= dict_loaded;
            snap_dict_failed  <= dict_failed;
            snap_ports_open   <= ports_open;
            snap_miss_count   <= miss_count;
            snap_error_count  <= error_count;
            snap_parity_count <= parity_count;
        end
    end

endmodule

// clk-side executor of the transfers that the crossing delivers, and the event counters.
// A configuration or invalidate transfer closes the ports, waits until every port, the miss unit, the fill
// slots and the decompressor are idle, then applies the new values and pulses invalidate and parity inject
// as asked. A dictionary load holds new line reads, waits until line reads and the decompressor are idle,
// starts the load and releases the hold when it is done. Idle is sampled only after a short settle time,
// because a port can still accept one request after the close, and a line read decided before the hold can
// still be issued.
module l15i_ctrl (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cmd_valid,
    input  wire         cmd_config,
    input  wire         cmd_invalidate,
    input  wire         cmd_dict_load,
    input  wire         cmd_enable,
    input  wire         cmd_parity_inject,
    input  wire [31:11] cmd_index_base,
    input  wire [31:11] cmd_dict_base,
    output wire         cmd_busy,

    input  wire [3:0]   port_idle,
    input  wire         miss_idle,
    input  wire         fill_busy,
    input  wire         reads_idle,
    input  wire         job_idle,
    input  wire         dict_done,

    input  wire         miss_event,
    input  wire         error_event,
    input  wire [3:0]   parity_events,

    output reg          ports_open,
    output reg          ctl_invalidate,
    output reg          ctl_parity_inject,
    output reg          hold_reads,
    output reg          dict_start,
    output reg  [31:11] index_base,
    output reg  [31:11] dict_base,
    output reg  [15:0]  miss_count,
    output reg  [15:0]  error_count,
    output reg  [15:0]  parity_count
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] DRAIN = 2'd1;
    localparam [1:0] HOLD  = 2'd2;
    localparam [1:0] LOAD  = 2'd3;

    reg  [1:0] state;
    reg  [2:0] settle;

    // The idle reports are registered here first: they come from every corner of the die (the ports
    // in the north region, the miss unit south-west, the decompressor), and the applied configuration
    // loads 42 registers on their AND. Once the ports are closed or line reads are held, each report
    // stays idle once idle, so a report one edge old is as good; the settle time is one edge longer to
    // match.
    reg  [3:0] port_idle_q;
    reg        miss_idle_q;
    reg        fill_busy_q;
    reg        reads_idle_q;
    reg        job_idle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_idle_q  <= 4'd0;
            miss_idle_q  <= 1'b0;
            fill_busy_q  <= 1'b1;
            reads_idle_q <= 1'b0;
            job_idle_q   <= 1'b0;
        end else begin
            port_idle_q  <= port_idle;
            miss_idle_q  <= miss_idle;
            fill_busy_q  <= fill_busy;
            reads_idle_q <= reads_idle;
            job_idle_q   <= job_idle;
        end
    end

    wire settled    = (settle == 3'd4);
    wire drain_cmd  = cmd_config | cmd_invalidate;
    wire start      = (state == IDLE) & cmd_valid;
    wire drained    = (state == DRAIN) & settled & (&port_idle_q) & miss_idle_q & ~fill_busy_q & job_idle_q;
    wire load_ready = (state == HOLD) & settled & reads_idle_q & job_idle_q;

    // Sequence
    always @(posedge clk) begin
        if (!rst_n)
            state <= IDLE;
        else if (start & drain_cmd)
            state <= DRAIN;
        else if (start & cmd_dict_load)
            state <= HOLD;
        else if (drained & cmd_dict_load)
            state <= HOLD;
        else if (drained)
            state <= IDLE;
        else if (load_ready)
            state <= LOAD;
        else if ((state == LOAD) & dict_done)
            state <= IDLE;
    end

    always @(posedge clk) begin
        if (!rst_n)
            settle <= 3'd0;
        else if (start | drained)
            settle <= 3'd0;
        else if (!settled)
            settle <= settle + 3'd1;
    end

    assign cmd_busy = (state != IDLE);

    // Ports and applied configuration
    always @(posedge clk) begin
        if (!rst_n)
            ports_open <= 1'b0;
        else if (start & drain_cmd)
            ports_open <= 1'b0;
        else if (drained)
            ports_open <= cmd_enable;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            index_base <= 21'd0;
            dict_base  <= 21'd0;
        end else if (drained) begin
            index_base <= cmd_index_base;
            dict_base  <= cmd_dict_base;
        end
    end

    // Pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_invalidate    <= 1'b0;
            ctl_parity_inject <= 1'b0;
            dict_start        <= 1'b0;
        end else begin
            ctl_invalidate    <= drained & cmd_invalidate;
            ctl_parity_inject <= drained & cmd_parity_inject;
            dict_start        <= load_ready;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            hold_reads <= 1'b0;
        else if ((start & ~drain_cmd & cmd_dict_load) | (drained & cmd_dict_load))
            hold_reads <= 1'b1;
        else if ((state == LOAD) & dict_done)
            hold_reads <= 1'b0;
    end

    // Event counters, wrapping; parity events come one per bank
    wire [2:0] parity_sum = {2'd0, parity_events[0]} + {2'd0, parity_events[1]} + {2'd0, parity_events[2]} + {2'd0, parity_events[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            miss_count   <= 16'd0;
            error_count  <= 16'd0;
            parity_count <= 16'd0;
        end else begin
            miss_count   <= miss_count + {15'd0, miss_event};
            error_count  <= error_count + {15'd0, error_event};
            parity_count <= parity_count + {13'd0, parity_sum};
        end
    end

endmodule

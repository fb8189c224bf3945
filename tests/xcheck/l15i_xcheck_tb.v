// Four-state check that no control output of l15i_top is unknown once the resets have released
`timescale 1ns/1ps

module l15i_xcheck_tb;

    localparam real    CLK_HALF   = 0.5555;
    localparam real    HCLK_HALF  = 1.25;
    localparam integer RST_CYCLES  = 16;
    localparam integer HRST_CYCLES = 4;
    localparam integer RUN_CYCLES  = 400;
    localparam integer REPORT_MAX  = 20;

    localparam [7:0]  REG_ID      = 8'h00;
    localparam [7:0]  REG_CONTROL = 8'h04;
    localparam [7:0]  REG_STATUS  = 8'h0C;
    localparam [31:0] ID_VALUE    = 32'h4C150100;

    // Clocks
    reg clk  = 1'b0;
    reg hclk = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    // hclk runs at an unrelated phase
    initial begin
        #0.37;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    // Inputs, all unknown until driven
    reg          rst_n;
    reg          hresetn;
    reg          scan_en;
    reg          test_mode;
    reg  [11:0]  scan_in;
    reg  [3:0]   req_valid;
    reg  [31:0]  req_addr [0:3];
    reg          axi_arready;
    reg          axi_rvalid;
    reg  [3:0]   axi_rid;
    reg  [255:0] axi_rdata;
    reg  [1:0]   axi_rresp;
    reg          axi_rlast;
    reg          ahb_hsel;
    reg  [7:0]   ahb_haddr;
    reg  [1:0]   ahb_htrans;
    reg          ahb_hwrite;
    reg  [2:0]   ahb_hsize;
    reg  [31:0]  ahb_hwdata;
    wire         ahb_hready;

    // Outputs
    wire [11:0]  scan_out;
    wire [3:0]   req_ready;
    wire [3:0]   rsp_valid;
    wire [3:0]   rsp_error;
    wire [255:0] rsp_data [0:3];
    wire         axi_arvalid;
    wire [3:0]   axi_arid;
    wire [31:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire         axi_rready;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    l15i_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .core0_req_valid (req_valid[0]),
        .core0_req_ready (req_ready[0]),
        .core0_req_addr  (req_addr[0]),
        .core0_rsp_valid (rsp_valid[0]),
        .core0_rsp_data  (rsp_data[0]),
        .core0_rsp_error (rsp_error[0]),
        .core1_req_valid (req_valid[1]),
        .core1_req_ready (req_ready[1]),
        .core1_req_addr  (req_addr[1]),
        .core1_rsp_valid (rsp_valid[1]),
        .core1_rsp_data  (rsp_data[1]),
        .core1_rsp_error (rsp_error[1]),
        .core2_req_valid (req_valid[2]),
        .core2_req_ready (req_ready[2]),
        .core2_req_addr  (req_addr[2]),
        .core2_rsp_valid (rsp_valid[2]),
        .core2_rsp_data  (rsp_data[2]),
        .core2_rsp_error (rsp_error[2]),
        .core3_req_valid (req_valid[3]),
        .core3_req_ready (req_ready[3]),
        .core3_req_addr  (req_addr[3]),
        .core3_rsp_valid (rsp_valid[3]),
        .core3_rsp_data  (rsp_data[3]),
        .core3_rsp_error (rsp_error[3]),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_arid        (axi_arid),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rid         (axi_rid),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp)
    );

    // AHB-Lite interconnect: HREADY comes from the block only in its own data phase, as from a
    // default slave otherwise. Feeding HREADYOUT straight back would keep a power-up X alive in
    // simulation that real flops resolve at the first edge.
    reg own_data_phase;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            own_data_phase <= 1'b0;
        else if (ahb_hready)
            own_data_phase <= ahb_hsel & ahb_htrans[1];
    end

    assign ahb_hready = own_data_phase ? ahb_hreadyout : 1'b1;

    // Result bookkeeping
    integer checks = 0;
    integer errors = 0;

    task flag;
        input [8*40-1:0] what;
        input [31:0]     value;
        input integer    width;
        reg   [8*32-1:0] text;
        integer          bit_index;
        begin
            errors = errors + 1;
            text = "";
            for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1)
                case (value[bit_index])
                    1'b0:    text = {text, "0"};
                    1'b1:    text = {text, "1"};
                    1'bz:    text = {text, "z"};
                    default: text = {text, "x"};
                endcase
            if (errors <= REPORT_MAX)
                $display("xcheck: %0.3f ns: %0s = %0s", $realtime, what, text);
        end
    endtask

    task expect_known;
        input [8*40-1:0] what;
        input [31:0]     value;
        input integer    width;
        integer bit_index;
        reg     unknown;
        begin
            checks = checks + 1;
            unknown = 1'b0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                    unknown = 1'b1;
            if (unknown)
                flag(what, value, width);
        end
    endtask

    task expect_low;
        input [8*40-1:0] what;
        input            value;
        begin
            checks = checks + 1;
            if (value !== 1'b0)
                flag(what, {31'd0, value}, 1);
        end
    endtask

    // Output groups
    task check_clk_outputs;
        begin
            expect_known("core0_req_ready", {31'd0, req_ready[0]}, 1);
            expect_known("core1_req_ready", {31'd0, req_ready[1]}, 1);
            expect_known("core2_req_ready", {31'd0, req_ready[2]}, 1);
            expect_known("core3_req_ready", {31'd0, req_ready[3]}, 1);
            expect_known("core0_rsp_valid", {31'd0, rsp_valid[0]}, 1);
            expect_known("core1_rsp_valid", {31'd0, rsp_valid[1]}, 1);
            expect_known("core2_rsp_valid", {31'd0, rsp_valid[2]}, 1);
            expect_known("core3_rsp_valid", {31'd0, rsp_valid[3]}, 1);
            expect_known("core0_rsp_error", {31'd0, rsp_error[0]}, 1);
            expect_known("core1_rsp_error", {31'd0, rsp_error[1]}, 1);
            expect_known("core2_rsp_error", {31'd0, rsp_error[2]}, 1);
            expect_known("core3_rsp_error", {31'd0, rsp_error[3]}, 1);
            expect_known("axi_arvalid", {31'd0, axi_arvalid}, 1);
            expect_known("axi_rready", {31'd0, axi_rready}, 1);
            expect_known("axi_arid", {28'd0, axi_arid}, 4);
            expect_known("axi_arlen", {24'd0, axi_arlen}, 8);
        end
    endtask

    task check_ahb_outputs;
        begin
            expect_known("ahb_hreadyout", {31'd0, ahb_hreadyout}, 1);
            expect_known("ahb_hresp", {31'd0, ahb_hresp}, 1);
        end
    endtask

    task check_closed;
        begin
            expect_low("core0_req_ready in rst_n", req_ready[0]);
            expect_low("core1_req_ready in rst_n", req_ready[1]);
            expect_low("core2_req_ready in rst_n", req_ready[2]);
            expect_low("core3_req_ready in rst_n", req_ready[3]);
            expect_low("core0_rsp_valid in rst_n", rsp_valid[0]);
            expect_low("core1_rsp_valid in rst_n", rsp_valid[1]);
            expect_low("core2_rsp_valid in rst_n", rsp_valid[2]);
            expect_low("core3_rsp_valid in rst_n", rsp_valid[3]);
            expect_low("axi_arvalid in rst_n", axi_arvalid);
            expect_low("axi_rready in rst_n", axi_rready);
        end
    endtask

    // Edges since each reset rose; -1 until the reset has been seen low
    integer clk_since_release  = -1;
    integer hclk_since_release = -1;

    // The synchronizers release at the second edge after the reset rises
    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            clk_since_release = 0;
            check_closed;
        end else if (clk_since_release >= 0) begin
            clk_since_release = clk_since_release + 1;
            if (clk_since_release >= 2)
                check_clk_outputs;
        end
        if (hclk_since_release >= 2)
            check_ahb_outputs;
    end

    always @(posedge hclk) begin
        if (hresetn === 1'b0) begin
            hclk_since_release = 0;
        end else if (hclk_since_release >= 0) begin
            hclk_since_release = hclk_since_release + 1;
            if (hclk_since_release >= 2)
                check_ahb_outputs;
        end
    end

    // AHB-Lite master, one single transfer at a time, called just after an hclk edge
    task hclk_align;
        begin
            @(posedge hclk);
            #0.2;
        end
    endtask

    task ahb_transfer;
        input  [7:0]  address;
        input         write;
        input  [31:0] wdata;
        output [31:0] rdata;
        output        resp;
        integer waits;
        begin
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr  = address;
            ahb_hwrite = write;
            ahb_hsize  = 3'b010;

            // Address phase
            waits = 0;
            @(posedge hclk);
            while (ahb_hready !== 1'b1 && waits < 16) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            #0.2;
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_haddr  = 8'hxx;
            ahb_hwrite = 1'bx;
            ahb_hsize  = 3'bxxx;
            ahb_hwdata = write ? wdata : 32'hxxxxxxxx;

            // Data phase
            waits = 0;
            @(posedge hclk);
            while (ahb_hready !== 1'b1 && waits < 16) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            if (waits == 16)
                flag("AHB transfer without HREADY", {24'd0, address}, 8);
            rdata = ahb_hrdata;
            resp  = ahb_hresp;
            #0.2;
            ahb_hwdata = 32'hxxxxxxxx;
        end
    endtask

    reg [31:0] rdata;
    reg        resp;

    task read_id;
        begin
            ahb_transfer(REG_ID, 1'b0, 32'd0, rdata, resp);
            $display("xcheck: %0.3f ns: ID = %h, HRESP = %b", $realtime, rdata, resp);
            checks = checks + 1;
            if (rdata !== ID_VALUE || resp !== 1'b0)
                flag("ID read", rdata, 32);
        end
    endtask

    task read_status;
        begin
            ahb_transfer(REG_STATUS, 1'b0, 32'd0, rdata, resp);
            $display("xcheck: %0.3f ns: STATUS = %b, HRESP = %b", $realtime, rdata[6:0], resp);
            expect_known("STATUS read", rdata, 32);
            checks = checks + 1;
            if (resp !== 1'b0)
                flag("STATUS HRESP", {31'd0, resp}, 1);
        end
    endtask

    // Reset and idle inputs
    integer core;

    initial begin
        repeat (2) @(negedge clk);
        scan_en     = 1'b0;
        test_mode   = 1'b0;
        req_valid   = 4'd0;
        axi_arready = 1'b1;
        axi_rvalid  = 1'b0;
        ahb_hsel    = 1'b0;
        ahb_htrans  = 2'b00;
        rst_n       = 1'b0;
        #0.05;
        check_closed;
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    end

    // hresetn is released just after an hclk edge
    initial begin
        repeat (2) @(negedge clk);
        @(posedge hclk);
        #0.2;
        hresetn = 1'b0;
        repeat (HRST_CYCLES) @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
    end

    // Stimulus
    initial begin
        wait (hresetn === 1'b0);
        wait (hresetn === 1'b1);

        // The first address phase falls in the internal hclk reset and is held, while rst_n is still low
        read_status;
        read_id;

        wait (clk_since_release >= 100);
        hclk_align;
        read_status;
        read_id;

        // Open the ports so that req_ready is also seen high
        ahb_transfer(REG_CONTROL, 1'b1, 32'd1, rdata, resp);
        wait (clk_since_release >= 250);
        hclk_align;
        read_status;

        wait (clk_since_release >= RUN_CYCLES);
        for (core = 0; core < 4; core = core + 1)
            $display("xcheck: core%0d_req_ready = %b", core, req_ready[core]);
        if (checks == 0 || clk_since_release < RUN_CYCLES)
            flag("no checks made", checks, 32);
        if (errors == 0) begin
            $display("xcheck: PASS, %0d checks over %0d clk cycles after reset", checks, clk_since_release);
            $finish;
        end else begin
            $display("xcheck: FAIL, %0d of %0d checks found an unknown or wrong value", errors, checks);
            $fatal(1, "xcheck failed");
        end
    end

    // Watchdog
    initial begin
        #20000;
        $display("xcheck: FAIL, watchdog at %0.3f ns", $realtime);
        $fatal(1, "xcheck watchdog");
    end

endmodule

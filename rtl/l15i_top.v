// L15I top: four banks, the decompressor, the fetch ports and crossbars, the miss path and the AHB-Lite control
module l15i_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out,

    input  wire         core0_req_valid,
    output wire         core0_req_ready,
    input  wire [31:0]  core0_req_addr,
    output wire         core0_rsp_valid,
    output wire [255:0] core0_rsp_data,
    output wire         core0_rsp_error,

    input  wire         core1_req_valid,
    output wire         core1_req_ready,
    input  wire [31:0]  core1_req_addr,
    output wire         core1_rsp_valid,
    output wire [255:0] core1_rsp_data,
    output wire         core1_rsp_error,

    input  wire         core2_req_valid,
    output wire         core2_req_ready,
    input  wire [31:0]  core2_req_addr,
    output wire         core2_rsp_valid,
    output wire [255:0] core2_rsp_data,
    output wire         core2_rsp_error,

    input  wire         core3_req_valid,
    output wire         core3_req_ready,
    input  wire [31:0]  core3_req_addr,
    output wire         core3_rsp_valid,
    output wire [255:0] core3_rsp_data,
    output wire         core3_rsp_error,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [3:0]   axi_arid,
    output wire [31:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,

    input  wire         ahb_hsel,
    input  wire [7:0]   ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp
);

    // Resets. The clk reset leaves its synchronizer through ten copies of a third stage, one for each
    // group of loads: a single stage 2 driving every register and the port gates from one place left the
    // far ports 232 ps short. Every copy asserts at once and releases on the same edge. The decompressor
    // has a copy of its own: sharing the fill route's, its rst_n came through that copy's buffer tree
    // 535 ps after its clock against a budget of 420 ps (flat timing, run flat_4).
    wire [9:0] rst_copy_n;
    wire       hrst_sync_n;

    l15i_reset_sync #(
        .COPIES (10)
    ) u_rst_sync (
        .clk        (clk),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (),
        .rst_n_copy (rst_copy_n)
    );

    // Port N with its bank and its core's pins; the crossbars; the AXI read address side with the miss
    // unit and block index; the read data side; the decompressor and fill route; control and crossing
    wire [3:0] rst_port_n = rst_copy_n[3:0];
    wire       rst_xbar_n = rst_copy_n[4];
    wire       rst_ar_n   = rst_copy_n[5];
    wire       rst_r_n    = rst_copy_n[6];
    wire       rst_fill_n = rst_copy_n[7];
    wire       rst_ctrl_n = rst_copy_n[8];
    wire       rst_decomp_n = rst_copy_n[9];

    l15i_reset_sync u_hrst_sync (
        .clk        (hclk),
        .rst_n_in   (hresetn),
        .test_mode  (test_mode),
        .rst_n_out  (hrst_sync_n),
        .rst_n_copy ()
    );

    wire test_enable = test_mode | scan_en;

    // Scan chains are stitched by the flow, the partitions' chains included. Their scan inputs are tied
    // until then, since global placement would buffer nets from scan_in to them and the stitch would
    // leave those buffers idle.
    assign scan_out = 12'd0;

    // Control signals
    wire         ports_open;
    wire         ctl_invalidate;
    wire         ctl_parity_inject;
    wire         hold_reads;
    wire         dict_start;
    wire [31:11] index_base;
    wire [31:11] dict_base;
    wire [15:0]  miss_count;
    wire [15:0]  error_count;
    wire [15:0]  parity_count;

    // Ports to the crossbars
    wire [15:0]   head_request;
    wire [75:0]   head_tag;
    wire [15:0]   head_set;
    wire [7:0]    head_chunk;
    wire [3:0]    head_young;
    wire [3:0]    port_grant;
    wire [3:0]    head_line_match;
    wire [91:0]   bank_line_next;
    wire [15:0]   answer_select;
    wire [3:0]    answer_hit;
    wire [1023:0] answer_data;
    wire [3:0]    port_req_ready;
    wire [3:0]    port_rsp_valid;
    wire [3:0]    port_idle;

    // Bank request and answer buses, bank b in field b
    wire [3:0]    bank_req_valid;
    wire [3:0]    bank_req_fill;
    wire [7:0]    bank_req_port;
    wire [75:0]   bank_req_tag;
    wire [15:0]   bank_req_set;
    wire [7:0]    bank_req_chunk;
    wire [3:0]    bank_rsp_hit;
    wire [1023:0] bank_rsp_data;
    wire [3:0]    bank_miss_valid;
    wire [7:0]    bank_miss_port;
    wire [75:0]   bank_miss_tag;
    wire [15:0]   bank_miss_set;
    wire [3:0]    bank_miss_parity;

    // Fill bus after the route register
    wire [3:0]    route_fill_valid;
    wire [1:0]    route_fill_beat;
    wire [22:0]   route_fill_line;
    wire [2:0]    route_fill_entry;
    wire [255:0]  route_fill_data;
    wire [3:0]    fill_line_ready;
    wire [3:0]    fill_free;
    wire          fill_busy;
    wire          fill_start_valid;
    wire [2:0]    fill_start_entry;
    wire [3:0]    fill_hold;

    // A fill that has waited long for its bank stops the ports whose last accepted request went to
    // that bank from taking requests; the others go on
    wire [3:0]    core_accept = {core3_req_valid & core3_req_ready, core2_req_valid & core2_req_ready,
                                 core1_req_valid & core1_req_ready, core0_req_valid & core0_req_ready};
    wire [7:0]    core_bank = {core3_req_addr[8:7], core2_req_addr[8:7], core1_req_addr[8:7], core0_req_addr[8:7]};
    reg  [15:0]   last_bank;
    wire [3:0]    ports_accept;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_last_bank
            always @(posedge clk) begin
                if (!rst_port_n[port])
                    last_bank[4 * port +: 4] <= 4'd0;
                else if (core_accept[port])
                    last_bank[4 * port +: 4] <= 4'd1 << core_bank[2 * port +: 2];
            end

            assign ports_accept[port] = ports_open & ~(|(fill_hold & last_bank[4 * port +: 4]));
        end
    endgenerate

    // Decompressor fill bus
    wire          decomp_fill_valid;
    wire [1:0]    decomp_fill_bank;
    wire [1:0]    decomp_fill_beat;
    wire [24:0]   decomp_fill_line;
    wire [2:0]    decomp_fill_entry;
    wire [255:0]  decomp_fill_data;

    // Miss unit
    wire [3:0]    wake_valid;
    wire [3:0]    wake_retry;
    wire [3:0]    wake_error;
    wire [24:0]   wake_line;
    wire          miss_idle;
    wire          ev_miss;
    wire          ev_error;
    wire [3:0]    ev_parity;
    wire          bindex_read;
    wire          bindex_write;
    wire [7:0]    bindex_index;
    wire [63:0]   bindex_word;
    wire [63:0]   bindex_read_word;
    wire          bindex_read_valid;
    wire          index_req_valid;
    wire [5:0]    index_req_beat;
    wire          index_req_ready;
    wire          index_valid;
    wire          index_error;
    wire [255:0]  index_data;
    wire          job_valid;
    wire [2:0]    job_entry;
    wire [1:0]    job_offset;
    wire [4:0]    job_size;
    wire [2:0]    job_beats;
    wire [24:0]   job_line;
    wire          line_valid;
    wire [2:0]    line_entry;
    wire [31:5]   line_addr;
    wire [2:0]    line_beats;
    wire          line_ready;
    wire [2:0]    job_room;
    wire          job_idle;
    wire          job_done_valid;
    wire [2:0]    job_done_entry;
    wire          job_done_error;

    // AXI read master to the decompressor
    wire          axi_arvalid_raw;
    wire          axi_rready_raw;
    wire          reads_idle;
    wire          cin_valid;
    wire [2:0]    cin_entry;
    wire [255:0]  cin_data;
    wire          cin_error;
    wire          dict_beat_valid;
    wire [255:0]  dict_beat_data;
    wire          dict_beat_error;
    wire          dict_beat_free;
    wire          dict_done;
    wire          dict_loaded;
    wire          dict_failed;

    // Fetch ports
    l15i_port u_port0 (
        .clk           (clk),
        .rst_n         (rst_port_n[0]),
        .test_enable   (test_enable),
        .req_valid     (core0_req_valid),
        .req_ready     (port_req_ready[0]),
        .req_addr      (core0_req_addr),
        .rsp_valid     (port_rsp_valid[0]),
        .rsp_data      (core0_rsp_data),
        .rsp_error     (core0_rsp_error),
        .head_request  (head_request[3:0]),
        .head_tag      (head_tag[18:0]),
        .head_set      (head_set[3:0]),
        .head_chunk    (head_chunk[1:0]),
        .head_young    (head_young[0]),
        .head_line_match (head_line_match[0]),
        .grant         (port_grant[0]),
        .bank_line     (bank_line_next),
        .answer_select (answer_select[3:0]),
        .answer_hit    (answer_hit[0]),
        .answer_data   (answer_data[255:0]),
        .wake_valid    (wake_valid[0]),
        .wake_line     (wake_line),
        .wake_error    (wake_error[0]),
        .wake_retry    (wake_retry[0]),
        .ports_open    (ports_accept[0]),
        .port_idle     (port_idle[0])
    );

    l15i_port u_port1 (
        .clk           (clk),
        .rst_n         (rst_port_n[1]),
        .test_enable   (test_enable),
        .req_valid     (core1_req_valid),
        .req_ready     (port_req_ready[1]),
        .req_addr      (core1_req_addr),
        .rsp_valid     (port_rsp_valid[1]),
        .rsp_data      (core1_rsp_data),
        .rsp_error     (core1_rsp_error),
        .head_request  (head_request[7:4]),
        .head_tag      (head_tag[37:19]),
        .head_set      (head_set[7:4]),
        .head_chunk    (head_chunk[3:2]),
        .head_young    (head_young[1]),
        .head_line_match (head_line_match[1]),
        .grant         (port_grant[1]),
        .bank_line     (bank_line_next),
        .answer_select (answer_select[7:4]),
        .answer_hit    (answer_hit[1]),
        .answer_data   (answer_data[511:256]),
        .wake_valid    (wake_valid[1]),
        .wake_line     (wake_line),
        .wake_error    (wake_error[1]),
        .wake_retry    (wake_retry[1]),
        .ports_open    (ports_accept[1]),
        .port_idle     (port_idle[1])
    );

    l15i_port u_port2 (
        .clk           (clk),
        .rst_n         (rst_port_n[2]),
        .test_enable   (test_enable),
        .req_valid     (core2_req_valid),
        .req_ready     (port_req_ready[2]),
        .req_addr      (core2_req_addr),
        .rsp_valid     (port_rsp_valid[2]),
        .rsp_data      (core2_rsp_data),
        .rsp_error     (core2_rsp_error),
        .head_request  (head_request[11:8]),
        .head_tag      (head_tag[56:38]),
        .head_set      (head_set[11:8]),
        .head_chunk    (head_chunk[5:4]),
        .head_young    (head_young[2]),
        .head_line_match (head_line_match[2]),
        .grant         (port_grant[2]),
        .bank_line     (bank_line_next),
        .answer_select (answer_select[11:8]),
        .answer_hit    (answer_hit[2]),
        .answer_data   (answer_data[767:512]),
        .wake_valid    (wake_valid[2]),
        .wake_line     (wake_line),
        .wake_error    (wake_error[2]),
        .wake_retry    (wake_retry[2]),
        .ports_open    (ports_accept[2]),
        .port_idle     (port_idle[2])
    );

    l15i_port u_port3 (
        .clk           (clk),
        .rst_n         (rst_port_n[3]),
        .test_enable   (test_enable),
        .req_valid     (core3_req_valid),
        .req_ready     (port_req_ready[3]),
        .req_addr      (core3_req_addr),
        .rsp_valid     (port_rsp_valid[3]),
        .rsp_data      (core3_rsp_data),
        .rsp_error     (core3_rsp_error),
        .head_request  (head_request[15:12]),
        .head_tag      (head_tag[75:57]),
        .head_set      (head_set[15:12]),
        .head_chunk    (head_chunk[7:6]),
        .head_young    (head_young[3]),
        .head_line_match (head_line_match[3]),
        .grant         (port_grant[3]),
        .bank_line     (bank_line_next),
        .answer_select (answer_select[15:12]),
        .answer_hit    (answer_hit[3]),
        .answer_data   (answer_data[1023:768]),
        .wake_valid    (wake_valid[3]),
        .wake_line     (wake_line),
        .wake_error    (wake_error[3]),
        .wake_retry    (wake_retry[3]),
        .ports_open    (ports_accept[3]),
        .port_idle     (port_idle[3])
    );

    // The ports close at once when rst_n asserts
    assign core0_req_ready = port_req_ready[0] & rst_port_n[0];
    assign core1_req_ready = port_req_ready[1] & rst_port_n[1];
    assign core2_req_ready = port_req_ready[2] & rst_port_n[2];
    assign core3_req_ready = port_req_ready[3] & rst_port_n[3];
    assign core0_rsp_valid = port_rsp_valid[0] & rst_port_n[0];
    assign core1_rsp_valid = port_rsp_valid[1] & rst_port_n[1];
    assign core2_rsp_valid = port_rsp_valid[2] & rst_port_n[2];
    assign core3_rsp_valid = port_rsp_valid[3] & rst_port_n[3];

    // Crossbars
    l15i_req_xbar u_req_xbar (
        .clk             (clk),
        .rst_n           (rst_xbar_n),
        .port_request    (head_request),
        .port_tag        (head_tag),
        .port_set        (head_set),
        .port_chunk      (head_chunk),
        .port_young      (head_young),
        .port_line_match (head_line_match),
        .port_grant      (port_grant),
        .fill_line_ready  (fill_line_ready),
        .fill_entry       (route_fill_entry),
        .fill_busy        (fill_busy),
        .fill_free        (fill_free),
        .fill_line        (route_fill_line),
        .fill_start_valid (fill_start_valid),
        .fill_start_entry (fill_start_entry),
        .fill_hold        (fill_hold),
        .bank_line_next   (bank_line_next),
        .bank_req_valid  (bank_req_valid),
        .bank_req_fill   (bank_req_fill),
        .bank_req_port   (bank_req_port),
        .bank_req_tag    (bank_req_tag),
        .bank_req_set    (bank_req_set),
        .bank_req_chunk  (bank_req_chunk)
    );

    l15i_rsp_xbar u_rsp_xbar (
        .port_select (answer_select),
        .bank_hit    (bank_rsp_hit),
        .bank_data   (bank_rsp_data),
        .port_hit    (answer_hit),
        .port_data   (answer_data)
    );

    // Banks
    l15i_bank u_bank0 (
        .clk               (clk),
        .rst_n             (rst_port_n[0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (4'd0),
        .scan_out          (),
        .req_valid         (bank_req_valid[0]),
        .req_fill          (bank_req_fill[0]),
        .req_port          (bank_req_port[1:0]),
        .req_tag           (bank_req_tag[18:0]),
        .req_set           (bank_req_set[3:0]),
        .req_chunk         (bank_req_chunk[1:0]),
        .rsp_valid         (),
        .rsp_hit           (bank_rsp_hit[0]),
        .rsp_data          (bank_rsp_data[255:0]),
        .fill_valid        (route_fill_valid[0]),
        .fill_beat         (route_fill_beat),
        .fill_line         (route_fill_line),
        .fill_data         (route_fill_data),
        .fill_done         (),
        .miss_valid        (bank_miss_valid[0]),
        .miss_port         (bank_miss_port[1:0]),
        .miss_tag          (bank_miss_tag[18:0]),
        .miss_set          (bank_miss_set[3:0]),
        .miss_parity       (bank_miss_parity[0]),
        .ctl_invalidate    (ctl_invalidate),
        .ctl_parity_inject (ctl_parity_inject)
    );

    l15i_bank u_bank1 (
        .clk               (clk),
        .rst_n             (rst_port_n[1]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (4'd0),
        .scan_out          (),
        .req_valid         (bank_req_valid[1]),
        .req_fill          (bank_req_fill[1]),
        .req_port          (bank_req_port[3:2]),
        .req_tag           (bank_req_tag[37:19]),
        .req_set           (bank_req_set[7:4]),
        .req_chunk         (bank_req_chunk[3:2]),
        .rsp_valid         (),
        .rsp_hit           (bank_rsp_hit[1]),
        .rsp_data          (bank_rsp_data[511:256]),
        .fill_valid        (route_fill_valid[1]),
        .fill_beat         (route_fill_beat),
        .fill_line         (route_fill_line),
        .fill_data         (route_fill_data),
        .fill_done         (),
        .miss_valid        (bank_miss_valid[1]),
        .miss_port         (bank_miss_port[3:2]),
        .miss_tag          (bank_miss_tag[37:19]),
        .miss_set          (bank_miss_set[7:4]),
        .miss_parity       (bank_miss_parity[1]),
        .ctl_invalidate    (ctl_invalidate),
        .ctl_parity_inject (ctl_parity_inject)
    );

    l15i_bank u_bank2 (
        .clk               (clk),
        .rst_n             (rst_port_n[2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (4'd0),
        .scan_out          (),
        .req_valid         (bank_req_valid[2]),
        .req_fill          (bank_req_fill[2]),
        .req_port          (bank_req_port[5:4]),
        .req_tag           (bank_req_tag[56:38]),
        .req_set           (bank_req_set[11:8]),
        .req_chunk         (bank_req_chunk[5:4]),
        .rsp_valid         (),
        .rsp_hit           (bank_rsp_hit[2]),
        .rsp_data          (bank_rsp_data[767:512]),
        .fill_valid        (route_fill_valid[2]),
        .fill_beat         (route_fill_beat),
        .fill_line         (route_fill_line),
        .fill_data         (route_fill_data),
        .fill_done         (),
        .miss_valid        (bank_miss_valid[2]),
        .miss_port         (bank_miss_port[5:4]),
        .miss_tag          (bank_miss_tag[56:38]),
        .miss_set          (bank_miss_set[11:8]),
        .miss_parity       (bank_miss_parity[2]),
        .ctl_invalidate    (ctl_invalidate),
        .ctl_parity_inject (ctl_parity_inject)
    );

    l15i_bank u_bank3 (
        .clk               (clk),
        .rst_n             (rst_port_n[3]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (4'd0),
        .scan_out          (),
        .req_valid         (bank_req_valid[3]),
        .req_fill          (bank_req_fill[3]),
        .req_port          (bank_req_port[7:6]),
        .req_tag           (bank_req_tag[75:57]),
        .req_set           (bank_req_set[15:12]),
        .req_chunk         (bank_req_chunk[7:6]),
        .rsp_valid         (),
        .rsp_hit           (bank_rsp_hit[3]),
        .rsp_data          (bank_rsp_data[1023:768]),
        .fill_valid        (route_fill_valid[3]),
        .fill_beat         (route_fill_beat),
        .fill_line         (route_fill_line),
        .fill_data         (route_fill_data),
        .fill_done         (),
        .miss_valid        (bank_miss_valid[3]),
        .miss_port         (bank_miss_port[7:6]),
        .miss_tag          (bank_miss_tag[75:57]),
        .miss_set          (bank_miss_set[15:12]),
        .miss_parity       (bank_miss_parity[3]),
        .ctl_invalidate    (ctl_invalidate),
        .ctl_parity_inject (ctl_parity_inject)
    );

    // Fill route
    l15i_fill_route u_fill_route (
        .clk             (clk),
        .rst_n           (rst_fill_n),
        .fill_valid      (decomp_fill_valid),
        .fill_bank       (decomp_fill_bank),
        .fill_beat       (decomp_fill_beat),
        .fill_line       (decomp_fill_line),
        .fill_entry      (decomp_fill_entry),
        .fill_data       (decomp_fill_data),
        .bank_fill_valid (route_fill_valid),
        .bank_fill_beat  (route_fill_beat),
        .bank_fill_line  (route_fill_line),
        .bank_fill_entry (route_fill_entry),
        .bank_fill_data  (route_fill_data),
        .fill_line_ready (fill_line_ready)
    );

    // Miss unit and block index
    l15i_miss u_miss (
        .clk               (clk),
        .rst_n             (rst_ar_n),
        .miss_valid        (bank_miss_valid),
        .miss_port         (bank_miss_port),
        .miss_tag          (bank_miss_tag),
        .miss_set          (bank_miss_set),
        .miss_parity       (bank_miss_parity),
        .fill_start_valid  (fill_start_valid),
        .fill_start_entry  (fill_start_entry),
        .bindex_read       (bindex_read),
        .bindex_write      (bindex_write),
        .bindex_index      (bindex_index),
        .bindex_word       (bindex_word),
        .bindex_read_word  (bindex_read_word),
        .bindex_read_valid (bindex_read_valid),
        .index_req_valid   (index_req_valid),
        .index_req_beat    (index_req_beat),
        .index_req_ready   (index_req_ready),
        .index_valid       (index_valid),
        .index_error       (index_error),
        .index_data        (index_data),
        .hold_reads        (hold_reads),
        .job_room          (job_room),
        .line_ready        (line_ready),
        .line_valid        (line_valid),
        .line_entry        (line_entry),
        .line_addr         (line_addr),
        .line_beats        (line_beats),
        .job_valid         (job_valid),
        .job_entry         (job_entry),
        .job_offset        (job_offset),
        .job_size          (job_size),
        .job_beats         (job_beats),
        .job_line          (job_line),
        .job_done_valid    (job_done_valid),
        .job_done_entry    (job_done_entry),
        .job_done_error    (job_done_error),
        .wake_valid        (wake_valid),
        .wake_retry        (wake_retry),
        .wake_error        (wake_error),
        .wake_line         (wake_line),
        .miss_idle         (miss_idle),
        .ev_miss           (ev_miss),
        .ev_error          (ev_error),
        .ev_parity         (ev_parity)
    );

    l15i_bindex u_bindex (
        .clk        (clk),
        .rst_n      (rst_ar_n),
        .read       (bindex_read),
        .write      (bindex_write),
        .index      (bindex_index),
        .write_word (bindex_word),
        .invalidate (ctl_invalidate),
        .read_word  (bindex_read_word),
        .read_valid (bindex_read_valid)
    );

    // AXI4 read master
    l15i_axi_rd u_axi_rd (
        .clk             (clk),
        .rst_n           (rst_r_n),
        .axi_arvalid     (axi_arvalid_raw),
        .axi_arready     (axi_arready),
        .axi_arid        (axi_arid),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready_raw),
        .axi_rid         (axi_rid),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .index_base      (index_base),
        .dict_base       (dict_base),
        .dict_load       (dict_start),
        .reads_idle      (reads_idle),
        .index_req_valid (index_req_valid),
        .index_req_beat  (index_req_beat),
        .index_req_ready (index_req_ready),
        .index_valid     (index_valid),
        .index_error     (index_error),
        .index_data      (index_data),
        .line_valid      (line_valid),
        .line_entry      (line_entry),
        .line_addr       (line_addr),
        .line_beats      (line_beats),
        .line_ready      (line_ready),
        .cin_valid       (cin_valid),
        .cin_entry       (cin_entry),
        .cin_data        (cin_data),
        .cin_error       (cin_error),
        .dict_beat_valid (dict_beat_valid),
        .dict_beat_data  (dict_beat_data),
        .dict_beat_error (dict_beat_error),
        .dict_beat_free  (dict_beat_free)
    );

    assign axi_arvalid = axi_arvalid_raw & rst_ar_n;
    assign axi_rready  = axi_rready_raw & rst_r_n;

    // Decompressor
    l15i_decomp u_decomp (
        .clk             (clk),
        .rst_n           (rst_decomp_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (4'd0),
        .scan_out        (),
        .job_valid       (job_valid),
        .job_entry       (job_entry),
        .job_offset      (job_offset),
        .job_size        (job_size),
        .job_beats       (job_beats),
        .job_line        (job_line),
        .job_room        (job_room),
        .job_idle        (job_idle),
        .job_done_valid  (job_done_valid),
        .job_done_entry  (job_done_entry),
        .job_done_error  (job_done_error),
        .cin_valid       (cin_valid),
        .cin_entry       (cin_entry),
        .cin_data        (cin_data),
        .cin_error       (cin_error),
        .dict_start      (dict_start),
        .dict_beat_valid (dict_beat_valid),
        .dict_beat_data  (dict_beat_data),
        .dict_beat_error (dict_beat_error),
        .dict_beat_free  (dict_beat_free),
        .dict_done       (dict_done),
        .dict_loaded     (dict_loaded),
        .dict_failed     (dict_failed),
        .fill_valid      (decomp_fill_valid),
        .fill_bank       (decomp_fill_bank),
        .fill_beat       (decomp_fill_beat),
        .fill_line       (decomp_fill_line),
        .fill_entry      (decomp_fill_entry),
        .fill_data       (decomp_fill_data),
        .fill_free       (fill_free)
    );

    // AHB-Lite slave, crossing and control
    wire         ahb_enable;
    wire         ahb_parity_inject;
    wire [31:11] ahb_index_base;
    wire [31:11] ahb_dict_base;
    wire         config_write;
    wire         post_invalidate;
    wire         post_dict_load;
    wire         status_busy;
    wire         status_inv_busy;
    wire         status_dict_busy;
    wire         status_clk_reset;
    wire         status_dict_loaded;
    wire         status_dict_failed;
    wire         status_ports_open;
    wire [15:0]  status_miss_count;
    wire [15:0]  status_error_count;
    wire [15:0]  status_parity_count;
    wire         cmd_valid;
    wire         cmd_config;
    wire         cmd_invalidate;
    wire         cmd_dict_load;
    wire         cmd_enable;
    wire         cmd_parity_inject;
    wire [31:11] cmd_index_base;
    wire [31:11] cmd_dict_base;
    wire         cmd_busy;

    l15i_ahb u_ahb (
        .hclk            (hclk),
        .hrst_n          (hrst_sync_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .enable          (ahb_enable),
        .parity_inject   (ahb_parity_inject),
        .index_base      (ahb_index_base),
        .dict_base       (ahb_dict_base),
        .config_write    (config_write),
        .post_invalidate (post_invalidate),
        .post_dict_load  (post_dict_load),
        .busy            (status_busy),
        .inv_busy        (status_inv_busy),
        .dict_busy       (status_dict_busy),
        .dict_loaded     (status_dict_loaded),
        .dict_failed     (status_dict_failed),
        .ports_open      (status_ports_open),
        .clk_reset       (status_clk_reset),
        .miss_count      (status_miss_count),
        .error_count     (status_error_count),
        .parity_count    (status_parity_count)
    );

    l15i_cdc u_cdc (
        .clk                 (clk),
        .rst_n               (rst_ctrl_n),
        .hclk                (hclk),
        .hrst_n              (hrst_sync_n),
        .config_write        (config_write),
        .post_invalidate     (post_invalidate),
        .post_dict_load      (post_dict_load),
        .enable              (ahb_enable),
        .parity_inject       (ahb_parity_inject),
        .index_base          (ahb_index_base),
        .dict_base           (ahb_dict_base),
        .busy                (status_busy),
        .inv_busy            (status_inv_busy),
        .dict_busy           (status_dict_busy),
        .clk_reset           (status_clk_reset),
        .status_dict_loaded  (status_dict_loaded),
        .status_dict_failed  (status_dict_failed),
        .status_ports_open   (status_ports_open),
        .status_miss_count   (status_miss_count),
        .status_error_count  (status_error_count),
        .status_parity_count (status_parity_count),
        .cmd_valid           (cmd_valid),
        .cmd_config          (cmd_config),
        .cmd_invalidate      (cmd_invalidate),
        .cmd_dict_load       (cmd_dict_load),
        .cmd_enable          (cmd_enable),
        .cmd_parity_inject   (cmd_parity_inject),
        .cmd_index_base      (cmd_index_base),
        .cmd_dict_base       (cmd_dict_base),
        .cmd_busy            (cmd_busy),
        .dict_loaded         (dict_loaded),
        .dict_failed         (dict_failed),
        .ports_open          (ports_open),
        .miss_count          (miss_count),
        .error_count         (error_count),
        .parity_count        (parity_count)
    );

    l15i_ctrl u_ctrl (
        .clk               (clk),
        .rst_n             (rst_ctrl_n),
        .cmd_valid         (cmd_valid),
        .cmd_config        (cmd_config),
        .cmd_invalidate    (cmd_invalidate),
        .cmd_dict_load     (cmd_dict_load),
        .cmd_enable        (cmd_enable),
        .cmd_parity_inject (cmd_parity_inject),
        .cmd_index_base    (cmd_index_base),
        .cmd_dict_base     (cmd_dict_base),
        .cmd_busy          (cmd_busy),
        .port_idle         (port_idle),
        .miss_idle         (miss_idle),
        .fill_busy         (fill_busy),
        .reads_idle        (reads_idle),
        .job_idle          (job_idle),
        .dict_done         (dict_done),
        .miss_event        (ev_miss),
        .error_event       (ev_error),
        .parity_events     (ev_parity),
        .ports_open        (ports_open),
        .ctl_invalidate    (ctl_invalidate),
        .ctl_parity_inject (ctl_parity_inject),
        .hold_reads        (hold_reads),
        .dict_start        (dict_start),
        .index_base        (index_base),
        .dict_base         (dict_base),
        .miss_count        (miss_count),
        .error_count       (error_count),
        .parity_count      (parity_count)
    );

endmodule

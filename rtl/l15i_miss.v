// Miss unit: eight line entries between the bank miss reports and the line reads
//
// A miss report joins the entry that already holds its line, or takes a free entry (an entry in its
// hold window when none is free), or else tells its port to retry. An entry looks its block up in the
// block index and reads the index table from L2 on a block index miss, then sends the line job to the
// decompressor and the line read to the AXI master. It ends in error, or in a four-cycle hold that
// starts as its line's fill slots begin, and one finished entry a cycle wakes every port that waits for
// it. An error wake goes to every port, and the entry then stays long enough to swallow the reports of
// requests that were already on their way to a bank, which the ports answer from their error marks.
module l15i_miss (
    input  wire         clk,
    input  wire         rst_n,

    // miss reports, bank b in the b-th field of each bus
    input  wire [3:0]   miss_valid,
    input  wire [7:0]   miss_port,
    input  wire [75:0]  miss_tag,
    input  wire [15:0]  miss_set,
    input  wire [3:0]   miss_parity,

    // start of a line's fill slots, from the request crossbar
    input  wire         fill_start_valid,
    input  wire [2:0]   fill_start_entry,

    // block index
    output wire         bindex_read,
    output wire         bindex_write,
    output wire [7:0]   bindex_index,
    output wire [63:0]  bindex_word,
    input  wire [63:0]  bindex_read_word,
    input  wire         bindex_read_valid,

    // index table reads
    output wire         index_req_valid,
    output wire [5:0]   index_req_beat,
    input  wire         index_req_ready,
    input  wire         index_valid,
    input  wire         index_error,
    input  wire [255:0] index_data,

    // line jobs and line reads
    input  wire         hold_reads,
    input  wire [2:0]   job_room,
    input  wire         line_ready,
    output wire         line_valid,
    output wire [2:0]   line_entry,
    output wire [31:5]  line_addr,
    output wire [2:0]   line_beats,
    output reg          job_valid,
    output reg  [2:0]   job_entry,
    output reg  [1:0]   job_offset,
    output reg  [4:0]   job_size,
    output reg  [2:0]   job_beats,
    output reg  [24:0]  job_line,
    input  wire         job_done_valid,
    input  wire [2:0]   job_done_entry,
    input  wire         job_done_error,

    // wakes, one field per port
    output reg  [3:0]   wake_valid,
    output reg  [3:0]   wake_retry,
    output reg  [3:0]   wake_error,
    output reg  [24:0]  wake_line,

    // status and events
    output wire         miss_idle,
    output wire         ev_miss,
    output reg          ev_error,
    output reg  [3:0]   ev_parity
);

    localparam [2:0] FREE   = 3'd0;
    localparam [2:0] LOOKUP = 3'd1;
    localparam [2:0] INDEX  = 3'd2;
    localparam [2:0] WAIT   = 3'd3;
    localparam [2:0] READY  = 3'd4;
    localparam [2:0] BUSY   = 3'd5;
    localparam [2:0] HOLD   = 3'd6;
    localparam [2:0] ERROR  = 3'd7;

    integer b;
    integer i;
    integer p;
    genvar  g;

    // Bit counts as one-hot values 0, 1, 2, 3 and "4 or more", kept free of carry chains
    function [4:0] count_bit;
        input bit_in;
        begin
            count_bit = bit_in ? 5'b00010 : 5'b00001;
        end
    endfunction

    function [4:0] count_sum;
        input [4:0] left;
        input [4:0] right;
        begin
            count_sum[0] = left[0] & right[0];
            count_sum[1] = (left[0] & right[1]) | (left[1] & right[0]);
            count_sum[2] = (left[0] & right[2]) | (left[1] & right[1]) | (left[2] & right[0]);
            count_sum[3] = (left[0] & right[3]) | (left[1] & right[2]) | (left[2] & right[1]) | (left[3] & right[0]);
            count_sum[4] = left[4] | right[4] | (left[1] & right[3]) | (left[2] & (right[2] | right[3]))
                         | (left[3] & (right[1] | right[2] | right[3]));
        end
    endfunction

    // Counts of the set bits below each position of an 8-bit mask, position i in bits [5*i +: 5],
    // and of the whole mask in bits [44:40]
    function [44:0] counts_below;
        input [7:0] mask;
        reg   [4:0] pair_01;
        reg   [4:0] pair_45;
        reg   [4:0] quad_03;
        reg   [4:0] triple_46;
        begin
            pair_01   = count_sum(count_bit(mask[0]), count_bit(mask[1]));
            quad_03   = count_sum(pair_01, count_sum(count_bit(mask[2]), count_bit(mask[3])));
            pair_45   = count_sum(count_bit(mask[4]), count_bit(mask[5]));
            triple_46 = count_sum(pair_45, count_bit(mask[6]));
            counts_below[4:0]   = 5'b00001;
            counts_below[9:5]   = count_bit(mask[0]);
            counts_below[14:10] = pair_01;
            counts_below[19:15] = count_sum(pair_01, count_bit(mask[2]));
            counts_below[24:20] = quad_03;
            counts_below[29:25] = count_sum(quad_03, count_bit(mask[4]));
            counts_below[34:30] = count_sum(quad_03, pair_45);
            counts_below[39:35] = count_sum(quad_03, triple_46);
            counts_below[44:40] = count_sum(quad_03, count_sum(triple_46, count_bit(mask[7])));
        end
    endfunction

    // Entry registers, entry e in the e-th field
    wire [23:0]  entry_state;
    wire [199:0] entry_line;
    wire [31:0]  entry_waiters;
    wire [7:0]   entry_waiting;
    wire [231:0] entry_start;
    wire [39:0]  entry_size;
    wire [7:0]   entry_parked;
    wire [7:0]   entry_fetching;

    // Report input register
    reg  [3:0]  report_valid;
    reg  [7:0]  report_port;
    reg  [91:0] report_line;
    reg  [3:0]  report_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            report_valid  <= 4'd0;
            report_port   <= 8'd0;
            report_line   <= 92'd0;
            report_parity <= 4'd0;
        end else begin
            report_valid  <= miss_valid;
            report_port   <= miss_port;
            report_parity <= miss_parity;
            for (b = 0; b < 4; b = b + 1) begin
                report_line[23*b +: 23] <= {miss_tag[19*b +: 19], miss_set[4*b +: 4]};
            end
        end
    end

    // Line match against every entry
    reg  [31:0] match;
    reg  [3:0]  need;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                match[8*b + i] = report_valid[b]
                               & (entry_state[3*i +: 3] != FREE)
                               & (entry_line[25*i +: 2] == b[1:0])
                               & (entry_line[25*i + 2 +: 23] == report_line[23*b +: 23]);
            end
            need[b] = report_valid[b] & ~(|match[8*b +: 8]);
        end
    end

    // Wake choice: the lowest finished entry with waiters, or error entry not yet announced
    reg  [7:0]  wake_pick;
    reg  [7:0]  wake_take;
    reg  [7:0]  failed;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            failed[i]    = entry_state[3*i +: 3] == ERROR;
            wake_take[i] = ((entry_state[3*i +: 3] == HOLD) | failed[i]) & entry_waiting[i];
        end
        wake_pick = wake_take & ~(wake_take - 8'd1);
    end

    // Allocation order: free entries first, then hold entries whose waiters are all woken by this edge.
    // slot[8*r + i] marks entry i as the r-th candidate.
    reg  [7:0]  free;
    reg  [7:0]  reuse;
    reg  [44:0] free_below;
    reg  [44:0] reuse_below;
    reg  [4:0]  rank;
    reg  [31:0] slot;
    reg  [3:0]  slot_used;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            free[i]  = entry_state[3*i +: 3] == FREE;
            reuse[i] = (entry_state[3*i +: 3] == HOLD) & (~entry_waiting[i] | wake_pick[i]);
        end
        free_below  = counts_below(free);
        reuse_below = counts_below(reuse);
        for (i = 0; i < 8; i = i + 1) begin
            if (free[i])
                rank = free_below[5*i +: 5];
            else
                rank = count_sum(free_below[44:40], reuse_below[5*i +: 5]);
            for (b = 0; b < 4; b = b + 1) begin
                slot[8*b + i] = (free[i] | reuse[i]) & rank[b];
            end
        end
        for (b = 0; b < 4; b = b + 1) begin
            slot_used[b] = |slot[8*b +: 8];
        end
    end

    // Report b takes the candidate whose rank is the number of reports below b. Counting every report
    // rather than those that allocate keeps the match out of the choice, and costs a candidate only
    // when a report that merges sits below one that allocates.
    reg  [7:0]  valid_below;
    reg  [15:0] order;
    reg  [31:0] grant;
    reg  [7:0]  alloc;
    reg  [3:0]  retry;
    reg  [3:0]  retry_port;
    reg  [31:0] merge;
    reg  [199:0] alloc_line;
    reg  [31:0] alloc_ports;

    always @(*) begin
        valid_below[1:0] = 2'd0;
        valid_below[3:2] = {1'b0, report_valid[0]};
        valid_below[5:4] = {1'b0, report_valid[0]} + {1'b0, report_valid[1]};
        valid_below[7:6] = {1'b0, report_valid[0]} + {1'b0, report_valid[1]} + {1'b0, report_valid[2]};
        for (b = 0; b < 4; b = b + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                order[4*b + i] = valid_below[2*b +: 2] == i[1:0];
            end
            for (i = 0; i < 8; i = i + 1) begin
                grant[8*b + i] = need[b] & ((order[4*b] & slot[i]) | (order[4*b + 1] & slot[8 + i])
                                          | (order[4*b + 2] & slot[16 + i]) | (order[4*b + 3] & slot[24 + i]));
            end
        end

        for (i = 0; i < 8; i = i + 1) begin
            alloc[i] = grant[i] | grant[8 + i] | grant[16 + i] | grant[24 + i];
            alloc_line[25*i +: 25] = 25'd0;
            for (b = 0; b < 4; b = b + 1) begin
                alloc_line[25*i +: 25] = alloc_line[25*i +: 25] | ({report_line[23*b +: 23], b[1:0]} & {25{grant[8*b + i]}});
            end
            for (p = 0; p < 4; p = p + 1) begin
                alloc_ports[4*i + p] = 1'b0;
                merge[4*i + p]       = 1'b0;
                for (b = 0; b < 4; b = b + 1) begin
                    alloc_ports[4*i + p] = alloc_ports[4*i + p] | (grant[8*b + i] & (report_port[2*b +: 2] == p[1:0]));
                    merge[4*i + p]       = merge[4*i + p] | (match[8*b + i] & ~reuse[i] & ~failed[i] & (report_port[2*b +: 2] == p[1:0]));
                end
            end
        end

        // A report finds no candidate when the reports below it hold them all. A report for a line whose
        // hold entry has woken every waiter is answered with a retry too, since the line is in the bank.
        for (b = 0; b < 4; b = b + 1) begin
            retry[b] = (need[b] & ~(|(order[4*b +: 4] & slot_used))) | (|(match[8*b +: 8] & reuse));
        end
        for (p = 0; p < 4; p = p + 1) begin
            retry_port[p] = 1'b0;
            for (b = 0; b < 4; b = b + 1) begin
                retry_port[p] = retry_port[p] | (retry[b] & (report_port[2*b +: 2] == p[1:0]));
            end
        end
    end

    // Every port holding a request of an error line must answer it, so an error wake goes to all
    reg  [3:0]  pick_waiters;
    reg         pick_error;
    reg  [24:0] pick_line;
    reg  [31:0] waiters_after;

    always @(*) begin
        pick_waiters = 4'd0;
        pick_error   = |(wake_pick & failed);
        pick_line    = 25'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (wake_pick[i]) begin
                pick_waiters = pick_waiters | entry_waiters[4*i +: 4] | {4{failed[i]}};
                pick_line    = pick_line | entry_line[25*i +: 25];
            end
            waiters_after[4*i +: 4] = (entry_waiters[4*i +: 4] & ~{4{wake_pick[i]}}) | merge[4*i +: 4];
        end
    end

    // Wake and retry registers
    reg  [3:0]  retry_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            retry_pending <= 4'd0;
            wake_valid    <= 4'd0;
            wake_retry    <= 4'd0;
            wake_error    <= 4'd0;
            wake_line     <= 25'd0;
            ev_error      <= 1'b0;
            ev_parity     <= 4'd0;
        end else begin
            retry_pending <= (retry_pending & pick_waiters) | retry_port;
            wake_valid    <= pick_waiters | retry_pending;
            wake_retry    <= retry_pending & ~pick_waiters;
            wake_error    <= pick_waiters & {4{pick_error}};
            wake_line     <= pick_line;
            ev_error      <= pick_error;
            ev_parity     <= report_valid & report_parity & ~retry;
        end
    end

    // Block index lookup, one a cycle unless an index entry is being installed
    reg  [7:0]  lookup_pick;
    reg  [2:0]  lookup_entry;
    reg  [24:0] lookup_line;
    reg  [7:0]  index_pick;
    reg  [24:0] index_line;

    always @(*) begin
        lookup_pick = 8'd0;
        index_pick  = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            lookup_pick[i] = entry_state[3*i +: 3] == LOOKUP;
            index_pick[i]  = (entry_state[3*i +: 3] == INDEX) & ~entry_parked[i];
        end
        lookup_pick = lookup_pick & ~(lookup_pick - 8'd1);
        index_pick  = index_pick & ~(index_pick - 8'd1);
        lookup_entry = 3'd0;
        lookup_line  = 25'd0;
        index_line   = 25'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (lookup_pick[i]) begin
                lookup_entry = lookup_entry | i[2:0];
                lookup_line  = lookup_line | entry_line[25*i +: 25];
            end
            if (index_pick[i]) begin
                index_line = index_line | entry_line[25*i +: 25];
            end
        end
    end

    // Index reads return in issue order, so a FIFO names the entry of each. It also keeps the word
    // and line position of the entry, which keeps the entry line select off the setup path. The head
    // place is held in a register of its own (index_slot), so the returned beat meets no pointer decode.
    reg  [55:0] index_fifo;
    reg  [2:0]  index_head;
    reg  [2:0]  index_tail;
    reg  [2:0]  index_pick_entry;

    reg  [6:0]  index_slot;
    reg  [6:0]  index_behind;
    reg  [24:0] index_entry_line;
    reg  [63:0] index_word;

    wire [2:0]  index_entry = index_slot[6:4];
    wire [1:0]  index_part  = index_slot[1:0];
    wire [2:0]  index_next  = index_head + 3'd1;

    always @(*) begin
        index_behind = 7'd0;
        for (i = 0; i < 8; i = i + 1) begin
            index_behind = index_behind | (index_fifo[7*i +: 7] & {7{index_next == i[2:0]}});
        end
        index_entry_line = 25'd0;
        for (i = 0; i < 8; i = i + 1) begin
            index_entry_line = index_entry_line | (entry_line[25*i +: 25] & {25{index_entry == i[2:0]}});
        end
        index_word = 64'd0;
        for (i = 0; i < 4; i = i + 1) begin
            index_word = index_word | (index_data[64*i +: 64] & {64{index_slot[3:2] == i[1:0]}});
        end
    end

    wire        index_take  = index_req_valid & index_req_ready;
    wire        install     = index_valid & ~index_error;
    wire        lookup_go   = (|lookup_pick) & ~install;

    // With the lookup port idle, the lowest report reads the block index at once and its entry skips
    // the lookup state. The read starts before the match and the candidates are known, so a report
    // that merges or finds no entry only wastes it.
    reg  [3:0]  lead;
    reg  [7:0]  first;
    reg  [2:0]  first_entry;
    reg  [24:0] lead_line;

    always @(*) begin
        lead  = report_valid & ~(report_valid - 4'd1);
        first = slot[7:0];
        first_entry = 3'd0;
        lead_line   = 25'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (first[i]) begin
                first_entry = first_entry | i[2:0];
            end
        end
        for (b = 0; b < 4; b = b + 1) begin
            if (lead[b]) begin
                lead_line = lead_line | {report_line[23*b +: 23], b[1:0]};
            end
        end
    end

    wire        direct      = (|report_valid) & ~(|lookup_pick) & ~install;
    wire        direct_used = direct & (|(lead & need)) & (|first);

    assign index_req_valid = |index_pick;
    assign index_req_beat  = index_line[9:4];

    always @(*) begin
        index_pick_entry = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (index_pick[i]) begin
                index_pick_entry = index_pick_entry | i[2:0];
            end
        end
    end

    wire [6:0]  index_place = {index_pick_entry, index_line[3:0]};

    // A read taken into the place that becomes the head loads the head register directly. A full FIFO
    // also has equal pointers, but then every entry waits for its return and none can be taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            index_fifo <= 56'd0;
            index_head <= 3'd0;
            index_tail <= 3'd0;
            index_slot <= 7'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (index_take & (index_tail == i[2:0]))
                    index_fifo[7*i +: 7] <= index_place;
            end
            if (index_take) begin
                index_tail <= index_tail + 3'd1;
            end
            if (index_valid) begin
                index_head <= index_next;
                index_slot <= (index_take & (index_tail == index_next)) ? index_place : index_behind;
            end else if (index_take & (index_tail == index_head)) begin
                index_slot <= index_place;
            end
        end
    end

    // The returned word is installed with the block tag of the request
    assign bindex_read  = lookup_go | direct;
    assign bindex_write = install;
    assign bindex_index = install ? index_entry_line[9:2] : (direct ? lead_line[9:2] : lookup_line[9:2]);
    assign bindex_word  = {index_entry_line[24:10], index_word[48:0]};

    // Probe register, index entry compared the cycle after the read
    reg         probe_valid;
    reg  [2:0]  probe_entry;
    reg  [22:0] probe_block;
    reg  [1:0]  probe_part;

    wire probe_hit    = probe_valid & bindex_read_valid & (bindex_read_word[63:49] == probe_block[22:8]);
    wire probe_miss   = probe_valid & ~probe_hit;

    // An index return owns the setup register, so a hit in the same cycle looks up again
    wire probe_bounce = probe_hit & index_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_valid <= 1'b0;
            probe_entry <= 3'd0;
            probe_block <= 23'd0;
            probe_part  <= 2'd0;
        end else begin
            probe_valid <= lookup_go | direct_used;
            if (direct) begin
                probe_entry <= first_entry;
                probe_block <= lead_line[24:2];
                probe_part  <= lead_line[1:0];
            end else begin
                probe_entry <= lookup_entry;
                probe_block <= lookup_line[24:2];
                probe_part  <= lookup_line[1:0];
            end
        end
    end

    // A block index miss whose block is already being read from L2 parks until the next index
    // return and then looks up again, so the lines of one block share one index read
    reg  block_busy;

    always @(*) begin
        block_busy = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if ((entry_fetching[i] | ((entry_state[3*i +: 3] == INDEX) & ~entry_parked[i]))
                & (entry_line[25*i + 2 +: 23] == probe_block)) begin
                block_busy = 1'b1;
            end
        end
    end

    // Line size and the sum of the sizes before it, taken from either index word
    function [11:0] sizes;
        input [19:0] word;
        input [1:0]  part;
        reg   [4:0]  size;
        reg   [6:0]  prefix;
        begin
            size   = part[1] ? (part[0] ? word[19:15] : word[14:10]) : (part[0] ? word[9:5] : word[4:0]);
            prefix = ((part != 2'd0) ? {2'b00, word[4:0]} : 7'd0)
                   + ((part[1]) ? {2'b00, word[9:5]} : 7'd0)
                   + ((part == 2'd3) ? {2'b00, word[14:10]} : 7'd0);
            sizes  = {prefix, size};
        end
    endfunction

    wire [11:0] index_sizes = sizes(index_word[19:0], index_part);
    wire [11:0] probe_sizes = sizes(bindex_read_word[19:0], probe_part);

    // Setup register: line base, prefix and size of one entry, from the block index or from L2
    reg         setup_valid;
    reg  [2:0]  setup_entry;
    reg  [28:0] setup_base;
    reg  [6:0]  setup_prefix;
    reg  [4:0]  setup_size;
    reg         setup_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            setup_valid  <= 1'b0;
            setup_entry  <= 3'd0;
            setup_base   <= 29'd0;
            setup_prefix <= 7'd0;
            setup_size   <= 5'd0;
            setup_error  <= 1'b0;
        end else begin
            setup_valid <= index_valid | probe_hit;
            if (index_valid) begin
                setup_entry  <= index_entry;
                setup_base   <= index_word[48:20];
                setup_prefix <= index_sizes[11:5];
                setup_size   <= index_sizes[4:0];
                setup_error  <= index_error;
            end else begin
                setup_entry  <= probe_entry;
                setup_base   <= bindex_read_word[48:20];
                setup_prefix <= probe_sizes[11:5];
                setup_size   <= probe_sizes[4:0];
                setup_error  <= 1'b0;
            end
        end
    end

    // Line start and beat count
    wire [28:0] setup_start = setup_base + {22'd0, setup_prefix};
    wire [4:0]  setup_span  = {3'b000, setup_start[1:0]} + setup_size + 5'd3;
    wire [2:0]  setup_beats = setup_span[4:2];
    wire        setup_fail  = setup_error | (setup_size == 5'd0) | (setup_size > 5'd17);

    // Job queue of entries ready for their line read, each place with the entry and its beat count.
    // The head place is held in registers of its own (ready_entry, ready_beats), so send and the entry
    // update start from flops rather than from a pointer decode.
    reg  [47:0] ready_fifo;
    reg  [3:0]  ready_head;
    reg  [3:0]  ready_tail;
    reg  [2:0]  ready_entry;
    reg  [2:0]  ready_beats;

    reg  [5:0]  ready_behind;
    reg  [24:0] ready_line;
    reg  [28:0] ready_start;
    reg  [4:0]  ready_size;

    wire [3:0]  ready_next = ready_head + 4'd1;

    always @(*) begin
        ready_behind = 6'd0;
        for (i = 0; i < 8; i = i + 1) begin
            ready_behind = ready_behind | (ready_fifo[6*i +: 6] & {6{ready_next[2:0] == i[2:0]}});
        end
        ready_line  = 25'd0;
        ready_start = 29'd0;
        ready_size  = 5'd0;
        for (i = 0; i < 8; i = i + 1) begin
            ready_line  = ready_line | (entry_line[25*i +: 25] & {25{ready_entry == i[2:0]}});
            ready_start = ready_start | (entry_start[29*i +: 29] & {29{ready_entry == i[2:0]}});
            ready_size  = ready_size | (entry_size[5*i +: 5] & {5{ready_entry == i[2:0]}});
        end
    end

    wire        ready_any   = ready_head != ready_tail;
    wire        ready_push  = setup_valid & ~setup_fail;
    wire [5:0]  ready_place = {setup_entry, setup_beats};

    // job_room leaves out a job in the decompressor's input register but not one in job_valid, so
    // jobs go out at most every second cycle
    wire        send = ready_any & ~hold_reads & line_ready & ~job_valid & (ready_beats <= job_room);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_fifo  <= 48'd0;
            ready_head  <= 4'd0;
            ready_tail  <= 4'd0;
            ready_entry <= 3'd0;
            ready_beats <= 3'd0;
            job_valid   <= 1'b0;
            job_entry   <= 3'd0;
            job_offset  <= 2'd0;
            job_size    <= 5'd0;
            job_beats   <= 3'd0;
            job_line    <= 25'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (ready_push & (ready_tail[2:0] == i[2:0]))
                    ready_fifo[6*i +: 6] <= ready_place;
            end
            if (ready_push) begin
                ready_tail <= ready_tail + 4'd1;
            end
            if (send) begin
                ready_head <= ready_next;
                {ready_entry, ready_beats} <= (ready_push & (ready_tail == ready_next)) ? ready_place : ready_behind;
            end else if (ready_push & (ready_tail == ready_head)) begin
                {ready_entry, ready_beats} <= ready_place;
            end
            job_valid  <= send;
            job_entry  <= ready_entry;
            job_offset <= ready_start[1:0];
            job_size   <= ready_size;
            job_beats  <= ready_beats;
            job_line   <= ready_line;
        end
    end

    // The line read goes to the AXI master at the same edge as the job register loads
    assign line_valid = send;
    assign line_entry = ready_entry;
    assign line_addr  = ready_start[28:2];
    assign line_beats = ready_beats;

    assign ev_miss = job_valid;

    // Decompressor errors
    reg         fail_valid;
    reg  [2:0]  fail_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            fail_valid   <= 1'b0;
            fail_entry   <= 3'd0;
        end else begin
            fail_valid <= job_done_valid & job_done_error;
            fail_entry <= job_done_entry;
        end
    end

    // Entries
    generate
        for (g = 0; g < 8; g = g + 1) begin : entry
            reg  [2:0]  state;
            reg  [24:0] line;
            reg  [3:0]  waiters;
            // waiting copies waiters != 0 into a flop to keep the reduction off the allocation path
            reg         waiting;
            reg  [2:0]  hold_count;
            reg  [28:0] start;
            reg  [4:0]  size;
            reg         parked;
            reg         fetching;

            wire is_setup  = setup_valid & (setup_entry == g);
            wire is_probe  = probe_entry == g;
            wire is_failed = fail_valid & (fail_entry == g);
            // The entry holds from the third edge after its line's beat 0 leaves the route. The report
            // of a request that read the tags before the slots began arrives by then and still finds
            // it, and the crossbar keeps every later head for the line, the woken replays among them,
            // out of the bank until the last slot has set the tag.
            wire is_filled = fill_start_valid & (fill_start_entry == g);

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= FREE;
                end else begin
                    case (state)
                        FREE: begin
                            if (alloc[g] & direct_used & first[g])
                                state <= WAIT;
                            else if (alloc[g])
                                state <= LOOKUP;
                        end
                        LOOKUP: begin
                            if (lookup_go & lookup_pick[g])
                                state <= WAIT;
                        end
                        INDEX: begin
                            if (index_take & index_pick[g])
                                state <= WAIT;
                            else if (parked & index_valid)
                                state <= LOOKUP;
                        end
                        WAIT: begin
                            // A block index miss beside an index return looks up again, as the
                            // return may be for its own block
                            if (probe_miss & is_probe & index_valid)
                                state <= LOOKUP;
                            else if (probe_miss & is_probe)
                                state <= INDEX;
                            else if (probe_bounce & is_probe)
                                state <= LOOKUP;
                            else if (is_setup)
                                state <= setup_fail ? ERROR : READY;
                        end
                        READY: begin
                            if (send & (ready_entry == g))
                                state <= BUSY;
                        end
                        BUSY: begin
                            if (is_failed)
                                state <= ERROR;
                            else if (is_filled)
                                state <= HOLD;
                        end
                        HOLD: begin
                            if (alloc[g] & direct_used & first[g])
                                state <= WAIT;
                            else if (alloc[g])
                                state <= LOOKUP;
                            else if ((hold_count == 3'd0) & (waiters_after[4*g +: 4] == 4'd0))
                                state <= FREE;
                        end
                        default: begin
                            if (~waiting & (hold_count == 3'd0))
                                state <= FREE;
                        end
                    endcase
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    line       <= 25'd0;
                    waiters    <= 4'd0;
                    waiting    <= 1'b0;
                    hold_count <= 3'd0;
                end else begin
                    if (alloc[g]) begin
                        line    <= alloc_line[25*g +: 25];
                        waiters <= alloc_ports[4*g +: 4];
                    end else begin
                        waiters <= waiters_after[4*g +: 4];
                    end
                    waiting <= alloc[g] | (waiters_after[4*g +: 4] != 4'd0);
                    // An error entry lives five cycles past the cycle its wake is picked. The
                    // ports set their marks two edges after the wake, and a request granted at
                    // that edge reports its miss in the fifth cycle.
                    if (state == BUSY)
                        hold_count <= 3'd3;
                    else if ((state == ERROR) & waiting)
                        hold_count <= 3'd4;
                    else if (hold_count != 3'd0)
                        hold_count <= hold_count - 3'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    parked   <= 1'b0;
                    fetching <= 1'b0;
                end else begin
                    if (probe_miss & is_probe & ~index_valid)
                        parked <= block_busy;
                    else if (index_valid)
                        parked <= 1'b0;
                    if (index_take & index_pick[g])
                        fetching <= 1'b1;
                    else if (index_valid & (index_entry == g))
                        fetching <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    start <= 29'd0;
                    size  <= 5'd0;
                end else if (is_setup) begin
                    start <= setup_start;
                    size  <= setup_size;
                end
            end

            assign entry_state[3*g +: 3]    = state;
            assign entry_line[25*g +: 25]   = line;
            assign entry_waiters[4*g +: 4]  = waiters;
            assign entry_waiting[g]         = waiting;
            assign entry_start[29*g +: 29]  = start;
            assign entry_size[5*g +: 5]     = size;
            assign entry_parked[g]          = parked;
            assign entry_fetching[g]        = fetching;
        end
    endgenerate

    assign miss_idle = (entry_state == 24'd0) & (retry_pending == 4'd0);

endmodule

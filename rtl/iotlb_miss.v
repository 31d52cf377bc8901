// Miss table and fill port

module iotlb_miss #(
    parameter GROUP_RESERVE = 5
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_reset,
    input  wire         scan_en,

    // miss allocation from the four banks
    input  wire [3:0]   alloc_valid,
    input  wire [7:0]   alloc_port,
    input  wire [27:0]  alloc_slot,
    input  wire [27:0]  alloc_context,
    input  wire [79:0]  alloc_pasid,
    input  wire [143:0] alloc_vpn,
    input  wire [47:0]  alloc_offset,
    input  wire [3:0]   alloc_write,

    // miss credit
    output wire         issue_ok,

    // fill command to the bank arbiters
    output wire [3:0]   fill_valid,
    input  wire [3:0]   fill_ready,
    output wire [6:0]   fill_context,
    output wire [35:0]  fill_vpn,
    output wire         fill_size,
    output wire [39:0]  fill_ppn,
    output wire [1:0]   fill_perm,
    output wire [3:0]   fill_attr,

    // LARGE to the directory
    output wire         large_valid,
    output wire [6:0]   large_context,

    // fill answers
    output wire [3:0]   answer_valid,
    output wire [27:0]  answer_slot,
    output wire [207:0] answer_pa,
    output wire [7:0]   answer_perm,
    input  wire [3:0]   answer_taken,

    // fill descriptors to the in-flight trackers
    output wire [3:0]   desc_valid,
    output wire [6:0]   desc_slot,
    output wire [6:0]   desc_context,
    output wire [35:0]  desc_vpn,
    output wire         desc_size,
    output wire         desc_counted,
    output wire [2:0]   desc_index,
    input  wire [3:0]   pending_free,

    // invalidation state
    input  wire         inv_busy,
    input  wire [2:0]   inv_head,
    input  wire [7:0]   inv_active,
    input  wire [7:0]   inv_wide,
    input  wire [55:0]  inv_context,
    input  wire [287:0] inv_first,
    input  wire [287:0] inv_last,
    input  wire         inv_accept_valid,
    input  wire [2:0]   inv_accept_index,
    input  wire         inv_accept_wide,
    input  wire [6:0]   inv_accept_context,
    input  wire [35:0]  inv_accept_first,
    input  wire [35:0]  inv_accept_last,

    // counts to the invalidation sequencer
    output wire         stale_count_valid,
    output wire [2:0]   stale_count_index,
    output wire [5:0]   stale_count,
    output wire         fill_release_valid,
    output wire [2:0]   fill_release_index,
    output wire [3:0]   born_count_valid,
    output wire [11:0]  born_count_index,
    output wire [7:0]   born_charge,

    // host miss and fill ports
    output wire         host_miss_valid,
    input  wire         host_miss_ready,
    output wire [4:0]   host_miss_tag,
    output wire [19:0]  host_miss_pasid,
    output wire [35:0]  host_miss_vpn,
    output wire         host_miss_write,
    input  wire         host_fill_valid,
    output wire         host_fill_ready,
    input  wire [127:0] host_fill_data,

    // counter events
    output wire         count_miss,
    output wire         count_fill,
    output wire         count_stray_fill
);

    localparam PAYLOAD = 85;

    // bit i set when any bit at or below i is set
    function [7:0] spread_up;
        input [7:0] x;
        reg [7:0] y;
        begin
            y = x;
            y = y | (y << 1);
            y = y | (y << 2);
            y = y | (y << 4);
            spread_up = y;
        end
    endfunction

    function [2:0] encode8;
        input [7:0] onehot;
        integer i;
        reg [2:0] code;
        begin
            code = 3'd0;
            for (i = 0; i < 8; i = i + 1) begin
                code = code | ({3{onehot[i]}} & i[2:0]);
            end
            encode8 = code;
        end
    endfunction

    function [5:0] popcount32;
        input [31:0] x;
        integer i;
        reg [5:0] sum;
        begin
            sum = 6'd0;
            for (i = 0; i < 32; i = i + 1) begin
                sum = sum + {5'd0, x[i]};
            end
            popcount32 = sum;
        end
    endfunction

    // Entry state
    reg [31:0]  entry_valid;
    reg [31:0]  entry_sent;
    reg [31:0]  entry_filled;
    reg [31:0]  entry_stale;
    reg [31:0]  entry_counted;
    reg [95:0]  entry_index;
    wire [32*PAYLOAD-1:0] entry_payload;

    // New misses, compared a cycle after their allocation
    reg  [3:0]   born_valid;
    reg  [19:0]  born_tag;
    reg  [27:0]  born_context;
    reg  [107:0] born_region;
    reg  [7:0]   active_then;
    reg  [7:0]   born_charge_q;
    wire [3:0]   born_hit;
    wire [19:0]  born_tag_q;
    wire [31:0]  born_pending;
    wire [11:0]  born_oldest;
    reg  [3:0]   born_count_valid_q;
    reg  [11:0]  born_count_index_q;

    // Invalidation stages
    reg         apply_valid;
    reg [2:0]   apply_index;
    reg [31:0]  apply_match;

    // Fill input register
    reg         fill_in_valid;
    reg         fill_in_fresh;
    reg         fill_in_ready;
    reg [4:0]   fill_in_tag;
    reg         fill_in_fault;
    reg         fill_in_size;
    reg [1:0]   fill_in_perm;
    reg [3:0]   fill_in_attr;
    reg [39:0]  fill_in_ppn;

    // Fill command register
    reg         command_valid;
    reg [4:0]   command_tag;
    reg [6:0]   command_context;
    reg [35:0]  command_vpn;
    reg         command_size;
    reg [39:0]  command_ppn;
    reg [1:0]   command_perm;
    reg [3:0]   command_attr;

    // Answer buffers and descriptor output
    reg [3:0]   answer_full;
    reg [3:0]   desc_valid_q;
    reg [6:0]   desc_slot_q;
    reg [6:0]   desc_context_q;
    reg [35:0]  desc_vpn_q;
    reg         desc_size_q;
    reg         desc_counted_q;
    reg [2:0]   desc_index_q;

    // Miss order and miss port
    wire [159:0] order_tag;
    reg [5:0]   order_write;
    reg [5:0]   order_read;
    reg         miss_out_valid;
    reg [4:0]   miss_out_tag;
    reg [19:0]  miss_out_pasid;
    reg [35:0]  miss_out_vpn;
    reg         miss_out_write;

    // Events and credit
    reg         issue_ok_q;
    reg         large_valid_q;
    reg [6:0]   large_context_q;
    reg         stale_count_valid_q;
    reg [2:0]   stale_count_index_q;
    reg [5:0]   stale_count_q;
    reg         fill_release_valid_q;
    reg [2:0]   fill_release_index_q;
    reg         count_miss_q;
    reg         count_fill_q;
    reg         count_stray_fill_q;

    genvar e;
    genvar g;
    genvar q;

    // Rank the allocations, lower bank first
    wire [1:0] rank0 = 2'd0;
    wire [1:0] rank1 = {1'b0, alloc_valid[0]};
    wire [1:0] rank2 = {1'b0, alloc_valid[0]} + {1'b0, alloc_valid[1]};
    wire [1:0] rank3 = {1'b0, alloc_valid[0]} + {1'b0, alloc_valid[1]} + {1'b0, alloc_valid[2]};
    wire [2:0] alloc_total = {1'b0, rank3} + {2'b0, alloc_valid[3]};

    // Gather each bank's allocation into one payload
    wire [PAYLOAD-1:0] bundle0 = {alloc_write[0], alloc_offset[11:0], alloc_vpn[35:0], alloc_pasid[19:0], alloc_context[6:0], alloc_slot[6:0], alloc_port[1:0]};
    wire [PAYLOAD-1:0] bundle1 = {alloc_write[1], alloc_offset[23:12], alloc_vpn[71:36], alloc_pasid[39:20], alloc_context[13:7], alloc_slot[13:7], alloc_port[3:2]};
    wire [PAYLOAD-1:0] bundle2 = {alloc_write[2], alloc_offset[35:24], alloc_vpn[107:72], alloc_pasid[59:40], alloc_context[20:14], alloc_slot[20:14], alloc_port[5:4]};
    wire [PAYLOAD-1:0] bundle3 = {alloc_write[3], alloc_offset[47:36], alloc_vpn[143:108], alloc_pasid[79:60], alloc_context[27:21], alloc_slot[27:21], alloc_port[7:6]};

    // Give each group of eight entries at most one allocation a cycle. Rank 0 goes to the
    // group with the most free entries and the higher ranks to the groups after it, so a
    // single write bus feeds each group.
    reg  [1:0]  lead_group;
    wire [31:0] free = ~entry_valid;
    wire [31:0] allocate;
    wire [3:0]  group_take;
    wire [19:0] group_tag;
    wire [32*PAYLOAD-1:0] group_payload;

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            wire [1:0] rank = g - lead_group;
            wire [3:0] from_bank;
            wire [7:0] group_free = free[8*g +: 8];
            wire [7:0] pick = group_free & ~(spread_up(group_free) << 1);
            wire [PAYLOAD-1:0] bus;

            // Select the bank whose allocation has this group's rank
            assign from_bank[0] = alloc_valid[0] & (rank0 == rank);
            assign from_bank[1] = alloc_valid[1] & (rank1 == rank);
            assign from_bank[2] = alloc_valid[2] & (rank2 == rank);
            assign from_bank[3] = alloc_valid[3] & (rank3 == rank);
            assign group_take[g] = |from_bank;
            assign bus = ({PAYLOAD{from_bank[0]}} & bundle0) | ({PAYLOAD{from_bank[1]}} & bundle1) | ({PAYLOAD{from_bank[2]}} & bundle2) | ({PAYLOAD{from_bank[3]}} & bundle3);

            // Write the lowest free entry of the group
            assign allocate[8*g +: 8] = {8{group_take[g]}} & pick;
            assign group_tag[5*g +: 5] = {g[1:0], encode8(pick)};
            for (q = 0; q < 8; q = q + 1) begin : entry_bus
                assign group_payload[PAYLOAD*(8*g+q) +: PAYLOAD] = bus;
            end

            // Keep the new miss for the comparison in the next cycle
            always @(posedge clk) begin
                if (reset) begin
                    born_valid[g] <= 1'b0;
                end else begin
                    born_valid[g] <= group_take[g];
                end
            end

            always @(posedge clk) begin
                born_tag[5*g +: 5] <= group_tag[5*g +: 5];
                born_context[7*g +: 7] <= bus[15:9];
                born_region[27*g +: 27] <= bus[71:45];
            end
        end
    endgenerate

    // Compare each new miss with the invalidations that were active at its allocation, by
    // 2 MB region, as the acceptance does. It is stale if any matches, and counted against
    // the oldest of them two cycles after its allocation.
    always @(posedge clk) begin
        if (reset) begin
            active_then <= 8'd0;
            born_charge_q <= 8'd0;
        end else begin
            active_then <= inv_active;
            born_charge_q <= {8{|alloc_valid}} & inv_active;
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : born
            wire [7:0] match;
            reg  [7:0] match_q;
            for (q = 0; q < 8; q = q + 1) begin : invalidation
                wire [6:0]  context_id = inv_context[7*q +: 7];
                wire [24:0] first_group = inv_first[36*q + 11 +: 25];
                wire [24:0] last_group = inv_last[36*q + 11 +: 25];
                wire [1:0]  first_low = inv_first[36*q + 9 +: 2];
                wire [1:0]  last_low = inv_last[36*q + 9 +: 2];
                wire [24:0] miss_group = born_region[27*g + 2 +: 25];
                wire [1:0]  miss_low = born_region[27*g +: 2];
                wire at_first = miss_group == first_group;
                wire at_last = miss_group == last_group;
                wire in_range = (at_first | at_last) & (~at_first | (miss_low >= first_low)) & (~at_last | (miss_low <= last_low));
                assign match[q] = born_valid[g] & active_then[q] & (context_id == born_context[7*g +: 7]) & (inv_wide[q] | in_range);
            end

            // Register the matches, then pick the oldest, counting from the head of the queue
            always @(posedge clk) begin
                if (reset) begin
                    match_q <= 8'd0;
                end else begin
                    match_q <= match;
                end
            end

            reg [4:0] tag_q;
            always @(posedge clk) begin
                tag_q <= born_tag[5*g +: 5];
            end

            assign born_tag_q[5*g +: 5] = tag_q;

            wire [15:0] match_twice = {match_q, match_q};
            wire [7:0]  match_from_head = match_twice[{1'b0, inv_head} +: 8];
            reg  [2:0]  offset;
            always @(*) begin : pick
                integer i;
                offset = 3'd0;
                for (i = 7; i >= 0; i = i - 1) begin
                    if (match_from_head[i]) begin
                        offset = i[2:0];
                    end
                end
            end

            assign born_hit[g] = |match_q;
            assign born_pending[8*g +: 8] = match_q;
            assign born_oldest[3*g +: 3] = inv_head + offset;
        end
    endgenerate

    wire [31:0] born_set = ({32{born_hit[0]}} & (32'd1 << born_tag_q[4:0])) | ({32{born_hit[1]}} & (32'd1 << born_tag_q[9:5])) | ({32{born_hit[2]}} & (32'd1 << born_tag_q[14:10])) | ({32{born_hit[3]}} & (32'd1 << born_tag_q[19:15]));

    // Store entry payloads on gated clocks
    generate
        for (e = 0; e < 32; e = e + 1) begin : entry
            wire entry_clock;
            reg [PAYLOAD-1:0] payload;

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (allocate[e]),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                payload <= group_payload[PAYLOAD*e +: PAYLOAD];
            end

            assign entry_payload[PAYLOAD*e +: PAYLOAD] = payload;
        end
    endgenerate

    // Compare every entry with the accepted invalidation, by 2 MB region. A range spans at
    // most three regions, so its ends lie in one or two aligned groups of four regions and
    // two equality tests on the group number replace the magnitude compares.
    wire [24:0] first_group = inv_accept_first[35:11];
    wire [24:0] last_group = inv_accept_last[35:11];
    wire [1:0]  first_low = inv_accept_first[10:9];
    wire [1:0]  last_low = inv_accept_last[10:9];
    wire [31:0] accept_match;
    generate
        for (e = 0; e < 32; e = e + 1) begin : compare
            wire [6:0]  entry_context = entry_payload[PAYLOAD*e + 9 +: 7];
            wire [24:0] entry_group = entry_payload[PAYLOAD*e + 47 +: 25];
            wire [1:0]  entry_low = entry_payload[PAYLOAD*e + 45 +: 2];
            wire at_first = entry_group == first_group;
            wire at_last = entry_group == last_group;
            wire in_range = (at_first | at_last) & (~at_first | (entry_low >= first_low)) & (~at_last | (entry_low <= last_low));
            assign accept_match[e] = inv_accept_valid & entry_valid[e] & (entry_context == inv_accept_context) & (inv_accept_wide | in_range);
        end
    endgenerate

    // Fill input register
    wire fill_in_transfer = host_fill_valid & fill_in_ready & ~port_reset;
    wire fill_outstanding = entry_valid[fill_in_tag] & entry_sent[fill_in_tag] & ~entry_filled[fill_in_tag];
    wire fill_stray = fill_in_valid & ~fill_outstanding;

    // Read one entry a cycle: the fill's entry in its first cycle, else the next miss to send.
    // A fill that waits keeps its own copy of the fields.
    reg  [4:0]  order_head;
    wire        read_for_fill = fill_in_fresh;
    wire [4:0]  read_tag = read_for_fill ? fill_in_tag : order_head;
    wire [PAYLOAD-1:0] read_entry = entry_payload[PAYLOAD*read_tag +: PAYLOAD];

    reg  [1:0]  kept_port;
    reg  [6:0]  kept_slot;
    reg  [6:0]  kept_context;
    reg  [35:0] kept_vpn;
    reg  [11:0] kept_offset;

    wire kept_clock;
    iotlb_clock_gate kept_gate (
        .clk         (clk),
        .enable      (read_for_fill),
        .test_enable (scan_en),
        .gated_clock (kept_clock)
    );

    always @(posedge kept_clock) begin
        kept_port <= read_entry[1:0];
        kept_slot <= read_entry[8:2];
        kept_context <= read_entry[15:9];
        kept_vpn <= read_entry[71:36];
        kept_offset <= read_entry[83:72];
    end

    wire [1:0]  fill_port = read_for_fill ? read_entry[1:0] : kept_port;
    wire [6:0]  fill_slot = read_for_fill ? read_entry[8:2] : kept_slot;
    wire [6:0]  fill_entry_context = read_for_fill ? read_entry[15:9] : kept_context;
    wire [35:0] fill_entry_vpn = read_for_fill ? read_entry[71:36] : kept_vpn;
    wire [11:0] fill_offset = read_for_fill ? read_entry[83:72] : kept_offset;

    // Take the count of an invalidation whose stale marks land in this very cycle. The
    // comparison cycle before it blocks the move, so the match is already registered.
    wire fill_hit_apply = apply_valid & apply_match[fill_in_tag];
    wire fill_was_counted = entry_counted[fill_in_tag];
    wire fill_stale = entry_stale[fill_in_tag] | fill_hit_apply;
    wire fill_counted = fill_was_counted | fill_hit_apply;
    wire [2:0] fill_index = fill_was_counted ? entry_index[3*fill_in_tag +: 3] : apply_index;

    // Decide whether the fill can leave the input register
    wire invalidation_busy = inv_busy | inv_accept_valid | apply_valid | (|inv_active);
    wire fill_cacheable = ~fill_in_fault & ~fill_stale;
    wire fill_to_command = fill_cacheable & ~command_valid;
    wire fill_room = ~answer_full[fill_port] & (fill_in_fault | pending_free[fill_port]);
    wire fill_command_room = ~fill_cacheable | ~command_valid | invalidation_busy;
    wire fill_move = fill_in_valid & fill_outstanding & fill_room & fill_command_room & ~inv_accept_valid;
    wire fill_leave = fill_stray | fill_move;

    // Offer the fill command, holding it back while stale marks are being taken
    wire command_stale = entry_stale[command_tag];
    wire command_hold = inv_busy | inv_accept_valid | apply_valid;
    wire [3:0] command_bank = 4'b0001 << command_vpn[1:0];
    assign fill_valid = {4{command_valid & ~command_hold & ~command_stale}} & command_bank;
    wire command_granted = |(fill_valid & fill_ready);
    wire command_dropped = command_valid & command_stale;
    wire command_leave = command_granted | command_dropped;

    // Entries released this cycle
    wire [31:0] fill_tag_onehot = 32'd1 << fill_in_tag;
    wire [31:0] command_tag_onehot = 32'd1 << command_tag;
    wire [31:0] release_at_move = {32{fill_move & ~fill_to_command}} & fill_tag_onehot;
    wire [31:0] release_at_command = {32{command_leave}} & command_tag_onehot;
    wire [31:0] filled_at_move = {32{fill_move & fill_to_command}} & fill_tag_onehot;

    // Count the unfilled entries that the applied invalidation covers. An entry whose fill
    // moves in this cycle is counted too, and the move hands the count on or releases it.
    wire [31:0] apply_count = {32{apply_valid}} & apply_match & entry_valid & ~entry_filled & ~entry_counted & ~born_set;
    wire [31:0] moving = {32{fill_move}} & fill_tag_onehot;

    // Miss port
    wire miss_transfer = miss_out_valid & host_miss_ready & ~port_reset;
    wire order_empty = order_write == order_read;
    wire miss_load = ~order_empty & (~miss_out_valid | host_miss_ready) & ~read_for_fill;
    wire [31:0] sent_now = {32{miss_transfer}} & (32'd1 << miss_out_tag);

    // Assemble the answer
    wire [51:0] fill_pa = fill_in_size ? {fill_in_ppn[39:9], fill_entry_vpn[8:0], fill_offset} : {fill_in_ppn, fill_offset};

    // Update entry control state
    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 32'd0;
            entry_sent <= 32'd0;
            entry_filled <= 32'd0;
            entry_stale <= 32'd0;
            entry_counted <= 32'd0;
        end else begin
            entry_valid <= (entry_valid | allocate) & ~release_at_move & ~release_at_command;
            entry_sent <= (entry_sent & ~allocate) | sent_now;
            entry_filled <= (entry_filled & ~allocate) | filled_at_move;
            entry_stale <= (entry_stale & ~allocate) | born_set | ({32{apply_valid}} & apply_match & entry_valid);
            entry_counted <= (entry_counted & ~allocate & ~moving) | (apply_count & ~moving) | born_set;
        end
    end

    // Record the invalidation each counted entry belongs to
    generate
        for (e = 0; e < 32; e = e + 1) begin : owner
            always @(posedge clk) begin
                if (apply_count[e] & ~moving[e]) begin
                    entry_index[3*e +: 3] <= apply_index;
                end else if (born_set[e]) begin
                    entry_index[3*e +: 3] <= born_oldest[3*(e/8) +: 3];
                end
            end
        end
    endgenerate

    // Hold the accepted invalidation's matches for one cycle
    always @(posedge clk) begin
        if (reset) begin
            apply_valid <= 1'b0;
        end else begin
            apply_valid <= inv_accept_valid;
        end
    end

    always @(posedge clk) begin
        apply_index <= inv_accept_index;
        apply_match <= accept_match;
    end

    // Take fills
    always @(posedge clk) begin
        if (reset) begin
            fill_in_valid <= 1'b0;
            fill_in_fresh <= 1'b0;
            fill_in_ready <= 1'b0;
        end else begin
            fill_in_valid <= fill_in_transfer | (fill_in_valid & ~fill_leave);
            fill_in_fresh <= fill_in_transfer;
            fill_in_ready <= ~(fill_in_transfer | (fill_in_valid & ~fill_leave));
        end
    end

    wire fill_in_clock;
    iotlb_clock_gate fill_in_gate (
        .clk         (clk),
        .enable      (fill_in_transfer),
        .test_enable (scan_en),
        .gated_clock (fill_in_clock)
    );

    always @(posedge fill_in_clock) begin
        fill_in_tag <= host_fill_data[4:0];
        fill_in_fault <= host_fill_data[8] | (host_fill_data[11:10] == 2'b00);
        fill_in_size <= host_fill_data[9];
        fill_in_perm <= host_fill_data[11:10];
        fill_in_attr <= host_fill_data[15:12];
        fill_in_ppn <= host_fill_data[55:16];
    end

    // Load the fill command
    always @(posedge clk) begin
        if (reset) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= (command_valid & ~command_leave) | (fill_move & fill_to_command);
        end
    end

    wire command_clock;
    iotlb_clock_gate command_gate (
        .clk         (clk),
        .enable      (fill_move & fill_to_command),
        .test_enable (scan_en),
        .gated_clock (command_clock)
    );

    always @(posedge command_clock) begin
        command_tag <= fill_in_tag;
        command_context <= fill_entry_context;
        command_vpn <= fill_entry_vpn;
        command_size <= fill_in_size;
        command_ppn <= fill_in_ppn;
        command_perm <= fill_in_perm;
        command_attr <= fill_in_attr;
    end

    // Fill answer buffers
    always @(posedge clk) begin
        if (reset) begin
            answer_full <= 4'd0;
        end else begin
            answer_full <= (answer_full & ~answer_taken) | ({4{fill_move}} & (4'b0001 << fill_port));
        end
    end

    generate
        for (e = 0; e < 4; e = e + 1) begin : answer
            wire answer_clock;
            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (fill_move & (fill_port == e)),
                .test_enable (scan_en),
                .gated_clock (answer_clock)
            );

            reg [6:0]  slot;
            reg [51:0] pa;
            reg [1:0]  perm;
            always @(posedge answer_clock) begin
                slot <= fill_slot;
                pa <= fill_in_fault ? 52'd0 : fill_pa;
                perm <= fill_in_fault ? 2'b00 : fill_in_perm;
            end

            assign answer_slot[7*e +: 7] = slot;
            assign answer_pa[52*e +: 52] = pa;
            assign answer_perm[2*e +: 2] = perm;
        end
    endgenerate

    // Pass the descriptor and its count to the port
    always @(posedge clk) begin
        if (reset) begin
            desc_valid_q <= 4'd0;
        end else begin
            desc_valid_q <= {4{fill_move & ~fill_in_fault}} & (4'b0001 << fill_port);
        end
    end

    wire desc_clock;
    iotlb_clock_gate desc_gate (
        .clk         (clk),
        .enable      (fill_move & ~fill_in_fault),
        .test_enable (scan_en),
        .gated_clock (desc_clock)
    );

    always @(posedge desc_clock) begin
        desc_slot_q <= fill_slot;
        desc_context_q <= fill_entry_context;
        desc_vpn_q <= fill_entry_vpn;
        desc_size_q <= fill_in_size;
        desc_counted_q <= fill_counted;
        desc_index_q <= fill_index;
    end

    // Record the miss order, lower bank first
    wire [1:0] rank1_group = lead_group + 2'd1;
    wire [1:0] rank2_group = lead_group + 2'd2;
    wire [1:0] rank3_group = lead_group + 2'd3;
    wire [4:0] ranked_tag [0:3];
    assign ranked_tag[0] = group_tag[5*lead_group +: 5];
    assign ranked_tag[1] = group_tag[5*rank1_group +: 5];
    assign ranked_tag[2] = group_tag[5*rank2_group +: 5];
    assign ranked_tag[3] = group_tag[5*rank3_group +: 5];

    generate
        for (e = 0; e < 32; e = e + 1) begin : order
            wire [4:0] offset = e - order_write[4:0];
            wire       order_clock;

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (offset < {2'b00, alloc_total}),
                .test_enable (scan_en),
                .gated_clock (order_clock)
            );

            reg  [4:0] tag;

            always @(posedge order_clock) begin
                tag <= ranked_tag[offset[1:0]];
            end

            assign order_tag[5*e +: 5] = tag;
        end
    endgenerate

    // Keep the tag at the head of the order in a register of its own. The entry read for a
    // fill then starts from flops, and not from the 32-way order mux.
    // The miss port's ready comes late, so both outcomes of a send are prepared.
    wire [4:0] order_second = order_read[4:0] + 5'd1;
    wire [4:0] order_after_head = order_tag[5*order_second +: 5];
    wire       order_last = (order_read + 6'd1) == order_write;
    wire [4:0] head_if_sent = order_last ? ranked_tag[0] : order_after_head;
    wire [4:0] head_if_kept = order_empty ? ranked_tag[0] : order_head;

    always @(posedge clk) begin
        order_head <= miss_load ? head_if_sent : head_if_kept;
    end

    always @(posedge clk) begin
        if (reset) begin
            order_write <= 6'd0;
            order_read <= 6'd0;
        end else begin
            order_write <= order_write + {3'd0, alloc_total};
            order_read <= order_read + {5'd0, miss_load};
        end
    end

    // Present misses
    always @(posedge clk) begin
        if (reset) begin
            miss_out_valid <= 1'b0;
        end else begin
            miss_out_valid <= miss_load | (miss_out_valid & ~host_miss_ready);
        end
    end

    wire miss_out_clock;
    iotlb_clock_gate miss_out_gate (
        .clk         (clk),
        .enable      (miss_load),
        .test_enable (scan_en),
        .gated_clock (miss_out_clock)
    );

    always @(posedge miss_out_clock) begin
        miss_out_tag <= order_head;
        miss_out_pasid <= read_entry[35:16];
        miss_out_vpn <= read_entry[71:36];
        miss_out_write <= read_entry[84];
    end

    // Count the free entries of each group for the credit. Releases are counted one cycle
    // late, which only makes the credit more cautious, to keep the fill decision out of it.
    reg  [15:0] group_free;
    reg  [3:0]  released_move;
    reg  [3:0]  released_command;
    wire [15:0] group_free_next;
    wire [3:0]  group_ok;
    generate
        for (g = 0; g < 4; g = g + 1) begin : credit
            wire [3:0] kept = group_free[4*g +: 4] + {3'd0, released_move[g]} + {3'd0, released_command[g]};

            // Decide the credit for both outcomes of the allocation, which comes late from the banks
            wire ok_if_taken = kept > GROUP_RESERVE;
            wire ok_if_none = kept >= GROUP_RESERVE;

            assign group_free_next[4*g +: 4] = kept - {3'd0, group_take[g]};
            assign group_ok[g] = group_take[g] ? ok_if_taken : ok_if_none;
        end
    endgenerate

    // Find the group with the most free entries. The lead group takes every single miss, so
    // when it takes one the next lead is chosen among the other three. The counts are a cycle
    // old, which keeps the bank inputs off this path.
    function [1:0] most_free;
        input [15:0] count;
        reg [1:0] low;
        reg [1:0] high;
        begin
            low = (count[7:4] > count[3:0]) ? 2'd1 : 2'd0;
            high = (count[15:12] > count[11:8]) ? 2'd3 : 2'd2;
            most_free = (count[4*high +: 4] > count[4*low +: 4]) ? high : low;
        end
    endfunction

    wire [15:0] free_without_lead = group_free & ~(16'hF << (4*lead_group));
    wire [1:0]  lead_next = (|alloc_valid) ? most_free(free_without_lead) : most_free(group_free);

    always @(posedge clk) begin
        if (reset) begin
            group_free <= {4{4'd8}};
            released_move <= 4'd0;
            released_command <= 4'd0;
            issue_ok_q <= 1'b0;
            lead_group <= 2'd0;
        end else begin
            group_free <= group_free_next;
            released_move <= {4{fill_move & ~fill_to_command}} & (4'b0001 << fill_in_tag[4:3]);
            released_command <= {4{command_leave}} & (4'b0001 << command_tag[4:3]);
            issue_ok_q <= &group_ok;
            lead_group <= lead_next;
        end
    end

    // Report counts and events
    always @(posedge clk) begin
        if (reset) begin
            stale_count_valid_q <= 1'b0;
            fill_release_valid_q <= 1'b0;
            born_count_valid_q <= 4'd0;
            large_valid_q <= 1'b0;
            count_miss_q <= 1'b0;
            count_fill_q <= 1'b0;
            count_stray_fill_q <= 1'b0;
        end else begin
            stale_count_valid_q <= |apply_count;
            fill_release_valid_q <= fill_move & fill_in_fault & fill_counted;
            born_count_valid_q <= born_hit;
            large_valid_q <= fill_move & ~fill_in_fault & fill_in_size;
            count_miss_q <= miss_transfer;
            count_fill_q <= fill_in_fresh & fill_outstanding;
            count_stray_fill_q <= fill_in_fresh & ~fill_outstanding;
        end
    end

    always @(posedge clk) begin
        stale_count_index_q <= apply_index;
        stale_count_q <= popcount32(apply_count);
        fill_release_index_q <= fill_index;
        born_count_index_q <= born_oldest;
        large_context_q <= fill_entry_context;
    end

    assign issue_ok = issue_ok_q;

    assign fill_context = command_context;
    assign fill_vpn = command_vpn;
    assign fill_size = command_size;
    assign fill_ppn = command_ppn;
    assign fill_perm = command_perm;
    assign fill_attr = command_attr;

    assign large_valid = large_valid_q;
    assign large_context = large_context_q;

    assign answer_valid = answer_full;

    assign desc_valid = desc_valid_q;
    assign desc_slot = desc_slot_q;
    assign desc_context = desc_context_q;
    assign desc_vpn = desc_vpn_q;
    assign desc_size = desc_size_q;
    assign desc_counted = desc_counted_q;
    assign desc_index = desc_index_q;

    assign stale_count_valid = stale_count_valid_q;
    assign stale_count_index = stale_count_index_q;
    assign stale_count = stale_count_q;
    assign fill_release_valid = fill_release_valid_q;
    assign fill_release_index = fill_release_index_q;
    assign born_count_valid = born_count_valid_q;
    assign born_count_index = born_count_index_q;
    assign born_charge = born_charge_q | born_pending[7:0] | born_pending[15:8] | born_pending[23:16] | born_pending[31:24];

    // Force the handshake outputs low in reset
    assign host_miss_valid = miss_out_valid & ~port_reset;
    assign host_miss_tag = miss_out_tag;
    assign host_miss_pasid = miss_out_pasid;
    assign host_miss_vpn = miss_out_vpn;
    assign host_miss_write = miss_out_write;
    assign host_fill_ready = fill_in_ready & ~port_reset;

    assign count_miss = count_miss_q;
    assign count_fill = count_fill_q;
    assign count_stray_fill = count_stray_fill_q;

endmodule

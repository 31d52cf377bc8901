// In-flight descriptor tracker

module iotlb_inflight (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // slot check for the request in S0
    input  wire [6:0]   busy_slot,
    output wire         busy,

    // retire
    input  wire         retire_valid,
    input  wire [6:0]   retire_slot,
    output wire         stray_retire,

    // hit allocation
    input  wire         hit_valid,
    input  wire [6:0]   hit_slot,
    input  wire [6:0]   hit_context,
    input  wire [35:0]  hit_vpn,
    input  wire         hit_size,

    // fill descriptor
    input  wire         desc_valid,
    input  wire [6:0]   desc_slot,
    input  wire [6:0]   desc_context,
    input  wire [35:0]  desc_vpn,
    input  wire         desc_size,
    input  wire         desc_counted,
    input  wire [2:0]   desc_index,
    output wire         pending_free,

    // invalidation state
    input  wire [2:0]   inv_head,
    input  wire [7:0]   inv_active,
    input  wire [7:0]   inv_scanning,
    input  wire [7:0]   inv_wide,
    input  wire [55:0]  inv_context,
    input  wire [287:0] inv_first,
    input  wire [287:0] inv_last,

    // descriptor scan
    input  wire         scan_start,
    input  wire [2:0]   scan_index,
    input  wire         scan_wide,
    input  wire [6:0]   scan_context,
    input  wire [35:0]  scan_first,
    input  wire [35:0]  scan_last,
    output wire         scan_done,

    // counts
    output wire         alloc_count_valid,
    output wire [2:0]   alloc_count_index,
    output wire         scan_count_valid,
    output wire [2:0]   scan_count_index,
    output wire         retire_count_valid,
    output wire [2:0]   retire_count_index,
    output wire [7:0]   charge_pending
);

    // Page range test for ranges shorter than 2048 pages, which hold both ends in one or two
    // aligned blocks of 2048 pages. A 2 MB descriptor is tested with the far page of its
    // region on each side.
    function covers;
        input [35:0] first;
        input [35:0] last;
        input [35:0] vpn;
        input        size;
        reg        at_first;
        reg        at_last;
        reg [10:0] top;
        reg [10:0] bottom;
        begin
            at_first = vpn[35:11] == first[35:11];
            at_last = vpn[35:11] == last[35:11];
            top = size ? {vpn[10:9], 9'h1FF} : vpn[10:0];
            bottom = size ? {vpn[10:9], 9'h000} : vpn[10:0];
            covers = (at_first | at_last) & (~at_first | (top >= first[10:0])) & (~at_last | (bottom <= last[10:0]));
        end
    endfunction

    // Descriptor flags
    reg [127:0] descriptor_valid;
    reg [127:0] descriptor_counted;
    wire [383:0] descriptor_index;

    // Retire register
    reg         retire_q;
    reg [6:0]   retire_slot_q;

    // Fill descriptor waiting for a cycle without a hit
    reg         pending_valid;
    reg         pending_free_q;
    reg [6:0]   pending_slot;
    reg [6:0]   pending_context;
    reg [35:0]  pending_vpn;
    reg         pending_size;
    reg         pending_counted;
    reg [2:0]   pending_index;

    // Write stage
    reg         write_valid;
    reg [6:0]   write_slot;
    reg [6:0]   write_context;
    reg [35:0]  write_vpn;
    reg         write_size;
    reg         write_fill;
    reg         write_carried;
    reg [2:0]   write_carried_index;
    reg         write_killed;
    reg [7:0]   write_match;
    reg [7:0]   write_live;

    // Scan pipeline
    reg         scan_active;
    reg [6:0]   scan_pointer;
    reg [2:0]   scan_target;
    reg         read_valid;
    reg [6:0]   read_slot;
    reg         read_last;
    reg         read_bypass;
    reg [43:0]  read_bypass_word;
    reg         match_valid;
    reg [6:0]   match_slot;
    reg         match_last;

    // Outputs
    reg         alloc_count_q;
    reg [2:0]   alloc_index_q;
    reg         scan_count_q;
    reg         scan_done_q;
    reg         retire_count_q;
    reg [2:0]   retire_index_q;
    reg         stray_q;

    wire [63:0] read_word;

    genvar q;
    genvar k;

    // Retire a written descriptor, or one that still waits to be written
    wire retire_pending = retire_q & pending_valid & (retire_slot_q == pending_slot);
    wire retire_writing = retire_q & write_valid & write_fill & ~write_killed & (retire_slot_q == write_slot);
    wire retire_written = retire_q & descriptor_valid[retire_slot_q];
    wire retire_hit = retire_pending | retire_writing | retire_written;
    reg        retire_counted;
    reg  [2:0] retire_index;
    always @(*) begin
        if (retire_pending) begin
            retire_counted = pending_counted;
            retire_index = pending_index;
        end else if (retire_writing) begin
            retire_counted = write_carried;
            retire_index = write_carried_index;
        end else begin
            retire_counted = retire_written & descriptor_counted[retire_slot_q];
            retire_index = descriptor_index[3*retire_slot_q +: 3];
        end
    end

    // Take a hit, or else the fill descriptor. A descriptor that arrives in a cycle without
    // a hit goes straight on, because its answer can leave in that same cycle.
    wire        take_arriving = desc_valid & ~hit_valid;
    wire        take_pending = pending_valid & ~hit_valid;
    wire        compare_valid = hit_valid | desc_valid | pending_valid;
    wire [6:0]  fill_slot = pending_valid ? pending_slot : desc_slot;
    wire [6:0]  fill_context = pending_valid ? pending_context : desc_context;
    wire [35:0] fill_vpn = pending_valid ? pending_vpn : desc_vpn;
    wire        fill_size = pending_valid ? pending_size : desc_size;
    wire        fill_counted = pending_valid ? pending_counted : desc_counted;
    wire [2:0]  fill_index = pending_valid ? pending_index : desc_index;
    wire [6:0]  compare_slot = hit_valid ? hit_slot : fill_slot;
    wire [6:0]  compare_context = hit_valid ? hit_context : fill_context;
    wire [35:0] compare_vpn = hit_valid ? hit_vpn : fill_vpn;
    wire        compare_size = hit_valid ? hit_size : fill_size;

    // Compare the new descriptor with every active or scanning invalidation
    wire [7:0] compare_match;
    generate
        for (q = 0; q < 8; q = q + 1) begin : invalidation
            wire same_context = inv_context[7*q +: 7] == compare_context;
            wire in_range = covers(inv_first[36*q +: 36], inv_last[36*q +: 36], compare_vpn, compare_size);
            assign compare_match[q] = (inv_active[q] | inv_scanning[q]) & same_context & (inv_wide[q] | in_range);
        end
    endgenerate

    // Pick the oldest match of the write stage: the lowest at or above the head of the queue,
    // else the lowest below it. This avoids a rotate and an add on the way to 128 slots.
    wire [7:0]  head_and_above = 8'hFF << inv_head;
    wire [7:0]  match_above = write_match & head_and_above;
    wire [7:0]  match_pool = (|match_above) ? match_above : write_match;
    wire [7:0]  match_first = match_pool & ~(match_pool - 8'd1);
    reg  [2:0]  oldest;
    always @(*) begin : pick
        integer i;
        oldest = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            oldest = oldest | ({3{match_first[i]}} & i[2:0]);
        end
    end

    // A fill descriptor brings the count of its miss, and is counted here only if it has none.
    // The matches with active invalidations are combined after the register, off the compare path.
    wire       write_active = |write_live;
    wire       write_dropped = write_fill & (write_killed | retire_writing);
    wire       write_flags = write_valid & ~write_dropped;
    wire       count_now = write_flags & write_active & ~write_carried;
    wire       write_counted = write_carried | count_now;
    wire [2:0] write_index = write_carried ? write_carried_index : oldest;

    // Drop a slot from the scan once it is retired or counted after its read
    wire read_lost = (retire_q & (retire_slot_q == scan_pointer)) | (count_now & (write_slot == scan_pointer));
    wire match_lost = (retire_q & (retire_slot_q == read_slot)) | (count_now & (write_slot == read_slot));
    wire update_lost = (retire_q & (retire_slot_q == match_slot)) | (count_now & (write_slot == match_slot));
    wire scan_update = match_valid & ~update_lost;
    wire scan_counts_fill = scan_update & (match_slot == fill_slot);
    wire scan_counts_pending = scan_update & pending_valid & (match_slot == pending_slot);
    wire scan_counts_write = scan_update & write_flags & write_fill & (match_slot == write_slot);

    // Compare the word read with the scanned invalidation
    wire [43:0] scanned_word = read_bypass ? read_bypass_word : read_word[43:0];
    wire [6:0]  read_context = scanned_word[43:37];
    wire [35:0] read_vpn = scanned_word[36:1];
    wire        read_size = scanned_word[0];
    wire        read_hit = (read_context == scan_context) & (scan_wide | covers(scan_first, scan_last, read_vpn, read_size));

    // Register the compare
    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= compare_valid;
        end
    end

    wire write_clock;
    iotlb_clock_gate write_gate (
        .clk         (clk),
        .enable      (compare_valid),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    always @(posedge write_clock) begin
        write_slot <= compare_slot;
        write_context <= compare_context;
        write_vpn <= compare_vpn;
        write_size <= compare_size;
        write_fill <= ~hit_valid;
        write_carried <= ~hit_valid & (fill_counted | scan_counts_fill);
        write_carried_index <= fill_counted ? fill_index : scan_target;
        write_killed <= ~hit_valid & retire_q & (retire_slot_q == fill_slot);
        write_match <= compare_match;
        write_live <= compare_match & inv_active;
    end

    // Hold the fill descriptor until a cycle without a hit
    wire pending_next = (desc_valid & ~take_arriving) | (pending_valid & ~take_pending & ~retire_pending);

    always @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
            pending_free_q <= 1'b0;
        end else begin
            pending_valid <= pending_next;
            pending_free_q <= ~pending_next;
        end
    end

    wire pending_clock;
    iotlb_clock_gate pending_gate (
        .clk         (clk),
        .enable      (desc_valid & hit_valid),
        .test_enable (scan_en),
        .gated_clock (pending_clock)
    );

    always @(posedge pending_clock) begin
        pending_slot <= desc_slot;
        pending_context <= desc_context;
        pending_vpn <= desc_vpn;
        pending_size <= desc_size;
    end

    // Follow the count of the waiting descriptor, which the scan can take meanwhile
    always @(posedge clk) begin
        if (desc_valid & hit_valid) begin
            pending_counted <= desc_counted;
            pending_index <= desc_index;
        end else if (scan_counts_pending & ~pending_counted) begin
            pending_counted <= 1'b1;
            pending_index <= scan_target;
        end
    end

    // Register the retire
    always @(posedge clk) begin
        if (reset) begin
            retire_q <= 1'b0;
        end else begin
            retire_q <= retire_valid;
        end
    end

    always @(posedge clk) begin
        retire_slot_q <= retire_slot;
    end

    // Step the scan through all slots
    always @(posedge clk) begin
        if (reset) begin
            scan_active <= 1'b0;
            scan_pointer <= 7'd0;
        end else if (scan_start) begin
            scan_active <= 1'b1;
            scan_pointer <= 7'd0;
        end else if (scan_active) begin
            scan_active <= scan_pointer != 7'd127;
            scan_pointer <= scan_pointer + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (scan_start) begin
            scan_target <= scan_index;
        end
    end

    iotlb_sram_128x64_2p descriptors (
        .clk           (clk),
        .read_enable   (scan_active),
        .read_address  (scan_pointer),
        .read_data     (read_word),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    ({20'd0, write_context, write_vpn, write_size}),
        .write_mask    ({64{1'b1}})
    );

    // Read the slot: a counted descriptor is passed over, and a fill descriptor that is not
    // in the macro yet is taken from the pending register or the write stage
    wire from_pending = pending_valid & (pending_slot == scan_pointer);
    wire from_write = write_flags & write_fill & (write_slot == scan_pointer);
    wire read_eligible = from_pending ? ~pending_counted : (from_write ? ~write_counted : (descriptor_valid[scan_pointer] & ~descriptor_counted[scan_pointer]));

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            match_valid <= 1'b0;
        end else begin
            read_valid <= scan_active & read_eligible & ~read_lost;
            match_valid <= read_valid & read_hit & ~match_lost;
        end
    end

    always @(posedge clk) begin
        read_slot <= scan_pointer;
        read_last <= scan_active & (scan_pointer == 7'd127);
        read_bypass <= from_pending | from_write;
        read_bypass_word <= from_pending ? {pending_context, pending_vpn, pending_size} : {write_context, write_vpn, write_size};
        match_slot <= read_slot;
        match_last <= read_last;
    end

    // Update the flags of every slot. A scan count for a descriptor that is still on its way
    // goes with it instead.
    wire scan_counts_slot = scan_update & ~scan_counts_pending & ~scan_counts_write;
    generate
        for (k = 0; k < 128; k = k + 1) begin : slot
            wire written = write_flags & (write_slot == k);
            wire scanned = scan_counts_slot & (match_slot == k);
            wire retired = retire_written & (retire_slot_q == k);

            always @(posedge clk) begin
                if (reset) begin
                    descriptor_valid[k] <= 1'b0;
                    descriptor_counted[k] <= 1'b0;
                end else if (retired) begin
                    descriptor_valid[k] <= 1'b0;
                end else if (written) begin
                    descriptor_valid[k] <= 1'b1;
                    descriptor_counted[k] <= write_counted | scan_counts_write;
                end else if (scanned) begin
                    descriptor_counted[k] <= 1'b1;
                end
            end

            // Clock the slot's invalidation index only when it changes
            wire       index_clock;
            reg  [2:0] index;

            iotlb_clock_gate index_gate (
                .clk         (clk),
                .enable      (written | scanned),
                .test_enable (scan_en),
                .gated_clock (index_clock)
            );

            always @(posedge index_clock) begin
                if (written & write_counted) begin
                    index <= write_index;
                end else begin
                    index <= scan_target;
                end
            end

            assign descriptor_index[3*k +: 3] = index;
        end
    endgenerate

    // Report counts
    always @(posedge clk) begin
        if (reset) begin
            alloc_count_q <= 1'b0;
            scan_count_q <= 1'b0;
            scan_done_q <= 1'b0;
            retire_count_q <= 1'b0;
            stray_q <= 1'b0;
        end else begin
            alloc_count_q <= count_now;
            scan_count_q <= scan_update;
            scan_done_q <= match_last;
            retire_count_q <= retire_hit & retire_counted;
            stray_q <= retire_q & ~retire_hit;
        end
    end

    always @(posedge clk) begin
        alloc_index_q <= oldest;
        retire_index_q <= retire_index;
    end

    // A retire sampled with the request applies first
    assign busy = descriptor_valid[busy_slot] & ~(retire_q & (retire_slot_q == busy_slot));

    assign stray_retire = stray_q;
    assign pending_free = pending_free_q;
    assign scan_done = scan_done_q;
    assign alloc_count_valid = alloc_count_q;
    assign alloc_count_index = alloc_index_q;
    assign scan_count_valid = scan_count_q;
    assign scan_count_index = scan_target;
    assign retire_count_valid = retire_count_q;
    assign retire_count_index = retire_index_q;
    assign charge_pending = {8{write_valid}} & write_match;

endmodule

// Invalidation sequencer

module iotlb_inv_seq #(
    parameter CONTEXTS = 64
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                port_reset,
    input  wire                scan_en,

    // host invalidation and completion
    input  wire                host_inv_valid,
    output wire                host_inv_ready,
    input  wire                host_inv_range,
    input  wire [19:0]         host_inv_pasid,
    input  wire [35:0]         host_inv_vpn,
    input  wire [9:0]          host_inv_pages,
    input  wire [7:0]          host_inv_id,
    output wire                host_cmp_valid,
    output wire [7:0]          host_cmp_id,

    // directory fifth port
    output wire                dir_search_valid,
    output wire [19:0]         dir_search_pasid,
    input  wire                dir_found,
    input  wire [6:0]          dir_context,
    input  wire                dir_large,
    input  wire                dir_enable,
    input  wire [CONTEXTS-1:0] context_enable,
    output wire                set_clean_valid,
    output wire [6:0]          set_clean_context,
    input  wire                repoint_valid,
    input  wire [6:0]          repoint_context,

    // bank commands
    output wire [3:0]          bank_inv_valid,
    input  wire [3:0]          bank_inv_ready,
    output wire                bank_inv_sweep,
    output wire [6:0]          bank_inv_context,
    output wire [7:0]          bank_inv_set,
    output wire [143:0]        bank_inv_vpn,

    // invalidation state
    output wire                inv_busy,
    output wire [2:0]          inv_head,
    output wire [7:0]          inv_active,
    output wire [7:0]          inv_scanning,
    output wire [7:0]          inv_wide,
    output wire [55:0]         inv_context,
    output wire [287:0]        inv_first,
    output wire [287:0]        inv_last,
    output wire                inv_accept_valid,
    output wire [2:0]          inv_accept_index,
    output wire                inv_accept_wide,
    output wire [6:0]          inv_accept_context,
    output wire [35:0]         inv_accept_first,
    output wire [35:0]         inv_accept_last,
    output wire                scan_start,
    output wire [2:0]          scan_index,
    output wire                scan_wide,
    output wire [6:0]          scan_context,
    output wire [35:0]         scan_first,
    output wire [35:0]         scan_last,

    // counts from the in-flight trackers
    input  wire [3:0]          scan_done,
    input  wire [3:0]          alloc_count_valid,
    input  wire [11:0]         alloc_count_index,
    input  wire [3:0]          scan_count_valid,
    input  wire [11:0]         scan_count_index,
    input  wire [3:0]          retire_count_valid,
    input  wire [11:0]         retire_count_index,
    input  wire [31:0]         charge_pending,

    // counts from the miss table
    input  wire                stale_count_valid,
    input  wire [2:0]          stale_count_index,
    input  wire [5:0]          stale_count,
    input  wire                fill_release_valid,
    input  wire [2:0]          fill_release_index,
    input  wire [3:0]          born_count_valid,
    input  wire [11:0]         born_count_index,
    input  wire [7:0]          born_charge,

    // counter event
    output wire                count_invalidation
);

    // A lookup granted before the last command can still allocate up to four edges after
    // that grant, so the invalidation stays active until then.
    localparam DRAIN = 2'd3;

    // Context IDs stay below CONTEXTS, so this one matches no bank entry, descriptor or miss
    localparam NO_CONTEXT = 7'h7F;

    genvar e;

    // Input register
    reg         in_valid;
    reg         in_ready;
    reg         in_range;
    reg [19:0]  in_pasid;
    reg [35:0]  in_vpn;
    reg [9:0]   in_pages;
    reg [7:0]   in_id;

    // Directory answer
    reg         looked_up;
    reg         search_found;
    reg [6:0]   search_context;
    reg         search_large;
    reg         search_disabled;

    // Queue
    reg [7:0]   entry_valid;
    reg [7:0]   entry_found;
    wire [7:0]  entry_wide;
    wire [7:0]  entry_sweep;
    reg [7:0]   entry_worked;
    reg [7:0]   entry_scanned;
    reg [7:0]   entry_quiet;
    reg [79:0]  entry_count;
    wire [63:0]  entry_id;
    wire [55:0]  entry_context;
    wire [55:0]  entry_context_kept;
    wire [287:0] entry_first;
    wire [287:0] entry_last;
    reg [2:0]   head;
    reg [2:0]   tail;

    // Work engine
    reg         work_busy;
    reg         work_draining;
    reg [1:0]   work_tail;
    reg [2:0]   work_entry;
    reg [2:0]   work_pointer;
    reg         work_sweep;
    reg [6:0]   work_context;
    reg [33:0]  work_group;
    reg [8:0]   work_remaining;
    // Bank 0 of a range's last group is always covered, so only banks 3 to 1 are stored
    reg [3:1]   work_last_mask;
    reg [3:0]   bank_valid_q;

    // Scan engine
    reg         scan_busy;
    reg [2:0]   scan_entry;
    reg [2:0]   scan_pointer;
    reg [3:0]   scan_seen;
    reg         scan_start_q;
    reg         scan_wide_q;
    reg [6:0]   scan_context_q;
    reg [35:0]  scan_first_q;
    reg [35:0]  scan_last_q;

    // Outputs
    reg         accept_valid_q;
    reg [2:0]   accept_index_q;
    reg         accept_wide_q;
    reg [6:0]   accept_context_q;
    reg [35:0]  accept_first_q;
    reg [35:0]  accept_last_q;
    reg         cmp_valid_q;
    reg [7:0]   cmp_id_q;
    reg         clean_valid_q;
    reg [6:0]   clean_context_q;

    // Take an invalidation into the input register, then leave a cycle free
    wire in_transfer = host_inv_valid & in_ready & ~port_reset;

    always @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= in_transfer;
        end
    end

    wire in_clock;
    iotlb_clock_gate in_gate (
        .clk         (clk),
        .enable      (in_transfer),
        .test_enable (scan_en),
        .gated_clock (in_clock)
    );

    always @(posedge in_clock) begin
        in_range <= host_inv_range;
        in_pasid <= host_inv_pasid;
        in_vpn <= host_inv_vpn;
        in_pages <= host_inv_pages;
        in_id <= host_inv_id;
    end

    // Register the directory's answer. The search spans the whole directory, so the queue
    // entry and both engines start a cycle later, from flops. The input register holds still
    // for that cycle, because a transfer is always followed by a free cycle.
    always @(posedge clk) begin
        if (reset) begin
            looked_up <= 1'b0;
        end else begin
            looked_up <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            search_found <= dir_found;
            search_context <= dir_context;
            search_large <= dir_large;
            search_disabled <= ~dir_enable;
        end
    end

    // Keep the directory's last re-point for a cycle. A search in the cycle before a write
    // takes effect still found the old PASID, and its context is checked from flops.
    reg       repoint_late_valid;
    reg [6:0] repoint_late_context;

    always @(posedge clk) begin
        if (reset) begin
            repoint_late_valid <= 1'b0;
        end else begin
            repoint_late_valid <= repoint_valid;
        end
    end

    always @(posedge clk) begin
        repoint_late_context <= repoint_context;
    end

    // Drop a re-pointed context from the search result
    wire search_repointed = (repoint_valid & (search_context == repoint_context)) | (repoint_late_valid & (search_context == repoint_late_context));
    wire [6:0] search_context_kept = search_repointed ? NO_CONTEXT : search_context;

    // Work out both forms of the range while the directory is searched
    wire [35:0] range_end = in_vpn + {26'd0, in_pages};
    wire        quad_carry = ({1'b0, in_vpn[1:0]} + {1'b0, in_pages[1:0]}) > 3'd3;
    wire        region_carry = ({1'b0, in_vpn[8:0]} + {1'b0, in_pages[8:0]}) > 10'd511;
    wire [8:0]  quad_count = {1'b0, in_pages[9:2]} + {8'd0, quad_carry};
    wire [1:0]  region_count = {1'b0, in_pages[9]} + {1'b0, region_carry};
    wire        plain_sweep = quad_count[8];
    wire        wide_sweep = region_count[1];
    wire [35:0] wide_first = {in_vpn[35:9], 9'd0};
    wire [35:0] wide_last = {range_end[35:9], 9'h1FF};

    // Choose the form that the context's LARGE flag asks for
    wire        take_found = looked_up & search_found;
    wire        new_wide = ~in_range;
    wire [35:0] new_first = new_wide ? 36'd0 : (search_large ? wide_first : in_vpn);
    wire [35:0] new_last = new_wide ? {36{1'b1}} : (search_large ? wide_last : range_end);
    wire        new_sweep = new_wide | (search_large ? wide_sweep : plain_sweep);
    wire [8:0]  new_remaining = search_large ? {region_count, 7'h7F} : quad_count;
    wire [3:0]  new_first_mask = search_large ? 4'hF : (4'hF << in_vpn[1:0]);
    wire [3:0]  new_last_mask = search_large ? 4'hF : (4'hF >> (2'd3 - range_end[1:0]));

    // Write the queue entry
    wire [7:0] write_onehot = {8{looked_up}} & (8'd1 << tail);

    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            wire entry_clock;
            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (write_onehot[e]),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            reg [7:0]  id;
            reg [35:0] first;
            reg [35:0] last;
            reg        wide;
            reg        sweep;
            always @(posedge entry_clock) begin
                id <= in_id;
                first <= new_first;
                last <= new_last;
                wide <= new_wide;
                sweep <= new_sweep;
            end

            // Replace the context once the directory gives it another PASID
            reg  [6:0] context_id;
            wire       repointed = repoint_valid & (context_id == repoint_context);
            wire       context_clock;
            iotlb_clock_gate context_gate (
                .clk         (clk),
                .enable      (write_onehot[e] | repointed),
                .test_enable (scan_en),
                .gated_clock (context_clock)
            );

            always @(posedge context_clock) begin
                context_id <= write_onehot[e] ? search_context_kept : NO_CONTEXT;
            end

            assign entry_context_kept[7*e +: 7] = repointed ? NO_CONTEXT : context_id;

            assign entry_id[8*e +: 8] = id;
            assign entry_context[7*e +: 7] = context_id;
            assign entry_first[36*e +: 36] = first;
            assign entry_last[36*e +: 36] = last;
            assign entry_wide[e] = wide;
            assign entry_sweep[e] = sweep;
        end
    endgenerate

    // Read the entries that the engines start from
    // The span of a probe is below 512 groups, so its low bits give it exactly
    wire [35:0] work_first_stored = entry_first[36*work_pointer +: 36];
    wire [10:0] work_last_stored = entry_last[36*work_pointer +: 11];
    wire [8:0]  work_span_stored = work_last_stored[10:2] - work_first_stored[10:2];

    // Start bank work in queue order, straight from the search when the engine is free
    wire work_idle = ~work_busy & ~work_draining;
    wire work_from_input = work_idle & looked_up & (work_pointer == tail) & search_found;
    wire work_from_queue = work_idle & entry_valid[work_pointer] & entry_found[work_pointer] & ~entry_worked[work_pointer];
    wire work_skip = work_idle & entry_valid[work_pointer] & entry_worked[work_pointer];
    wire work_skip_input = work_idle & looked_up & (work_pointer == tail) & ~search_found;
    wire work_load = work_from_input | work_from_queue;
    wire load_sweep = work_from_input ? new_sweep : entry_sweep[work_pointer];
    wire [6:0]  load_context = work_from_input ? search_context_kept : entry_context_kept[7*work_pointer +: 7];
    wire [33:0] load_group = work_from_input ? new_first[35:2] : work_first_stored[35:2];
    wire [3:0]  load_last_mask = work_from_input ? new_last_mask : (4'hF >> (2'd3 - work_last_stored[1:0]));
    wire [3:0]  load_first_mask = work_from_input ? new_first_mask : (4'hF << work_first_stored[1:0]);
    wire [8:0]  load_remaining = work_from_input ? new_remaining : work_span_stored;

    // Step the banks together. A bank that is ready early takes the same command again.
    wire work_advance = work_busy & (&(~bank_valid_q | bank_inv_ready));
    wire work_last = work_sweep ? (work_group[7:0] == 8'hFF) : (work_remaining == 9'd0);
    wire work_finish = work_advance & work_last;

    always @(posedge clk) begin
        if (reset) begin
            work_busy <= 1'b0;
            work_draining <= 1'b0;
            work_tail <= 2'd0;
            work_pointer <= 3'd0;
            bank_valid_q <= 4'd0;
        end else if (work_load) begin
            work_busy <= 1'b1;
            if (load_sweep) begin
                bank_valid_q <= 4'hF;
            end else if (load_remaining == 9'd0) begin
                bank_valid_q <= load_first_mask & load_last_mask;
            end else begin
                bank_valid_q <= load_first_mask;
            end
        end else if (work_skip | work_skip_input) begin
            work_pointer <= work_pointer + 3'd1;
        end else if (work_finish) begin
            work_busy <= 1'b0;
            work_draining <= 1'b1;
            work_tail <= DRAIN;
            bank_valid_q <= 4'd0;
        end else if (work_advance) begin
            if (work_sweep | (work_remaining != 9'd1)) begin
                bank_valid_q <= 4'hF;
            end else begin
                bank_valid_q <= {work_last_mask, 1'b1};
            end
        end else if (work_draining) begin
            work_tail <= work_tail - 2'd1;
            if (work_tail == 2'd0) begin
                work_draining <= 1'b0;
                work_pointer <= work_pointer + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (work_load) begin
            work_context <= load_context;
        end else if (repoint_valid & (work_context == repoint_context)) begin
            work_context <= NO_CONTEXT;
        end
    end

    always @(posedge clk) begin
        if (work_load) begin
            work_entry <= work_pointer;
            work_sweep <= load_sweep;
            work_group <= load_sweep ? 34'd0 : load_group;
            work_remaining <= load_remaining;
            work_last_mask <= load_last_mask[3:1];
        end else if (work_advance) begin
            work_group <= work_group + 34'd1;
            work_remaining <= work_remaining - 9'd1;
        end
    end

    wire work_drained = work_draining & (work_tail == 2'd0);

    // Start scans in queue order, straight from the search when no scan runs
    wire scan_from_input = ~scan_busy & looked_up & (scan_pointer == tail) & search_found;
    wire scan_from_queue = ~scan_busy & entry_valid[scan_pointer] & entry_found[scan_pointer] & ~entry_scanned[scan_pointer];
    wire scan_skip = ~scan_busy & entry_valid[scan_pointer] & entry_scanned[scan_pointer];
    wire scan_skip_input = ~scan_busy & looked_up & (scan_pointer == tail) & ~search_found;
    wire scan_load = scan_from_input | scan_from_queue;
    wire [3:0] scan_seen_next = scan_seen | scan_done;
    wire scan_finish = scan_busy & (&scan_seen_next);

    always @(posedge clk) begin
        if (reset) begin
            scan_busy <= 1'b0;
            scan_pointer <= 3'd0;
            scan_seen <= 4'd0;
            scan_start_q <= 1'b0;
        end else begin
            scan_start_q <= scan_load;
            if (scan_load) begin
                scan_busy <= 1'b1;
                scan_seen <= 4'd0;
            end else if (scan_skip | scan_skip_input) begin
                scan_pointer <= scan_pointer + 3'd1;
            end else if (scan_finish) begin
                scan_busy <= 1'b0;
                scan_seen <= 4'd0;
                scan_pointer <= scan_pointer + 3'd1;
            end else if (scan_busy) begin
                scan_seen <= scan_seen_next;
            end
        end
    end

    wire scan_clock;
    iotlb_clock_gate scan_gate (
        .clk         (clk),
        .enable      (scan_load),
        .test_enable (scan_en),
        .gated_clock (scan_clock)
    );

    always @(posedge scan_clock) begin
        scan_entry <= scan_pointer;
        scan_wide_q <= scan_from_input ? new_wide : entry_wide[scan_pointer];
        scan_first_q <= scan_from_input ? new_first : entry_first[36*scan_pointer +: 36];
        scan_last_q <= scan_from_input ? new_last : entry_last[36*scan_pointer +: 36];
    end

    always @(posedge clk) begin
        if (scan_load) begin
            scan_context_q <= scan_from_input ? search_context_kept : entry_context_kept[7*scan_pointer +: 7];
        end else if (repoint_valid & (scan_context_q == repoint_context)) begin
            scan_context_q <= NO_CONTEXT;
        end
    end

    // Sort the count events by entry as they arrive, and register the sums, because the
    // events come from far across the block
    function [3:0] ones12;
        input [11:0] x;
        reg [1:0] pair0;
        reg [1:0] pair1;
        reg [1:0] pair2;
        reg [1:0] pair3;
        reg [1:0] pair4;
        reg [1:0] pair5;
        begin
            pair0 = {1'b0, x[0]} + {1'b0, x[1]};
            pair1 = {1'b0, x[2]} + {1'b0, x[3]};
            pair2 = {1'b0, x[4]} + {1'b0, x[5]};
            pair3 = {1'b0, x[6]} + {1'b0, x[7]};
            pair4 = {1'b0, x[8]} + {1'b0, x[9]};
            pair5 = {1'b0, x[10]} + {1'b0, x[11]};
            ones12 = ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3}) + ({2'd0, pair4} + {2'd0, pair5});
        end
    endfunction

    reg [47:0] up_arriving;
    reg [23:0] down_arriving;
    reg [7:0]  arriving;
    always @(*) begin : sorting
        integer q;
        integer p;
        reg [11:0] up_events;
        reg [4:0]  down_events;
        reg        stale_here;
        for (q = 0; q < 8; q = q + 1) begin
            stale_here = stale_count_valid & (stale_count_index == q[2:0]);
            down_events[4] = fill_release_valid & (fill_release_index == q[2:0]);
            for (p = 0; p < 4; p = p + 1) begin
                up_events[3*p] = alloc_count_valid[p] & (alloc_count_index[3*p +: 3] == q[2:0]);
                up_events[3*p + 1] = scan_count_valid[p] & (scan_count_index[3*p +: 3] == q[2:0]);
                up_events[3*p + 2] = born_count_valid[p] & (born_count_index[3*p +: 3] == q[2:0]);
                down_events[p] = retire_count_valid[p] & (retire_count_index[3*p +: 3] == q[2:0]);
            end
            up_arriving[6*q +: 6] = ({6{stale_here}} & stale_count) + {2'd0, ones12(up_events)};
            down_arriving[3*q +: 3] = {2'd0, down_events[0]} + {2'd0, down_events[1]} + {2'd0, down_events[2]} + {2'd0, down_events[3]} + {2'd0, down_events[4]};
            arriving[q] = stale_here | (|up_events) | (|down_events);
        end
    end

    reg [47:0] up_q;
    reg [23:0] down_q;
    reg [7:0]  arrived;

    always @(posedge clk) begin
        if (reset) begin
            arrived <= 8'd0;
        end else begin
            arrived <= arriving;
        end
    end

    always @(posedge clk) begin
        up_q <= up_arriving;
        down_q <= down_arriving;
    end

    // Apply the sums to the counts
    reg [79:0] count_next;
    always @(*) begin : counting
        integer q;
        for (q = 0; q < 8; q = q + 1) begin
            count_next[10*q +: 10] = entry_count[10*q +: 10] + ({10{arrived[q]}} & ({4'd0, up_q[6*q +: 6]} - {7'd0, down_q[3*q +: 3]}));
        end
    end

    wire [7:0] event_pending = arriving | arrived;

    // Find the entries that are still active or scanning
    wire [7:0] active = entry_valid & entry_found & ~entry_worked;
    wire [7:0] scanning = entry_valid & entry_found & ~entry_scanned;
    wire [7:0] charged = charge_pending[7:0] | charge_pending[15:8] | charge_pending[23:16] | charge_pending[31:24] | born_charge;

    // Keep ENABLE watched for the clean mark
    wire [127:0] enable_all = {{(128-CONTEXTS){1'b0}}, context_enable};
    reg  [7:0]   enabled_now;
    always @(*) begin : watch
        integer q;
        for (q = 0; q < 8; q = q + 1) begin
            enabled_now[q] = enable_all[entry_context[7*q +: 7]];
        end
    end

    // Watch ENABLE also in the cycle between the search and the entry write
    wire enabled_searched = enable_all[search_context];

    // Complete the oldest entry once nothing can still land on its count
    wire complete = entry_valid[head] & ~active[head] & ~scanning[head] & (entry_count[10*head +: 10] == 10'd0) & ~event_pending[head] & ~charged[head];
    wire [7:0] complete_onehot = {8{complete}} & (8'd1 << head);

    // Update the queue state
    wire [7:0] worked_now = {8{work_drained}} & (8'd1 << work_entry);
    wire [7:0] scanned_now = {8{scan_finish}} & (8'd1 << scan_entry);

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 8'd0;
            entry_found <= 8'd0;
            entry_worked <= 8'd0;
            entry_scanned <= 8'd0;
            entry_quiet <= 8'd0;
            head <= 3'd0;
            tail <= 3'd0;
        end else begin
            entry_valid <= (entry_valid | write_onehot) & ~complete_onehot;
            entry_found <= (entry_found & ~write_onehot) | ({8{search_found}} & write_onehot);
            entry_worked <= (entry_worked & ~write_onehot) | ({8{~search_found}} & write_onehot) | worked_now;
            entry_scanned <= (entry_scanned & ~write_onehot) | ({8{~search_found}} & write_onehot) | scanned_now;
            entry_quiet <= ((entry_quiet & ~enabled_now) & ~write_onehot) | ({8{new_wide & search_found & search_disabled & ~enabled_searched}} & write_onehot);
            head <= head + {2'd0, complete};
            tail <= tail + {2'd0, looked_up};
        end
    end

    generate
        for (e = 0; e < 8; e = e + 1) begin : count
            always @(posedge clk) begin
                if (reset | write_onehot[e]) begin
                    entry_count[10*e +: 10] <= 10'd0;
                end else begin
                    entry_count[10*e +: 10] <= count_next[10*e +: 10];
                end
            end
        end
    endgenerate

    // Keep eight outstanding at most, with a free cycle after every transfer
    wire [3:0] outstanding = {3'd0, entry_valid[0]} + {3'd0, entry_valid[1]} + {3'd0, entry_valid[2]} + {3'd0, entry_valid[3]} + {3'd0, entry_valid[4]} + {3'd0, entry_valid[5]} + {3'd0, entry_valid[6]} + {3'd0, entry_valid[7]} + {3'd0, in_valid} + {3'd0, looked_up};
    wire [3:0] outstanding_next = outstanding - {3'd0, complete};

    always @(posedge clk) begin
        if (reset) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= ~in_transfer & (outstanding_next < 4'd8);
        end
    end

    // Report the acceptance, the completion and the clean mark
    always @(posedge clk) begin
        if (reset) begin
            accept_valid_q <= 1'b0;
            cmp_valid_q <= 1'b0;
            clean_valid_q <= 1'b0;
        end else begin
            accept_valid_q <= take_found;
            cmp_valid_q <= complete;
            clean_valid_q <= complete & entry_wide[head] & entry_found[head] & entry_quiet[head] & ~enabled_now[head];
        end
    end

    wire accept_clock;
    iotlb_clock_gate accept_gate (
        .clk         (clk),
        .enable      (take_found),
        .test_enable (scan_en),
        .gated_clock (accept_clock)
    );

    always @(posedge accept_clock) begin
        accept_index_q <= tail;
        accept_wide_q <= new_wide;
        accept_context_q <= search_context_kept;
        accept_first_q <= new_first;
        accept_last_q <= new_last;
    end

    always @(posedge clk) begin
        cmp_id_q <= entry_id[8*head +: 8];
        clean_context_q <= entry_context_kept[7*head +: 7];
    end

    assign host_inv_ready = in_ready & ~port_reset;
    assign host_cmp_valid = cmp_valid_q & ~port_reset;
    assign host_cmp_id = cmp_id_q;
    assign count_invalidation = cmp_valid_q;

    assign dir_search_valid = in_valid;
    assign dir_search_pasid = in_pasid;
    assign set_clean_valid = clean_valid_q;
    assign set_clean_context = clean_context_q;

    assign bank_inv_valid = bank_valid_q;
    assign bank_inv_sweep = work_sweep;
    assign bank_inv_context = work_context;
    assign bank_inv_set = work_group[7:0];
    assign bank_inv_vpn = {work_group, 2'd3, work_group, 2'd2, work_group, 2'd1, work_group, 2'd0};

    assign inv_busy = in_valid | looked_up;
    assign inv_head = head;
    assign inv_active = active;
    assign inv_scanning = scanning;
    assign inv_wide = entry_wide;
    assign inv_context = entry_context;
    assign inv_first = entry_first;
    assign inv_last = entry_last;
    assign inv_accept_valid = accept_valid_q;
    assign inv_accept_index = accept_index_q;
    assign inv_accept_wide = accept_wide_q;
    assign inv_accept_context = accept_context_q;
    assign inv_accept_first = accept_first_q;
    assign inv_accept_last = accept_last_q;

    assign scan_start = scan_start_q;
    assign scan_index = scan_entry;
    assign scan_wide = scan_wide_q;
    assign scan_context = scan_context_q;
    assign scan_first = scan_first_q;
    assign scan_last = scan_last_q;

endmodule

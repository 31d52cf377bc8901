// DMA request port and issue queue

module iotlb_req_port #(
    parameter CONTEXTS = 64
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                port_reset,
    input  wire                scan_en,

    // DMA request
    input  wire                req_valid,
    output wire                req_ready,
    input  wire [19:0]         req_pasid,
    input  wire [47:0]         req_va,
    input  wire [6:0]          req_slot,
    input  wire                req_write,

    // directory search and slot check
    output wire [19:0]         search_pasid,
    input  wire                search_hit,
    input  wire [6:0]          search_context,
    output wire [6:0]          busy_slot,
    input  wire                busy,

    // issue conditions
    input  wire [CONTEXTS-1:0] context_enable,
    input  wire                disable_valid,
    input  wire [6:0]          disable_context,
    input  wire                issue_ok,
    input  wire                answer_valid,
    input  wire                answer_taken,

    // bank requests
    output reg  [3:0]          request_oldest,
    output reg  [3:0]          request_second,
    input  wire                grant_oldest,
    input  wire                grant_second,

    // issue register
    output reg                 issue_fault,
    output reg  [6:0]          issue_slot,
    output reg  [6:0]          issue_context,
    output reg  [35:0]         issue_vpn,
    output reg  [11:0]         issue_offset,
    output reg                 issue_write,
    output reg  [19:0]         issue_pasid
);

    // queue entry: {pasid, write, slot, offset, vpn, context, fault}
    localparam WIDTH = 84;

    reg              ready;
    reg              held_valid;
    reg  [19:0]      held_pasid;
    reg  [47:0]      held_va;
    reg  [6:0]       held_slot;
    reg              held_write;

    wire [WIDTH-1:0] entry [0:3];
    reg  [2:0]       count;
    reg              hole_made;

    wire             accept;
    wire [WIDTH-1:0] incoming;
    wire             insert;
    wire [127:0]     enable_padded;
    wire [2:0]       enabled_now;
    reg  [1:0]       enabled;
    reg  [3:0]       marked;
    wire [3:0]       mark_now;
    reg  [3:0]       marked_next;
    wire             fault_oldest;
    wire             fault_second;
    wire             has_oldest;
    wire             has_second;
    reg              hole;
    wire             lookup_allowed;
    wire             take_oldest;
    wire             take_second;
    wire             take;
    wire [WIDTH-1:1] taken;
    wire [2:0]       remaining;
    wire [2:0]       count_next;
    wire [2:0]       count_taken;
    wire [2:0]       count_kept;
    wire             ready_taken;
    wire             ready_kept;
    wire             held_next;
    reg  [3:0]       entry_load;
    reg  [WIDTH-1:0] entry_next [0:3];
    reg  [2:0]       next_position;
    reg  [3:0]       shift;
    reg  [3:0]       from_behind;
    wire [3:0]       incoming_bank;
    wire [3:0]       oldest_if_first;
    wire [3:0]       oldest_if_second;
    wire [3:0]       oldest_if_none;
    wire [3:0]       second_if_taken;
    wire [3:0]       second_if_none;
    reg  [3:0]       bank_oldest;
    reg  [3:0]       bank_second;
    wire [3:0]       entry_clock;
    wire             issue_clock;
    wire             held_clock;
    integer          position;
    integer          place;

    // take a request into the held register
    assign accept = req_valid & req_ready;
    assign req_ready = ready & ~port_reset;

    iotlb_clock_gate held_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clock (held_clock)
    );

    always @(posedge held_clock) begin
        held_pasid <= req_pasid;
        held_va <= req_va;
        held_slot <= req_slot;
        held_write <= req_write;
    end

    // search the directory and the slot state
    assign search_pasid = held_pasid;
    assign busy_slot = held_slot;
    assign incoming = {held_pasid, held_write, held_slot, held_va[11:0], held_va[47:12], search_context, ~search_hit | busy};

    // The held request enters only a queue that is not full before this cycle's issue, which keeps
    // the grants out of the held register's timing.
    assign insert = held_valid & (count != 3'd4);

    // check the two oldest entries
    assign has_oldest = count != 3'd0;
    assign has_second = count[2] | count[1];
    assign fault_oldest = entry[0][0] | ~enabled[0] | mark_now[0];
    assign fault_second = entry[1][0] | ~enabled[1] | mark_now[1];

    assign lookup_allowed = ~hole & issue_ok;

    always @(*) begin
        request_oldest = bank_oldest & {4{~fault_oldest & lookup_allowed}};
        request_second = bank_second & {4{~fault_second & ~fault_oldest & lookup_allowed}};
    end

    // choose the entry that issues
    assign take_oldest = has_oldest & ~hole & (fault_oldest | grant_oldest);
    assign take_second = ~take_oldest & has_second & ~hole & (fault_second | grant_second);
    assign take = take_oldest | take_second;
    assign taken = take_oldest ? entry[0][WIDTH-1:1] : entry[1][WIDTH-1:1];

    iotlb_clock_gate issue_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (issue_clock)
    );

    always @(posedge issue_clock) begin
        issue_context <= taken[7:1];
        issue_vpn <= taken[43:8];
        issue_offset <= taken[55:44];
        issue_slot <= taken[62:56];
        issue_write <= taken[63];
        issue_pasid <= taken[83:64];
    end

    always @(posedge clk) begin
        if (reset) begin
            issue_fault <= 1'b0;
        end else begin
            issue_fault <= take & (take_oldest ? fault_oldest : fault_second);
        end
    end

    // collapse the queue behind the issued entry and append the held request
    assign remaining = take ? count - 3'd1 : count;
    assign count_next = take ? count_taken : count_kept;
    assign count_taken = count - 3'd1 + {2'd0, insert};
    assign count_kept = count + {2'd0, insert};

    // Every position loads either the entry behind it or the held request. The choice is ready
    // early, so the grant only drives the last select and the clock gate enables.
    always @(*) begin
        for (position = 0; position < 4; position = position + 1) begin
            next_position = position[2:0] + 3'd1;
            shift[position] = take_oldest | (take_second & (position >= 1));
            from_behind[position] = (position < 3) & (count > next_position);
            entry_next[position] = (shift[position] & from_behind[position]) ? entry[(position + 1) % 4] : incoming;
            if (shift[position]) begin
                entry_load[position] = from_behind[position] | (insert & (count == next_position));
            end else begin
                entry_load[position] = insert & (count == position[2:0]);
            end
        end
    end

    // Keep the banks of the two oldest entries ready for the next cycle's requests. Each outcome
    // of the issue is decoded ahead, and the grant picks one.
    assign incoming_bank = 4'd1 << incoming[9:8];
    assign oldest_if_first = (count > 3'd1) ? (4'd1 << entry[1][9:8]) : (insert & (count == 3'd1)) ? incoming_bank : 4'd0;
    assign oldest_if_second = 4'd1 << entry[0][9:8];
    assign oldest_if_none = (count != 3'd0) ? (4'd1 << entry[0][9:8]) : insert ? incoming_bank : 4'd0;
    assign second_if_taken = (count > 3'd2) ? (4'd1 << entry[2][9:8]) : (insert & (count == 3'd2)) ? incoming_bank : 4'd0;
    assign second_if_none = (count > 3'd1) ? (4'd1 << entry[1][9:8]) : (insert & (count == 3'd1)) ? incoming_bank : 4'd0;

    always @(posedge clk) begin
        if (reset) begin
            bank_oldest <= 4'd0;
            bank_second <= 4'd0;
        end else begin
            bank_oldest <= take_oldest ? oldest_if_first : take_second ? oldest_if_second : oldest_if_none;
            bank_second <= take ? second_if_taken : second_if_none;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : queue_entry
            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (entry_load[slot]),
                .test_enable (scan_en),
                .gated_clock (entry_clock[slot])
            );

            reg [WIDTH-1:0] value;

            always @(posedge entry_clock[slot]) begin
                value <= entry_next[slot];
            end

            assign entry[slot] = value;
        end
    endgenerate

    // Sample the context enables of the two oldest entries a cycle before they can issue, which
    // keeps the enable select off the grant path. A disable is seen one cycle late, still inside
    // the data phase of its register write.
    assign enable_padded = {{(128 - CONTEXTS){1'b0}}, context_enable};
    assign enabled_now[0] = enable_padded[entry[0][7:1]];
    assign enabled_now[1] = enable_padded[entry[1][7:1]];
    assign enabled_now[2] = enable_padded[entry[2][7:1]];

    always @(posedge clk) begin
        if (reset) begin
            enabled <= 2'b00;
        end else begin
            if (insert & (remaining == 3'd0)) begin
                enabled[0] <= 1'b1;
            end else if (take_oldest) begin
                enabled[0] <= enabled_now[1];
            end else begin
                enabled[0] <= enabled_now[0];
            end
            if (insert & (remaining == 3'd1)) begin
                enabled[1] <= 1'b1;
            end else if (take) begin
                enabled[1] <= enabled_now[2];
            end else begin
                enabled[1] <= enabled_now[1];
            end
        end
    end

    // Mark every queued lookup of a context that is being disabled, and answer it with a fault
    // when it issues. ENABLE alone is not enough at issue: a lookup can wait behind the miss
    // credit while its entry is cleaned, given another PASID and enabled again. A request in the
    // held register needs no mark, because it is searched again in every cycle until it enters.
    genvar position_index;
    generate
        for (position_index = 0; position_index < 4; position_index = position_index + 1) begin : mark
            assign mark_now[position_index] = marked[position_index] | (disable_valid & (entry[position_index][7:1] == disable_context));
        end
    endgenerate

    always @(*) begin
        for (place = 0; place < 4; place = place + 1) begin
            if (insert & (remaining == place[2:0])) begin
                marked_next[place] = 1'b0;
            end else if (shift[place]) begin
                marked_next[place] = (place < 3) & mark_now[(place + 1) % 4];
            end else begin
                marked_next[place] = mark_now[place];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            marked <= 4'd0;
        end else begin
            marked <= marked_next;
        end
    end

    // Track occupancy, the held register and the ready flag. Both outcomes of the issue are
    // worked out ahead of the grant. A waiting fill answer gets one empty issue slot, a cycle after
    // it is first seen, so that its response slot is free.
    assign held_next = accept | (held_valid & ~insert);
    assign ready_taken = ({1'b0, count_taken} + {3'd0, held_next}) < 4'd4;
    assign ready_kept = ({1'b0, count_kept} + {3'd0, held_next}) < 4'd4;

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            held_valid <= 1'b0;
            ready <= 1'b0;
            hole <= 1'b0;
            hole_made <= 1'b0;
        end else begin
            count <= count_next;
            held_valid <= held_next;
            ready <= take ? ready_taken : ready_kept;
            hole <= answer_valid & ~hole_made & ~answer_taken;
            hole_made <= (hole_made | answer_valid) & ~answer_taken;
        end
    end

endmodule

// PASID directory

module iotlb_pasid_dir #(
    parameter CONTEXTS = 64
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,

    // lookup searches, one PASID a port
    input  wire [79:0]         search_pasid,
    output reg  [3:0]          search_hit,
    output reg  [27:0]         search_context,

    // fifth search port, invalidation sequencer
    input  wire                inv_search_valid,
    input  wire [19:0]         inv_search_pasid,
    output reg                 inv_found,
    output reg  [6:0]          inv_context,
    output reg                 inv_enable,
    output reg                 inv_large,

    // context state
    output wire [CONTEXTS-1:0] context_enable,
    output reg                 disable_valid,
    output reg  [6:0]          disable_context,
    input  wire                set_clean_valid,
    input  wire [6:0]          set_clean_context,
    input  wire                set_large_valid,
    input  wire [6:0]          set_large_context,
    output wire                repoint_valid,
    output wire [6:0]          repoint_context,

    // register access
    input  wire [6:0]          access_index,
    input  wire                load_valid,
    input  wire [19:0]         load_pasid,
    input  wire                load_entry_valid,
    input  wire                load_entry_enable,
    output reg                 load_done,
    output reg                 load_refused,
    output reg  [31:0]         read_data
);

    localparam LOAD_IDLE   = 2'd0;
    localparam LOAD_SEARCH = 2'd1;
    localparam LOAD_DECIDE = 2'd2;

    wire [19:0]         entry_pasid [0:CONTEXTS-1];
    reg  [CONTEXTS-1:0] entry_valid;
    reg  [CONTEXTS-1:0] entry_enable;
    reg  [CONTEXTS-1:0] entry_clean;
    reg  [CONTEXTS-1:0] entry_large;

    reg  [1:0]          load_state;
    reg                 duplicate;
    reg                 was_valid;
    reg                 was_clean;
    reg                 pasid_changes;
    reg  [CONTEXTS-1:0] port_match [0:3];
    reg  [CONTEXTS-1:0] shared_match;
    reg  [19:0]         shared_pasid;
    reg                 shared_found;
    reg                 other_holds_pasid;
    reg  [23:0]         selected;
    wire                loaded_valid;
    wire                loaded_clean;
    wire [19:0]         loaded_pasid;
    reg                 refuse;
    reg                 commit;
    wire [CONTEXTS-1:0] pasid_write;
    wire [CONTEXTS-1:0] pasid_clock;
    integer             port;
    integer             index;

    assign context_enable = entry_enable;

    // search the four lookup ports
    always @(*) begin
        for (port = 0; port < 4; port = port + 1) begin
            search_hit[port] = 1'b0;
            search_context[7*port +: 7] = 7'd0;
            for (index = 0; index < CONTEXTS; index = index + 1) begin
                port_match[port][index] = entry_valid[index] & (entry_pasid[index] == search_pasid[20*port +: 20]);
                if (port_match[port][index] & entry_enable[index]) begin
                    search_hit[port] = 1'b1;
                end
                if (port_match[port][index]) begin
                    search_context[7*port +: 7] = search_context[7*port +: 7] | index[6:0];
                end
            end
        end
    end

    // Search the shared port. The sequencer owns it in any cycle it asks, loads take the rest.
    always @(*) begin
        shared_pasid = inv_search_valid ? inv_search_pasid : load_pasid;
        shared_found = 1'b0;
        inv_context = 7'd0;
        inv_enable = 1'b0;
        inv_large = 1'b0;
        other_holds_pasid = 1'b0;
        for (index = 0; index < CONTEXTS; index = index + 1) begin
            shared_match[index] = entry_valid[index] & (entry_pasid[index] == shared_pasid);
            if (shared_match[index]) begin
                shared_found = 1'b1;
                inv_context = inv_context | index[6:0];
                inv_enable = inv_enable | entry_enable[index];
                inv_large = inv_large | entry_large[index];
            end
            if (shared_match[index] & (index[6:0] != access_index)) begin
                other_holds_pasid = 1'b1;
            end
        end
        inv_found = shared_found;
    end

    // sequence a directory load
    always @(posedge clk) begin
        if (reset) begin
            load_state <= LOAD_IDLE;
            load_done <= 1'b0;
            load_refused <= 1'b0;
        end else begin
            load_done <= 1'b0;
            case (load_state)
                LOAD_IDLE: begin
                    if (load_valid & ~load_done) begin
                        load_state <= LOAD_SEARCH;
                    end
                end
                LOAD_SEARCH: begin
                    if (~inv_search_valid) begin
                        load_state <= LOAD_DECIDE;
                    end
                end
                default: begin
                    load_state <= LOAD_IDLE;
                    load_done <= 1'b1;
                    load_refused <= refuse;
                end
            endcase
        end
    end

    // Register what the refusal rules need during the search, so the decision starts from flops.
    // A completion that marks the entry clean in between is seen by the next write.
    always @(posedge clk) begin
        if (load_state == LOAD_SEARCH) begin
            duplicate <= other_holds_pasid;
            was_valid <= loaded_valid;
            was_clean <= loaded_clean;
            pasid_changes <= loaded_pasid != load_pasid;
        end
    end

    // select the entry that a register access names, for loads and reads alike
    always @(*) begin
        selected = 24'd0;
        for (index = 0; index < CONTEXTS; index = index + 1) begin
            if (access_index == index[6:0]) begin
                selected = {entry_large[index], entry_clean[index], entry_enable[index], entry_valid[index], entry_pasid[index]};
            end
        end
    end

    assign loaded_valid = selected[20];
    assign loaded_clean = selected[22];
    assign loaded_pasid = selected[19:0];

    // apply the refusal rules
    always @(*) begin
        refuse = 1'b0;
        if (load_entry_valid & duplicate) begin
            refuse = 1'b1;
        end
        if (was_valid & ~was_clean) begin
            if (pasid_changes | ~load_entry_valid) begin
                refuse = 1'b1;
            end
        end
        if (load_entry_enable & ~load_entry_valid) begin
            refuse = 1'b1;
        end
        commit = (load_state == LOAD_DECIDE) & ~refuse;
    end

    // write the PASIDs through one clock gate an entry
    genvar entry;
    generate
        for (entry = 0; entry < CONTEXTS; entry = entry + 1) begin : pasid_entry
            assign pasid_write[entry] = commit & (access_index == entry);

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (pasid_write[entry]),
                .test_enable (scan_en),
                .gated_clock (pasid_clock[entry])
            );

            reg [19:0] pasid;

            always @(posedge pasid_clock[entry]) begin
                pasid <= load_pasid;
            end

            assign entry_pasid[entry] = pasid;
        end
    endgenerate

    // update the entry flags
    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= {CONTEXTS{1'b0}};
            entry_enable <= {CONTEXTS{1'b0}};
            entry_clean <= {CONTEXTS{1'b1}};
            entry_large <= {CONTEXTS{1'b0}};
        end else begin
            for (index = 0; index < CONTEXTS; index = index + 1) begin
                // Skip the clean mark on an entry enabled at the completion edge, because the
                // sequencer decided the mark from ENABLE as it stood before that edge.
                if (set_clean_valid & (set_clean_context == index[6:0]) & ~entry_enable[index]) begin
                    entry_clean[index] <= 1'b1;
                    entry_large[index] <= 1'b0;
                end
                if (set_large_valid & (set_large_context == index[6:0])) begin
                    entry_large[index] <= 1'b1;
                end
                if (pasid_write[index]) begin
                    entry_valid[index] <= load_entry_valid;
                    entry_enable[index] <= load_entry_enable;
                end
                if (pasid_write[index] & load_entry_enable) begin
                    entry_clean[index] <= 1'b0;
                end
            end
        end
    end

    // Report a context whose ENABLE falls, in the cycle after the write takes effect. Lookups
    // searched before that edge saw the entry enabled, and the ports mark them.
    always @(posedge clk) begin
        if (reset) begin
            disable_valid <= 1'b0;
        end else begin
            disable_valid <= commit & selected[21] & ~load_entry_enable;
        end
    end

    always @(posedge clk) begin
        disable_context <= access_index;
    end

    // Report a write that gives the context another PASID or clears VALID. Invalidations
    // still holding the context must match nothing in it from the edge the write takes effect.
    assign repoint_valid = commit & ~(was_valid & load_entry_valid & ~pasid_changes);
    assign repoint_context = access_index;

    // read an entry back
    always @(posedge clk) begin
        read_data <= {4'd0, selected[23:20], 4'd0, selected[19:0]};
    end

endmodule

// TLB bank

module iotlb_bank (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // command register of the arbiter
    input  wire         op_valid,
    input  wire [1:0]   op_kind,
    input  wire [1:0]   op_port,
    input  wire [6:0]   op_context,
    input  wire [35:0]  op_vpn,
    input  wire         op_size,
    input  wire [39:0]  op_ppn,
    input  wire [1:0]   op_perm,
    input  wire [3:0]   op_attr,

    // issue registers of the four ports
    input  wire [27:0]  issue_slot,
    input  wire [27:0]  issue_context,
    input  wire [143:0] issue_vpn,
    input  wire [47:0]  issue_offset,
    input  wire [3:0]   issue_write,
    input  wire [79:0]  issue_pasid,

    // translation served
    output wire         result_valid,
    output wire [1:0]   result_port,
    output wire [6:0]   result_slot,
    output wire [6:0]   result_context,
    output wire [35:0]  result_vpn,
    output wire [11:0]  result_offset,
    output wire         result_size,
    output wire [39:0]  result_ppn,
    output wire [1:0]   result_perm,

    // miss allocation
    output wire         miss_valid,
    output wire [1:0]   miss_port,
    output wire [6:0]   miss_slot,
    output wire [6:0]   miss_context,
    output wire [19:0]  miss_pasid,
    output wire [35:0]  miss_vpn,
    output wire [11:0]  miss_offset,
    output wire         miss_write
);

    localparam KIND_LOOKUP = 2'd0;
    localparam KIND_FILL   = 2'd1;
    localparam KIND_SWEEP  = 2'd2;
    localparam KIND_PROBE  = 2'd3;

    // Payload fields. A lookup carries {pasid, offset, write, slot, port}, a fill carries
    // {size, attr, perm, ppn} in the same bits.
    localparam PORT_LSB   = 0;
    localparam SLOT_LSB   = 2;
    localparam WRITE_BIT  = 9;
    localparam OFFSET_LSB = 10;
    localparam PASID_LSB  = 22;
    localparam PPN_LSB    = 0;
    localparam PERM_LSB   = 40;
    localparam ATTR_LSB   = 42;
    localparam SIZE_BIT   = 46;

    // input register
    reg          in_valid;
    reg  [1:0]   in_kind;
    reg  [6:0]   in_context;
    reg  [35:0]  in_vpn;
    reg  [46:0]  in_payload;

    // macro stage
    reg          access_valid;
    reg  [1:0]   access_kind;
    reg  [6:0]   access_context;
    reg  [35:0]  access_vpn;
    reg  [46:0]  access_payload;
    reg          seen_valid0;
    reg          seen_valid1;
    reg          seen_lru;

    // output register
    reg          out_valid;
    reg  [6:0]   out_context;
    reg  [35:0]  out_vpn;
    reg  [46:0]  out_payload;
    reg          out_hit;
    reg          out_size;
    reg  [39:0]  out_ppn;
    reg  [1:0]   out_perm;

    // valid and LRU bits, one a way and one a set
    wire [255:0] valid_way0;
    wire [255:0] valid_way1;
    wire [255:0] lru;
    wire [255:0] set_clock;
    wire         next_valid0;
    wire         next_valid1;
    wire         next_lru;
    wire         lru_now;

    wire [6:0]   lookup_context;
    wire [35:0]  lookup_vpn;
    wire [46:0]  lookup_payload;
    wire [46:0]  command_payload;
    wire         input_clock;
    wire         access_clock;
    wire         output_clock;

    wire [7:0]   set;
    wire [7:0]   in_set;
    wire         bypass;
    wire [15:0]  row_select;
    wire [15:0]  column_select;
    wire         tag_enable;
    wire         data_enable;
    wire [7:0]   macro_address;
    wire [127:0] tag_word;
    wire [127:0] data_word;
    wire [127:0] tag_write;
    wire [127:0] data_write;
    wire [63:0]  new_tag;
    wire [63:0]  new_data;

    wire [6:0]   tag_context0;
    wire [6:0]   tag_context1;
    wire [35:0]  tag_vpn0;
    wire [35:0]  tag_vpn1;
    wire         tag_size0;
    wire         tag_size1;
    wire         valid0;
    wire         valid1;
    wire         context_equal0;
    wire         context_equal1;
    wire         region_equal0;
    wire         region_equal1;
    wire         page_equal0;
    wire         page_equal1;
    wire         hit0;
    wire         hit1;
    wire         fill_size;
    wire         overlap0;
    wire         overlap1;
    wire         fill_way;
    wire         clear0;
    wire         clear1;
    wire         is_lookup;
    wire         is_fill;
    wire         is_sweep;
    wire         is_probe;
    wire         served;

    // select the granted port's issue register
    assign lookup_context = issue_context[7*op_port +: 7];
    assign lookup_vpn = issue_vpn[36*op_port +: 36];
    assign lookup_payload = {5'd0, issue_pasid[20*op_port +: 20], issue_offset[12*op_port +: 12], issue_write[op_port], issue_slot[7*op_port +: 7], op_port};
    assign command_payload = {op_size, op_attr, op_perm, op_ppn};

    iotlb_clock_gate input_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clock (input_clock)
    );

    always @(posedge input_clock) begin
        in_kind <= op_kind;
        if (op_kind == KIND_LOOKUP) begin
            in_context <= lookup_context;
            in_vpn <= lookup_vpn;
            in_payload <= lookup_payload;
        end else begin
            in_context <= op_context;
            in_vpn <= op_vpn;
            in_payload <= command_payload;
        end
    end

    // move the command to the macro stage
    iotlb_clock_gate access_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clock (access_clock)
    );

    // Read the valid and LRU bits of the set as the command enters the macro stage. The command
    // ahead of it writes its own set at this same edge, so take that result where the sets agree.
    assign in_set = in_vpn[9:2];
    assign bypass = access_valid & (set == in_set);

    always @(posedge access_clock) begin
        access_kind <= in_kind;
        access_context <= in_context;
        access_vpn <= in_vpn;
        access_payload <= in_payload;
        seen_valid0 <= bypass ? next_valid0 : valid_way0[in_set];
        seen_valid1 <= bypass ? next_valid1 : valid_way1[in_set];
        seen_lru <= bypass ? next_lru : lru[in_set];
    end

    always @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
            access_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_valid <= op_valid;
            access_valid <= in_valid;
            out_valid <= is_lookup;
        end
    end

    assign set = access_vpn[9:2];
    assign is_lookup = access_valid & (access_kind == KIND_LOOKUP);
    assign is_fill = access_valid & (access_kind == KIND_FILL);
    assign is_sweep = access_valid & (access_kind == KIND_SWEEP);
    assign is_probe = access_valid & (access_kind == KIND_PROBE);

    // The fill writes in the cycle right after its probe read. The arbiter keeps the input
    // register empty then, so the write owns the macro pins.
    assign tag_enable = in_valid | is_fill;
    assign data_enable = (in_valid & ((in_kind == KIND_LOOKUP) | (in_kind == KIND_FILL))) | is_fill;
    assign macro_address = is_fill ? set : in_vpn[9:2];

    iotlb_sram_256x128 tag_memory (
        .clk          (clk),
        .chip_enable  (tag_enable),
        .write_enable (is_fill),
        .address      (macro_address),
        .write_data   (tag_write),
        .read_data    (tag_word)
    );

    iotlb_sram_256x128 data_memory (
        .clk          (clk),
        .chip_enable  (data_enable),
        .write_enable (is_fill),
        .address      (macro_address),
        .write_data   (data_write),
        .read_data    (data_word)
    );

    // compare both ways
    assign tag_context0 = tag_word[6:0];
    assign tag_vpn0 = tag_word[42:7];
    assign tag_size0 = tag_word[43];
    assign tag_context1 = tag_word[70:64];
    assign tag_vpn1 = tag_word[106:71];
    assign tag_size1 = tag_word[107];
    assign valid0 = seen_valid0;
    assign valid1 = seen_valid1;
    assign lru_now = seen_lru;

    assign context_equal0 = tag_context0 == access_context;
    assign context_equal1 = tag_context1 == access_context;
    assign region_equal0 = tag_vpn0[35:9] == access_vpn[35:9];
    assign region_equal1 = tag_vpn1[35:9] == access_vpn[35:9];
    assign page_equal0 = tag_vpn0[8:0] == access_vpn[8:0];
    assign page_equal1 = tag_vpn1[8:0] == access_vpn[8:0];

    assign hit0 = valid0 & context_equal0 & region_equal0 & (tag_size0 | page_equal0);
    assign hit1 = valid1 & context_equal1 & region_equal1 & (tag_size1 | page_equal1);

    // choose the fill's way: same page, else invalid, else least recently used
    assign fill_size = access_payload[SIZE_BIT];
    assign overlap0 = valid0 & context_equal0 & region_equal0 & (tag_size0 | fill_size | page_equal0);
    assign overlap1 = valid1 & context_equal1 & region_equal1 & (tag_size1 | fill_size | page_equal1);
    assign fill_way = overlap0 ? 1'b0 : overlap1 ? 1'b1 : ~valid0 ? 1'b0 : ~valid1 ? 1'b1 : lru_now;

    // merge the new way into the word just read, since the macro has no write mask
    assign new_tag = {20'd0, fill_size, access_vpn, access_context};
    assign new_data = {18'd0, access_payload[ATTR_LSB +: 4], access_payload[PERM_LSB +: 2], access_payload[PPN_LSB +: 40]};
    assign tag_write = fill_way ? {new_tag, tag_word[63:0]} : {tag_word[127:64], new_tag};
    assign data_write = fill_way ? {new_data, data_word[63:0]} : {data_word[127:64], new_data};

    // clear the ways that a sweep or probe matches
    assign clear0 = (is_sweep & valid0 & context_equal0) | (is_probe & hit0);
    assign clear1 = (is_sweep & valid1 & context_equal1) | (is_probe & hit1);

    // Clock the three state bits of the accessed set through one gate, so that every set shares a
    // single next-state value. A reset clocks every set.
    assign row_select = ({16{access_valid}} & (16'd1 << set[7:4])) | {16{reset}};
    assign column_select = (16'd1 << set[3:0]) | {16{reset}};
    assign next_valid0 = ~reset & ((valid0 & ~clear0) | (is_fill & ~fill_way));
    assign next_valid1 = ~reset & ((valid1 & ~clear1) | (is_fill & fill_way));
    assign next_lru = is_fill ? ~fill_way : (is_lookup & (hit0 | hit1)) ? ~hit1 : lru_now;

    genvar index;
    generate
        for (index = 0; index < 256; index = index + 1) begin : set_state
            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (row_select[index / 16] & column_select[index % 16]),
                .test_enable (scan_en),
                .gated_clock (set_clock[index])
            );

            // The LRU bit needs no reset, since two fills write a set before its LRU bit is read.
            reg way0;
            reg way1;
            reg recent;

            always @(posedge set_clock[index]) begin
                way0 <= next_valid0;
                way1 <= next_valid1;
                recent <= next_lru;
            end

            assign valid_way0[index] = way0;
            assign valid_way1[index] = way1;
            assign lru[index] = recent;
        end
    endgenerate

    // register the lookup result
    iotlb_clock_gate output_gate (
        .clk         (clk),
        .enable      (is_lookup),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always @(posedge output_clock) begin
        out_context <= access_context;
        out_vpn <= access_vpn;
        out_payload <= access_payload;
        out_hit <= hit0 | hit1;
        out_size <= hit1 ? tag_size1 : tag_size0;
        out_ppn <= hit1 ? data_word[103:64] : data_word[39:0];
        out_perm <= hit1 ? data_word[105:104] : data_word[41:40];
    end

    // A write that finds only read permission goes to the host as a write miss.
    assign served = out_hit & (~out_payload[WRITE_BIT] | out_perm[1]);

    assign result_valid = out_valid & served;
    assign result_port = out_payload[PORT_LSB +: 2];
    assign result_slot = out_payload[SLOT_LSB +: 7];
    assign result_context = out_context;
    assign result_vpn = out_vpn;
    assign result_offset = out_payload[OFFSET_LSB +: 12];
    assign result_size = out_size;
    assign result_ppn = out_ppn;
    assign result_perm = out_perm;

    assign miss_valid = out_valid & ~served;
    assign miss_port = out_payload[PORT_LSB +: 2];
    assign miss_slot = out_payload[SLOT_LSB +: 7];
    assign miss_context = out_context;
    assign miss_pasid = out_payload[PASID_LSB +: 20];
    assign miss_vpn = out_vpn;
    assign miss_offset = out_payload[OFFSET_LSB +: 12];
    assign miss_write = out_payload[WRITE_BIT];

endmodule

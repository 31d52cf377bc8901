// Bank arbiter

module iotlb_bank_arb (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // lookups offered by the four ports
    input  wire [3:0]  request_oldest,
    input  wire [3:0]  request_second,
    output reg  [3:0]  grant_oldest,
    input  wire [3:0]  oldest_granted,
    output reg  [3:0]  grant_second,

    // invalidation command
    input  wire        inv_valid,
    output wire        inv_ready,
    input  wire        inv_sweep,
    input  wire [6:0]  inv_context,
    input  wire [7:0]  inv_set,
    input  wire [35:0] inv_vpn,

    // fill command
    input  wire        fill_valid,
    output wire        fill_ready,
    input  wire [6:0]  fill_context,
    input  wire [35:0] fill_vpn,
    input  wire        fill_size,
    input  wire [39:0] fill_ppn,
    input  wire [1:0]  fill_perm,
    input  wire [3:0]  fill_attr,

    // command register
    output reg         op_valid,
    output reg  [1:0]  op_kind,
    output reg  [1:0]  op_port,
    output reg  [6:0]  op_context,
    output reg  [35:0] op_vpn,
    output reg         op_size,
    output reg  [39:0] op_ppn,
    output reg  [1:0]  op_perm,
    output reg  [3:0]  op_attr
);

    localparam KIND_LOOKUP = 2'd0;
    localparam KIND_FILL   = 2'd1;
    localparam KIND_SWEEP  = 2'd2;
    localparam KIND_PROBE  = 2'd3;

    reg         fill_last;
    reg         fill_waiting;
    reg  [1:0]  pointer;
    reg  [15:0] ahead;
    wire [3:0]  second_requests;
    wire        oldest_any;
    wire [1:0]  oldest_port;
    wire        second_any;
    wire [1:0]  second_port;
    wire        granted;
    wire [1:0]  granted_port;
    wire        take_inv;
    wire        take_fill;
    wire        lookup_allowed;
    wire        command_clock;
    integer     candidate;
    integer     rival;

    // A fill owns the bank for its probe and the write after it, so nothing is granted in the
    // cycle after a fill grant.
    assign inv_ready = ~fill_last;
    assign take_inv = inv_valid & inv_ready;

    // Hold lookups back on a fill offer seen at the previous edge, not on the offer itself. This
    // keeps the miss table's logic out of the grant path, at the cost of one cycle a fill.
    assign fill_ready = ~fill_last & ~inv_valid & fill_waiting;
    assign take_fill = fill_valid & fill_ready;
    assign lookup_allowed = ~fill_last & ~inv_valid & ~fill_waiting;

    // rank the ports from the pointer, ahead[4*candidate+rival] meaning the rival comes first
    always @(*) begin
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
            for (rival = 0; rival < 4; rival = rival + 1) begin
                ahead[4*candidate + rival] = (rival != candidate) & ((rival[1:0] - pointer) < (candidate[1:0] - pointer));
            end
        end
    end

    // grant the oldest entries first, round robin from the pointer
    always @(*) begin
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
            grant_oldest[candidate] = lookup_allowed & request_oldest[candidate] & ~(|(request_oldest & ahead[4*candidate +: 4]));
        end
    end

    // offer a bank that no oldest entry wants to the second entries of ports that got nothing
    assign second_requests = request_second & ~oldest_granted & {4{lookup_allowed & ~(|request_oldest)}};

    always @(*) begin
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
            grant_second[candidate] = second_requests[candidate] & ~(|(second_requests & ahead[4*candidate +: 4]));
        end
    end

    assign oldest_any = |grant_oldest;
    assign second_any = |grant_second;
    assign oldest_port = {grant_oldest[3] | grant_oldest[2], grant_oldest[3] | grant_oldest[1]};
    assign second_port = {grant_second[3] | grant_second[2], grant_second[3] | grant_second[1]};

    assign granted = oldest_any | second_any;
    assign granted_port = oldest_any ? oldest_port : second_port;

    // register the command
    always @(posedge clk) begin
        if (reset) begin
            op_valid <= 1'b0;
            fill_last <= 1'b0;
            fill_waiting <= 1'b0;
            pointer <= 2'd0;
        end else begin
            op_valid <= take_inv | take_fill | granted;
            fill_last <= take_fill;
            fill_waiting <= fill_valid & ~take_fill;
            if (granted) begin
                pointer <= granted_port + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take_inv) begin
            op_kind <= inv_sweep ? KIND_SWEEP : KIND_PROBE;
        end else if (take_fill) begin
            op_kind <= KIND_FILL;
        end else begin
            op_kind <= KIND_LOOKUP;
        end
        op_port <= granted_port;
    end

    iotlb_clock_gate command_gate (
        .clk         (clk),
        .enable      (take_inv | take_fill),
        .test_enable (scan_en),
        .gated_clock (command_clock)
    );

    always @(posedge command_clock) begin
        op_size <= fill_size;
        op_ppn <= fill_ppn;
        op_perm <= fill_perm;
        op_attr <= fill_attr;
        if (take_inv) begin
            op_context <= inv_context;
        end else begin
            op_context <= fill_context;
        end
        if (take_inv & inv_sweep) begin
            op_vpn <= {26'd0, inv_set, 2'd0};
        end else if (take_inv) begin
            op_vpn <= inv_vpn;
        end else begin
            op_vpn <= fill_vpn;
        end
    end

endmodule

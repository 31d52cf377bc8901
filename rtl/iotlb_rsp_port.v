// DMA response port

module iotlb_rsp_port #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_reset,
    input  wire         scan_en,

    // results of the four banks
    input  wire [3:0]   result_valid,
    input  wire [7:0]   result_port,
    input  wire [27:0]  result_slot,
    input  wire [27:0]  result_context,
    input  wire [143:0] result_vpn,
    input  wire [47:0]  result_offset,
    input  wire [3:0]   result_size,
    input  wire [159:0] result_ppn,
    input  wire [7:0]   result_perm,

    // fault that took an issue slot
    input  wire         issue_fault,
    input  wire [6:0]   issue_slot,

    // fill answer
    input  wire         answer_valid,
    input  wire [6:0]   answer_slot,
    input  wire [51:0]  answer_pa,
    input  wire [1:0]   answer_perm,
    output wire         answer_taken,

    // hit allocation
    output wire         hit_valid,
    output wire [6:0]   hit_slot,
    output wire [6:0]   hit_context,
    output wire [35:0]  hit_vpn,
    output wire         hit_size,

    // DMA response
    output wire         rsp_valid,
    output reg  [51:0]  rsp_pa,
    output reg  [1:0]   rsp_perm,
    output reg          rsp_hit,
    output reg  [6:0]   rsp_slot,

    // counter events
    output wire         count_hit,
    output wire         count_fault
);

    // fault delay, matching the bank pipeline from the issue register to the bank output register
    reg  [2:0]   fault_delay;
    reg  [6:0]   fault_slot0;
    reg  [6:0]   fault_slot1;
    reg  [6:0]   fault_slot2;

    // crossbar register
    reg          cross_valid;
    reg          cross_fault;
    reg          cross_hit;
    reg  [6:0]   cross_slot;
    reg  [6:0]   cross_context;
    reg  [35:0]  cross_vpn;
    reg  [11:0]  cross_offset;
    reg          cross_size;
    reg  [39:0]  cross_ppn;
    reg  [1:0]   cross_perm;

    reg          response_valid;
    reg  [3:0]   select;
    reg          bank_result;
    reg  [1:0]   bank;
    wire         cross_enable;
    wire         cross_clock;
    wire         response_clock;
    wire [51:0]  assembled;
    integer      index;

    // pick the bank result addressed to this port
    always @(*) begin
        bank_result = 1'b0;
        bank = 2'd0;
        for (index = 0; index < 4; index = index + 1) begin
            select[index] = result_valid[index] & (result_port[2*index +: 2] == PORT);
            if (select[index]) begin
                bank_result = 1'b1;
                bank = index[1:0];
            end
        end
    end

    always @(posedge clk) begin
        fault_slot0 <= issue_slot;
        fault_slot1 <= fault_slot0;
        fault_slot2 <= fault_slot1;
    end

    always @(posedge clk) begin
        if (reset) begin
            fault_delay <= 3'd0;
            cross_valid <= 1'b0;
            cross_fault <= 1'b0;
            cross_hit <= 1'b0;
        end else begin
            fault_delay <= {fault_delay[1:0], issue_fault};
            cross_valid <= bank_result | fault_delay[2];
            cross_fault <= fault_delay[2];
            cross_hit <= bank_result & ~fault_delay[2];
        end
    end

    // register the selected result near the port
    assign cross_enable = bank_result | fault_delay[2];

    iotlb_clock_gate cross_gate (
        .clk         (clk),
        .enable      (cross_enable),
        .test_enable (scan_en),
        .gated_clock (cross_clock)
    );

    always @(posedge cross_clock) begin
        cross_slot <= bank_result ? result_slot[7*bank +: 7] : fault_slot2;
        cross_context <= result_context[7*bank +: 7];
        cross_vpn <= result_vpn[36*bank +: 36];
        cross_offset <= result_offset[12*bank +: 12];
        cross_size <= result_size[bank];
        cross_ppn <= result_ppn[40*bank +: 40];
        cross_perm <= result_perm[2*bank +: 2];
    end

    // The hit flag has a register of its own, because it selects the whole descriptor in the
    // tracker's compare stage.
    assign hit_valid = cross_hit;
    assign hit_slot = cross_slot;
    assign hit_context = cross_context;
    assign hit_vpn = cross_vpn;
    assign hit_size = cross_size;

    // take a fill answer into a cycle that the pipeline left empty
    assign answer_taken = answer_valid & ~cross_valid;

    // assemble the physical address
    assign assembled = cross_size ? {cross_ppn[39:9], cross_vpn[8:0], cross_offset} : {cross_ppn, cross_offset};

    always @(posedge clk) begin
        if (reset) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= cross_valid | answer_valid;
        end
    end

    iotlb_clock_gate response_gate (
        .clk         (clk),
        .enable      (cross_valid | answer_valid),
        .test_enable (scan_en),
        .gated_clock (response_clock)
    );

    always @(posedge response_clock) begin
        if (cross_valid & cross_fault) begin
            rsp_pa <= 52'd0;
            rsp_perm <= 2'b00;
            rsp_hit <= 1'b0;
            rsp_slot <= cross_slot;
        end else if (cross_valid) begin
            rsp_pa <= assembled;
            rsp_perm <= cross_perm;
            rsp_hit <= 1'b1;
            rsp_slot <= cross_slot;
        end else begin
            rsp_pa <= answer_pa;
            rsp_perm <= answer_perm;
            rsp_hit <= 1'b0;
            rsp_slot <= answer_slot;
        end
    end

    assign rsp_valid = response_valid & ~port_reset;

    assign count_hit = response_valid & rsp_hit;
    assign count_fault = response_valid & (rsp_perm == 2'b00);

endmodule

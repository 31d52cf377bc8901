// Two-flop synchronizer

module iotlb_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    (* keep *) reg first;
    (* keep *) reg second;

    always @(posedge clk) begin
        first <= data_in;
        second <= first;
    end

    assign data_out = second;

endmodule

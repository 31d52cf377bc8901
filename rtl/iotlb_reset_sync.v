// Reset synchronizer

module iotlb_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    (* keep *) reg first;
    (* keep *) reg second;

    // Assert at once, release after two edges. The block is kept whole, because synthesis
    // would otherwise merge two synchronizers of the same pin into one.
    (* keep *) always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // Use the pin itself in test mode, so that scan controls the reset.
    assign reset_n_out = test_mode ? reset_n_in : second;

endmodule

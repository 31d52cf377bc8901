// Clock gate

module iotlb_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_R latch (
        .GCLK (gated_clock),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule

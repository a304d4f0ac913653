// Integrated clock gate, transparent while test_mode is 1
module fcg_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gated_clk)
    );

endmodule

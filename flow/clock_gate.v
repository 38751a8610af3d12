// -----------------------------------------------------------------------------
// clock_gate.v : phv_clock_gate as the kit's clock gate cell
// -----------------------------------------------------------------------------

module phv_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    `ICG_CELL u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule

// -----------------------------------------------------------------------------
// phv_clock_gate.v : latch-based clock gate with test enable
// -----------------------------------------------------------------------------

module phv_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    // Transparent while the clock is low, as in the kit's ICG cell
    always @(clk or enable or test_enable) begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule

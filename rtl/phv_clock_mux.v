// -----------------------------------------------------------------------------
// phv_clock_mux.v : static two-input clock multiplexer
// -----------------------------------------------------------------------------

module phv_clock_mux (
    input  wire clk_functional,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    // select_test is static in every mode, so no glitch-free switching is needed
    assign clk_out = select_test ? clk_test : clk_functional;

endmodule

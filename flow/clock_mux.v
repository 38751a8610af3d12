// -----------------------------------------------------------------------------
// clock_mux.v : phv_clock_mux as fixed kit cells
// -----------------------------------------------------------------------------

module phv_clock_mux (
    input  wire clk_functional,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    wire select_functional;

    // Named kit cells keep each multiplexer apart, since synthesis would
    // merge two with the same inputs. The inverter sits on the static select.
    `CLOCK_MUX_INVERTER u_select_inverter (
        .A (select_test),
        .Y (select_functional)
    );

    `CLOCK_MUX_CELL u_mux (
        .A1 (clk_test),
        .A2 (select_test),
        .B1 (clk_functional),
        .B2 (select_functional),
        .Y  (clk_out)
    );

endmodule

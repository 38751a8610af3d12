// -----------------------------------------------------------------------------
// phv_sram_64x64.v : wrapper of one delay-line SRAM macro
// -----------------------------------------------------------------------------

module phv_sram_64x64 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    // Whole-word writes only, so the mask is tied high
    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule

// -----------------------------------------------------------------------------
// fakeregfile_64x64.v : behavioural model of the 64x64 1R1W SRAM macro
// -----------------------------------------------------------------------------

module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:63];

    // Write port, bit mask active high
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // Read port, registered output held while ren_in is low
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule

// -----------------------------------------------------------------------------
// phv_stage_align.v : forward input alignment line
// -----------------------------------------------------------------------------

module phv_stage_align (
    input  wire         clk,
    input  wire         action_dependent,
    input  wire         match_dependent,
    input  wire [287:0] line_in,
    output wire [287:0] line_out
);

    localparam WIDTH = 288;
    localparam DEPTH = 6;

    reg [WIDTH*DEPTH-1:0] line_q;

    always @(posedge clk) begin
        line_q <= {line_q[WIDTH*(DEPTH-1)-1:0], line_in};
    end

    // Tap by boundary type
    assign line_out = match_dependent  ? line_q[WIDTH*(DEPTH-1) +: WIDTH] :
                      action_dependent ? line_q[WIDTH-1:0] :
                                         line_in;

endmodule

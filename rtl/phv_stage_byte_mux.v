// -----------------------------------------------------------------------------
// phv_stage_byte_mux.v : 64:1 byte multiplexer, one-hot AND-OR
// -----------------------------------------------------------------------------

module phv_stage_byte_mux (
    input  wire [511:0] source,
    input  wire [5:0]   select,
    output reg  [7:0]   byte_out
);

    // The kit has no 2:1 multiplexer cell, so the selects are decoded to
    // one-hot and the sources are combined in two AND-OR levels of eight.
    wire [7:0] low_hot  = 8'd1 << select[2:0];
    wire [7:0] high_hot = 8'd1 << select[5:3];

    reg [63:0] group_byte;
    integer    g;
    integer    l;

    always @(*) begin
        group_byte = 64'b0;
        for (g = 0; g < 8; g = g + 1) begin
            for (l = 0; l < 8; l = l + 1) begin
                group_byte[8*g +: 8] = group_byte[8*g +: 8] | (source[64*g+8*l +: 8] & {8{low_hot[l]}});
            end
        end
    end

    always @(*) begin
        byte_out = 8'b0;
        for (g = 0; g < 8; g = g + 1) begin
            byte_out = byte_out | (group_byte[8*g +: 8] & {8{high_hot[g]}});
        end
    end

endmodule

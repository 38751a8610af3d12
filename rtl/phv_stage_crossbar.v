// -----------------------------------------------------------------------------
// phv_stage_crossbar.v : 24-byte key crossbar
// -----------------------------------------------------------------------------

module phv_stage_crossbar (
    input  wire [255:0] vector_data,
    input  wire [255:0] left_data,
    input  wire [143:0] select,
    output wire [191:0] key_data
);

    wire [511:0] source = {left_data, vector_data};

    genvar k;
    generate
        for (k = 0; k < 24; k = k + 1) begin : g_key
            phv_stage_byte_mux u_mux (
                .source   (source),
                .select   (select[6*k +: 6]),
                .byte_out (key_data[8*k +: 8])
            );
        end
    endgenerate

endmodule

// -----------------------------------------------------------------------------
// phv_egress.v : egress copy, result merge and egress register
// -----------------------------------------------------------------------------

module phv_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_active,
    input  wire         line_bist,

    input  wire         line_valid,
    input  wire         line_config,
    input  wire [255:0] line_data,

    input  wire [255:0] forward_data,
    input  wire [31:0]  forward_enable,

    output wire         egress_valid,
    output wire         egress_config,
    output wire [255:0] egress_data
);

    // -------------------------------------------------------------------------
    // Local core reset
    // -------------------------------------------------------------------------

    // The core reset is registered once in every unit, so no reset net crosses
    // the die in one cycle and all units leave reset at the same edge.
    reg rst_local_n;

    always @(posedge clk) begin
        rst_local_n <= rst_n;
    end

    // -------------------------------------------------------------------------
    // Discard after a BIST start
    // -------------------------------------------------------------------------

    // Line 7 still reads entries written before a start until the flag clear
    // on the write bus reaches it, eight cycles after the start, and a stop
    // can come earlier. flush_q holds from the start until line 7's BIST bit
    // arrives, which then holds until the clear has passed.
    reg flush_q;
    reg line_bist_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            flush_q     <= 1'b0;
            line_bist_q <= 1'b0;
        end else begin
            flush_q     <= (flush_q | bist_active) & ~line_bist_q;
            line_bist_q <= line_bist;
        end
    end

    wire discard = flush_q | line_bist_q;

    // -------------------------------------------------------------------------
    // Copy of line 7 (edges T+4+offset[7] to T+11+offset[7])
    // -------------------------------------------------------------------------

    reg [2047:0] copy_data_q;
    reg [7:0]    copy_vector_q;
    reg [7:0]    copy_pass_q;

    always @(posedge clk) begin
        copy_data_q <= {copy_data_q[1791:0], line_data};
    end

    always @(posedge clk) begin
        if (!rst_local_n || discard) begin
            copy_vector_q <= 8'd0;
            copy_pass_q   <= 8'd0;
        end else begin
            copy_vector_q <= {copy_vector_q[6:0], line_valid & ~line_config};
            copy_pass_q   <= {copy_pass_q[6:0], ~line_valid & line_config};
        end
    end

    // -------------------------------------------------------------------------
    // Merge with tile 7's forwarded result
    // -------------------------------------------------------------------------

    wire send_vector = copy_vector_q[7] & ~discard;
    wire send_pass   = copy_pass_q[7] & ~discard;

    wire [255:0] copy_last = copy_data_q[2047:1792];
    wire [255:0] write_mask;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_mask
            assign write_mask[8*i +: 8] = {8{forward_enable[i] & send_vector}};
        end
    endgenerate

    wire [255:0] merged = (forward_data & write_mask) | (copy_last & ~write_mask);

    // -------------------------------------------------------------------------
    // Egress register (edge T+12+offset[7])
    // -------------------------------------------------------------------------

    // The data are cleared with the valid, because the egress port must read
    // zero whenever egress_valid is low.
    reg         egress_valid_q;
    reg         egress_config_q;
    reg [255:0] egress_data_q;

    always @(posedge clk) begin
        if (!rst_local_n || !(send_vector || send_pass)) begin
            egress_valid_q  <= 1'b0;
            egress_config_q <= 1'b0;
            egress_data_q   <= 256'd0;
        end else begin
            egress_valid_q  <= 1'b1;
            egress_config_q <= send_pass;
            egress_data_q   <= merged;
        end
    end

    assign egress_valid  = egress_valid_q;
    assign egress_config = egress_config_q;
    assign egress_data   = egress_data_q;

endmodule

// -----------------------------------------------------------------------------
// phv_stage.v : stage tile, key crossbar and result merge
// -----------------------------------------------------------------------------

module phv_stage #(
    parameter PROFILES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   stage,
    input  wire [1:0]   dependency,

    input  wire         vector_valid,
    input  wire         vector_config,
    input  wire [255:0] vector_data,

    input  wire [255:0] forward_in_data,
    input  wire [31:0]  forward_in_enable,
    output wire [255:0] forward_out_data,
    output wire [31:0]  forward_out_enable,

    output wire         key_valid,
    output wire [2:0]   key_profile,
    output wire [127:0] key_exact,
    output wire [63:0]  key_ternary,

    input  wire         action_valid,
    input  wire [255:0] action_data,
    input  wire [31:0]  action_enable,

    input  wire         test_mode,
    // Scan ports are connected when the chains are inserted
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_enable,
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    // -------------------------------------------------------------------------
    // Boundary type
    // -------------------------------------------------------------------------

    // The type changes only at the end of a drain window, with the tile empty.
    // It is registered so that the top's long wire does not also drive the
    // wide fanout of the merge and the alignment taps.
    reg match_dependent_q;
    reg action_dependent_q;

    always @(posedge clk) begin
        match_dependent_q  <= dependency[1];
        action_dependent_q <= (dependency == 2'b01);
    end

    // -------------------------------------------------------------------------
    // Vector and profile lookup (edge S)
    // -------------------------------------------------------------------------

    reg         vector_valid_q;
    reg         vector_config_q;
    reg [255:0] vector_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            vector_valid_q  <= 1'b0;
            vector_config_q <= 1'b0;
        end else begin
            vector_valid_q  <= vector_valid;
            vector_config_q <= vector_config;
        end
    end

    always @(posedge clk) begin
        vector_data_q <= vector_data;
    end

    // Crossbar sources 32 to 63 are the bytes as the predecessor left them.
    // The forwarded result belongs to this vector only across a
    // match-dependent boundary, and it is merged here so that the crossbar
    // cycle holds only the multiplexers.
    reg [255:0] left_data_q;
    integer     b;

    always @(posedge clk) begin
        for (b = 0; b < 32; b = b + 1) begin
            left_data_q[8*b +: 8] <= (match_dependent_q & forward_in_enable[b]) ? forward_in_data[8*b +: 8] : vector_data[8*b +: 8];
        end
    end

    // Profile write fields
    wire [143:0] write_select;

    genvar j;
    generate
        for (j = 0; j < 24; j = j + 1) begin : g_write_select
            assign write_select[6*j +: 6] = vector_data_q[64+8*j +: 6];
        end
    endgenerate

    wire         profile_hit_q;
    wire [2:0]   profile_number_q;
    wire [143:0] profile_select_q;

    phv_stage_profiles #(
        .PROFILES (PROFILES)
    ) u_profiles (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .stage            (stage),
        .vector_valid     (vector_valid),
        .vector_config    (vector_config),
        .vector_field     (vector_data[23:0]),
        .write_valid      (vector_valid_q & vector_config_q),
        .write_index      (vector_data_q[26:24]),
        .write_enable     (vector_data_q[31]),
        .write_select     (write_select),
        .profile_hit_q    (profile_hit_q),
        .profile_number_q (profile_number_q),
        .profile_select_q (profile_select_q)
    );

    // -------------------------------------------------------------------------
    // Forward input (edge S - delta + 8)
    // -------------------------------------------------------------------------

    reg [255:0] forward_in_data_q;
    reg [31:0]  forward_in_enable_q;

    always @(posedge clk) begin
        forward_in_data_q   <= forward_in_data;
        forward_in_enable_q <= forward_in_enable;
    end

    // -------------------------------------------------------------------------
    // Crossbar (edge S+1)
    // -------------------------------------------------------------------------

    wire [191:0] crossbar_data;

    phv_stage_crossbar u_crossbar (
        .vector_data (vector_data_q),
        .left_data   (left_data_q),
        .select      (profile_select_q),
        .key_data    (crossbar_data)
    );

    reg         select_valid_q;
    reg [2:0]   select_profile_q;
    reg [191:0] select_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= profile_hit_q;
        end
    end

    always @(posedge clk) begin
        select_profile_q <= profile_number_q;
        select_data_q    <= crossbar_data;
    end

    // -------------------------------------------------------------------------
    // Key (edge S+2)
    // -------------------------------------------------------------------------

    // Key data are cleared with the valid, because the key ports must read
    // zero whenever key_valid is low.
    reg         key_valid_q;
    reg [2:0]   key_profile_q;
    reg [191:0] key_data_q;

    always @(posedge clk) begin
        if (!rst_n || !select_valid_q) begin
            key_valid_q   <= 1'b0;
            key_profile_q <= 3'b0;
            key_data_q    <= 192'b0;
        end else begin
            key_valid_q   <= 1'b1;
            key_profile_q <= select_profile_q;
            key_data_q    <= select_data_q;
        end
    end

    assign key_valid   = key_valid_q;
    assign key_profile = key_profile_q;
    assign key_exact   = key_data_q[127:0];
    assign key_ternary = key_data_q[191:128];

    // -------------------------------------------------------------------------
    // Action result (edge S+6)
    // -------------------------------------------------------------------------

    // Keys in flight, one bit per cycle of match latency
    reg [2:0] result_due_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_due_q <= 3'b0;
        end else begin
            result_due_q <= {result_due_q[1:0], key_valid_q};
        end
    end

    reg         action_accepted_q;
    reg [255:0] action_data_q;
    reg [31:0]  action_enable_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            action_accepted_q <= 1'b0;
        end else begin
            action_accepted_q <= result_due_q[2] & action_valid;
        end
    end

    always @(posedge clk) begin
        action_data_q   <= action_data;
        action_enable_q <= action_enable;
    end

    // -------------------------------------------------------------------------
    // Alignment line and merge (edge S+7)
    // -------------------------------------------------------------------------

    wire [287:0] aligned;

    phv_stage_align u_align (
        .clk              (clk),
        .action_dependent (action_dependent_q),
        .match_dependent  (match_dependent_q),
        .line_in          ({forward_in_enable_q, forward_in_data_q}),
        .line_out         (aligned)
    );

    wire [255:0] aligned_data   = aligned[255:0];
    wire [31:0]  aligned_enable = aligned[287:256];
    wire [31:0]  action_take    = action_enable_q & {32{action_accepted_q}};

    reg [255:0] forward_out_data_q;
    reg [31:0]  forward_out_enable_q;
    integer     i;

    always @(posedge clk) begin
        for (i = 0; i < 32; i = i + 1) begin
            forward_out_data_q[8*i +: 8] <= action_take[i] ? action_data_q[8*i +: 8] : aligned_data[8*i +: 8];
        end
        forward_out_enable_q <= action_take | aligned_enable;
    end

    assign forward_out_data   = forward_out_data_q;
    assign forward_out_enable = forward_out_enable_q;

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    assign scan_out = 4'b0;

endmodule

// -----------------------------------------------------------------------------
// phv_ingress.v : ingress register and configuration decoder
// -----------------------------------------------------------------------------

module phv_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   block_id,

    input  wire         ingress_valid,
    input  wire         ingress_config,
    input  wire [255:0] ingress_data,

    input  wire         window_active,
    input  wire         window_clear,
    output wire         type_write,
    output wire [7:1]   type_mask,
    output wire [1:0]   type_code,

    input  wire         bist_active_in,
    input  wire         bist_flag_clear_in,
    input  wire         bist_compare_clear_in,
    input  wire         bist_op_write_in,
    input  wire         bist_op_read_in,
    input  wire [5:0]   bist_op_address_in,
    input  wire         bist_op_data_in,

    output wire [255:0] bus_data,
    output wire [7:0]   bus_control,
    output wire [5:0]   bus_address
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

    // Write-bus control bits
    localparam VECTOR        = 0;
    localparam PROFILE       = 1;
    localparam PASS          = 2;
    localparam CLEAR         = 3;
    localparam BIST          = 4;
    localparam OP_WRITE      = 5;
    localparam OP_READ       = 6;
    localparam COMPARE_CLEAR = 7;

    localparam [7:0] PROFILE_WRITE = 8'h01;
    localparam [7:0] TYPE_WRITE    = 8'h02;

    // -------------------------------------------------------------------------
    // Ingress register (edge T)
    // -------------------------------------------------------------------------

    reg         valid_q;
    reg         config_q;
    reg [255:0] data_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            valid_q  <= 1'b0;
            config_q <= 1'b0;
        end else begin
            valid_q  <= ingress_valid;
            config_q <= ingress_config;
        end
    end

    always @(posedge clk) begin
        data_q <= ingress_data;
    end

    // -------------------------------------------------------------------------
    // BIST control, local copy
    // -------------------------------------------------------------------------

    // The march operations and clears are registered with bist_active, so
    // they stay aligned on the write bus.
    reg       bist_active;
    reg       bist_flag_clear;
    reg       bist_compare_clear;
    reg       bist_op_write;
    reg       bist_op_read;
    reg [5:0] bist_op_address;
    reg       bist_op_data;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            bist_active        <= 1'b0;
            bist_flag_clear    <= 1'b0;
            bist_compare_clear <= 1'b0;
            bist_op_write      <= 1'b0;
            bist_op_read       <= 1'b0;
            bist_op_address    <= 6'd0;
            bist_op_data       <= 1'b0;
        end else begin
            bist_active        <= bist_active_in;
            bist_flag_clear    <= bist_flag_clear_in;
            bist_compare_clear <= bist_compare_clear_in;
            bist_op_write      <= bist_op_write_in;
            bist_op_read       <= bist_op_read_in;
            bist_op_address    <= bist_op_address_in;
            bist_op_data       <= bist_op_data_in;
        end
    end

    // -------------------------------------------------------------------------
    // Configuration decoder
    // -------------------------------------------------------------------------

    // block_id is tied at integration. Registering it keeps the pin's
    // input budget out of the decoder's path to the scheduler.
    reg [2:0] block_id_q;

    always @(posedge clk) begin
        block_id_q <= block_id;
    end

    wire [7:0] command   = data_q[7:0];
    wire       own_block = (data_q[10:8] == block_id_q);
    wire       closed    = window_active | bist_active;

    wire is_vector  = valid_q & ~config_q;
    wire is_config  = valid_q & config_q;
    wire is_profile = is_config & own_block & (command == PROFILE_WRITE);
    wire is_type    = is_config & own_block & (command == TYPE_WRITE);
    wire is_pass    = is_config & ~own_block;

    // A type write inside a drain window joins the pending set, so only
    // memory BIST closes the scheduler's side of the ingress.
    assign type_write = is_type & ~bist_active;
    assign type_mask  = data_q[23:17];
    assign type_code  = data_q[33:32];

    // -------------------------------------------------------------------------
    // Write bus, stage 0 input
    // -------------------------------------------------------------------------

    // March operations replace the vector while BIST runs. The flags are
    // cleared in every slot of the test, so no entry written before it starts
    // can be read after it ends.
    assign bus_data    = bist_active ? {256{bist_op_data}} : data_q;
    assign bus_address = bist_op_address;

    assign bus_control[VECTOR]        = is_vector & ~closed;
    assign bus_control[PROFILE]       = is_profile & ~closed;
    assign bus_control[PASS]          = is_pass & ~closed;
    assign bus_control[CLEAR]         = window_clear | bist_flag_clear | bist_active;
    assign bus_control[BIST]          = bist_active;
    assign bus_control[OP_WRITE]      = bist_active & bist_op_write;
    assign bus_control[OP_READ]       = bist_active & bist_op_read;
    assign bus_control[COMPARE_CLEAR] = bist_compare_clear;

endmodule

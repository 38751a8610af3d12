// -----------------------------------------------------------------------------
// phv_delay_line.v : one stage's delay line, flags and BIST compare
// -----------------------------------------------------------------------------

module phv_delay_line #(
    parameter LINE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [5:0]   offset,

    input  wire [255:0] bus_in_data,
    input  wire [7:0]   bus_in_control,
    input  wire [5:0]   bus_in_address,
    output wire [255:0] bus_out_data,
    output wire [7:0]   bus_out_control,
    output wire [5:0]   bus_out_address,

    output wire         read_valid,
    output wire         read_config,
    output wire [255:0] read_data,

    input  wire         bist_inject,
    input  wire [4:0]   bist_inject_index,
    output wire [3:0]   fail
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

    localparam [5:0] LINE_INDEX = LINE;
    localparam [0:0] LAST_LINE  = (LINE == 7);

    // -------------------------------------------------------------------------
    // Write-bus stage (edge T+1+k)
    // -------------------------------------------------------------------------

    reg [255:0] bus_data_q;
    reg [7:0]   bus_control_q;
    reg [5:0]   bus_address_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            bus_control_q <= 8'd0;
        end else begin
            bus_control_q <= bus_in_control;
        end
    end

    always @(posedge clk) begin
        bus_data_q    <= bus_in_data;
        bus_address_q <= bus_in_address;
    end

    assign bus_out_data    = bus_data_q;
    assign bus_out_control = bus_control_q;
    assign bus_out_address = bus_address_q;

    wire bist = bus_control_q[BIST];

    // -------------------------------------------------------------------------
    // Write and read pointers
    // -------------------------------------------------------------------------

    // The scheduler's offsets pass through intermediate sums for up to seven
    // cycles after a type change. The line takes its offset only with the
    // flag clear that follows on the bus, so no entry from before the window
    // is read under a longer hold.
    localparam [5:0] RESET_DISTANCE = LINE_INDEX - 6'd8 * LINE_INDEX;

    reg [5:0] distance_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            distance_q <= RESET_DISTANCE;
        end else if (bus_control_q[CLEAR]) begin
            distance_q <= LINE_INDEX - offset;
        end
    end

    // The read pointer trails the write pointer by 1 + offset[k] - k entries
    // at the SRAM, one register ahead of it.
    reg [5:0] write_pointer_q;
    reg [5:0] read_pointer_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            write_pointer_q <= 6'd0;
            read_pointer_q  <= 6'd0;
        end else begin
            write_pointer_q <= write_pointer_q + 6'd1;
            read_pointer_q  <= write_pointer_q + distance_q;
        end
    end

    // -------------------------------------------------------------------------
    // Entry flags
    // -------------------------------------------------------------------------

    // Two bits per entry: valid alone for a vector, valid and config for a
    // profile write to this stage, config alone for a packet to pass on
    reg [63:0] valid_flag_q;
    reg [63:0] config_flag_q;

    wire addressed   = bus_control_q[PROFILE] & bus_data_q[16 + LINE];
    wire flag_valid  = bus_control_q[VECTOR] | addressed;
    wire flag_config = addressed | (bus_control_q[PASS] & LAST_LINE);

    // The entry written at a clearing edge keeps its new flags
    wire [63:0] flag_select = 64'd1 << write_pointer_q;
    wire [63:0] flag_keep   = ~flag_select & {64{~bus_control_q[CLEAR]}};

    always @(posedge clk) begin
        if (!rst_local_n) begin
            valid_flag_q  <= 64'd0;
            config_flag_q <= 64'd0;
        end else begin
            valid_flag_q  <= (valid_flag_q & flag_keep) | (flag_select & {64{flag_valid}});
            config_flag_q <= (config_flag_q & flag_keep) | (flag_select & {64{flag_config}});
        end
    end

    // Flag read, aligned with the SRAM read (edge T+3+offset[k])
    reg read_valid_q;
    reg read_config_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            read_valid_q  <= 1'b0;
            read_config_q <= 1'b0;
        end else begin
            read_valid_q  <= valid_flag_q[read_pointer_q];
            read_config_q <= config_flag_q[read_pointer_q];
        end
    end

    assign read_valid  = read_valid_q;
    assign read_config = read_config_q;

    // -------------------------------------------------------------------------
    // SRAMs (write T+2+k, read T+3+offset[k])
    // -------------------------------------------------------------------------

    wire       write_enable  = ~bist | bus_control_q[OP_WRITE];
    wire       read_enable   = ~bist | bus_control_q[OP_READ];
    wire [5:0] write_address = bist ? bus_address_q : write_pointer_q;
    wire [5:0] read_address  = bist ? bus_address_q : read_pointer_q;

    // Injected fault: bit 0 of every word written to the chosen SRAM is inverted
    reg [3:0] inject_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            inject_q <= 4'd0;
        end else begin
            inject_q[0] <= bist_inject & (bist_inject_index == {LINE_INDEX[2:0], 2'd0});
            inject_q[1] <= bist_inject & (bist_inject_index == {LINE_INDEX[2:0], 2'd1});
            inject_q[2] <= bist_inject & (bist_inject_index == {LINE_INDEX[2:0], 2'd2});
            inject_q[3] <= bist_inject & (bist_inject_index == {LINE_INDEX[2:0], 2'd3});
        end
    end

    wire [3:0]   invert     = inject_q & {4{bist}};
    wire [255:0] write_data = bus_data_q ^ {63'd0, invert[3], 63'd0, invert[2], 63'd0, invert[1], 63'd0, invert[0]};

    phv_sram_64x64 u_sram0 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[63:0]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[63:0])
    );

    phv_sram_64x64 u_sram1 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[127:64]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[127:64])
    );

    phv_sram_64x64 u_sram2 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[191:128]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[191:128])
    );

    phv_sram_64x64 u_sram3 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[255:192]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[255:192])
    );

    // -------------------------------------------------------------------------
    // BIST compare, one cycle after the read edge
    // -------------------------------------------------------------------------

    reg       compare_q;
    reg       expected_q;
    reg [3:0] fail_q;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            compare_q <= 1'b0;
        end else begin
            compare_q <= bist & bus_control_q[OP_READ];
        end
    end

    always @(posedge clk) begin
        expected_q <= bus_data_q[0];
    end

    wire [255:0] difference = read_data ^ {256{expected_q}};
    wire [3:0]   mismatch   = {|difference[255:192], |difference[191:128], |difference[127:64], |difference[63:0]};

    always @(posedge clk) begin
        if (!rst_local_n || bus_control_q[COMPARE_CLEAR]) begin
            fail_q <= 4'd0;
        end else begin
            fail_q <= fail_q | (mismatch & {4{compare_q}});
        end
    end

    assign fail = fail_q;

endmodule

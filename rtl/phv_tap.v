// -----------------------------------------------------------------------------
// phv_tap.v : IEEE 1149.1 test access port with BIST registers
// -----------------------------------------------------------------------------

module phv_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,

    output wire        bist_run_tck,
    output wire        bist_inject_tck,
    output wire [4:0]  bist_index_tck,

    input  wire        status_active,
    input  wire        status_done,
    input  wire        status_fail,
    input  wire [31:0] status_map
);

    // -------------------------------------------------------------------------
    // Controller states
    // -------------------------------------------------------------------------

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    // -------------------------------------------------------------------------
    // Instructions
    // -------------------------------------------------------------------------

    localparam [3:0]  IDCODE      = 4'b0001;
    localparam [3:0]  BIST_CTRL   = 4'b1000;
    localparam [3:0]  BIST_STATUS = 4'b1001;
    localparam [31:0] ID_VALUE    = 32'h1504_8001;

    // -------------------------------------------------------------------------
    // Controller
    // -------------------------------------------------------------------------

    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE    : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN   : state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN   : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // -------------------------------------------------------------------------
    // Instruction register
    // -------------------------------------------------------------------------

    reg [3:0] instruction_shift;
    reg [3:0] instruction;

    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    wire select_idcode = (instruction == IDCODE);
    wire select_ctrl   = (instruction == BIST_CTRL);
    wire select_status = (instruction == BIST_STATUS);
    wire select_bypass = !(select_idcode || select_ctrl || select_status);

    // -------------------------------------------------------------------------
    // Status from the core
    // -------------------------------------------------------------------------

    // The status belongs to the core, so these synchronizers are not reset by
    // trst_n.
    wire active_sync;
    wire done_sync;
    wire fail_sync;

    phv_sync u_sync_active (
        .clk      (tck),
        .rst_n    (1'b1),
        .data_in  (status_active),
        .data_out (active_sync)
    );

    phv_sync u_sync_done (
        .clk      (tck),
        .rst_n    (1'b1),
        .data_in  (status_done),
        .data_out (done_sync)
    );

    phv_sync u_sync_fail (
        .clk      (tck),
        .rst_n    (1'b1),
        .data_in  (status_fail),
        .data_out (fail_sync)
    );

    // The map is taken only while the synchronized done is set, because the
    // core changes it only at the edge that raises done. done is reported one
    // cycle later, so that the map and the other synchronizers have settled.
    reg        done_held;
    reg [31:0] map_held;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_held <= 1'b0;
        end else begin
            done_held <= done_sync;
        end
    end

    always @(posedge tck) begin
        if (done_sync) begin
            map_held <= status_map;
        end
    end

    wire        done_report = done_sync && done_held;
    wire        busy_report = active_sync && !done_report;
    wire        fail_report = done_report && fail_sync;
    wire [31:0] map_report  = {32{done_report}} & map_held;

    // -------------------------------------------------------------------------
    // Data registers
    // -------------------------------------------------------------------------

    // One shift register serves every data register. Its input bit sits at the
    // selected register's length, so the bits above it are never read.
    reg [34:0] data_shift;
    reg [6:0]  control;

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift <= {3'b000, ID_VALUE};
            end else if (select_ctrl) begin
                data_shift <= {28'd0, control};
            end else if (select_status) begin
                data_shift <= {map_report, fail_report, done_report, busy_report};
            end else begin
                data_shift <= 35'd0;
            end
        end else if (state == SHIFT_DR) begin
            data_shift[34]    <= tdi;
            data_shift[33:32] <= data_shift[34:33];
            data_shift[31]    <= select_idcode ? tdi : data_shift[32];
            data_shift[30:8]  <= data_shift[31:9];
            data_shift[7]     <= select_ctrl ? tdi : data_shift[8];
            data_shift[6:1]   <= data_shift[7:2];
            data_shift[0]     <= select_bypass ? tdi : data_shift[1];
        end
    end

    // -------------------------------------------------------------------------
    // Update registers and tdo
    // -------------------------------------------------------------------------

    // Instruction and control load on the falling edge in the update states,
    // as the standard requires, and clear in Test-Logic-Reset.
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
            control     <= 7'd0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
            control     <= 7'd0;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end else if (state == UPDATE_DR && select_ctrl) begin
            control <= data_shift[6:0];
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    assign bist_run_tck    = control[0];
    assign bist_inject_tck = control[1];
    assign bist_index_tck  = control[6:2];

endmodule

// -----------------------------------------------------------------------------
// phv_bist.v : March C- controller for the delay-line SRAMs
// -----------------------------------------------------------------------------

module phv_bist (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        run_tck,
    input  wire        inject_tck,
    input  wire [4:0]  index_tck,

    output reg         status_active,
    output reg         status_done,
    output reg         status_fail,
    output reg  [31:0] status_map,

    output reg         bist_active,
    output reg         bist_flag_clear,
    output reg         bist_op_write,
    output reg         bist_op_read,
    output reg  [5:0]  bist_op_address,
    output reg         bist_op_data,
    output reg         bist_inject,
    output reg  [4:0]  bist_inject_index,
    output reg         bist_compare_clear,

    input  wire [31:0] line_fail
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
    // States and sizes
    // -------------------------------------------------------------------------

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] MARCH = 2'd1;
    localparam [1:0] DRAIN = 2'd2;
    localparam [1:0] DONE  = 2'd3;

    localparam [2:0] LAST_ELEMENT = 3'd5;

    // The last operation has passed line 7 and its compare twelve cycles after
    // it leaves this block, the ingress copy included. Four more cycles cover
    // registers that the top may add on the long line_fail wires.
    localparam [5:0] DRAIN_CYCLES = 6'd16;

    // -------------------------------------------------------------------------
    // Run from the TAP
    // -------------------------------------------------------------------------

    wire run_sync;

    phv_sync u_sync_run (
        .clk      (clk),
        .rst_n    (rst_local_n),
        .data_in  (run_tck),
        .data_out (run_sync)
    );

    reg [1:0] state;

    wire start = (state == IDLE) && run_sync;
    wire stop  = (state != IDLE) && !run_sync;

    // -------------------------------------------------------------------------
    // March sequence
    // -------------------------------------------------------------------------

    // Elements 0 to 5 of March C- are w, r-w up, r-w up, r-w down, r-w down
    // and r. The second pass repeats them with the inverted background.
    reg       background;
    reg [2:0] element;
    reg       phase;
    reg [5:0] count;

    wire two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
    wire address_done   = !two_operations || phase;
    wire element_done   = address_done && (count == 6'd63);
    wire pass_done      = element_done && (element == LAST_ELEMENT);
    wire march_done     = pass_done && background;
    wire drain_done     = (count == DRAIN_CYCLES - 6'd1);
    wire marching       = (state == MARCH) && run_sync;
    wire finishing      = (state == DRAIN) && run_sync && drain_done;

    wire       descending = (element == 3'd3) || (element == 3'd4);
    wire [5:0] address    = descending ? ~count : count;
    wire       data_bit   = background ^ (element == 3'd2) ^ (element == 3'd4) ^ phase;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            state <= IDLE;
        end else if (start) begin
            state <= MARCH;
        end else if (stop) begin
            state <= IDLE;
        end else if (state == MARCH && march_done) begin
            state <= DRAIN;
        end else if (finishing) begin
            state <= DONE;
        end
    end

    always @(posedge clk) begin
        if (!rst_local_n || !(marching || state == DRAIN)) begin
            background <= 1'b0;
            element    <= 3'd0;
            phase      <= 1'b0;
            count      <= 6'd0;
        end else if (state == DRAIN) begin
            count <= count + 6'd1;
        end else if (!address_done) begin
            phase <= 1'b1;
        end else begin
            phase <= 1'b0;
            count <= count + 6'd1;
            if (pass_done) begin
                element    <= 3'd0;
                background <= 1'b1;
            end else if (element_done) begin
                element <= element + 3'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Operations onto the write bus
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_local_n) begin
            bist_op_write   <= 1'b0;
            bist_op_read    <= 1'b0;
            bist_op_address <= 6'd0;
            bist_op_data    <= 1'b0;
        end else begin
            bist_op_write   <= marching && (element == 3'd0 || phase);
            bist_op_read    <= marching && element != 3'd0 && !phase;
            bist_op_address <= address;
            bist_op_data    <= data_bit;
        end
    end

    // -------------------------------------------------------------------------
    // Block control
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_local_n) begin
            bist_active        <= 1'b0;
            bist_flag_clear    <= 1'b0;
            bist_compare_clear <= 1'b0;
        end else begin
            bist_active        <= start || (bist_active && !stop);
            bist_flag_clear    <= start || stop;
            bist_compare_clear <= start;
        end
    end

    // inject and index are written with run at the same Update-DR, so they
    // are settled when the synchronized run rises.
    always @(posedge clk) begin
        if (!rst_local_n) begin
            bist_inject       <= 1'b0;
            bist_inject_index <= 5'd0;
        end else if (start) begin
            bist_inject       <= inject_tck;
            bist_inject_index <= index_tck;
        end
    end

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    // status_active is busy or done, so the end of a march changes done alone
    // and the TAP never reads both clear while the two bits cross.
    always @(posedge clk) begin
        if (!rst_local_n) begin
            status_active <= 1'b0;
            status_done   <= 1'b0;
        end else if (start) begin
            status_active <= 1'b1;
            status_done   <= 1'b0;
        end else if (stop) begin
            status_active <= status_done;
        end else if (finishing) begin
            status_done   <= 1'b1;
        end
    end

    // fail and map change only at the edge that raises done, because the TAP
    // samples them in its own clock whenever it sees done set. A start clears
    // done alone, and the TAP masks the old result until done returns.
    always @(posedge clk) begin
        if (!rst_local_n) begin
            status_fail <= 1'b0;
        end else if (finishing) begin
            status_fail <= |line_fail;
        end
    end

    always @(posedge clk) begin
        if (finishing) begin
            status_map <= line_fail;
        end
    end

endmodule

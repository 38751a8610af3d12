// -----------------------------------------------------------------------------
// phv_scheduler.v : dependency types, start offsets and drain window
// -----------------------------------------------------------------------------

module phv_scheduler (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         type_write,
    input  wire [7:1]   type_mask,
    input  wire [1:0]   type_code,

    output wire         window_active,
    output wire         window_clear,
    output wire [47:6]  offset,
    output wire [15:2]  dependency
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

    localparam [1:0] CONCURRENT       = 2'd0;
    localparam [1:0] ACTION_DEPENDENT = 2'd1;
    localparam [1:0] MATCH_DEPENDENT  = 2'd2;

    localparam [13:0] RESET_TYPES   = {7{MATCH_DEPENDENT}};
    localparam [41:0] RESET_OFFSETS = {6'd56, 6'd48, 6'd40, 6'd32, 6'd24, 6'd16, 6'd8};
    localparam [6:0]  RESET_LIMIT   = 7'd72;

    function [5:0] delta;
        input [1:0] boundary;
        begin
            case (boundary)
                CONCURRENT:       delta = 6'd2;
                ACTION_DEPENDENT: delta = 6'd3;
                default:          delta = 6'd8;
            endcase
        end
    endfunction

    // -------------------------------------------------------------------------
    // Pending set
    // -------------------------------------------------------------------------

    // Code 3 is stored as match-dependent
    wire [1:0] code = (type_code == 2'd3) ? MATCH_DEPENDENT : type_code;

    reg [15:2] type_q;
    reg [15:2] pending_q;
    reg [15:2] pending_next;
    integer    k;

    always @(*) begin
        pending_next = pending_q;
        for (k = 1; k < 8; k = k + 1) begin
            if (type_write && type_mask[k]) begin
                pending_next[2*k +: 2] = code;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Drain window
    // -------------------------------------------------------------------------

    // The window covers the W transfers that follow the type write in the
    // ingress register, so the new types load at the edge after the last of
    // them. The pending set then includes a type write taken in that cycle.
    reg       window_active_q;
    reg [6:0] window_count_q;
    reg [6:0] window_limit_q;
    reg       window_clear_q;

    wire window_end = window_active_q & (window_count_q == window_limit_q);

    always @(posedge clk) begin
        if (!rst_local_n) begin
            window_active_q <= 1'b0;
            window_count_q  <= 7'd0;
            window_clear_q  <= 1'b0;
            type_q          <= RESET_TYPES;
            pending_q       <= RESET_TYPES;
        end else begin
            pending_q      <= pending_next;
            window_clear_q <= window_end;
            if (window_end) begin
                window_active_q <= 1'b0;
                type_q          <= pending_next;
            end else if (window_active_q) begin
                window_count_q <= window_count_q + 7'd1;
            end else if (type_write) begin
                window_active_q <= 1'b1;
                window_count_q  <= 7'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Start offsets
    // -------------------------------------------------------------------------

    // One adder per stage and cycle. offset[k] settles k cycles after the
    // types change, before line k reads its first vector under them.
    reg [47:6] offset_q;
    integer    n;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            offset_q <= RESET_OFFSETS;
        end else begin
            offset_q[11:6] <= delta(type_q[3:2]);
            for (n = 2; n < 8; n = n + 1) begin
                offset_q[6*n +: 6] <= offset_q[6*(n-1) +: 6] + delta(type_q[2*n +: 2]);
            end
        end
    end

    // offset[7] settles within eight cycles of a type change, long before the
    // shortest window ends, so the limit is taken from it at the end
    always @(posedge clk) begin
        if (!rst_local_n) begin
            window_limit_q <= RESET_LIMIT;
        end else begin
            window_limit_q <= 7'd16 + {1'b0, offset_q[47:42]};
        end
    end

    assign window_active = window_active_q;
    assign window_clear  = window_clear_q;
    assign offset        = offset_q;
    assign dependency    = type_q;

endmodule

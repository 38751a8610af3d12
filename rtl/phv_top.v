// -----------------------------------------------------------------------------
// phv_top.v : header-vector transport and dependency scheduler
// -----------------------------------------------------------------------------

module phv_top (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ingress_valid,
    input  wire          ingress_config,
    input  wire [255:0]  ingress_data,
    output wire          egress_valid,
    output wire          egress_config,
    output wire [255:0]  egress_data,
    output wire [7:0]    key_valid,
    output wire [23:0]   key_profile,
    output wire [1023:0] key_exact,
    output wire [511:0]  key_ternary,
    input  wire [7:0]    action_valid,
    input  wire [2047:0] action_data,
    input  wire [255:0]  action_enable,
    input  wire [2:0]    block_id,
    input  wire          test_mode,
    input  wire          scan_enable,
    // Chains 32 to 35 belong to the top's own flops and are connected when
    // they are inserted
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [35:0]   scan_out,
    output wire [1:0]    shift_phase,
    input  wire          tck,
    input  wire          trst_n,
    input  wire          tms,
    input  wire          tdi,
    output wire          tdo
);

    // -------------------------------------------------------------------------
    // Clocks and core reset
    // -------------------------------------------------------------------------

    wire       clk_top;
    wire [3:0] clk_pair;
    wire       rst_core_n;

    phv_clocks u_clocks (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .clk_top     (clk_top),
        .clk_pair    (clk_pair),
        .rst_core_n  (rst_core_n),
        .shift_phase (shift_phase)
    );

    // -------------------------------------------------------------------------
    // Memory BIST and TAP
    // -------------------------------------------------------------------------

    wire        bist_run_tck;
    wire        bist_inject_tck;
    wire [4:0]  bist_index_tck;
    wire        status_active;
    wire        status_done;
    wire        status_fail;
    wire [31:0] status_map;

    wire        bist_active;
    wire        bist_flag_clear;
    wire        bist_op_write;
    wire        bist_op_read;
    wire [5:0]  bist_op_address;
    wire        bist_op_data;
    wire        bist_inject;
    wire [4:0]  bist_inject_index;
    wire        bist_compare_clear;
    wire [31:0] line_fail;

    phv_tap u_tap (
        .tck             (tck),
        .trst_n          (trst_n),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .bist_run_tck    (bist_run_tck),
        .bist_inject_tck (bist_inject_tck),
        .bist_index_tck  (bist_index_tck),
        .status_active   (status_active),
        .status_done     (status_done),
        .status_fail     (status_fail),
        .status_map      (status_map)
    );

    phv_bist u_bist (
        .clk                (clk_top),
        .rst_n              (rst_core_n),
        .run_tck            (bist_run_tck),
        .inject_tck         (bist_inject_tck),
        .index_tck          (bist_index_tck),
        .status_active      (status_active),
        .status_done        (status_done),
        .status_fail        (status_fail),
        .status_map         (status_map),
        .bist_active        (bist_active),
        .bist_flag_clear    (bist_flag_clear),
        .bist_op_write      (bist_op_write),
        .bist_op_read       (bist_op_read),
        .bist_op_address    (bist_op_address),
        .bist_op_data       (bist_op_data),
        .bist_inject        (bist_inject),
        .bist_inject_index  (bist_inject_index),
        .bist_compare_clear (bist_compare_clear),
        .line_fail          (line_fail)
    );

    // -------------------------------------------------------------------------
    // Ingress and scheduler
    // -------------------------------------------------------------------------

    wire         window_active;
    wire         window_clear;
    wire         type_write;
    wire [7:1]   type_mask;
    wire [1:0]   type_code;
    wire [47:6]  offset;
    wire [15:2]  dependency;
    wire [255:0] bus_data_0;
    wire [7:0]   bus_control_0;
    wire [5:0]   bus_address_0;
    wire [255:0] bus_data_1;
    wire [7:0]   bus_control_1;
    wire [5:0]   bus_address_1;
    wire [255:0] bus_data_2;
    wire [7:0]   bus_control_2;
    wire [5:0]   bus_address_2;
    wire [255:0] bus_data_3;
    wire [7:0]   bus_control_3;
    wire [5:0]   bus_address_3;
    wire [255:0] bus_data_4;
    wire [7:0]   bus_control_4;
    wire [5:0]   bus_address_4;
    wire [255:0] bus_data_5;
    wire [7:0]   bus_control_5;
    wire [5:0]   bus_address_5;
    wire [255:0] bus_data_6;
    wire [7:0]   bus_control_6;
    wire [5:0]   bus_address_6;
    wire [255:0] bus_data_7;
    wire [7:0]   bus_control_7;
    wire [5:0]   bus_address_7;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   bus_control_8;
    /* verilator lint_on UNUSEDSIGNAL */
    phv_ingress u_ingress (
        .clk                   (clk_top),
        .rst_n                 (rst_core_n),
        .block_id              (block_id),
        .ingress_valid         (ingress_valid),
        .ingress_config        (ingress_config),
        .ingress_data          (ingress_data),
        .window_active         (window_active),
        .window_clear          (window_clear),
        .type_write            (type_write),
        .type_mask             (type_mask),
        .type_code             (type_code),
        .bist_active_in        (bist_active),
        .bist_flag_clear_in    (bist_flag_clear),
        .bist_compare_clear_in (bist_compare_clear),
        .bist_op_write_in      (bist_op_write),
        .bist_op_read_in       (bist_op_read),
        .bist_op_address_in    (bist_op_address),
        .bist_op_data_in       (bist_op_data),
        .bus_data              (bus_data_0),
        .bus_control           (bus_control_0),
        .bus_address           (bus_address_0)
    );

    phv_scheduler u_scheduler (
        .clk           (clk_top),
        .rst_n         (rst_core_n),
        .type_write    (type_write),
        .type_mask     (type_mask),
        .type_code     (type_code),
        .window_active (window_active),
        .window_clear  (window_clear),
        .offset        (offset),
        .dependency    (dependency)
    );

    // -------------------------------------------------------------------------
    // Delay lines
    // -------------------------------------------------------------------------

    wire         line_valid_0;
    wire         line_config_0;
    wire [255:0] line_data_0;
    wire         line_valid_1;
    wire         line_config_1;
    wire [255:0] line_data_1;
    wire         line_valid_2;
    wire         line_config_2;
    wire [255:0] line_data_2;
    wire         line_valid_3;
    wire         line_config_3;
    wire [255:0] line_data_3;
    wire         line_valid_4;
    wire         line_config_4;
    wire [255:0] line_data_4;
    wire         line_valid_5;
    wire         line_config_5;
    wire [255:0] line_data_5;
    wire         line_valid_6;
    wire         line_config_6;
    wire [255:0] line_data_6;
    wire         line_valid_7;
    wire         line_config_7;
    wire [255:0] line_data_7;

    phv_delay_line #(
        .LINE (0)
    ) u_line0 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (6'd0),
        .bus_in_data       (bus_data_0),
        .bus_in_control    (bus_control_0),
        .bus_in_address    (bus_address_0),
        .bus_out_data      (bus_data_1),
        .bus_out_control   (bus_control_1),
        .bus_out_address   (bus_address_1),
        .read_valid        (line_valid_0),
        .read_config       (line_config_0),
        .read_data         (line_data_0),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[3:0])
    );

    phv_delay_line #(
        .LINE (1)
    ) u_line1 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (offset[11:6]),
        .bus_in_data       (bus_data_1),
        .bus_in_control    (bus_control_1),
        .bus_in_address    (bus_address_1),
        .bus_out_data      (bus_data_2),
        .bus_out_control   (bus_control_2),
        .bus_out_address   (bus_address_2),
        .read_valid        (line_valid_1),
        .read_config       (line_config_1),
        .read_data         (line_data_1),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[7:4])
    );

    phv_delay_line #(
        .LINE (2)
    ) u_line2 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (offset[17:12]),
        .bus_in_data       (bus_data_2),
        .bus_in_control    (bus_control_2),
        .bus_in_address    (bus_address_2),
        .bus_out_data      (bus_data_3),
        .bus_out_control   (bus_control_3),
        .bus_out_address   (bus_address_3),
        .read_valid        (line_valid_2),
        .read_config       (line_config_2),
        .read_data         (line_data_2),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[11:8])
    );

    phv_delay_line #(
        .LINE (3)
    ) u_line3 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (offset[23:18]),
        .bus_in_data       (bus_data_3),
        .bus_in_control    (bus_control_3),
        .bus_in_address    (bus_address_3),
        .bus_out_data      (bus_data_4),
        .bus_out_control   (bus_control_4),
        .bus_out_address   (bus_address_4),
        .read_valid        (line_valid_3),
        .read_config       (line_config_3),
        .read_data         (line_data_3),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[15:12])
    );

    phv_delay_line #(
        .LINE (4)
    ) u_line4 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (offset[29:24]),
        .bus_in_data       (bus_data_4),
        .bus_in_control    (bus_control_4),
        .bus_in_address    (bus_address_4),
        .bus_out_data      (bus_data_5),
        .bus_out_control   (bus_control_5),
        .bus_out_address   (bus_address_5),
        .read_valid        (line_valid_4),
        .read_config       (line_config_4),
        .read_data         (line_data_4),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[19:16])
    );

    phv_delay_line #(
        .LINE (5)
    ) u_line5 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (offset[35:30]),
        .bus_in_data       (bus_data_5),
        .bus_in_control    (bus_control_5),
        .bus_in_address    (bus_address_5),
        .bus_out_data      (bus_data_6),
        .bus_out_control   (bus_control_6),
        .bus_out_address   (bus_address_6),
        .read_valid        (line_valid_5),
        .read_config       (line_config_5),
        .read_data         (line_data_5),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[23:20])
    );

    phv_delay_line #(
        .LINE (6)
    ) u_line6 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (offset[41:36]),
        .bus_in_data       (bus_data_6),
        .bus_in_control    (bus_control_6),
        .bus_in_address    (bus_address_6),
        .bus_out_data      (bus_data_7),
        .bus_out_control   (bus_control_7),
        .bus_out_address   (bus_address_7),
        .read_valid        (line_valid_6),
        .read_config       (line_config_6),
        .read_data         (line_data_6),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[27:24])
    );

    phv_delay_line #(
        .LINE (7)
    ) u_line7 (
        .clk               (clk_top),
        .rst_n             (rst_core_n),
        .offset            (offset[47:42]),
        .bus_in_data       (bus_data_7),
        .bus_in_control    (bus_control_7),
        .bus_in_address    (bus_address_7),
        // The write bus ends at line 7, whose control goes on to the egress
        /* verilator lint_off PINCONNECTEMPTY */
        .bus_out_data      (),
        .bus_out_control   (bus_control_8),
        .bus_out_address   (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_valid        (line_valid_7),
        .read_config       (line_config_7),
        .read_data         (line_data_7),
        .bist_inject       (bist_inject),
        .bist_inject_index (bist_inject_index),
        .fail              (line_fail[31:28])
    );

    // -------------------------------------------------------------------------
    // Tile resets
    // -------------------------------------------------------------------------

    // A BIST start discards what the delay lines hold through the flag clear
    // that travels down the write bus, which reaches line k about k + 3 cycles
    // later. A stop can come before that, so each pair stays in reset until
    // the clear has passed its second line: pair_flush_q covers the time from
    // the start until the clear arrives there.
    wire [3:0] pair_line_bist = {bus_control_8[4], bus_control_6[4], bus_control_4[4], bus_control_2[4]};
    reg  [3:0] pair_flush_q;

    always @(posedge clk_top) begin
        pair_flush_q <= {4{rst_core_n}} & (pair_flush_q | {4{bist_active}}) & ~pair_line_bist;
    end

    // Each pair of tiles takes its reset from a register in its own clock, so
    // the tiles enter and leave reset at the same edges as the top's units.
    wire [3:0] pair_hold = {4{bist_active}} | pair_flush_q | pair_line_bist;

    reg pair_release_q0;
    reg pair_release_q1;
    reg pair_release_q2;
    reg pair_release_q3;

    always @(posedge clk_pair[0]) begin
        pair_release_q0 <= rst_core_n & ~pair_hold[0];
    end

    always @(posedge clk_pair[1]) begin
        pair_release_q1 <= rst_core_n & ~pair_hold[1];
    end

    always @(posedge clk_pair[2]) begin
        pair_release_q2 <= rst_core_n & ~pair_hold[2];
    end

    always @(posedge clk_pair[3]) begin
        pair_release_q3 <= rst_core_n & ~pair_hold[3];
    end

    wire [3:0] pair_rst_n = {pair_release_q3, pair_release_q2, pair_release_q1, pair_release_q0};

    // -------------------------------------------------------------------------
    // Stage tiles
    // -------------------------------------------------------------------------

    wire [255:0] forward_data_0;
    wire [31:0]  forward_enable_0;
    wire [255:0] forward_data_1;
    wire [31:0]  forward_enable_1;
    wire [255:0] forward_data_2;
    wire [31:0]  forward_enable_2;
    wire [255:0] forward_data_3;
    wire [31:0]  forward_enable_3;
    wire [255:0] forward_data_4;
    wire [31:0]  forward_enable_4;
    wire [255:0] forward_data_5;
    wire [31:0]  forward_enable_5;
    wire [255:0] forward_data_6;
    wire [31:0]  forward_enable_6;
    wire [255:0] forward_data_7;
    wire [31:0]  forward_enable_7;

    phv_stage u_stage0 (
        .clk                (clk_pair[0]),
        .rst_n              (pair_rst_n[0]),
        .stage              (3'd0),
        .dependency         (2'b00),
        .vector_valid       (line_valid_0),
        .vector_config      (line_config_0),
        .vector_data        (line_data_0),
        .forward_in_data    (256'd0),
        .forward_in_enable  (32'd0),
        .forward_out_data   (forward_data_0),
        .forward_out_enable (forward_enable_0),
        .key_valid          (key_valid[0]),
        .key_profile        (key_profile[2:0]),
        .key_exact          (key_exact[127:0]),
        .key_ternary        (key_ternary[63:0]),
        .action_valid       (action_valid[0]),
        .action_data        (action_data[255:0]),
        .action_enable      (action_enable[31:0]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[3:0]),
        .scan_out           (scan_out[3:0])
    );

    phv_stage u_stage1 (
        .clk                (clk_pair[0]),
        .rst_n              (pair_rst_n[0]),
        .stage              (3'd1),
        .dependency         (dependency[3:2]),
        .vector_valid       (line_valid_1),
        .vector_config      (line_config_1),
        .vector_data        (line_data_1),
        .forward_in_data    (forward_data_0),
        .forward_in_enable  (forward_enable_0),
        .forward_out_data   (forward_data_1),
        .forward_out_enable (forward_enable_1),
        .key_valid          (key_valid[1]),
        .key_profile        (key_profile[5:3]),
        .key_exact          (key_exact[255:128]),
        .key_ternary        (key_ternary[127:64]),
        .action_valid       (action_valid[1]),
        .action_data        (action_data[511:256]),
        .action_enable      (action_enable[63:32]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[7:4]),
        .scan_out           (scan_out[7:4])
    );

    phv_stage u_stage2 (
        .clk                (clk_pair[1]),
        .rst_n              (pair_rst_n[1]),
        .stage              (3'd2),
        .dependency         (dependency[5:4]),
        .vector_valid       (line_valid_2),
        .vector_config      (line_config_2),
        .vector_data        (line_data_2),
        .forward_in_data    (forward_data_1),
        .forward_in_enable  (forward_enable_1),
        .forward_out_data   (forward_data_2),
        .forward_out_enable (forward_enable_2),
        .key_valid          (key_valid[2]),
        .key_profile        (key_profile[8:6]),
        .key_exact          (key_exact[383:256]),
        .key_ternary        (key_ternary[191:128]),
        .action_valid       (action_valid[2]),
        .action_data        (action_data[767:512]),
        .action_enable      (action_enable[95:64]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8])
    );

    phv_stage u_stage3 (
        .clk                (clk_pair[1]),
        .rst_n              (pair_rst_n[1]),
        .stage              (3'd3),
        .dependency         (dependency[7:6]),
        .vector_valid       (line_valid_3),
        .vector_config      (line_config_3),
        .vector_data        (line_data_3),
        .forward_in_data    (forward_data_2),
        .forward_in_enable  (forward_enable_2),
        .forward_out_data   (forward_data_3),
        .forward_out_enable (forward_enable_3),
        .key_valid          (key_valid[3]),
        .key_profile        (key_profile[11:9]),
        .key_exact          (key_exact[511:384]),
        .key_ternary        (key_ternary[255:192]),
        .action_valid       (action_valid[3]),
        .action_data        (action_data[1023:768]),
        .action_enable      (action_enable[127:96]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12])
    );

    phv_stage u_stage4 (
        .clk                (clk_pair[2]),
        .rst_n              (pair_rst_n[2]),
        .stage              (3'd4),
        .dependency         (dependency[9:8]),
        .vector_valid       (line_valid_4),
        .vector_config      (line_config_4),
        .vector_data        (line_data_4),
        .forward_in_data    (forward_data_3),
        .forward_in_enable  (forward_enable_3),
        .forward_out_data   (forward_data_4),
        .forward_out_enable (forward_enable_4),
        .key_valid          (key_valid[4]),
        .key_profile        (key_profile[14:12]),
        .key_exact          (key_exact[639:512]),
        .key_ternary        (key_ternary[319:256]),
        .action_valid       (action_valid[4]),
        .action_data        (action_data[1279:1024]),
        .action_enable      (action_enable[159:128]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[19:16]),
        .scan_out           (scan_out[19:16])
    );

    phv_stage u_stage5 (
        .clk                (clk_pair[2]),
        .rst_n              (pair_rst_n[2]),
        .stage              (3'd5),
        .dependency         (dependency[11:10]),
        .vector_valid       (line_valid_5),
        .vector_config      (line_config_5),
        .vector_data        (line_data_5),
        .forward_in_data    (forward_data_4),
        .forward_in_enable  (forward_enable_4),
        .forward_out_data   (forward_data_5),
        .forward_out_enable (forward_enable_5),
        .key_valid          (key_valid[5]),
        .key_profile        (key_profile[17:15]),
        .key_exact          (key_exact[767:640]),
        .key_ternary        (key_ternary[383:320]),
        .action_valid       (action_valid[5]),
        .action_data        (action_data[1535:1280]),
        .action_enable      (action_enable[191:160]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[23:20]),
        .scan_out           (scan_out[23:20])
    );

    phv_stage u_stage6 (
        .clk                (clk_pair[3]),
        .rst_n              (pair_rst_n[3]),
        .stage              (3'd6),
        .dependency         (dependency[13:12]),
        .vector_valid       (line_valid_6),
        .vector_config      (line_config_6),
        .vector_data        (line_data_6),
        .forward_in_data    (forward_data_5),
        .forward_in_enable  (forward_enable_5),
        .forward_out_data   (forward_data_6),
        .forward_out_enable (forward_enable_6),
        .key_valid          (key_valid[6]),
        .key_profile        (key_profile[20:18]),
        .key_exact          (key_exact[895:768]),
        .key_ternary        (key_ternary[447:384]),
        .action_valid       (action_valid[6]),
        .action_data        (action_data[1791:1536]),
        .action_enable      (action_enable[223:192]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[27:24]),
        .scan_out           (scan_out[27:24])
    );

    phv_stage u_stage7 (
        .clk                (clk_pair[3]),
        .rst_n              (pair_rst_n[3]),
        .stage              (3'd7),
        .dependency         (dependency[15:14]),
        .vector_valid       (line_valid_7),
        .vector_config      (line_config_7),
        .vector_data        (line_data_7),
        .forward_in_data    (forward_data_6),
        .forward_in_enable  (forward_enable_6),
        .forward_out_data   (forward_data_7),
        .forward_out_enable (forward_enable_7),
        .key_valid          (key_valid[7]),
        .key_profile        (key_profile[23:21]),
        .key_exact          (key_exact[1023:896]),
        .key_ternary        (key_ternary[511:448]),
        .action_valid       (action_valid[7]),
        .action_data        (action_data[2047:1792]),
        .action_enable      (action_enable[255:224]),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in[31:28]),
        .scan_out           (scan_out[31:28])
    );

    assign scan_out[35:32] = 4'b0000;

    // -------------------------------------------------------------------------
    // Egress
    // -------------------------------------------------------------------------

    phv_egress u_egress (
        .clk            (clk_top),
        .rst_n          (rst_core_n),
        .bist_active    (bist_active),
        .line_bist      (bus_control_8[4]),
        .line_valid     (line_valid_7),
        .line_config    (line_config_7),
        .line_data      (line_data_7),
        .forward_data   (forward_data_7),
        .forward_enable (forward_enable_7),
        .egress_valid   (egress_valid),
        .egress_config  (egress_config),
        .egress_data    (egress_data)
    );

endmodule

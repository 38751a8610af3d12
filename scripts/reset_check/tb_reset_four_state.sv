// -----------------------------------------------------------------------------
// tb_reset_four_state.sv : control outputs known after the core reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_four_state;

    localparam real    CORE_PERIOD  = 0.943;
    localparam real    TCK_PERIOD   = 40.0;
    localparam integer RESET_CYCLES = 16;
    localparam integer CHECK_CYCLES = 300;
    localparam integer VECTORS      = 16;
    localparam [2:0]   BLOCK        = 3'd5;

    reg clk = 1'b0;
    reg tck = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;
    always #(TCK_PERIOD / 2.0) tck = ~tck;

    reg           rst_n = 1'b0;
    reg           trst_n = 1'b0;
    reg           ingress_valid = 1'b0;
    reg           ingress_config = 1'b0;
    reg  [255:0]  ingress_data = 256'd0;
    wire          egress_valid;
    wire          egress_config;
    wire [255:0]  egress_data;
    wire [7:0]    key_valid;
    wire [23:0]   key_profile;
    wire [1023:0] key_exact;
    wire [511:0]  key_ternary;
    wire [35:0]   scan_out;
    wire [1:0]    shift_phase;
    wire          tdo;

    phv_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ingress_valid  (ingress_valid),
        .ingress_config (ingress_config),
        .ingress_data   (ingress_data),
        .egress_valid   (egress_valid),
        .egress_config  (egress_config),
        .egress_data    (egress_data),
        .key_valid      (key_valid),
        .key_profile    (key_profile),
        .key_exact      (key_exact),
        .key_ternary    (key_ternary),
        .action_valid   (8'd0),
        .action_data    (2048'd0),
        .action_enable  (256'd0),
        .block_id       (BLOCK),
        .test_mode      (1'b0),
        .scan_enable    (1'b0),
        .scan_in        (36'd0),
        .scan_out       (scan_out),
        .shift_phase    (shift_phase),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (1'b1),
        .tdi            (1'b0),
        .tdo            (tdo)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    integer report;
    integer failures = 0;
    integer samples = 0;
    integer scan_out_unknown = 0;
    integer egress_count = 0;
    integer key_count [0:7];
    integer stage;

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures <= 2000) begin
            $fwrite(report, "error %0.3f ns %s\n", $realtime, text);
        end
    endtask

    // Control outputs, each with the reason it must be known:
    //   egress_valid, egress_config  qualify the egress transfer
    //   key_valid                    qualifies each stage's key
    //   tdo                          TAP output, low outside Shift-IR and Shift-DR
    //   shift_phase                  divider state, held at 00 outside test mode
    // The key and egress data are checked as well, because the specification
    // drives them to zero while their valid is low. scan_out is only counted:
    // in the functional mode it shows a data flop with no reset.
    task automatic check_known;
        samples = samples + 1;
        if ($isunknown(egress_valid))  fail($sformatf("egress_valid %b", egress_valid));
        if ($isunknown(egress_config)) fail($sformatf("egress_config %b", egress_config));
        if ($isunknown(key_valid))     fail($sformatf("key_valid %b", key_valid));
        if ($isunknown(tdo))           fail($sformatf("tdo %b", tdo));
        if ($isunknown(shift_phase))   fail($sformatf("shift_phase %b", shift_phase));
        if ($isunknown(egress_data))   fail("egress_data unknown");
        if ($isunknown(key_profile))   fail($sformatf("key_profile %b", key_profile));
        if ($isunknown(key_exact))     fail("key_exact unknown");
        if ($isunknown(key_ternary))   fail("key_ternary unknown");
        if ($isunknown(scan_out)) begin
            scan_out_unknown = scan_out_unknown + 1;
        end
    endtask

    task automatic check_idle_values;
        if (egress_valid !== 1'b0)     fail($sformatf("egress_valid %b in reset", egress_valid));
        if (egress_config !== 1'b0)    fail($sformatf("egress_config %b in reset", egress_config));
        if (key_valid !== 8'd0)        fail($sformatf("key_valid %b in reset", key_valid));
        if (egress_data !== 256'd0)    fail("egress_data not zero in reset");
        if (key_exact !== 1024'd0)     fail("key_exact not zero in reset");
        if (key_ternary !== 512'd0)    fail("key_ternary not zero in reset");
        if (shift_phase !== 2'b00)     fail($sformatf("shift_phase %b in the functional mode", shift_phase));
        if (tdo !== 1'b0)              fail($sformatf("tdo %b in Test-Logic-Reset", tdo));
    endtask

    // -------------------------------------------------------------------------
    // Traffic after reset
    // -------------------------------------------------------------------------

    // Profile 0 enabled in every stage, key byte j taken from vector byte j + 8
    function automatic [255:0] profile_write;
        integer j;
        profile_write = 256'd0;
        profile_write[7:0]   = 8'h01;
        profile_write[15:8]  = {5'd0, BLOCK};
        profile_write[23:16] = 8'hff;
        profile_write[31:24] = 8'h80;
        for (j = 0; j < 24; j = j + 1) begin
            profile_write[8 * (8 + j) +: 8] = j + 8;
        end
    endfunction

    // Bytes 0 to 2 zero select profile 0 in every stage
    function automatic [255:0] data_vector(input integer number);
        integer i;
        data_vector = 256'd0;
        for (i = 3; i < 32; i = i + 1) begin
            data_vector[8 * i +: 8] = (number * 37 + i * 11) % 256;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer cycle;

    initial begin
        report = $fopen("reset_check.log", "w");
        for (stage = 0; stage < 8; stage = stage + 1) begin
            key_count[stage] = 0;
        end

        // Both resets from time zero, the TAP's released after one TCK period
        fork
            begin
                #(TCK_PERIOD);
                trst_n = 1'b1;
            end
        join_none

        // In reset from the second rising edge after rst_n falls
        repeat (2) @(posedge clk);
        for (cycle = 2; cycle < RESET_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            check_known;
            check_idle_values;
        end

        // Release between edges; the first transfer is taken at the fourth
        // rising edge after the release
        @(negedge clk);
        #(CORE_PERIOD / 4.0);
        rst_n = 1'b1;
        $fwrite(report, "reset released at %0.3f ns\n", $realtime);

        for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            check_known;
            if (egress_valid === 1'b1) begin
                egress_count = egress_count + 1;
            end
            for (stage = 0; stage < 8; stage = stage + 1) begin
                if (key_valid[stage] === 1'b1) begin
                    key_count[stage] = key_count[stage] + 1;
                end
            end
            ingress_valid  = 1'b0;
            ingress_config = 1'b0;
            ingress_data   = 256'd0;
            if (cycle == 3) begin
                ingress_valid  = 1'b1;
                ingress_config = 1'b1;
                ingress_data   = profile_write();
            end else if (cycle >= 4 && cycle < 4 + VECTORS) begin
                ingress_valid = 1'b1;
                ingress_data  = data_vector(cycle);
            end
        end

        $fwrite(report, "samples %0d\n", samples);
        $fwrite(report, "scan_out unknown in %0d samples\n", scan_out_unknown);
        $fwrite(report, "vectors sent %0d egress %0d\n", VECTORS, egress_count);
        for (stage = 0; stage < 8; stage = stage + 1) begin
            $fwrite(report, "keys stage %0d %0d\n", stage, key_count[stage]);
        end
        $fwrite(report, "failures %0d\n", failures);
        $fwrite(report, "end\n");
        $fclose(report);
        $finish;
    end

endmodule

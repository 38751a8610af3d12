// -----------------------------------------------------------------------------
// phv_tb.sv : self-checking top-level testbench of phv_top
// -----------------------------------------------------------------------------

module phv_tb;

    // -------------------------------------------------------------------------
    // Clock plan, shared with the reference model
    // -------------------------------------------------------------------------

    localparam int CLOCK_START_PS = 5000;
    localparam int CLOCK_HIGH_PS  = 465;
    localparam int TCK_PHASE_PS   = 197;
    localparam int TCK_HALF_PS    = 20000;
    localparam int TESTER_HALF_PS = 1250;

    localparam int INGRESS_DEPTH = 4096;
    localparam int KEY_DEPTH     = 8192;
    localparam int EGRESS_DEPTH  = 4096;
    localparam int ACTION_DEPTH  = 4096;
    localparam int CONTROL_DEPTH = 512;
    localparam int TAP_DEPTH     = 64;

    localparam logic [19:0] SENTINEL = 20'hFFFFF;

    localparam logic [7:0] OP_RESET         = 8'h01;
    localparam logic [7:0] OP_TRST          = 8'h02;
    localparam logic [7:0] OP_BLOCK_ID      = 8'h03;
    localparam logic [7:0] OP_NOISE         = 8'h04;
    localparam logic [7:0] OP_JUDGE         = 8'h05;
    localparam logic [7:0] OP_MEASURE_START = 8'h06;
    localparam logic [7:0] OP_MEASURE_STOP  = 8'h07;
    localparam logic [7:0] OP_FIGURE_TIME   = 8'h08;
    localparam logic [7:0] OP_LABEL         = 8'h09;
    localparam logic [7:0] OP_PHASE_TEST    = 8'h0A;
    localparam logic [7:0] OP_RESET_PULSE   = 8'h0B;
    localparam logic [7:0] OP_TCK_HOLD      = 8'h0C;
    localparam logic [7:0] OP_TEST_MODE     = 8'h0D;
    localparam logic [7:0] OP_END           = 8'h0F;

    localparam int KIND_IR_DR     = 1;
    localparam int KIND_DR        = 2;
    localparam int KIND_IR        = 3;
    localparam int KIND_TMS_RESET = 4;
    localparam int KIND_PAUSED    = 5;
    localparam int KIND_RAW       = 6;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic           clk;
    logic           rst_n;
    logic           ingress_valid;
    logic           ingress_config;
    logic [255:0]   ingress_data;
    wire            egress_valid;
    wire            egress_config;
    wire  [255:0]   egress_data;
    wire  [7:0]     key_valid;
    wire  [23:0]    key_profile;
    wire  [1023:0]  key_exact;
    wire  [511:0]   key_ternary;
    logic [7:0]     action_valid;
    logic [2047:0]  action_data;
    logic [255:0]   action_enable;
    logic [2:0]     block_id;
    logic           test_mode;
    logic           scan_enable;
    logic [35:0]    scan_in;
    wire  [35:0]    scan_out;
    wire  [1:0]     shift_phase;
    logic           tck;
    logic           trst_n;
    logic           tms;
    logic           tdi;
    wire            tdo;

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
        .action_valid   (action_valid),
        .action_data    (action_data),
        .action_enable  (action_enable),
        .block_id       (block_id),
        .test_mode      (test_mode),
        .scan_enable    (scan_enable),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .shift_phase    (shift_phase),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo)
    );

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    logic [279:0] ingress_mem [0:INGRESS_DEPTH-1];
    logic [511:0] key_mem     [0:KEY_DEPTH-1];
    logic [279:0] egress_mem  [0:EGRESS_DEPTH-1];
    logic [315:0] action_mem  [0:ACTION_DEPTH-1];
    logic [91:0]  control_mem [0:CONTROL_DEPTH-1];
    logic [399:0] tap_mem     [0:TAP_DEPTH-1];

    string test_name;
    string case_folder;
    real   period_ns;
    int    period_ps;
    int    clock_high_ps;
    int    clock_low_ps;

    int errors;
    int cycle;
    bit judge;
    bit loaded;
    bit run_over;
    bit tap_busy;
    bit tck_hold;
    bit [1:0] noise;
    int phase_release;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) $display("ERROR %s", message);
        if (errors == 200) begin
            $display("too many errors, run stopped");
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic load_cases();
        string    folder;
        bit [5:0] found;
        for (int index = 0; index < INGRESS_DEPTH; index++) ingress_mem[index] = '0;
        for (int index = 0; index < KEY_DEPTH; index++) key_mem[index] = '0;
        for (int index = 0; index < EGRESS_DEPTH; index++) egress_mem[index] = '0;
        for (int index = 0; index < ACTION_DEPTH; index++) action_mem[index] = '0;
        for (int index = 0; index < CONTROL_DEPTH; index++) control_mem[index] = '0;
        for (int index = 0; index < TAP_DEPTH; index++) tap_mem[index] = '0;
        folder = {case_folder, "/", test_name};
        $readmemh({folder, "/ingress.hex"}, ingress_mem);
        $readmemh({folder, "/keys.hex"}, key_mem);
        $readmemh({folder, "/egress.hex"}, egress_mem);
        $readmemh({folder, "/actions.hex"}, action_mem);
        $readmemh({folder, "/control.hex"}, control_mem);
        $readmemh({folder, "/tap.hex"}, tap_mem);

        // A missing or cut file leaves no end record
        found = '0;
        for (int index = 0; index < KEY_DEPTH; index++) begin
            if (index < INGRESS_DEPTH && ingress_mem[index][279:260] == SENTINEL) found[0] = 1;
            if (key_mem[index][511:492] == SENTINEL) found[1] = 1;
            if (index < EGRESS_DEPTH && egress_mem[index][279:260] == SENTINEL) found[2] = 1;
            if (index < ACTION_DEPTH && action_mem[index][315:296] == SENTINEL) found[3] = 1;
            if (index < CONTROL_DEPTH && control_mem[index][91:72] == SENTINEL) found[4] = 1;
            if (index < TAP_DEPTH && tap_mem[index][399:380] == SENTINEL) found[5] = 1;
        end
        if (found != 6'b111111) begin
            $display("ERROR case files in %s incomplete (ingress keys egress actions control tap: %b)",
                     folder, found);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        #(CLOCK_START_PS * 1ps);
        forever begin
            clk = 1'b1;
            #(clock_high_ps * 1ps);
            clk = 1'b0;
            #(clock_low_ps * 1ps);
        end
    end

    initial begin
        tck = 1'b0;
        #((CLOCK_START_PS + TCK_PHASE_PS) * 1ps);
        // A held TCK skips whole periods, so later edges keep the model's grid
        forever begin
            if (!tck_hold) tck = 1'b1;
            #(TCK_HALF_PS * 1ps);
            tck = 1'b0;
            #(TCK_HALF_PS * 1ps);
        end
    end

    // Number of the last rising edge of clk
    always @(posedge clk) cycle <= cycle + 1;

    // Watchdog
    int watchdog_cycles;

    always @(negedge clk) begin
        if (loaded && cycle > watchdog_cycles) begin
            $display("ERROR watchdog: run still going at cycle %0d", cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    initial begin
        #(60us);
        $display("ERROR watchdog: simulated time limit reached");
        $display("BENCH FAIL");
        $finish;
    end

    // -------------------------------------------------------------------------
    // Output checks
    // -------------------------------------------------------------------------

    int key_pointer;
    int egress_pointer;
    int keys_seen;
    int egress_seen;
    int optional_seen;
    int optional_missed;

    bit           pending_valid  [0:7][0:3];
    int           pending_cycle  [0:7][0:3];
    logic [511:0] pending_record [0:7][0:3];

    bit measuring;
    int measure_first;
    int measure_count;

    task automatic check_keys();
        bit           present [0:7];
        logic [511:0] record  [0:7];
        logic [511:0] entry;
        logic [127:0] exact;
        logic [63:0]  ternary;
        logic [2:0]   profile;
        for (int stage = 0; stage < 8; stage++) present[stage] = 0;
        while (key_mem[key_pointer][511:492] != SENTINEL && int'(key_mem[key_pointer][511:492]) < cycle) begin
            entry = key_mem[key_pointer];
            if (!entry[484]) begin
                fail($sformatf("cycle %0d stage %0d: expected key of cycle %0d never checked",
                               cycle, entry[491:488], entry[511:492]));
            end
            key_pointer++;
        end
        while (key_mem[key_pointer][511:492] != SENTINEL && int'(key_mem[key_pointer][511:492]) == cycle) begin
            entry = key_mem[key_pointer];
            present[entry[491:488]] = 1;
            record[entry[491:488]] = entry;
            key_pointer++;
        end
        for (int stage = 0; stage < 8; stage++) begin
            exact = key_exact[stage*128 +: 128];
            ternary = key_ternary[stage*64 +: 64];
            profile = key_profile[stage*3 +: 3];
            if (key_valid[stage]) begin
                keys_seen++;
                if (!present[stage]) begin
                    fail($sformatf("cycle %0d stage %0d: key_valid set, no key expected (profile %0d exact %h)",
                                   cycle, stage, profile, exact));
                end else begin
                    entry = record[stage];
                    if (entry[484]) optional_seen++;
                    if (profile != entry[482:480]) begin
                        fail($sformatf("cycle %0d stage %0d: key_profile expected %0d seen %0d",
                                       cycle, stage, entry[482:480], profile));
                    end
                    if (exact != entry[479:352]) begin
                        fail($sformatf("cycle %0d stage %0d: key_exact expected %h seen %h",
                                       cycle, stage, entry[479:352], exact));
                    end
                    if (ternary != entry[351:288]) begin
                        fail($sformatf("cycle %0d stage %0d: key_ternary expected %h seen %h",
                                       cycle, stage, entry[351:288], ternary));
                    end
                    pending_valid[stage][(cycle + 3) % 4] = 1;
                    pending_cycle[stage][(cycle + 3) % 4] = cycle + 3;
                    pending_record[stage][(cycle + 3) % 4] = entry;
                end
            end else begin
                if (present[stage] && !record[stage][484]) begin
                    fail($sformatf("cycle %0d stage %0d: key expected (profile %0d exact %h), key_valid low",
                                   cycle, stage, record[stage][482:480], record[stage][479:352]));
                end
                if (present[stage] && record[stage][484]) optional_missed++;
                if (profile != 0 || exact != 0 || ternary != 0) begin
                    fail($sformatf("cycle %0d stage %0d: key fields not zero while key_valid is low", cycle, stage));
                end
            end
        end
    endtask

    task automatic check_egress();
        logic [279:0] entry;
        bit           present;
        present = 0;
        while (egress_mem[egress_pointer][279:260] != SENTINEL && int'(egress_mem[egress_pointer][279:260]) < cycle) begin
            entry = egress_mem[egress_pointer];
            if (!entry[256]) begin
                fail($sformatf("cycle %0d: expected egress of cycle %0d never checked", cycle, entry[279:260]));
            end
            egress_pointer++;
        end
        if (egress_mem[egress_pointer][279:260] != SENTINEL && int'(egress_mem[egress_pointer][279:260]) == cycle) begin
            entry = egress_mem[egress_pointer];
            present = 1;
            egress_pointer++;
        end
        if (egress_valid) begin
            egress_seen++;
            if (measuring) measure_count++;
            if (!present) begin
                fail($sformatf("cycle %0d: egress_valid set, no vector expected (config %0d data %h)",
                               cycle, egress_config, egress_data));
            end else begin
                if (entry[256]) optional_seen++;
                if (egress_config != entry[257]) begin
                    fail($sformatf("cycle %0d: egress_config expected %0d seen %0d", cycle, entry[257], egress_config));
                end
                if (egress_data != entry[255:0]) begin
                    fail($sformatf("cycle %0d: egress_data expected %h seen %h", cycle, entry[255:0], egress_data));
                end
            end
        end else begin
            if (present && !entry[256]) begin
                fail($sformatf("cycle %0d: egress expected (config %0d data %h), egress_valid low",
                               cycle, entry[257], entry[255:0]));
            end
            if (present && entry[256]) optional_missed++;
            if (egress_config != 0 || egress_data != 0) begin
                fail($sformatf("cycle %0d: egress fields not zero while egress_valid is low", cycle));
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    int ingress_pointer;
    int action_pointer;
    int control_pointer;

    function automatic logic [255:0] random_256();
        logic [255:0] value;
        for (int word = 0; word < 8; word++) value[word*32 +: 32] = $urandom;
        return value;
    endfunction

    // Inputs for the next rising edge, driven in the middle of the cycle
    task automatic drive_inputs();
        logic [279:0] entry;
        logic [315:0] spurious;
        int           next_edge;
        int           slot;
        next_edge = cycle + 1;
        entry = ingress_mem[ingress_pointer];
        if (entry[279:260] != SENTINEL && int'(entry[279:260]) == next_edge) begin
            ingress_valid = entry[256];
            ingress_config = entry[257];
            ingress_data = entry[255:0];
            ingress_pointer++;
        end else if (noise[0]) begin
            ingress_valid = 1'b0;
            ingress_config = 1'($urandom);
            ingress_data = random_256();
        end else begin
            ingress_valid = 1'b0;
            ingress_config = 1'b0;
            ingress_data = '0;
        end

        slot = cycle % 4;
        for (int stage = 0; stage < 8; stage++) begin
            if (pending_valid[stage][slot] && pending_cycle[stage][slot] == cycle) begin
                action_valid[stage] = pending_record[stage][slot][485];
                action_data[stage*256 +: 256] = pending_record[stage][slot][287:32];
                action_enable[stage*32 +: 32] = pending_record[stage][slot][31:0];
                pending_valid[stage][slot] = 0;
            end else if (noise[1]) begin
                action_valid[stage] = 1'b0;
                action_data[stage*256 +: 256] = random_256();
                action_enable[stage*32 +: 32] = $urandom;
            end else begin
                action_valid[stage] = 1'b0;
                action_data[stage*256 +: 256] = '0;
                action_enable[stage*32 +: 32] = '0;
            end
        end

        // Results at edges where no stage expects one
        while (action_mem[action_pointer][315:296] != SENTINEL
               && int'(action_mem[action_pointer][315:296]) <= next_edge) begin
            spurious = action_mem[action_pointer];
            if (int'(spurious[315:296]) == next_edge) begin
                if (action_valid[spurious[295:292]]) begin
                    fail($sformatf("cycle %0d stage %0d: case file puts a spurious result on an expected one",
                                   cycle, spurious[295:292]));
                end
                action_valid[spurious[295:292]] = spurious[288];
                action_data[spurious[295:292]*256 +: 256] = spurious[287:32];
                action_enable[spurious[295:292]*32 +: 32] = spurious[31:0];
            end
            action_pointer++;
        end
    endtask

    // -------------------------------------------------------------------------
    // Control script
    // -------------------------------------------------------------------------

    task automatic phase_test(input logic [31:0] codes);
        judge = 0;
        rst_n = 1'b0;
        test_mode = 1'b1;
        repeat (2) @(negedge clk);
        if (shift_phase != 2'b00) fail($sformatf("shift_phase %b while rst_n is low in test mode", shift_phase));

        // Tester clock at 400 MHz
        clock_high_ps = TESTER_HALF_PS;
        clock_low_ps = TESTER_HALF_PS;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        for (int index = 0; index < 16; index++) begin
            @(negedge clk);
            if (shift_phase != codes[2*index +: 2]) begin
                fail($sformatf("shift_phase after clk edge %0d of test mode: expected %b seen %b",
                               index + 1, codes[2*index +: 2], shift_phase));
            end
        end
        $display("case phase: %0d tester clock edges checked", 16);
    endtask

    // In test mode shift_phase steps through 01, 11, 10 and 00 from the first
    // clk edge after rst_n rises, and reads 00 before it
    task automatic check_phase();
        logic [1:0] expected;
        int         edges;
        edges = (phase_release < 0) ? 0 : cycle - phase_release;
        case (edges % 4)
            1:       expected = 2'b01;
            2:       expected = 2'b11;
            3:       expected = 2'b10;
            default: expected = 2'b00;
        endcase
        if (test_mode && shift_phase !== expected) begin
            fail($sformatf("cycle %0d: shift_phase %b, expected %b after %0d tester edges", cycle, shift_phase,
                           expected, edges));
        end
        if (!test_mode && shift_phase !== 2'b00) begin
            fail($sformatf("cycle %0d: shift_phase %b outside test mode", cycle, shift_phase));
        end
    endtask

    task automatic run_control();
        logic [91:0] entry;
        logic [63:0] argument;
        real         rate;
        while (control_mem[control_pointer][91:72] != SENTINEL
               && int'(control_mem[control_pointer][91:72]) <= cycle) begin
            entry = control_mem[control_pointer];
            argument = entry[63:0];
            control_pointer++;
            if (int'(entry[91:72]) < cycle) begin
                fail($sformatf("cycle %0d: control entry of cycle %0d missed", cycle, entry[91:72]));
            end
            case (entry[71:64])
                OP_RESET: begin
                    rst_n = argument[0];
                    phase_release = argument[0] ? cycle : -1;
                end
                OP_TEST_MODE: begin
                    test_mode = argument[0];
                    clock_high_ps = test_mode ? TESTER_HALF_PS : (period_ps == 943) ? CLOCK_HIGH_PS : period_ps / 2;
                    clock_low_ps = test_mode ? TESTER_HALF_PS : period_ps - clock_high_ps;
                end
                OP_RESET_PULSE: begin
                    rst_n = 1'b0;
                    fork
                        #(200ps) rst_n = 1'b1;
                    join_none
                end
                OP_TRST: begin
                    trst_n = argument[0];
                    if (argument[0]) tap_known = 1;
                end
                OP_TCK_HOLD: tck_hold = argument[0];
                OP_BLOCK_ID: block_id = argument[2:0];
                OP_NOISE:    noise = argument[1:0];
                OP_JUDGE:    judge = argument[0];
                OP_MEASURE_START: begin
                    measuring = 1;
                    measure_first = cycle;
                    measure_count = 0;
                end
                OP_MEASURE_STOP: begin
                    measuring = 0;
                    rate = real'(measure_count) / real'(cycle - measure_first);
                    $display("FIGURE vectors_per_cycle %0.3f", rate);
                end
                OP_FIGURE_TIME: begin
                    if (argument == 1) $display("FIGURE workload_start_ns %0.3f",
                                                (CLOCK_START_PS + real'(cycle) * period_ps) / 1000.0);
                    else $display("FIGURE workload_end_ns %0.3f",
                                  (CLOCK_START_PS + real'(cycle) * period_ps) / 1000.0);
                end
                OP_LABEL:    $display("case %s from cycle %0d", argument, cycle);
                OP_PHASE_TEST: begin
                    phase_test(argument[31:0]);
                    run_over = 1;
                end
                OP_END:      run_over = 1;
                default:     fail($sformatf("unknown control entry %h", entry));
            endcase
        end
    endtask

    // -------------------------------------------------------------------------
    // TAP driver
    // -------------------------------------------------------------------------

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR,
        EXIT2_DR, UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t tap_state;
    bit         tap_known;

    function automatic tap_state_t tap_next(input tap_state_t state, input logic select);
        case (state)
            TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return select ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return select ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return select ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return select ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
            default:          return select ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // tdo is low outside the shift states
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_state <= TEST_LOGIC_RESET;
        end else begin
            if (tap_known && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
                fail($sformatf("cycle %0d: tdo %b in TAP state %s", cycle, tdo, tap_state.name()));
            end
            tap_state <= tap_next(tap_state, tms);
        end
    end

    int   tap_pointer;
    logic tap_sample;
    int   tap_edge;

    task automatic tap_step(input logic select, input logic data_in);
        @(negedge tck);
        tms = select;
        tdi = data_in;
        @(posedge tck);
        tap_sample = tdo;
        tap_edge = cycle + 1;
    endtask

    // IR and DR scans that each stop in Pause once
    task automatic paused_scan(input logic [3:0] instruction, input int length, input logic [63:0] data_in,
                               output logic [3:0] ir_out, output logic [63:0] data_out,
                               input int update_low, input int update_high, input int number);
        int half;
        half = length / 2;
        ir_out = '0;
        data_out = '0;
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, instruction[0]);
        ir_out[0] = tap_sample;
        tap_step(1'b1, instruction[1]);
        ir_out[1] = tap_sample;
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, instruction[2]);
        ir_out[2] = tap_sample;
        tap_step(1'b1, instruction[3]);
        ir_out[3] = tap_sample;
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int bit_index = 0; bit_index < length; bit_index++) begin
            tap_step(bit_index == half - 1 || bit_index == length - 1, data_in[bit_index]);
            data_out[bit_index] = tap_sample;
            if (bit_index == half - 1) begin
                tap_step(1'b0, 1'b0);
                tap_step(1'b1, 1'b0);
                tap_step(1'b0, 1'b0);
            end
        end
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        if (tap_edge != update_low) begin
            fail($sformatf("TAP operation %0d: Update-DR at core edge %0d, model has %0d", number, tap_edge, update_low));
        end
        tap_step(1'b0, 1'b0);
        if (tap_edge != update_high) begin
            fail($sformatf("TAP operation %0d: leaves Update-DR at core edge %0d, model has %0d",
                           number, tap_edge, update_high));
        end
    endtask

    task automatic tap_operation(input logic [335:0] entry, input logic [63:0] either, input int number);
        int          kind;
        int          length;
        logic [3:0]  instruction;
        logic [3:0]  ir_out;
        logic [63:0] data_in;
        logic [63:0] data_out;
        logic [63:0] expect_out;
        logic [63:0] mask;
        int          update_low;
        int          update_high;
        int          step_edge [0:63];
        kind = int'(entry[315:312]);
        instruction = entry[307:304];
        length = int'(entry[303:296]);
        data_in = entry[295:232];
        expect_out = entry[231:168];
        mask = entry[167:104];
        update_low = int'(entry[103:84]);
        update_high = int'(entry[83:64]);
        data_out = '0;
        ir_out = '0;

        // Free TMS sequence, tdo checked at every rising edge of TCK
        if (kind == KIND_RAW) begin
            for (int step = 0; step < length; step++) begin
                tap_step(entry[step], data_in[step]);
                data_out[step] = tap_sample;
                step_edge[step] = tap_edge;
            end
            if ((data_out & mask) !== (expect_out & mask)) begin
                fail($sformatf("TAP sequence %0d: tdo expected %h seen %h", number, expect_out & mask, data_out & mask));
            end

            // Captures that must show busy or done
            for (int step = 1; step < length - 1; step++) begin
                if (either[step] && data_out[step] !== 1'b1 && data_out[step + 1] !== 1'b1) begin
                    fail($sformatf("TAP sequence %0d: status captured at core edge %0d shows neither busy nor done",
                                   number, step_edge[step - 1]));
                end
            end
            $display("TAP sequence %0d (%0d TCK cycles) tdo %h", number, length, data_out);
            return;
        end

        if (kind == KIND_TMS_RESET) begin
            repeat (5) tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            return;
        end
        tap_step(1'b0, 1'b0);
        if (kind == KIND_PAUSED) begin
            paused_scan(instruction, length, data_in, ir_out, data_out, update_low, update_high, number);
        end
        if (kind == KIND_IR_DR || kind == KIND_IR) begin
            tap_step(1'b1, 1'b0);
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (int bit_index = 0; bit_index < 4; bit_index++) begin
                tap_step(bit_index == 3, instruction[bit_index]);
                ir_out[bit_index] = tap_sample;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
        if (kind != KIND_DR && ir_out !== 4'b0001) begin
            fail($sformatf("TAP operation %0d: instruction register captured %b, expected 0001", number, ir_out));
        end
        if (kind == KIND_IR_DR || kind == KIND_DR) begin
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (int bit_index = 0; bit_index < length; bit_index++) begin
                tap_step(bit_index == length - 1, data_in[bit_index]);
                data_out[bit_index] = tap_sample;
            end
            tap_step(1'b1, 1'b0);
            if (tap_edge != update_low) begin
                fail($sformatf("TAP operation %0d: Update-DR at core edge %0d, model has %0d (clock plan)",
                               number, tap_edge, update_low));
            end
            tap_step(1'b0, 1'b0);
            if (tap_edge != update_high) begin
                fail($sformatf("TAP operation %0d: leaves Update-DR at core edge %0d, model has %0d",
                               number, tap_edge, update_high));
            end
        end
        if (kind == KIND_IR_DR || kind == KIND_DR || kind == KIND_PAUSED) begin
            if (entry[309]) begin
                if (data_out[0] === data_out[1]) begin
                    fail($sformatf("TAP operation %0d: BIST status during the march, busy %b done %b",
                                   number, data_out[0], data_out[1]));
                end
            end else if ((data_out & mask) !== (expect_out & mask)) begin
                fail($sformatf("TAP operation %0d (IR %b): data register expected %h seen %h",
                               number, instruction, expect_out & mask, data_out & mask));
            end
            $display("TAP operation %0d (IR %b, %0d bits) out %h, Update-DR at edge %0d",
                     number, instruction, length, data_out, update_low);
        end
    endtask

    initial begin
        tms = 1'b0;
        tdi = 1'b0;
        tap_busy = 0;
        tap_pointer = 0;
        wait (loaded);
        while (tap_mem[tap_pointer][399:380] != SENTINEL) begin
            do @(negedge clk); while (cycle < int'(tap_mem[tap_pointer][399:380]));
            if (cycle != int'(tap_mem[tap_pointer][399:380])) begin
                fail($sformatf("TAP operation %0d due at cycle %0d starts late at %0d",
                               tap_pointer, tap_mem[tap_pointer][399:380], cycle));
            end
            tap_busy = 1;
            tap_operation(tap_mem[tap_pointer][399:64], tap_mem[tap_pointer][63:0], tap_pointer);
            tap_busy = 0;
            tap_pointer++;
        end
    end

    // -------------------------------------------------------------------------
    // Main sequence
    // -------------------------------------------------------------------------

    initial begin
        rst_n = 1'b1;
        trst_n = 1'b1;
        ingress_valid = 1'b0;
        ingress_config = 1'b0;
        ingress_data = '0;
        action_valid = '0;
        action_data = '0;
        action_enable = '0;
        block_id = '0;
        test_mode = 1'b0;
        scan_enable = 1'b0;
        scan_in = '0;
        cycle = -1;
        errors = 0;
        judge = 0;
        loaded = 0;
        run_over = 0;
        noise = 0;
        tap_known = 0;
        tck_hold = 0;
        phase_release = -1;
        tap_state = TEST_LOGIC_RESET;
        key_pointer = 0;
        egress_pointer = 0;
        ingress_pointer = 0;
        action_pointer = 0;
        control_pointer = 0;
        keys_seen = 0;
        egress_seen = 0;
        optional_seen = 0;
        optional_missed = 0;
        measuring = 0;
        measure_first = 0;
        measure_count = 0;
        watchdog_cycles = 0;
        for (int stage = 0; stage < 8; stage++) begin
            for (int slot = 0; slot < 4; slot++) begin
                pending_valid[stage][slot] = 0;
                pending_cycle[stage][slot] = -1;
                pending_record[stage][slot] = '0;
            end
        end

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
        period_ps = int'(period_ns * 1000.0);
        clock_high_ps = (period_ps == 943) ? CLOCK_HIGH_PS : period_ps / 2;
        clock_low_ps = period_ps - clock_high_ps;
        $display("run %s from %s, clk period %0d ps", test_name, case_folder, period_ps);

        load_cases();
        for (int index = 0; index < CONTROL_DEPTH; index++) begin
            if (control_mem[index][91:72] == SENTINEL) break;
            if (int'(control_mem[index][91:72]) + 64 > watchdog_cycles) begin
                watchdog_cycles = int'(control_mem[index][91:72]) + 64;
            end
        end
        loaded = 1;

        while (!run_over) begin
            @(negedge clk);
            if (judge) begin
                check_keys();
                check_egress();
                check_phase();
            end
            run_control();
            if (!run_over) drive_inputs();
        end

        // Every expected event and operation must have been reached
        while (key_mem[key_pointer][511:492] != SENTINEL) begin
            if (!key_mem[key_pointer][484]) fail($sformatf("key of cycle %0d stage %0d after the end of the run",
                                                         key_mem[key_pointer][511:492], key_mem[key_pointer][491:488]));
            key_pointer++;
        end
        while (egress_mem[egress_pointer][279:260] != SENTINEL) begin
            if (!egress_mem[egress_pointer][256]) fail($sformatf("egress of cycle %0d after the end of the run",
                                                               egress_mem[egress_pointer][279:260]));
            egress_pointer++;
        end
        if (tap_busy || tap_mem[tap_pointer][399:380] != SENTINEL) begin
            fail($sformatf("TAP operation %0d not finished at the end of the run", tap_pointer));
        end
        if (ingress_mem[ingress_pointer][279:260] != SENTINEL) fail("ingress records left at the end of the run");

        $display("run %s: %0d cycles, %0d keys and %0d egress vectors checked, %0d errors",
                 test_name, cycle, keys_seen, egress_seen, errors);
        if (optional_seen + optional_missed > 0) begin
            $display("events inside BIST tolerance windows: %0d seen, %0d absent", optional_seen, optional_missed);
        end
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule

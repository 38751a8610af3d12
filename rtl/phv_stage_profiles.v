// -----------------------------------------------------------------------------
// phv_stage_profiles.v : key-select profile table and lookup
// -----------------------------------------------------------------------------

module phv_stage_profiles #(
    parameter PROFILES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [2:0]   stage,

    // Vector entering vector_q
    input  wire         vector_valid,
    input  wire         vector_config,
    input  wire [23:0]  vector_field,

    // Profile write held in vector_q
    input  wire         write_valid,
    input  wire [2:0]   write_index,
    input  wire         write_enable,
    input  wire [143:0] write_select,

    output reg          profile_hit_q,
    output reg  [2:0]   profile_number_q,
    output reg  [143:0] profile_select_q
);

    localparam ENTRY = 145;

    // Profile number field of this stage, a short AND-OR because the field
    // arrives from the SRAM late in the cycle and stage is static
    wire [7:0] stage_hot = 8'd1 << stage;
    reg  [2:0] number;
    integer    s;

    always @(*) begin
        number = 3'b0;
        for (s = 0; s < 8; s = s + 1) begin
            number = number | (vector_field[3*s +: 3] & {3{stage_hot[s]}});
        end
    end

    // -------------------------------------------------------------------------
    // Table
    // -------------------------------------------------------------------------

    // The table is written one edge after a profile write reaches vector_q.
    // The entries seen by the lookup already carry that write, so the vector
    // directly behind it uses the new profile, and the late profile number
    // only has to select an entry.

    wire [ENTRY-1:0]          write_entry = {write_enable, write_select};
    wire [PROFILES-1:0]       write_match;
    wire [ENTRY*PROFILES-1:0] table_entry;
    wire [PROFILES-1:0]       table_match;

    genvar p;
    generate
        for (p = 0; p < PROFILES; p = p + 1) begin : g_entry
            localparam [2:0] INDEX = p;

            wire             entry_clk;
            reg  [ENTRY-1:0] entry_q;

            // Reset also needs the gate open
            phv_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write_valid & write_match[p]) | ~rst_n),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n) begin
                    entry_q <= {ENTRY{1'b0}};
                end else begin
                    entry_q <= write_entry;
                end
            end

            assign write_match[p] = (write_index == INDEX);
            assign table_match[p] = (number == INDEX);
            assign table_entry[ENTRY*p +: ENTRY] = (write_valid & write_match[p]) ? write_entry : entry_q;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Lookup
    // -------------------------------------------------------------------------

    // A number of PROFILES or more reads a disabled, all-zero entry
    reg [ENTRY-1:0] read_entry;
    integer         i;

    always @(*) begin
        read_entry = {ENTRY{1'b0}};
        for (i = 0; i < PROFILES; i = i + 1) begin
            if (table_match[i]) begin
                read_entry = table_entry[ENTRY*i +: ENTRY];
            end
        end
    end

    wire hit = vector_valid & ~vector_config & read_entry[ENTRY-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            profile_hit_q <= 1'b0;
        end else begin
            profile_hit_q <= hit;
        end
    end

    always @(posedge clk) begin
        profile_number_q <= number;
        profile_select_q <= read_entry[ENTRY-2:0];
    end

endmodule

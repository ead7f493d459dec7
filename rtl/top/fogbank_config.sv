// ============================================================================
// fogbank_config.sv
// Column descriptor table
// ============================================================================

module fogbank_config (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Descriptor write
    input  logic        write_valid,
    input  logic [3:0]  write_column,
    input  logic        write_signed,
    input  logic [31:0] write_low,
    input  logic [31:0] write_high,

    // Descriptor read
    input  logic [3:0]  read_column,
    output logic        read_signed,
    output logic [31:0] read_low,
    output logic [31:0] read_high
);

    localparam int COLUMNS = 16;

    logic [COLUMNS-1:0]       entry_signed;
    logic [COLUMNS-1:0][31:0] entry_low;
    logic [COLUMNS-1:0][31:0] entry_high;

    // Table entries
    for (genvar column = 0; column < COLUMNS; column++) begin : g_entry

        logic        entry_clk;
        logic        signed_flag;
        logic [31:0] low;
        logic [31:0] high;

        fogbank_clock_gate u_gate_entry (
            .clk     (clk),
            .en      (rst || (write_valid && (write_column == 4'(column)))),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        // Reset descriptor selects every row
        always_ff @(posedge entry_clk) begin
            if (rst) begin
                signed_flag <= 1'b0;
                low         <= 32'h0000_0000;
                high        <= 32'hFFFF_FFFF;
            end else begin
                signed_flag <= write_signed;
                low         <= write_low;
                high        <= write_high;
            end
        end

        assign entry_signed[column] = signed_flag;
        assign entry_low[column]    = low;
        assign entry_high[column]   = high;

    end

    // Read port
    assign read_signed = entry_signed[read_column];
    assign read_low    = entry_low[read_column];
    assign read_high   = entry_high[read_column];

endmodule

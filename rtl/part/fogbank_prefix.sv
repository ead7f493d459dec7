// ============================================================================
// fogbank_prefix.sv
// Carry-save prefix sums of lane fields
// ============================================================================

module fogbank_prefix #(
    parameter int LANES     = 8,
    parameter int ITEM_BITS = 24
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    // Item from the unpacker and sequencer
    input  logic                   in_valid,
    input  logic                   in_start,
    input  logic                   in_delta,
    input  logic [ITEM_BITS-1:0]   in_item,
    input  logic [LANES-1:0][31:0] in_fields,
    input  logic [31:0]            in_lo,
    input  logic [31:0]            in_hi,
    input  logic                   in_signed,

    // Item to the running total
    output logic                   out_valid,
    output logic                   out_start,
    output logic                   out_delta,
    output logic [ITEM_BITS-1:0]   out_item,
    output logic [LANES-1:0][31:0] out_sums,
    output logic [LANES-1:1][31:1] out_carries,
    output logic [31:0]            out_lo,
    output logic [31:0]            out_hi,
    output logic                   out_signed
);

    // Carry word of a 3:2 compressor, modulo 2^32
    function automatic logic [31:0] carry_word(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
        return {(a & b) | (a & c) | (b & c), 1'b0};
    endfunction

    // Wallace reduction of the first count fields to a sum word and a carry
    // word. Each level turns every three rows into two, so eight fields take
    // four levels and ten take five.
    function automatic logic [1:0][31:0] compress(input logic [LANES-1:0][31:0] operands, input int count);
        logic [LANES-1:0][31:0] rows;
        logic [LANES-1:0][31:0] next_rows;
        int                     left;
        int                     next_left;
        rows = operands;
        left = count;

        // Two fields still pass one level, against a zero row, so that every
        // carry word has bit 0 clear
        if (left == 2) begin
            rows[2] = '0;
            left    = 3;
        end
        for (int level = 0; level < 6; level++) begin
            next_rows = '0;
            next_left = 0;
            for (int group = 0; group < LANES / 3; group++) begin
                if (3 * group + 2 < left) begin
                    next_rows[next_left]     = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
                    next_rows[next_left + 1] = carry_word(rows[3 * group][30:0], rows[3 * group + 1][30:0], rows[3 * group + 2][30:0]);
                    next_left                = next_left + 2;
                end
            end
            for (int row = 0; row < LANES; row++) begin
                if (row >= 3 * (left / 3) && row < left) begin
                    next_rows[next_left] = rows[row];
                    next_left            = next_left + 1;
                end
            end
            if (left > 2) begin
                rows = next_rows;
                left = next_left;
            end
        end
        if (left < 2) begin
            rows[1] = '0;
        end
        return {rows[1], rows[0]};
    endfunction

    logic [LANES-1:0][31:0] sums;
    logic [LANES-1:0][31:0] carries;
    logic                   sums_clk;
    logic                   parameters_clk;

    // ------------------------------------------------------------------------
    // Prefix sums
    // ------------------------------------------------------------------------

    // Prefix j is kept as a sum word and a carry word. The running total
    // stage resolves each pair, so this stage has no carry propagation.
    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            {carries[j], sums[j]} = compress(in_fields, j + 1);
        end
    end

    fogbank_clock_gate u_gate_sums (
        .clk     (clk),
        .en      (rst || (in_valid && in_delta)),
        .test_en (scan_en),
        .gclk    (sums_clk)
    );

    always_ff @(posedge sums_clk) begin
        out_sums <= sums;
        for (int j = 1; j < LANES; j++) begin
            out_carries[j] <= carries[j][31:1];
        end
    end

    // ------------------------------------------------------------------------
    // Control and block parameters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_start <= in_start;
        out_delta <= in_delta;
        out_item  <= in_item;
    end

    fogbank_clock_gate u_gate_parameters (
        .clk     (clk),
        .en      (rst || (in_valid && in_start)),
        .test_en (scan_en),
        .gclk    (parameters_clk)
    );

    always_ff @(posedge parameters_clk) begin
        out_lo     <= in_lo;
        out_hi     <= in_hi;
        out_signed <= in_signed;
    end

endmodule

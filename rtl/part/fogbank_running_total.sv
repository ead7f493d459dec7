// ============================================================================
// fogbank_running_total.sv
// Running total and lane values of a delta block
// ============================================================================

module fogbank_running_total #(
    parameter int LANES     = 8,
    parameter int ITEM_BITS = 24
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    // Item entering the prefix stage, for its block start
    input  logic                   next_valid,
    input  logic                   next_start,
    input  logic                   next_delta,
    input  logic [31:0]            next_base,

    // Item from the prefix stage
    input  logic                   in_valid,
    input  logic                   in_start,
    input  logic                   in_delta,
    input  logic [ITEM_BITS-1:0]   in_item,
    input  logic [LANES-1:0][31:0] in_sums,
    input  logic [LANES-1:1][31:1] in_carries,
    input  logic [31:0]            in_lo,
    input  logic [31:0]            in_hi,
    input  logic                   in_signed,

    // Item to the range test
    output logic                   out_valid,
    output logic [ITEM_BITS-1:0]   out_item,
    output logic [LANES-1:0][31:0] out_values,
    output logic [31:0]            out_lo,
    output logic [31:0]            out_hi,
    output logic                   out_signed
);

    // Carry word of a 3:2 compressor, modulo 2^32
    function automatic logic [31:0] carry_word(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
        return {(a & b) | (a & c) | (b & c), 1'b0};
    endfunction

    logic [LANES-1:0][31:0] carries;
    logic [LANES-1:0][31:0] first_sums;
    logic [LANES-1:0][31:0] first_carries;
    logic [LANES-1:0][31:0] second_sums;
    logic [LANES-1:0][31:0] second_carries;
    logic [31:0]            total;
    logic [31:0]            group_sum;
    logic                   block_start;
    logic                   totals_clk;
    logic                   values_clk;
    logic                   parameters_clk;

    // ------------------------------------------------------------------------
    // Running total
    // ------------------------------------------------------------------------

    // The value before the group in this stage is total + group_sum, the
    // total up to the previous group plus that group's resolved sum. A block
    // start is taken one stage early, as its first group enters the prefix
    // stage, so neither the loop nor the lane values carry a start mux. The
    // loop is one adder followed by the start mux.
    assign block_start = next_valid && next_delta && next_start;

    fogbank_clock_gate u_gate_totals (
        .clk     (clk),
        .en      (rst || block_start || (in_valid && in_delta)),
        .test_en (scan_en),
        .gclk    (totals_clk)
    );

    always_ff @(posedge totals_clk) begin
        if (block_start) begin
            total     <= next_base;
            group_sum <= 32'd0;
        end else begin
            total     <= total + group_sum;
            group_sum <= in_sums[LANES-1] + carries[LANES-1];
        end
    end

    // ------------------------------------------------------------------------
    // Lane values
    // ------------------------------------------------------------------------

    always_comb begin
        carries[0] = '0;
        for (int j = 1; j < LANES; j++) begin
            carries[j] = {in_carries[j], 1'b0};
        end
    end

    // Each lane value adds four words. Two explicit 3:2 levels keep
    // synthesis from sharing the loop's adder and chaining a second one.
    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            first_sums[j]     = total ^ group_sum ^ in_sums[j];
            first_carries[j]  = carry_word(total[30:0], group_sum[30:0], in_sums[j][30:0]);
            second_sums[j]    = first_sums[j] ^ first_carries[j] ^ carries[j];
            second_carries[j] = carry_word(first_sums[j][30:0], first_carries[j][30:0], carries[j][30:0]);
        end
    end

    fogbank_clock_gate u_gate_values (
        .clk     (clk),
        .en      (rst || (in_valid && in_delta)),
        .test_en (scan_en),
        .gclk    (values_clk)
    );

    always_ff @(posedge values_clk) begin
        for (int j = 0; j < LANES; j++) begin
            out_values[j] <= second_sums[j] + second_carries[j];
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
        out_item <= in_item;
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

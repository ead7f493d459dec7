// ============================================================================
// fogbank_predicate.sv
// Range test stage over all lanes
// ============================================================================

module fogbank_predicate #(
    parameter int LANES     = 8,
    parameter int ITEM_BITS = 24
) (
    input  logic                   clk,
    input  logic                   rst,

    // Item from the running total
    input  logic                   in_valid,
    input  logic [ITEM_BITS-1:0]   in_item,
    input  logic [LANES-1:0][31:0] in_values,
    input  logic [31:0]            in_lo,
    input  logic [31:0]            in_hi,
    input  logic                   in_signed,

    // Item to the bitmap sender
    output logic                   out_valid,
    output logic [ITEM_BITS-1:0]   out_item,
    output logic [LANES-1:0]       out_results
);

    logic [LANES-1:0] in_range;

    fogbank_range #(
        .COUNT (LANES)
    ) u_range (
        .values         (in_values),
        .lo             (in_lo),
        .hi             (in_hi),
        .signed_compare (in_signed),
        .in_range         (in_range)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_item    <= in_item;
        out_results <= in_range;
    end

endmodule

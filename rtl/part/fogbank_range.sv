// ============================================================================
// fogbank_range.sv
// Inclusive range test, signed or unsigned
// ============================================================================

module fogbank_range #(
    parameter int COUNT = 1
) (
    input  logic [COUNT-1:0][31:0] values,
    input  logic [31:0]            lo,
    input  logic [31:0]            hi,
    input  logic                   signed_compare,
    output logic [COUNT-1:0]       in_range
);

    logic [31:0] flip;
    logic [31:0] lo_key;
    logic [31:0] hi_key;
    logic [31:0] value_key;

    // Inverting the sign bit orders two's complement values as unsigned
    assign flip = {signed_compare, 31'd0};

    assign lo_key = lo ^ flip;

    assign hi_key = hi ^ flip;

    always_comb begin
        for (int j = 0; j < COUNT; j++) begin
            value_key = values[j] ^ flip;
            in_range[j] = (value_key >= lo_key) && (value_key <= hi_key);
        end
    end

endmodule

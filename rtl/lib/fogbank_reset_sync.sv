// ============================================================================
// fogbank_reset_sync.sv
// Reset synchroniser with clock-aligned release and assertion
// ============================================================================

module fogbank_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic rst_n_async;
    logic meta;
    logic release_n;
    logic aligned_n;

    // Scan mode holds the reset released
    assign rst_n_async = rst_n_in | test_mode;

    // Release synchroniser
    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            meta      <= 1'b0;
            release_n <= 1'b0;
        end else begin
            meta      <= 1'b1;
            release_n <= meta;
        end
    end

    // Assertion is also moved onto a clock edge through two plain flops, so
    // every synchronous reset and clock gate enable downstream sees a change
    // only at clk and the asynchronous edge has a full cycle to settle.
    always_ff @(posedge clk) begin
        aligned_n <= release_n | test_mode;
        rst_n_out <= aligned_n | test_mode;
    end

endmodule

// ============================================================================
// fogbank_count_xfer.sv
// Discard count handshake from clk to tck
// ============================================================================

module fogbank_count_xfer (
    // Core side
    input  logic        clk,
    input  logic [15:0] count,

    // TAP side
    input  logic        tck,
    input  logic        trst_n,
    output logic [15:0] tck_count
);

    logic        request;
    logic        request_sync;
    logic        acknowledge;
    logic        acknowledge_sync;
    logic        pending;
    logic [15:0] held_count;

    // Core side
    fogbank_sync2 #(
        .WIDTH (1)
    ) u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // The acknowledge follows the synchronised request and the holding
    // register loads on every request toggle. Neither has a core reset,
    // because clearing them alone could change held_count while the TAP
    // side is loading it. The counter itself is cleared by the core reset
    // and reaches the TAP with the next request.
    always_ff @(posedge clk) begin
        if (request_sync != acknowledge) begin
            held_count <= count;
        end
        acknowledge <= request_sync;
    end

    // TAP side
    fogbank_sync2 #(
        .WIDTH (1)
    ) u_sync_acknowledge (
        .clk (tck),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // held_count is stable from the acknowledge until the next request, so
    // it is loaded only then.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            request   <= 1'b0;
            pending   <= 1'b0;
            tck_count <= 16'd0;
        end else if (!pending) begin
            request <= !request;
            pending <= 1'b1;
        end else if (acknowledge_sync == request) begin
            tck_count <= held_count;
            pending   <= 1'b0;
        end
    end

endmodule

// ============================================================================
// fogbank_block_rx.sv
// Block link receiver and word sorter
// ============================================================================

module fogbank_block_rx (
    input  logic        clk,
    input  logic        rst,

    // Link
    input  logic        blk_valid,
    output logic        blk_ready,
    input  logic [63:0] blk_data,
    input  logic        blk_first,
    input  logic        blk_last,

    // Room for four more words downstream
    input  logic        fifo_room,
    input  logic        run_room,
    input  logic        descriptor_room,

    // Descriptor writes
    output logic        predicate_write,
    output logic [31:0] predicate_lo,
    output logic [31:0] predicate_hi,
    output logic        header_write,
    output logic        header_run,
    output logic        header_signed,
    output logic [14:0] header_values,
    output logic [7:0]  header_width,
    output logic        header_empty,
    output logic [31:0] header_base,
    output logic        count_write,
    output logic [13:0] count_words,

    // Payload
    output logic        delta_write,
    output logic        run_write,
    output logic [63:0] payload
);

    logic        in_valid;
    logic [63:0] in_data;
    logic        in_first;
    logic        in_last;

    logic        expect_header;
    logic        in_payload;
    logic        block_run;

    logic        is_payload;
    logic [13:0] payload_count;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= blk_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_data  <= blk_data;
        in_first <= blk_first;
        in_last  <= blk_last;
    end

    // Ready is raised only while every destination can take the word in the
    // input register, the two words still on the link and one more.
    always_ff @(posedge clk) begin
        if (rst) begin
            blk_ready <= 1'b0;
        end else begin
            blk_ready <= fifo_room && run_room && descriptor_room;
        end
    end

    // ------------------------------------------------------------------------
    // Word kinds
    // ------------------------------------------------------------------------

    assign predicate_write = in_valid && in_first;

    assign header_write = in_valid && !in_first && expect_header;

    assign is_payload = in_valid && !in_first && in_payload;

    always_ff @(posedge clk) begin
        if (rst) begin
            expect_header <= 1'b0;
            in_payload    <= 1'b0;
        end else if (in_valid) begin
            expect_header <= in_first;
            if (in_first) begin
                in_payload <= 1'b0;
            end else if (expect_header) begin
                in_payload <= !in_last;
            end else if (in_last) begin
                in_payload <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (header_write) begin
            block_run <= header_run;
        end
    end

    // ------------------------------------------------------------------------
    // Predicate and header fields
    // ------------------------------------------------------------------------

    assign predicate_lo = in_data[31:0];
    assign predicate_hi = in_data[63:32];

    assign header_base   = in_data[31:0];
    assign header_values = in_data[46:32];
    assign header_width  = in_data[55:48];
    assign header_run    = in_data[59:56] == 4'd2;
    assign header_signed = in_data[63];

    // A block without payload ends with its header
    assign header_empty = in_last;

    // ------------------------------------------------------------------------
    // Payload count
    // ------------------------------------------------------------------------

    // The number of payload quarters of a delta block is counted here and
    // written to its descriptor with the last quarter, which saves a
    // multiplier on the header path.
    always_ff @(posedge clk) begin
        if (header_write) begin
            payload_count <= 14'd0;
        end else if (delta_write) begin
            payload_count <= payload_count + 14'd1;
        end
    end

    assign count_write = delta_write && in_last;

    assign count_words = payload_count + 14'd1;

    // ------------------------------------------------------------------------
    // Payload routing
    // ------------------------------------------------------------------------

    assign payload = in_data;

    assign delta_write = is_payload && !block_run;

    assign run_write = is_payload && block_run;

endmodule

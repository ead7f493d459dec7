// ============================================================================
// fogbank_part.sv
// Lane partition with block decode and range filter
// ============================================================================

module fogbank_part #(
    parameter int LANES = fogbank_pkg::LANES
) (
    input  logic        clk,
    input  logic        rst_n,

    // Block link
    input  logic        blk_valid,
    output logic        blk_ready,
    input  logic [63:0] blk_data,
    input  logic        blk_first,
    input  logic        blk_last,

    // Bitmap return
    output logic        bm_valid,
    input  logic        bm_ready,
    output logic [63:0] bm_data,
    output logic        bm_last,
    output logic        bm_error,

    // Memory BIST
    input  logic        bist_run,
    output logic        bist_done,
    output logic        bist_fail,

    // Scan
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // last, error, span, span bit, count, row offset, end offset
    localparam int ITEM_BITS = 24;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    logic        reset_n;
    logic        rst;

    // Receiver
    logic        predicate_write;
    logic [31:0] predicate_lo;
    logic [31:0] predicate_hi;
    logic        header_write;
    logic        header_run;
    logic        header_signed;
    logic [14:0] header_values;
    logic [7:0]  header_width;
    logic        header_empty;
    logic [31:0] header_base;
    logic        count_write;
    logic [13:0] count_words;
    logic        delta_write;
    logic        run_write;
    logic [63:0] payload;
    logic        fifo_room;
    logic        run_room;
    logic        descriptor_room;

    // Descriptor queue
    logic [31:0] head_lo;
    logic [31:0] head_hi;
    logic        head_signed;
    logic [31:0] head_base;
    logic        select_second;
    logic        next_valid;
    logic        next_run;
    logic [14:0] next_values;
    logic [7:0]  next_width;
    logic        next_known;
    logic [13:0] next_count;
    logic        next_count_write;
    logic        head_count_write;
    logic        pop;

    // Sequencer
    logic        load_delta;
    logic        load_run;
    logic [14:0] rows_left;
    logic [5:0]  row_offset;
    logic        issue_group;
    logic        issue_span;
    logic [1:0]  issue_words;
    logic        room_two;

    // Unpacker and block FIFO
    logic        group_ready;
    logic        group_final;
    logic [3:0]  group_count;
    logic        word_valid;
    logic [63:0] word_data;
    logic [1:0]  window_level;

    // Run evaluator
    logic        span_ready;
    logic        span_final;
    logic [6:0]  span_count;
    logic        span_bit;
    logic        span_error;

    // Pipeline
    logic                   s7_valid;
    logic                   s7_start;
    logic                   s7_delta;
    logic [ITEM_BITS-1:0]   s7_item;
    logic [LANES-1:0][31:0] s7_fields;
    logic [31:0]            s7_base;
    logic [31:0]            s7_lo;
    logic [31:0]            s7_hi;
    logic                   s7_signed;

    logic                   s8_valid;
    logic                   s8_start;
    logic                   s8_delta;
    logic [ITEM_BITS-1:0]   s8_item;
    logic [LANES-1:0][31:0] s8_sums;
    logic [LANES-1:1][31:1] s8_carries;
    logic [31:0]            s8_lo;
    logic [31:0]            s8_hi;
    logic                   s8_signed;

    logic                   s9_valid;
    logic [ITEM_BITS-1:0]   s9_item;
    logic [LANES-1:0][31:0] s9_values;
    logic [31:0]            s9_lo;
    logic [31:0]            s9_hi;
    logic                   s9_signed;

    logic                   s10_valid;
    logic [ITEM_BITS-1:0]   s10_item;
    logic [LANES-1:0]       s10_results;

    // Memories
    logic        bank0_ce;
    logic        bank0_we;
    logic [7:0]  bank0_addr;
    logic [63:0] bank0_wdata;
    logic [63:0] bank0_rdata;
    logic        bank1_ce;
    logic        bank1_we;
    logic [7:0]  bank1_addr;
    logic [63:0] bank1_wdata;
    logic [63:0] bank1_rdata;
    logic        buffer_ce;
    logic        buffer_we;
    logic [6:0]  buffer_addr;
    logic [63:0] buffer_wdata;
    logic [63:0] buffer_rdata;

    logic        bist_bank0_sel;
    logic        bist_bank0_ce;
    logic        bist_bank0_we;
    logic [7:0]  bist_bank0_addr;
    logic [63:0] bist_bank0_wdata;
    logic        bist_bank1_sel;
    logic        bist_bank1_ce;
    logic        bist_bank1_we;
    logic [7:0]  bist_bank1_addr;
    logic [63:0] bist_bank1_wdata;
    logic        bist_buffer_sel;
    logic        bist_buffer_ce;
    logic        bist_buffer_we;
    logic [6:0]  bist_buffer_addr;
    logic [63:0] bist_buffer_wdata;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    fogbank_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    assign rst = !reset_n;

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Receiver and descriptors
    // ------------------------------------------------------------------------

    fogbank_block_rx u_block_rx (
        .clk             (clk),
        .rst             (rst),
        .blk_valid       (blk_valid),
        .blk_ready       (blk_ready),
        .blk_data        (blk_data),
        .blk_first       (blk_first),
        .blk_last        (blk_last),
        .fifo_room       (fifo_room),
        .run_room        (run_room),
        .descriptor_room (descriptor_room),
        .predicate_write (predicate_write),
        .predicate_lo    (predicate_lo),
        .predicate_hi    (predicate_hi),
        .header_write    (header_write),
        .header_run      (header_run),
        .header_signed   (header_signed),
        .header_values   (header_values),
        .header_width    (header_width),
        .header_empty    (header_empty),
        .header_base     (header_base),
        .count_write     (count_write),
        .count_words     (count_words),
        .delta_write     (delta_write),
        .run_write       (run_write),
        .payload         (payload)
    );

    fogbank_descriptor_queue u_descriptors (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .predicate_write  (predicate_write),
        .predicate_lo     (predicate_lo),
        .predicate_hi     (predicate_hi),
        .header_write     (header_write),
        .header_run       (header_run),
        .header_signed    (header_signed),
        .header_values    (header_values),
        .header_width     (header_width),
        .header_empty     (header_empty),
        .header_base      (header_base),
        .count_write      (count_write),
        .count_words      (count_words),
        .room             (descriptor_room),
        .head_lo          (head_lo),
        .head_hi          (head_hi),
        .head_signed      (head_signed),
        .head_base        (head_base),
        .select_second    (select_second),
        .next_valid       (next_valid),
        .next_run         (next_run),
        .next_values      (next_values),
        .next_width       (next_width),
        .next_known       (next_known),
        .next_count       (next_count),
        .next_count_write (next_count_write),
        .head_count_write (head_count_write),
        .pop              (pop)
    );

    // ------------------------------------------------------------------------
    // Block sequencer
    // ------------------------------------------------------------------------

    fogbank_sequencer #(
        .ITEM_BITS (ITEM_BITS)
    ) u_sequencer (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .select_second (select_second),
        .next_valid    (next_valid),
        .next_run      (next_run),
        .next_values   (next_values),
        .pop           (pop),
        .head_lo       (head_lo),
        .head_hi       (head_hi),
        .head_signed   (head_signed),
        .head_base     (head_base),
        .load_delta    (load_delta),
        .load_run      (load_run),
        .rows_left     (rows_left),
        .row_offset    (row_offset),
        .group_ready   (group_ready),
        .group_final   (group_final),
        .group_count   (group_count),
        .issue_group   (issue_group),
        .span_ready    (span_ready),
        .span_final    (span_final),
        .span_count    (span_count),
        .span_bit      (span_bit),
        .span_error    (span_error),
        .issue_span    (issue_span),
        .room_two      (room_two),
        .issue_words   (issue_words),
        .item_valid    (s7_valid),
        .item_start    (s7_start),
        .item_delta    (s7_delta),
        .item          (s7_item),
        .item_base     (s7_base),
        .item_lo       (s7_lo),
        .item_hi       (s7_hi),
        .item_signed   (s7_signed)
    );

    // ------------------------------------------------------------------------
    // Delta path
    // ------------------------------------------------------------------------

    fogbank_block_fifo u_block_fifo (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .push         (delta_write),
        .push_data    (payload),
        .room         (fifo_room),
        .window_level (window_level),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .bank0_ce     (bank0_ce),
        .bank0_we     (bank0_we),
        .bank0_addr   (bank0_addr),
        .bank0_wdata  (bank0_wdata),
        .bank0_rdata  (bank0_rdata),
        .bank1_ce     (bank1_ce),
        .bank1_we     (bank1_we),
        .bank1_addr   (bank1_addr),
        .bank1_wdata  (bank1_wdata),
        .bank1_rdata  (bank1_rdata)
    );

    fogbank_unpack #(
        .LANES (LANES)
    ) u_unpack (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .load             (load_delta),
        .load_width       (next_width[5:0]),
        .load_known       (next_known),
        .load_words       (next_count),
        .load_words_write (next_count_write),
        .words_write      (head_count_write),
        .written_words    (count_words),
        .rows_left        (rows_left),
        .group_ready      (group_ready),
        .group_final      (group_final),
        .group_count      (group_count),
        .issue            (issue_group),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .window_level     (window_level),
        .fields           (s7_fields)
    );

    fogbank_prefix #(
        .LANES     (LANES),
        .ITEM_BITS (ITEM_BITS)
    ) u_prefix (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (s7_valid),
        .in_start    (s7_start),
        .in_delta    (s7_delta),
        .in_item     (s7_item),
        .in_fields   (s7_fields),
        .in_lo       (s7_lo),
        .in_hi       (s7_hi),
        .in_signed   (s7_signed),
        .out_valid   (s8_valid),
        .out_start   (s8_start),
        .out_delta   (s8_delta),
        .out_item    (s8_item),
        .out_sums    (s8_sums),
        .out_carries (s8_carries),
        .out_lo      (s8_lo),
        .out_hi      (s8_hi),
        .out_signed  (s8_signed)
    );

    fogbank_running_total #(
        .LANES     (LANES),
        .ITEM_BITS (ITEM_BITS)
    ) u_running_total (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .next_valid (s7_valid),
        .next_start (s7_start),
        .next_delta (s7_delta),
        .next_base  (s7_base),
        .in_valid   (s8_valid),
        .in_start   (s8_start),
        .in_delta   (s8_delta),
        .in_item    (s8_item),
        .in_sums    (s8_sums),
        .in_carries (s8_carries),
        .in_lo      (s8_lo),
        .in_hi      (s8_hi),
        .in_signed  (s8_signed),
        .out_valid  (s9_valid),
        .out_item   (s9_item),
        .out_values (s9_values),
        .out_lo     (s9_lo),
        .out_hi     (s9_hi),
        .out_signed (s9_signed)
    );

    fogbank_predicate #(
        .LANES     (LANES),
        .ITEM_BITS (ITEM_BITS)
    ) u_predicate (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (s9_valid),
        .in_item     (s9_item),
        .in_values   (s9_values),
        .in_lo       (s9_lo),
        .in_hi       (s9_hi),
        .in_signed   (s9_signed),
        .out_valid   (s10_valid),
        .out_item    (s10_item),
        .out_results (s10_results)
    );

    // ------------------------------------------------------------------------
    // Run path
    // ------------------------------------------------------------------------

    fogbank_run_eval u_run_eval (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .push           (run_write),
        .push_data      (payload),
        .room           (run_room),
        .load           (load_run),
        .load_runs      (next_width),
        .load_values    (next_values),
        .lo             (head_lo),
        .hi             (head_hi),
        .signed_compare (head_signed),
        .rows_left      (rows_left),
        .row_offset     (row_offset),
        .span_ready     (span_ready),
        .span_final     (span_final),
        .span_count     (span_count),
        .span_bit       (span_bit),
        .span_error     (span_error),
        .issue          (issue_span),
        .buffer_ce      (buffer_ce),
        .buffer_we      (buffer_we),
        .buffer_addr    (buffer_addr),
        .buffer_wdata   (buffer_wdata),
        .buffer_rdata   (buffer_rdata[46:0])
    );

    // ------------------------------------------------------------------------
    // Bitmap return
    // ------------------------------------------------------------------------

    fogbank_bitmap_tx #(
        .LANES     (LANES),
        .ITEM_BITS (ITEM_BITS)
    ) u_bitmap_tx (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (s10_valid),
        .in_item     (s10_item),
        .in_results  (s10_results),
        .issue_words (issue_words),
        .room_two    (room_two),
        .bm_valid    (bm_valid),
        .bm_ready    (bm_ready),
        .bm_data     (bm_data),
        .bm_last     (bm_last),
        .bm_error    (bm_error)
    );

    // ------------------------------------------------------------------------
    // Memories and BIST
    // ------------------------------------------------------------------------

    fogbank_sram_256x64 u_bank0 (
        .clk        (clk),
        .ce         (bank0_ce),
        .we         (bank0_we),
        .addr       (bank0_addr),
        .wdata      (bank0_wdata),
        .rdata      (bank0_rdata),
        .bist_sel   (bist_bank0_sel),
        .bist_ce    (bist_bank0_ce),
        .bist_we    (bist_bank0_we),
        .bist_addr  (bist_bank0_addr),
        .bist_wdata (bist_bank0_wdata)
    );

    fogbank_sram_256x64 u_bank1 (
        .clk        (clk),
        .ce         (bank1_ce),
        .we         (bank1_we),
        .addr       (bank1_addr),
        .wdata      (bank1_wdata),
        .rdata      (bank1_rdata),
        .bist_sel   (bist_bank1_sel),
        .bist_ce    (bist_bank1_ce),
        .bist_we    (bist_bank1_we),
        .bist_addr  (bist_bank1_addr),
        .bist_wdata (bist_bank1_wdata)
    );

    fogbank_sram_128x64 u_run_buffer (
        .clk        (clk),
        .ce         (buffer_ce),
        .we         (buffer_we),
        .addr       (buffer_addr),
        .wdata      (buffer_wdata),
        .rdata      (buffer_rdata),
        .bist_sel   (bist_buffer_sel),
        .bist_ce    (bist_buffer_ce),
        .bist_we    (bist_buffer_we),
        .bist_addr  (bist_buffer_addr),
        .bist_wdata (bist_buffer_wdata)
    );

    fogbank_part_bist u_bist (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .bist_run         (bist_run),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bank0_sel        (bist_bank0_sel),
        .bank0_ce         (bist_bank0_ce),
        .bank0_we         (bist_bank0_we),
        .bank0_addr       (bist_bank0_addr),
        .bank0_wdata      (bist_bank0_wdata),
        .bank0_rdata      (bank0_rdata),
        .bank1_sel        (bist_bank1_sel),
        .bank1_ce         (bist_bank1_ce),
        .bank1_we         (bist_bank1_we),
        .bank1_addr       (bist_bank1_addr),
        .bank1_wdata      (bist_bank1_wdata),
        .bank1_rdata      (bank1_rdata),
        .run_buffer_sel   (bist_buffer_sel),
        .run_buffer_ce    (bist_buffer_ce),
        .run_buffer_we    (bist_buffer_we),
        .run_buffer_addr  (bist_buffer_addr),
        .run_buffer_wdata (bist_buffer_wdata),
        .run_buffer_rdata (buffer_rdata)
    );

endmodule

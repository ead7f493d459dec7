// ============================================================================
// fogbank_top.sv
// Scan decode-and-filter engine top level
// ============================================================================

module fogbank_top (
    input  logic         clk,
    input  logic         rst_n,

    // Page port
    input  logic         page_valid,
    output logic         page_ready,
    input  logic [255:0] page_data,
    input  logic         page_last,

    // Selection port
    output logic         sel_valid,
    input  logic         sel_ready,
    output logic [127:0] sel_data,
    output logic         sel_last,
    output logic         sel_error,

    // TAP
    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    input  logic         trst_n,
    output logic         tdo,
    output logic         tdo_en,

    // Scan
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [22:0]  scan_in,
    output logic [22:0]  scan_out
);

    localparam int         PARTS       = 4;
    localparam logic [3:0] RESET_EXTRA = 4'd8;

    // Resets
    logic             rst_n_sync;
    logic             rst_sync;
    logic             rst;
    logic [3:0]       reset_count;
    logic [PARTS-1:0] part_rst_n;

    // Page buffers
    logic         page_write_enable;
    logic         page_write_claim;
    logic         page_write_buffer;
    logic [5:0]   page_write_address;
    logic [255:0] page_write_data;
    logic         page_read_enable;
    logic         page_read_buffer;
    logic [5:0]   page_read_address;
    logic         page_walk_enable;
    logic [5:0]   page_walk_address;
    logic [1:0]   page_walk;
    logic [1:0]   page_ce;
    logic [1:0]   page_we;
    logic [5:0]   page_address [2];
    logic [255:0] page_read_data0;
    logic [255:0] page_read_data1;

    // Packet records
    logic         record_buffer;
    logic         record_started;
    logic         record_landed;
    logic [6:0]   record_next_word;
    logic         record_first_ok;
    logic [63:0]  record_first_block;
    logic [1:0]   buffer_landed;
    logic         record_config;
    logic         record_discard;
    logic [3:0]   record_column;
    logic [7:0]   record_blocks;
    logic [15:0]  record_rows;
    logic [5:0]   record_last_word;
    logic         record_truncated;
    logic         record_config_ok;
    logic [1:0]   release_buffers;
    logic [3:0]   link_reading;
    logic [3:0]   link_reading_buffer;
    logic [3:0][5:0] link_reading_word;
    logic [1:0]   read_expected;
    logic [15:0]  discard_count;

    // Descriptor table
    logic [3:0]   descriptor_column;
    logic         descriptor_signed;
    logic [31:0]  descriptor_low;
    logic [31:0]  descriptor_high;
    logic         config_write;
    logic [3:0]   config_column;
    logic         config_signed;
    logic [31:0]  config_low;
    logic [31:0]  config_high;

    // Distributor to merge and drain
    logic [1:0]   selection_busy;
    logic         open_valid;
    logic         open_buffer;
    logic [6:0]   open_final_beat;
    logic         open_error;
    logic         close_valid;
    logic         close_buffer;
    logic [8:0]   close_limit;
    logic         close_error;
    logic [3:0]   tag_push;
    logic         tag_buffer;
    logic [7:0]   tag_word;
    logic [3:0]   tag_space;
    logic         order_push;
    logic         order_error;
    logic         order_buffer;
    logic         order_space;

    // Partition links
    logic [PARTS-1:0]        blk_valid;
    logic [PARTS-1:0]        blk_ready;
    logic [PARTS-1:0][63:0]  blk_data;
    logic [PARTS-1:0]        blk_first;
    logic [PARTS-1:0]        blk_last;
    logic [PARTS-1:0]        bm_valid;
    logic [PARTS-1:0]        bm_ready;
    logic [PARTS-1:0][63:0]  bm_data;
    logic [PARTS-1:0]        bm_last;
    logic [PARTS-1:0]        bm_error;
    logic [PARTS-1:0][3:0]   unused_part_scan_out;
    logic [6:0]              unused_scan_in;

    // Selection buffers
    logic [1:0]        merge_write_enable;
    logic [1:0][7:0]   merge_write_address;
    logic [1:0][63:0]  merge_write_data;
    logic [1:0]        page_finished;
    logic [1:0][6:0]   page_final_beat;
    logic [1:0][8:0]   page_limit;
    logic [1:0]        page_error;
    logic              drain_release;
    logic              drain_release_buffer;
    logic              drain_start;
    logic              drain_start_buffer;
    logic              drain_read_enable;
    logic              drain_read_buffer;
    logic [7:0]        drain_read_address;
    logic [1:0]        select_ce;
    logic [7:0]        select_address [2];
    logic [63:0]       select_read_data0;
    logic [63:0]       select_read_data1;

    // Idle
    logic         receiver_idle;
    logic         distributor_idle;
    logic         merge_idle;
    logic         drain_idle;
    logic         engine_idle;

    // MBIST
    logic         bist_hold;
    logic         bist_active;
    logic         ready_enable;
    logic         bist_run;
    logic [3:0]   part_bist_done;
    logic [3:0]   part_bist_fail;
    logic         mbist_request;
    logic         mbist_all_done;
    logic [4:0]   mbist_done;
    logic [4:0]   mbist_fail;
    logic [15:0]  tck_discards;

    logic         bist_page_ce [2];
    logic         bist_page_we [2];
    logic [5:0]   bist_page_address [2];
    logic [255:0] bist_page_write_data [2];
    logic         bist_select_ce [2];
    logic         bist_select_we [2];
    logic [7:0]   bist_select_address [2];
    logic [63:0]  bist_select_write_data [2];

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    fogbank_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_sync)
    );

    assign rst_sync = !rst_n_sync;

    // The top leaves reset after the partitions, whose own synchronisers
    // add three cycles behind the partition reset flops.
    always_ff @(posedge clk) begin
        if (rst_sync) begin
            reset_count <= 4'd0;
            rst         <= 1'b1;
        end else begin
            if (reset_count != RESET_EXTRA) begin
                reset_count <= reset_count + 4'd1;
            end
            rst <= reset_count != RESET_EXTRA;
        end
    end

    always_ff @(posedge clk) begin
        part_rst_n <= {PARTS{rst_n_sync}};
    end

    // ------------------------------------------------------------------------
    // Page receiver and page buffers
    // ------------------------------------------------------------------------

    fogbank_page_rx u_page_rx (
        .clk              (clk),
        .rst              (rst),
        .rst_sync         (rst_sync),
        .scan_en          (scan_en),
        .page_valid       (page_valid),
        .page_ready       (page_ready),
        .page_data        (page_data),
        .page_last        (page_last),
        .ready_enable     (ready_enable),
        .bist_hold        (bist_hold),
        .write_enable     (page_write_enable),
        .write_claim      (page_write_claim),
        .write_buffer     (page_write_buffer),
        .write_address    (page_write_address),
        .write_data       (page_write_data),
        .record_buffer    (record_buffer),
        .record_started   (record_started),
        .record_landed    (record_landed),
        .record_next_word (record_next_word),
        .record_first_ok  (record_first_ok),
        .record_first_block (record_first_block),
        .buffer_landed    (buffer_landed),
        .record_config    (record_config),
        .record_discard   (record_discard),
        .record_column    (record_column),
        .record_blocks    (record_blocks),
        .record_rows      (record_rows),
        .record_last_word (record_last_word),
        .record_truncated (record_truncated),
        .record_config_ok (record_config_ok),
        .release_buffers  (release_buffers),
        .link_reading        (link_reading),
        .link_reading_buffer (link_reading_buffer),
        .link_reading_word   (link_reading_word),
        .read_expected    (read_expected),
        .discard_count    (discard_count),
        .idle             (receiver_idle)
    );

    // Each buffer takes a landing write, a walker read or a link read. The
    // distributor keeps link reads off a buffer that either of the others
    // holds in that cycle.
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_page_port
        assign page_we[buffer]   = page_write_enable && (page_write_buffer == 1'(buffer));
        assign page_walk[buffer] = page_walk_enable && (record_buffer == 1'(buffer));
        assign page_ce[buffer]   = page_we[buffer]
                                   || page_walk[buffer]
                                   || (page_read_enable && (page_read_buffer == 1'(buffer)));
        assign page_address[buffer] = page_we[buffer]   ? page_write_address
                                    : page_walk[buffer] ? page_walk_address
                                    : page_read_address;
    end

    fogbank_sram_64x256 u_page_buffer0 (
        .clk        (clk),
        .ce         (page_ce[0]),
        .we         (page_we[0]),
        .addr       (page_address[0]),
        .wdata      (page_write_data),
        .rdata      (page_read_data0),
        .bist_sel   (bist_active),
        .bist_ce    (bist_page_ce[0]),
        .bist_we    (bist_page_we[0]),
        .bist_addr  (bist_page_address[0]),
        .bist_wdata (bist_page_write_data[0])
    );

    fogbank_sram_64x256 u_page_buffer1 (
        .clk        (clk),
        .ce         (page_ce[1]),
        .we         (page_we[1]),
        .addr       (page_address[1]),
        .wdata      (page_write_data),
        .rdata      (page_read_data1),
        .bist_sel   (bist_active),
        .bist_ce    (bist_page_ce[1]),
        .bist_we    (bist_page_we[1]),
        .bist_addr  (bist_page_address[1]),
        .bist_wdata (bist_page_write_data[1])
    );

    // ------------------------------------------------------------------------
    // Descriptor table
    // ------------------------------------------------------------------------

    fogbank_config u_config (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .write_valid  (config_write),
        .write_column (config_column),
        .write_signed (config_signed),
        .write_low    (config_low),
        .write_high   (config_high),
        .read_column  (descriptor_column),
        .read_signed  (descriptor_signed),
        .read_low     (descriptor_low),
        .read_high    (descriptor_high)
    );

    // ------------------------------------------------------------------------
    // Distributor and links
    // ------------------------------------------------------------------------

    fogbank_distributor u_distributor (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .record_buffer     (record_buffer),
        .record_started    (record_started),
        .record_landed     (record_landed),
        .record_next_word  (record_next_word),
        .record_first_ok   (record_first_ok),
        .record_first_block (record_first_block),
        .buffer_landed     (buffer_landed),
        .record_config     (record_config),
        .record_discard    (record_discard),
        .record_column     (record_column),
        .record_blocks     (record_blocks),
        .record_rows       (record_rows),
        .record_last_word  (record_last_word),
        .record_truncated  (record_truncated),
        .record_config_ok  (record_config_ok),
        .release_buffers   (release_buffers),
        .link_reading        (link_reading),
        .link_reading_buffer (link_reading_buffer),
        .link_reading_word   (link_reading_word),
        .read_expected     (read_expected),
        .read_enable       (page_read_enable),
        .read_buffer       (page_read_buffer),
        .read_address      (page_read_address),
        .walk_enable       (page_walk_enable),
        .walk_address      (page_walk_address),
        .write_claim       (page_write_claim),
        .write_enable      (page_write_enable),
        .write_buffer      (page_write_buffer),
        .write_address     (page_write_address),
        .write_data        (page_write_data),
        .read_data0        (page_read_data0),
        .read_data1        (page_read_data1),
        .descriptor_column (descriptor_column),
        .descriptor_signed (descriptor_signed),
        .descriptor_low    (descriptor_low),
        .descriptor_high   (descriptor_high),
        .config_write      (config_write),
        .config_column     (config_column),
        .config_signed     (config_signed),
        .config_low        (config_low),
        .config_high       (config_high),
        .selection_busy    (selection_busy),
        .open_valid        (open_valid),
        .open_buffer       (open_buffer),
        .open_final_beat   (open_final_beat),
        .open_error        (open_error),
        .close_valid       (close_valid),
        .close_buffer      (close_buffer),
        .close_limit       (close_limit),
        .close_error       (close_error),
        .tag_push          (tag_push),
        .tag_buffer        (tag_buffer),
        .tag_word          (tag_word),
        .tag_space         (tag_space),
        .order_push        (order_push),
        .order_error       (order_error),
        .order_buffer      (order_buffer),
        .order_space       (order_space),
        .blk_valid         (blk_valid),
        .blk_ready         (blk_ready),
        .blk_data          (blk_data),
        .blk_first         (blk_first),
        .blk_last          (blk_last),
        .idle              (distributor_idle)
    );

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    fogbank_part u_part0 (
        .clk       (clk),
        .rst_n     (part_rst_n[0]),
        .blk_valid (blk_valid[0]),
        .blk_ready (blk_ready[0]),
        .blk_data  (blk_data[0]),
        .blk_first (blk_first[0]),
        .blk_last  (blk_last[0]),
        .bm_valid  (bm_valid[0]),
        .bm_ready  (bm_ready[0]),
        .bm_data   (bm_data[0]),
        .bm_last   (bm_last[0]),
        .bm_error  (bm_error[0]),
        .bist_run  (bist_run),
        .bist_done (part_bist_done[0]),
        .bist_fail (part_bist_fail[0]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (unused_part_scan_out[0])
    );

    fogbank_part u_part1 (
        .clk       (clk),
        .rst_n     (part_rst_n[1]),
        .blk_valid (blk_valid[1]),
        .blk_ready (blk_ready[1]),
        .blk_data  (blk_data[1]),
        .blk_first (blk_first[1]),
        .blk_last  (blk_last[1]),
        .bm_valid  (bm_valid[1]),
        .bm_ready  (bm_ready[1]),
        .bm_data   (bm_data[1]),
        .bm_last   (bm_last[1]),
        .bm_error  (bm_error[1]),
        .bist_run  (bist_run),
        .bist_done (part_bist_done[1]),
        .bist_fail (part_bist_fail[1]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (unused_part_scan_out[1])
    );

    fogbank_part u_part2 (
        .clk       (clk),
        .rst_n     (part_rst_n[2]),
        .blk_valid (blk_valid[2]),
        .blk_ready (blk_ready[2]),
        .blk_data  (blk_data[2]),
        .blk_first (blk_first[2]),
        .blk_last  (blk_last[2]),
        .bm_valid  (bm_valid[2]),
        .bm_ready  (bm_ready[2]),
        .bm_data   (bm_data[2]),
        .bm_last   (bm_last[2]),
        .bm_error  (bm_error[2]),
        .bist_run  (bist_run),
        .bist_done (part_bist_done[2]),
        .bist_fail (part_bist_fail[2]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (unused_part_scan_out[2])
    );

    fogbank_part u_part3 (
        .clk       (clk),
        .rst_n     (part_rst_n[3]),
        .blk_valid (blk_valid[3]),
        .blk_ready (blk_ready[3]),
        .blk_data  (blk_data[3]),
        .blk_first (blk_first[3]),
        .blk_last  (blk_last[3]),
        .bm_valid  (bm_valid[3]),
        .bm_ready  (bm_ready[3]),
        .bm_data   (bm_data[3]),
        .bm_last   (bm_last[3]),
        .bm_error  (bm_error[3]),
        .bist_run  (bist_run),
        .bist_done (part_bist_done[3]),
        .bist_fail (part_bist_fail[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[19:16]),
        .scan_out  (unused_part_scan_out[3])
    );

    // ------------------------------------------------------------------------
    // Merge and selection buffers
    // ------------------------------------------------------------------------

    fogbank_merge u_merge (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .bm_valid       (bm_valid),
        .bm_ready       (bm_ready),
        .bm_data        (bm_data),
        .bm_last        (bm_last),
        .bm_error       (bm_error),
        .tag_push       (tag_push),
        .tag_buffer     (tag_buffer),
        .tag_word       (tag_word),
        .tag_space      (tag_space),
        .open_valid     (open_valid),
        .open_buffer    (open_buffer),
        .open_final_beat (open_final_beat),
        .open_error     (open_error),
        .close_valid    (close_valid),
        .close_buffer   (close_buffer),
        .close_limit    (close_limit),
        .close_error    (close_error),
        .start_valid    (drain_start),
        .start_buffer   (drain_start_buffer),
        .release_valid  (drain_release),
        .release_buffer (drain_release_buffer),
        .page_busy      (selection_busy),
        .page_finished  (page_finished),
        .page_final_beat (page_final_beat),
        .page_limit     (page_limit),
        .page_error     (page_error),
        .write_enable   (merge_write_enable),
        .write_address  (merge_write_address),
        .write_data     (merge_write_data),
        .idle           (merge_idle)
    );

    // The merge writes only pages still open and the drain reads only
    // finished ones, so the two never meet on one buffer.
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_select_port
        assign select_ce[buffer] = merge_write_enable[buffer]
                                   || (drain_read_enable && (drain_read_buffer == 1'(buffer)));
        assign select_address[buffer] = merge_write_enable[buffer] ? merge_write_address[buffer]
                                                                   : drain_read_address;
    end

    fogbank_sram_256x64 u_select_buffer0 (
        .clk        (clk),
        .ce         (select_ce[0]),
        .we         (merge_write_enable[0]),
        .addr       (select_address[0]),
        .wdata      (merge_write_data[0]),
        .rdata      (select_read_data0),
        .bist_sel   (bist_active),
        .bist_ce    (bist_select_ce[0]),
        .bist_we    (bist_select_we[0]),
        .bist_addr  (bist_select_address[0]),
        .bist_wdata (bist_select_write_data[0])
    );

    fogbank_sram_256x64 u_select_buffer1 (
        .clk        (clk),
        .ce         (select_ce[1]),
        .we         (merge_write_enable[1]),
        .addr       (select_address[1]),
        .wdata      (merge_write_data[1]),
        .rdata      (select_read_data1),
        .bist_sel   (bist_active),
        .bist_ce    (bist_select_ce[1]),
        .bist_we    (bist_select_we[1]),
        .bist_addr  (bist_select_address[1]),
        .bist_wdata (bist_select_write_data[1])
    );

    // ------------------------------------------------------------------------
    // Selection drain
    // ------------------------------------------------------------------------

    fogbank_drain u_drain (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .order_push     (order_push),
        .order_error    (order_error),
        .order_buffer   (order_buffer),
        .order_space    (order_space),
        .page_finished  (page_finished),
        .page_final_beat (page_final_beat),
        .page_limit     (page_limit),
        .page_error     (page_error),
        .start_valid    (drain_start),
        .start_buffer   (drain_start_buffer),
        .release_valid  (drain_release),
        .release_buffer (drain_release_buffer),
        .read_enable    (drain_read_enable),
        .read_buffer    (drain_read_buffer),
        .read_address   (drain_read_address),
        .read_data0     (select_read_data0),
        .read_data1     (select_read_data1),
        .sel_valid      (sel_valid),
        .sel_ready      (sel_ready),
        .sel_data       (sel_data),
        .sel_last       (sel_last),
        .sel_error      (sel_error),
        .idle           (drain_idle)
    );

    // ------------------------------------------------------------------------
    // MBIST and TAP
    // ------------------------------------------------------------------------

    // Nothing in flight in the top or at any partition
    always_ff @(posedge clk) begin
        if (rst) begin
            engine_idle <= 1'b0;
        end else begin
            engine_idle <= receiver_idle && distributor_idle && merge_idle && drain_idle;
        end
    end

    fogbank_bist_ctrl u_bist (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .mbist_request    (mbist_request),
        .all_done         (mbist_all_done),
        .done             (mbist_done),
        .fail             (mbist_fail),
        .engine_idle      (engine_idle),
        .bist_hold        (bist_hold),
        .ready_enable     (ready_enable),
        .bist_active      (bist_active),
        .bist_run         (bist_run),
        .part_bist_done   (part_bist_done),
        .part_bist_fail   (part_bist_fail),
        .page0_ce         (bist_page_ce[0]),
        .page0_we         (bist_page_we[0]),
        .page0_addr       (bist_page_address[0]),
        .page0_wdata      (bist_page_write_data[0]),
        .page0_rdata      (page_read_data0),
        .page1_ce         (bist_page_ce[1]),
        .page1_we         (bist_page_we[1]),
        .page1_addr       (bist_page_address[1]),
        .page1_wdata      (bist_page_write_data[1]),
        .page1_rdata      (page_read_data1),
        .selection0_ce    (bist_select_ce[0]),
        .selection0_we    (bist_select_we[0]),
        .selection0_addr  (bist_select_address[0]),
        .selection0_wdata (bist_select_write_data[0]),
        .selection0_rdata (select_read_data0),
        .selection1_ce    (bist_select_ce[1]),
        .selection1_we    (bist_select_we[1]),
        .selection1_addr  (bist_select_address[1]),
        .selection1_wdata (bist_select_write_data[1]),
        .selection1_rdata (select_read_data1)
    );

    fogbank_count_xfer u_discard_xfer (
        .clk       (clk),
        .count     (discard_count),
        .tck       (tck),
        .trst_n    (trst_n),
        .tck_count (tck_discards)
    );

    fogbank_tap u_tap (
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .tdo_en        (tdo_en),
        .mbist_request (mbist_request),
        .all_done      (mbist_all_done),
        .done          (mbist_done),
        .fail          (mbist_fail),
        .discards      (tck_discards)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement. The top's own chains take ports
    // 3:0 and 22:20, the partitions' ports 19:4.
    assign scan_out = 23'd0;

    assign unused_scan_in = {scan_in[22:20], scan_in[3:0]};

endmodule

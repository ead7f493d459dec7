// ============================================================================
// fogbank_link_tx.sv
// Block link sender, one page word serialised by quarters
// ============================================================================

module fogbank_link_tx (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Block from the distributor
    output logic         block_ready,
    input  logic         block_valid,
    input  logic [63:0]  block_header,
    input  logic         block_payload,
    input  logic         block_buffer,
    input  logic [7:0]   block_first_quarter,
    input  logic [7:0]   block_last_quarter,
    output logic         start_wanted,
    input  logic         start_allowed,
    output logic [1:0]   buffer_held,

    // Page buffer state
    input  logic [1:0][63:0] predicate,
    input  logic [1:0]   buffer_landed,
    input  logic         read_early,

    // Page buffer read
    output logic         read_request,
    output logic [5:0]   read_address,
    output logic         read_buffer,
    input  logic         read_grant,
    input  logic [255:0] read_data,
    output logic         read_pending,
    output logic         read_soon,

    // Link
    output logic         blk_valid,
    input  logic         blk_ready,
    output logic [63:0]  blk_data,
    output logic         blk_first,
    output logic         blk_last,

    output logic         idle
);

    // Block register
    logic         slot_valid;
    logic         slot_started;
    logic         slot_header_due;
    logic         predicate_due;
    logic [63:0]  slot_header;
    logic         slot_buffer;
    logic         slot_payload;
    logic [7:0]   slot_first_quarter;
    logic [7:0]   slot_last_quarter;
    logic         slot_landed;
    logic         start;
    logic         slot_leave;

    // Link state
    logic         ready_seen;
    logic         hold_clk;
    logic [255:0] hold_data;
    logic [2:0]   hold_count;
    logic [1:0]   hold_pointer;
    logic         hold_end;

    // Word in flight from the page buffer
    logic         arrive;
    logic [1:0]   arrive_first;
    logic [1:0]   arrive_last;
    logic         arrive_end;
    logic         arrive_single;
    logic [2:0]   arrive_count;

    // Words still to read
    logic         reads_left;
    logic         read_landed;
    logic         landed_now;
    logic [5:0]   word_next;
    logic [5:0]   word_end;
    logic [1:0]   quarter_first;
    logic [1:0]   quarter_end;
    logic         word_is_end;

    // Next link word
    logic         from_preamble;
    logic         from_hold;
    logic         from_read;
    logic         send;
    logic         send_hold;
    logic         send_read;
    logic [2:0]   hold_left;
    logic [2:0]   arrive_left;
    logic         payload_left;
    logic [63:0]  hold_quarter;
    logic [63:0]  read_quarter;
    logic [63:0]  preamble_word;
    logic [63:0]  send_data;
    logic         send_first;
    logic         send_last;

    // ------------------------------------------------------------------------
    // Next link word
    // ------------------------------------------------------------------------

    // Predicate and header go first, then held quarters. A payload word
    // arriving from the page buffer finds the holding register empty, so its
    // first quarter can go straight out.
    assign from_preamble = slot_started;

    assign from_hold = !from_preamble && (hold_count != 3'd0);

    assign from_read = !from_preamble && (hold_count == 3'd0) && arrive;

    // A word may be sent in cycle t only when blk_ready was high in t-2
    assign send = ready_seen && (from_preamble || from_hold || from_read);

    assign send_hold = send && from_hold;

    assign send_read = send && from_read;

    assign hold_left = hold_count - {2'b00, send_hold};

    assign arrive_count = {1'b0, arrive_last} - {1'b0, arrive_first} + 3'd1;

    assign arrive_left = arrive_count - {2'b00, send_read};

    // Payload of the block being sent that remains after this cycle, from
    // registers alone, since it starts the next block
    assign payload_left = reads_left
                          || (arrive ? !(arrive_single && ready_seen)
                                     : ((hold_count > 3'd1) || ((hold_count == 3'd1) && !ready_seen)));

    assign hold_quarter = hold_data[64*hold_pointer +: 64];

    assign read_quarter = read_data[64*arrive_first +: 64];

    assign preamble_word = slot_header_due ? slot_header : predicate[slot_buffer];

    assign send_data = from_preamble ? preamble_word
                     : from_hold     ? hold_quarter
                                     : read_quarter;

    assign send_first = from_preamble && !slot_header_due;

    assign send_last = from_preamble ? (slot_header_due && !slot_payload)
                     : from_hold     ? (hold_end && (hold_count == 3'd1))
                                     : (arrive_end && (arrive_first == arrive_last));

    // ------------------------------------------------------------------------
    // Block register
    // ------------------------------------------------------------------------

    // The next block can start in the cycle of the last payload quarter of
    // the block before, once its page has landed. Its read state is loaded
    // then, so that its first word is read while the predicate and header
    // go out from the block register (fogbank_top:goals:bench_b8_ratio,
    // specification section 3.4).
    assign start_wanted = slot_valid
                          && !slot_started
                          && !payload_left
                          && (slot_landed || buffer_landed[slot_buffer]);

    assign start = start_wanted && start_allowed;

    assign slot_leave = send && from_preamble && slot_header_due;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid      <= 1'b0;
            slot_started    <= 1'b0;
            slot_header_due <= 1'b0;
            predicate_due   <= 1'b0;
        end else begin
            if (block_valid) begin
                slot_valid <= 1'b1;
            end else if (slot_leave) begin
                slot_valid <= 1'b0;
            end
            if (start) begin
                slot_started <= 1'b1;
            end else if (slot_leave) begin
                slot_started <= 1'b0;
            end
            if (slot_leave) begin
                slot_header_due <= 1'b0;
            end else if (send && from_preamble) begin
                slot_header_due <= 1'b1;
            end
            if (start) begin
                predicate_due <= 1'b1;
            end else if (send) begin
                predicate_due <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (block_valid) begin
            slot_header        <= block_header;
            slot_buffer        <= block_buffer;
            slot_payload       <= block_payload;
            slot_first_quarter <= block_first_quarter;
            slot_last_quarter  <= block_last_quarter;
        end
    end

    // A block may be dealt while its page lands. Its buffer is not released
    // before the header has been sent, so the landed flag is seen at least
    // once while the block waits here.
    always_ff @(posedge clk) begin
        if (block_valid) begin
            slot_landed <= buffer_landed[block_buffer];
        end else begin
            slot_landed <= slot_landed || buffer_landed[slot_buffer];
        end
    end

    assign buffer_held[0] = slot_valid && !slot_buffer;
    assign buffer_held[1] = slot_valid && slot_buffer;

    always_ff @(posedge clk) begin
        if (rst) begin
            block_ready <= 1'b0;
        end else begin
            block_ready <= !slot_valid && !block_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Page buffer reads
    // ------------------------------------------------------------------------

    // A page is read only once it has landed. A read is issued only when the
    // holding register will be empty when its data arrives, whatever
    // blk_ready does meanwhile.
    assign landed_now = read_landed || buffer_landed[read_buffer];

    // The first word is read in the header cycle, or already in the
    // predicate cycle while other links read too. An early word waits a
    // cycle, which would add to the latency of an idle engine.
    assign read_request = reads_left
                          && landed_now
                          && !arrive
                          && (hold_left == 3'd0)
                          && (!predicate_due || read_early);

    assign read_address = word_next;

    // A block of a page that still lands holds back no landing write
    assign read_pending = reads_left && landed_now;

    // The read that falls due two cycles ahead if every quarter is sent
    // meanwhile. The page receiver keeps its landing writes out of that
    // cycle, because the read cannot wait without a bubble on the link.
    assign read_soon = read_pending && (arrive ? (arrive_count == 3'd3) : (hold_count == 3'd3));

    assign word_is_end = word_next == word_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            arrive <= 1'b0;
        end else begin
            arrive <= read_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (read_grant) begin
            arrive_first  <= quarter_first;
            arrive_last   <= word_is_end ? quarter_end : 2'd3;
            arrive_end    <= word_is_end;
            arrive_single <= (word_is_end ? quarter_end : 2'd3) == quarter_first;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reads_left <= 1'b0;
        end else if (start) begin
            reads_left <= slot_payload;
        end else if (read_grant) begin
            reads_left <= !word_is_end;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            read_landed <= slot_landed || buffer_landed[slot_buffer];
        end else begin
            read_landed <= landed_now;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            read_buffer   <= slot_buffer;
            word_next     <= slot_first_quarter[7:2];
            word_end      <= slot_last_quarter[7:2];
            quarter_first <= slot_first_quarter[1:0];
            quarter_end   <= slot_last_quarter[1:0];
        end else if (read_grant) begin
            word_next     <= word_next + 6'd1;
            quarter_first <= 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    fogbank_clock_gate u_gate_hold (
        .clk     (clk),
        .en      (arrive || rst),
        .test_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data <= read_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_count   <= 3'd0;
            hold_pointer <= 2'd0;
            hold_end     <= 1'b0;
        end else if (arrive) begin
            hold_count   <= arrive_left;
            hold_pointer <= arrive_first + {1'b0, send_read};
            hold_end     <= arrive_end;
        end else begin
            hold_count   <= hold_left;
            hold_pointer <= hold_pointer + {1'b0, send_hold};
        end
    end

    // ------------------------------------------------------------------------
    // Link register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_seen <= 1'b0;
            blk_valid  <= 1'b0;
            blk_first  <= 1'b0;
            blk_last   <= 1'b0;
        end else begin
            ready_seen <= blk_ready;
            blk_valid  <= send;
            blk_first  <= send && send_first;
            blk_last   <= send && send_last;
        end
    end

    always_ff @(posedge clk) begin
        blk_data <= send_data;
    end

    assign idle = !slot_valid && !reads_left && !arrive && (hold_count == 3'd0) && !blk_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_on <= 1'b1;
        end
    end

    // An arriving word always finds the holding register empty
    a_arrive_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
        arrive |-> (hold_count == 3'd0));

    // A block is taken only when the block register is free
    a_block_free : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
        block_valid |-> block_ready);

endmodule

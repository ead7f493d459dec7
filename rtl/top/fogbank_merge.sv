// ============================================================================
// fogbank_merge.sv
// Bitmap merge into the selection buffers
// ============================================================================

module fogbank_merge (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // Bitmap return
    input  logic [3:0]        bm_valid,
    output logic [3:0]        bm_ready,
    input  logic [3:0][63:0]  bm_data,
    input  logic [3:0]        bm_last,
    input  logic [3:0]        bm_error,

    // Block tags
    input  logic [3:0]        tag_push,
    input  logic              tag_buffer,
    input  logic [7:0]        tag_word,
    output logic [3:0]        tag_space,

    // Page state
    input  logic              open_valid,
    input  logic              open_buffer,
    input  logic [6:0]        open_final_beat,
    input  logic              open_error,
    input  logic              close_valid,
    input  logic              close_buffer,
    input  logic [8:0]        close_limit,
    input  logic              close_error,
    input  logic              start_valid,
    input  logic              start_buffer,
    input  logic              release_valid,
    input  logic              release_buffer,
    output logic [1:0]        page_busy,
    output logic [1:0]        page_finished,
    output logic [1:0][6:0]   page_final_beat,
    output logic [1:0][8:0]   page_limit,
    output logic [1:0]        page_error,

    // Selection buffer write
    output logic [1:0]        write_enable,
    output logic [1:0][7:0]   write_address,
    output logic [1:0][63:0]  write_data,

    output logic              idle
);

    localparam int PARTS   = 4;
    localparam int BUFFERS = 2;
    localparam int TAGS    = 4;

    // Input registers
    logic [PARTS-1:0]             input_clk;
    logic [PARTS-1:0]             input_valid;
    logic [PARTS-1:0][63:0]       input_data;
    logic [PARTS-1:0]             input_last;
    logic [PARTS-1:0]             input_error;

    // Skid buffers
    logic [PARTS-1:0][1:0][63:0]  skid_data;
    logic [PARTS-1:0][1:0]        skid_last;
    logic [PARTS-1:0][1:0]        skid_error;
    logic [PARTS-1:0][1:0]        skid_count;
    logic [PARTS-1:0][1:0]        skid_count_next;
    logic [PARTS-1:0]             skid_filled;
    logic [PARTS-1:0][1:0]        skid_load;
    logic [PARTS-1:0]             skid_shift;
    logic [PARTS-1:0]             skid_push;
    logic [PARTS-1:0]             skid_pop;
    logic [PARTS-1:0][1:0]        ready_history;
    logic [PARTS-1:0][2:0]        ready_pending;

    // Head word of each partition
    logic [PARTS-1:0]             head_valid;
    logic [PARTS-1:0][63:0]       head_data;
    logic [PARTS-1:0]             head_last;
    logic [PARTS-1:0]             head_error;
    logic [PARTS-1:0]             head_buffer;
    logic [PARTS-1:0][7:0]        head_address;
    logic [PARTS-1:0]             head_taken;

    // Block tags
    logic [PARTS-1:0][TAGS-1:0]       tag_buffer_entry;
    logic [PARTS-1:0][TAGS-1:0][7:0]  tag_word_entry;
    logic [PARTS-1:0][2:0]            tag_count;
    logic [PARTS-1:0][1:0]            tag_read;
    logic [PARTS-1:0][1:0]            tag_write;
    logic [PARTS-1:0][1:0]            tag_next;
    logic [PARTS-1:0]                 tag_pop;

    // Write arbitration
    logic [BUFFERS-1:0][PARTS-1:0]  request;
    logic [BUFFERS-1:0][PARTS-1:0]  grant;
    logic [BUFFERS-1:0][PARTS-1:0]  blocked;
    logic [BUFFERS-1:0][1:0]        write_turn;
    logic [BUFFERS-1:0]             block_done;
    logic [BUFFERS-1:0]             block_error;
    logic [BUFFERS-1:0]             block_sent;
    logic [BUFFERS-1:0]             written_last;
    logic [BUFFERS-1:0]             written_error;

    // Page state
    logic [BUFFERS-1:0]             page_walked;
    logic [BUFFERS-1:0]             draining;
    logic [BUFFERS-1:0][7:0]        outstanding;

    // ------------------------------------------------------------------------
    // Partition side
    // ------------------------------------------------------------------------

    for (genvar part = 0; part < PARTS; part++) begin : g_part

        // Input register
        fogbank_clock_gate u_gate_input (
            .clk     (clk),
            .en      (bm_valid[part] || rst),
            .test_en (scan_en),
            .gclk    (input_clk[part])
        );

        always_ff @(posedge input_clk[part]) begin
            input_data[part]  <= bm_data[part];
            input_last[part]  <= bm_last[part];
            input_error[part] <= bm_error[part];
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                input_valid[part] <= 1'b0;
            end else begin
                input_valid[part] <= bm_valid[part];
            end
        end

        // Head word, oldest first. The skid flag is a register of its own,
        // so the arbiter does not wait behind the data mux select.
        assign head_valid[part] = skid_filled[part] || input_valid[part];

        assign head_last[part] = skid_filled[part] ? skid_last[part][0] : input_last[part];

        assign head_error[part] = skid_filled[part] ? skid_error[part][0] : input_error[part];

        assign head_data[part] = (skid_count[part] != 2'd0) ? skid_data[part][0] : input_data[part];

        assign head_taken[part] = grant[0][part] || grant[1][part];

        // Skid buffer, oldest word in entry 0
        assign skid_pop[part] = head_taken[part] && skid_filled[part];

        assign skid_push[part] = input_valid[part] && !(head_taken[part] && !skid_filled[part]);

        assign skid_count_next[part] = skid_count[part]
                                       + {1'b0, skid_push[part]}
                                       - {1'b0, skid_pop[part]};

        assign skid_load[part][0] = (skid_push[part] && (skid_count_next[part] == 2'd1))
                                    || (skid_pop[part] && (skid_count[part] == 2'd2));

        assign skid_load[part][1] = skid_push[part] && (skid_count_next[part] == 2'd2);

        assign skid_shift[part] = skid_pop[part] && (skid_count[part] == 2'd2);

        for (genvar entry = 0; entry < 2; entry++) begin : g_skid

            logic        entry_clk;
            logic [63:0] entry_data;
            logic        entry_last;
            logic        entry_error;

            fogbank_clock_gate u_gate_skid (
                .clk     (clk),
                .en      (skid_load[part][entry] || rst),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            if (entry == 0) begin : g_head
                always_ff @(posedge entry_clk) begin
                    if (skid_shift[part]) begin
                        entry_data  <= skid_data[part][1];
                        entry_last  <= skid_last[part][1];
                        entry_error <= skid_error[part][1];
                    end else begin
                        entry_data  <= input_data[part];
                        entry_last  <= input_last[part];
                        entry_error <= input_error[part];
                    end
                end
            end else begin : g_tail
                always_ff @(posedge entry_clk) begin
                    entry_data  <= input_data[part];
                    entry_last  <= input_last[part];
                    entry_error <= input_error[part];
                end
            end

            assign skid_data[part][entry]  = entry_data;
            assign skid_last[part][entry]  = entry_last;
            assign skid_error[part][entry] = entry_error;

        end

        always_ff @(posedge clk) begin
            if (rst) begin
                skid_count[part]  <= 2'd0;
                skid_filled[part] <= 1'b0;
            end else begin
                skid_count[part]  <= skid_count_next[part];
                skid_filled[part] <= skid_count_next[part] != 2'd0;
            end
        end

        // Ready follows the link rule. Words may still arrive in this cycle
        // and the next two, so ready is high only when the skid buffer has
        // room for them and one more, with no write assumed.
        assign ready_pending[part] = {2'b00, bm_ready[part]}
                                     + {2'b00, ready_history[part][0]}
                                     + {2'b00, ready_history[part][1]};

        always_ff @(posedge clk) begin
            if (rst) begin
                bm_ready[part]      <= 1'b0;
                ready_history[part] <= 2'b00;
            end else begin
                bm_ready[part]      <= ({1'b0, skid_count_next[part]} + ready_pending[part]) < 3'd2;
                ready_history[part] <= {ready_history[part][0], bm_ready[part]};
            end
        end

        // Block tags
        assign tag_space[part] = tag_count[part] != 3'(TAGS);

        always_ff @(posedge clk) begin
            if (tag_push[part]) begin
                tag_buffer_entry[part][tag_write[part]] <= tag_buffer;
                tag_word_entry[part][tag_write[part]]   <= tag_word;
            end
        end

        assign tag_next[part] = tag_read[part] + 2'd1;

        assign tag_pop[part] = head_taken[part] && head_last[part];

        always_ff @(posedge clk) begin
            if (rst) begin
                tag_count[part] <= 3'd0;
                tag_read[part]  <= 2'd0;
                tag_write[part] <= 2'd0;
            end else begin
                tag_count[part] <= tag_count[part]
                                   + {2'b00, tag_push[part]}
                                   - {2'b00, tag_pop[part]};
                if (tag_push[part]) begin
                    tag_write[part] <= tag_write[part] + 2'd1;
                end
                if (tag_pop[part]) begin
                    tag_read[part] <= tag_next[part];
                end
            end
        end

        // Write address of the head word, kept in a register so that the
        // selection buffer address leaves the arbiter through a mux alone.
        always_ff @(posedge clk) begin
            if (tag_pop[part]) begin
                if (tag_push[part] && (tag_write[part] == tag_next[part])) begin
                    head_buffer[part]  <= tag_buffer;
                    head_address[part] <= tag_word;
                end else begin
                    head_buffer[part]  <= tag_buffer_entry[part][tag_next[part]];
                    head_address[part] <= tag_word_entry[part][tag_next[part]];
                end
            end else if (head_taken[part]) begin
                head_address[part] <= head_address[part] + 8'd1;
            end else if ((tag_count[part] == 3'd0) && tag_push[part]) begin
                head_buffer[part]  <= tag_buffer;
                head_address[part] <= tag_word;
            end
        end

    end

    // ------------------------------------------------------------------------
    // Selection buffer writes
    // ------------------------------------------------------------------------

    for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer

        for (genvar part = 0; part < PARTS; part++) begin : g_request
            assign request[buffer][part] = head_valid[part]
                                           && (head_buffer[part] == 1'(buffer))
                                           && !draining[buffer];
        end

        // Round robin from the partition after the last one written. Each
        // grant is its request less those ahead of it, so the address mux
        // follows three gates from the registers.
        always_comb begin
            for (int part = 0; part < PARTS; part++) begin
                blocked[buffer][part] = 1'b0;
                for (int other = 0; other < PARTS; other++) begin
                    if ((2'(other - int'(write_turn[buffer])) < 2'(part - int'(write_turn[buffer])))
                        && request[buffer][other]) begin
                        blocked[buffer][part] = 1'b1;
                    end
                end
                grant[buffer][part] = request[buffer][part] && !blocked[buffer][part];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                write_turn[buffer] <= 2'd0;
            end else begin
                for (int part = 0; part < PARTS; part++) begin
                    if (grant[buffer][part]) begin
                        write_turn[buffer] <= 2'(part + 1);
                    end
                end
            end
        end

        always_comb begin
            write_address[buffer] = 8'd0;
            write_data[buffer]    = 64'd0;
            block_done[buffer]    = 1'b0;
            block_error[buffer]   = 1'b0;
            for (int part = 0; part < PARTS; part++) begin
                if (grant[buffer][part]) begin
                    write_address[buffer] = head_address[part];
                    write_data[buffer]    = head_data[part];
                    block_done[buffer]    = head_last[part];
                    block_error[buffer]   = head_last[part] && head_error[part];
                end
            end
        end

        assign write_enable[buffer] = grant[buffer] != 4'd0;

        // ------------------------------------------------------------------
        // Page state
        // ------------------------------------------------------------------

        assign block_sent[buffer] = (tag_push != 4'd0) && (tag_buffer == 1'(buffer));

        // Block completion is counted a cycle after its last write
        always_ff @(posedge clk) begin
            if (rst) begin
                written_last[buffer]  <= 1'b0;
                written_error[buffer] <= 1'b0;
            end else begin
                written_last[buffer]  <= block_done[buffer];
                written_error[buffer] <= block_error[buffer];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                page_busy[buffer]   <= 1'b0;
                page_walked[buffer] <= 1'b0;
                page_error[buffer]  <= 1'b0;
                outstanding[buffer] <= 8'd0;
            end else begin
                outstanding[buffer] <= outstanding[buffer]
                                       + {7'd0, block_sent[buffer]}
                                       - {7'd0, written_last[buffer]};
                if (open_valid && (open_buffer == 1'(buffer))) begin
                    page_busy[buffer]   <= 1'b1;
                    page_walked[buffer] <= 1'b0;
                    page_error[buffer]  <= open_error;
                end else begin
                    if (start_valid && (start_buffer == 1'(buffer))) begin
                        page_busy[buffer] <= 1'b0;
                    end
                    if (close_valid && (close_buffer == 1'(buffer))) begin
                        page_walked[buffer] <= 1'b1;
                    end
                    if ((close_valid && (close_buffer == 1'(buffer)) && close_error) || written_error[buffer]) begin
                        page_error[buffer] <= 1'b1;
                    end
                end
            end
        end

        // The drain takes the page state when it starts a page, and the next
        // page on this buffer may then open. Its words wait until the last
        // read of the drained page has been issued.
        always_ff @(posedge clk) begin
            if (rst) begin
                draining[buffer] <= 1'b0;
            end else if (start_valid && (start_buffer == 1'(buffer))) begin
                draining[buffer] <= 1'b1;
            end else if (release_valid && (release_buffer == 1'(buffer))) begin
                draining[buffer] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (open_valid && (open_buffer == 1'(buffer))) begin
                page_final_beat[buffer] <= open_final_beat;
            end
        end

        always_ff @(posedge clk) begin
            if (close_valid && (close_buffer == 1'(buffer))) begin
                page_limit[buffer] <= close_limit;
            end
        end

        // Every block of the page has been dealt and written
        assign page_finished[buffer] = page_busy[buffer]
                                       && page_walked[buffer]
                                       && (outstanding[buffer] == 8'd0);

    end

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    always_comb begin
        idle = draining == 2'b00;
        for (int part = 0; part < PARTS; part++) begin
            if (input_valid[part] || (skid_count[part] != 2'd0) || (tag_count[part] != 3'd0)) begin
                idle = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The checks start at the first reset. A simulation may begin from any
    // register state, and the top's reset passes its synchroniser some
    // cycles after the clock starts.
    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_on <= 1'b1;
        end
    end

    for (genvar part = 0; part < PARTS; part++) begin : g_check

        // A bitmap word always has a block tag
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
                         head_valid[part] |-> (tag_count[part] != 3'd0));

        // The skid buffer never overflows
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
                         !(skid_push[part] && !skid_pop[part] && (skid_count[part] == 2'd2)));

        // The skid flag follows the count
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
                         skid_filled[part] == (skid_count[part] != 2'd0));

    end

endmodule

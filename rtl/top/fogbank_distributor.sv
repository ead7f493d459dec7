// ============================================================================
// fogbank_distributor.sv
// Page walker, block dealing and partition link senders
// ============================================================================

module fogbank_distributor (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // Landed packet record
    output logic              record_buffer,
    input  logic              record_started,
    input  logic              record_landed,
    input  logic [6:0]        record_next_word,
    input  logic              record_first_ok,
    input  logic [63:0]       record_first_block,
    input  logic [1:0]        buffer_landed,
    input  logic              record_config,
    input  logic              record_discard,
    input  logic [3:0]        record_column,
    input  logic [7:0]        record_blocks,
    input  logic [15:0]       record_rows,
    input  logic [5:0]        record_last_word,
    input  logic              record_truncated,
    input  logic              record_config_ok,
    output logic [1:0]        release_buffers,
    output logic [3:0]        link_reading,
    output logic [3:0]        link_reading_buffer,
    output logic [3:0][5:0]   link_reading_word,
    output logic [1:0]        read_expected,

    // Page buffer reads, the walker's from record_buffer
    output logic              read_enable,
    output logic              read_buffer,
    output logic [5:0]        read_address,
    output logic              walk_enable,
    output logic [5:0]        walk_address,
    input  logic              write_claim,
    input  logic              write_enable,
    input  logic              write_buffer,
    input  logic [5:0]        write_address,
    input  logic [255:0]      write_data,
    input  logic [255:0]      read_data0,
    input  logic [255:0]      read_data1,

    // Descriptor table
    output logic [3:0]        descriptor_column,
    input  logic              descriptor_signed,
    input  logic [31:0]       descriptor_low,
    input  logic [31:0]       descriptor_high,
    output logic              config_write,
    output logic [3:0]        config_column,
    output logic              config_signed,
    output logic [31:0]       config_low,
    output logic [31:0]       config_high,

    // Merge
    input  logic [1:0]        selection_busy,
    output logic              open_valid,
    output logic              open_buffer,
    output logic [6:0]        open_final_beat,
    output logic              open_error,
    output logic              close_valid,
    output logic              close_buffer,
    output logic [8:0]        close_limit,
    output logic              close_error,
    output logic [3:0]        tag_push,
    output logic              tag_buffer,
    output logic [7:0]        tag_word,
    input  logic [3:0]        tag_space,

    // Output order
    output logic              order_push,
    output logic              order_error,
    output logic              order_buffer,
    input  logic              order_space,

    // Partition links
    output logic [3:0]        blk_valid,
    input  logic [3:0]        blk_ready,
    output logic [3:0][63:0]  blk_data,
    output logic [3:0]        blk_first,
    output logic [3:0]        blk_last,

    output logic              idle
);

    localparam int           LINKS      = 4;
    localparam logic [15:0]  MAX_ROWS   = 16'd16384;
    localparam logic [3:0]   KIND_DELTA = 4'd1;
    localparam logic [3:0]   KIND_RUN   = 4'd2;

    typedef enum logic [2:0] {
        START,
        WALK,
        FINISH,
        CONFIG_READ,
        CONFIG_WAIT,
        RELEASE
    } state_t;

    typedef enum logic [2:0] {
        FETCH_READ,
        FETCH_SEEK,
        FETCH_WAIT,
        FETCH_NEXT,
        FETCH_DONE
    } fetch_t;

    state_t        state;
    state_t        next_state;
    logic          data_start;
    logic          walk_end;

    // Packet figures
    logic [14:0]   rows_clipped;
    logic [7:0]    page_blocks;
    logic [15:0]   page_rows;
    logic [14:0]   page_clipped;
    logic [7:0]    page_limit;
    logic          page_open;
    logic          open_now;
    logic          selection_next;
    logic          selection_page;
    logic [1:0]    release_wait;
    logic [1:0]    buffer_held;
    logic [3:0][1:0] link_held;
    logic [1:0][63:0] predicate;
    logic [1:0]    predicate_signed;

    // Page buffer reads
    logic [255:0]  read_data;
    logic          read_select;
    logic [255:0]  walk_data;
    logic          walker_read;
    logic [5:0]    walker_address;
    logic [1:0]    newest;
    logic [1:0]    read_turn;
    logic [3:0]    link_request;
    logic [3:0]    start_wanted;
    logic [3:0]    link_active;
    logic          read_early;
    logic [3:0]    start_ready;
    logic [3:0]    start_allowed;
    logic [3:0]    link_free;
    logic [3:0]    link_soon;
    logic [3:0]    link_grant;
    logic [3:0]    link_blocked;
    logic [3:0][5:0] link_address;
    logic [3:0]    link_buffer;
    logic [3:0]    link_pending;
    logic [3:0]    link_ready;
    logic [3:0]    link_idle;
    logic [5:0]    granted_address;
    logic          granted_buffer;

    // Header fetch
    fetch_t        fetch;
    logic [16:0]   fetch_quarter;
    logic [7:0]    fetch_index;
    logic [16:0]   fetch_rows;
    logic          fetch_stop;
    logic          fetch_count_stop;
    logic          seek_stop;
    logic          seek_hit;
    logic          seek_write;
    logic          seek_first;
    logic          seek_read;
    logic          header_load;
    logic [63:0]   header_read;
    logic [63:0]   header_seen;
    logic [63:0]   header_source;

    // Fetched header
    logic [62:0]   header;
    logic          header_reserved_ok;
    logic          header_terminal;
    logic          header_past_end;
    logic [15:0]   header_values;
    logic [7:0]    header_width;
    logic          header_delta;
    logic          header_run;
    logic [11:0]   header_part;
    logic [16:0]   position_sum;
    logic [16:0]   position_carry;
    logic [16:0]   fetch_quarter_next;
    logic [5:0][16:0] groups;
    logic [33:0]   reduce_low;
    logic [33:0]   reduce_high;
    logic [33:0]   reduce_joint;
    logic [33:0]   reduce_skip;
    logic [33:0]   reduce_next;
    logic [17:0]   rows_sum;
    logic [16:0]   rows_next;
    logic          header_fail;

    // Checked block
    logic          check_valid;
    logic          check_move;
    logic          check_judged;
    logic          check_settled;
    logic          check_written;
    logic          check_landed;
    logic          check_beyond;
    logic          check_pass;
    logic [62:0]   check_header;
    logic          check_terminal;
    logic          check_past_end;
    logic          check_fail;
    logic          check_empty;
    logic          check_payload;
    logic [7:0]    check_quarter;
    logic [16:0]   check_sum;
    logic [16:0]   check_carry;
    logic [5:0]    check_part;
    logic [14:0]   check_rows;
    logic [16:0]   end_quarter;

    // Block at the dealer
    logic          deal_valid;
    logic          deal_take;
    logic [62:0]   deal_block;
    logic          deal_terminal;
    logic          deal_fail;
    logic          deal_empty;
    logic          deal_payload;
    logic [7:0]    deal_first_quarter;
    logic [7:0]    deal_last_quarter;
    logic [14:0]   deal_row_end;
    logic          deal;
    logic [63:0]   deal_header;
    logic [14:0]   row_sum;
    logic          malformed;

    // Run lengths of an empty run block
    logic          lengths_wanted;
    logic          lengths_start;
    logic          lengths_reading;
    logic [5:0]    lengths_word;
    logic          lengths_last_read;
    logic          lengths_data_valid;
    logic [5:0]    lengths_data_word;
    logic          lengths_nonzero;
    logic          lengths_checked;
    logic          lengths_bad;
    logic [1:0]    turn;

    // Block tags
    logic [3:0]    tag_waiting;
    logic [3:0][7:0] tag_words;
    logic [1:0]    tag_turn;
    logic          tag_go;

    // Configuration
    logic [7:0]    config_index;
    logic          config_arrive;

    // One level of carry-save addition: sum in the low half, carry above
    function automatic logic [33:0] carry_save(input logic [16:0] first,
                                               input logic [16:0] second,
                                               input logic [16:0] third);
        logic [16:0] sum;
        logic [16:0] carry;
        sum   = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    // ------------------------------------------------------------------------
    // Packet sequencing
    // ------------------------------------------------------------------------

    assign read_data = read_select ? read_data1 : read_data0;

    // The walker's data comes from its own buffer, which does not change
    // between a read and its data.
    assign walk_data = record_buffer ? read_data1 : read_data0;

    assign rows_clipped = (record_rows > MAX_ROWS) ? 15'(MAX_ROWS) : record_rows[14:0];

    // Known once the packet has landed
    assign page_limit = {record_last_word, 2'b11};

    // A data page starts as soon as its header is in the record. A buffer
    // whose page is walked but not yet released holds that page still.
    assign data_start = (state == START)
                        && record_started
                        && !release_wait[record_buffer]
                        && !record_discard
                        && !record_config;

    always_ff @(posedge clk) begin
        if (state == START) begin
            page_blocks  <= record_blocks;
            page_rows    <= record_rows;
            page_clipped <= rows_clipped;
        end
    end

    // Descriptor of each page buffer's page, latched when the page starts
    always_ff @(posedge clk) begin
        if (data_start) begin
            predicate[record_buffer]        <= {descriptor_high, descriptor_low};
            predicate_signed[record_buffer] <= descriptor_signed;
        end
    end

    // The walk ends at a terminal or failing block, once the packet has
    // landed, the page is open and every dealt block has its tag.
    assign walk_end = deal_valid
                      && (deal_terminal || deal_fail)
                      && record_landed
                      && page_open
                      && (tag_waiting == 4'd0);

    always_comb begin
        next_state = state;
        case (state)
            START: begin
                if (!record_started || release_wait[record_buffer]) begin
                    next_state = START;
                end else if (!record_discard && !record_config) begin
                    next_state = WALK;
                end else if (!record_landed) begin
                    next_state = START;
                end else if (record_discard || !record_config_ok) begin
                    if (order_space) begin
                        next_state = RELEASE;
                    end
                end else if (record_blocks == 8'd0) begin
                    next_state = RELEASE;
                end else begin
                    next_state = CONFIG_READ;
                end
            end
            WALK: begin
                if (walk_end) begin
                    next_state = FINISH;
                end
            end
            FINISH: begin
                next_state = START;
            end
            CONFIG_READ: begin
                if (config_index == page_blocks) begin
                    next_state = CONFIG_WAIT;
                end
            end
            CONFIG_WAIT: begin
                if (!config_arrive && !config_write) begin
                    next_state = RELEASE;
                end
            end
            default: begin
                next_state = START;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= START;
        end else begin
            state <= next_state;
        end
    end

    // The walker moves on to the next packet once a page is walked. A data
    // page's buffer goes back to the receiver when no link holds a block of
    // it in its block register, and the links may still be reading it. The
    // receiver then writes only below the write floor, the lowest word that
    // a link has yet to read there.
    always_ff @(posedge clk) begin
        if (rst) begin
            record_buffer <= 1'b0;
        end else if ((state == FINISH) || (state == RELEASE)) begin
            record_buffer <= !record_buffer;
        end
    end

    always_comb begin
        buffer_held = 2'b00;
        for (int link = 0; link < LINKS; link++) begin
            buffer_held = buffer_held | link_held[link];
        end
    end

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_release
        always_ff @(posedge clk) begin
            if (rst) begin
                release_wait[buffer] <= 1'b0;
            end else if ((state == FINISH) && (record_buffer == 1'(buffer))) begin
                release_wait[buffer] <= 1'b1;
            end else if (!buffer_held[buffer]) begin
                release_wait[buffer] <= 1'b0;
            end
        end

        assign release_buffers[buffer] = (release_wait[buffer] && !buffer_held[buffer])
                                         || ((state == RELEASE) && (record_buffer == 1'(buffer)));
    end

    // Next word of each link still to be read, for the receiver's writes
    assign link_reading        = link_pending;
    assign link_reading_buffer = link_buffer;
    assign link_reading_word   = link_address;

    // Link reads due two cycles ahead, and reads that lost this cycle
    always_comb begin
        read_expected = 2'b00;
        for (int link = 0; link < LINKS; link++) begin
            if (link_soon[link]) begin
                read_expected[link_buffer[link]] = 1'b1;
            end
            if (link_request[link] && !link_grant[link]) begin
                read_expected[link_buffer[link]] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream order, page open and close
    // ------------------------------------------------------------------------

    // A page takes a selection buffer when one is free, while its walk goes
    // on regardless. Pages and error entries open in stream order, since the
    // walker closes each packet before it starts the next.
    assign open_now = (state == WALK) && !page_open && order_space && !selection_busy[selection_next];

    assign order_push = open_now
                        || ((state == START)
                            && record_landed
                            && !release_wait[record_buffer]
                            && order_space
                            && (record_discard || (record_config && !record_config_ok)));

    assign order_error = state == START;

    assign order_buffer = selection_next;

    // A page drains max(1, ceil(rows / 128)) beats. Truncation is known only
    // once the packet has landed, so the close carries it.
    assign open_valid      = open_now;
    assign open_buffer     = selection_next;
    assign open_final_beat = (page_clipped == 15'd0) ? 7'd0 : 7'((page_clipped - 15'd1) >> 7);
    assign open_error      = page_rows > MAX_ROWS;

    always_ff @(posedge clk) begin
        if (rst) begin
            page_open <= 1'b0;
        end else if (state == START) begin
            page_open <= 1'b0;
        end else if (open_now) begin
            page_open <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            selection_next <= 1'b0;
            selection_page <= 1'b0;
        end else if (open_valid) begin
            selection_next <= !selection_next;
            selection_page <= selection_next;
        end
    end

    assign close_valid  = state == FINISH;
    assign close_buffer = selection_page;
    assign close_limit  = 9'((16'(row_sum) + 16'd63) >> 6);
    assign close_error  = malformed || ({1'b0, row_sum} != page_rows) || record_truncated;

    // ------------------------------------------------------------------------
    // Header fetch
    // ------------------------------------------------------------------------

    // The next header is found from this one alone, in three cycles a
    // block. Every block but a page's last covers a multiple of 64 rows, so
    // its payload is values / 64 * b quarters. A block that breaks this rule
    // fails at the dealer, which then ignores every header fetched after it.
    // The position is kept in carry-save form, and the carry chain is paid in
    // the read cycle, so the loop holds one product and one add.
    assign fetch_quarter_next = position_sum + position_carry + 17'd1;

    assign fetch_count_stop = fetch_index == page_blocks;

    assign fetch_stop = fetch_count_stop || (fetch_quarter_next > {9'd0, page_limit});

    // While the page lands, a header is taken from the write data as its
    // word is written, so that no walker read takes the port of a page that
    // the links wait for (fogbank_top:goals:bench_b8_ratio, specification
    // section 3.3). One the walker reaches too late is read once the packet
    // has landed, and one whose word never came lies past its end.
    assign seek_write = write_enable
                        && (write_buffer == record_buffer)
                        && (fetch_quarter[16:8] == 9'd0)
                        && (write_address == fetch_quarter[7:2]);

    assign seek_first = (fetch_index == 8'd0) && record_first_ok;

    assign seek_hit = seek_write || seek_first;

    assign seek_stop = fetch_count_stop;

    assign seek_read = (fetch == FETCH_SEEK) && !seek_stop && !seek_hit && record_landed;

    always_ff @(posedge clk) begin
        if (state != WALK) begin
            fetch <= FETCH_READ;
        end else begin
            case (fetch)
                FETCH_READ: begin
                    if (!walker_read) begin
                        fetch <= FETCH_SEEK;
                    end else begin
                        fetch <= fetch_stop ? FETCH_NEXT : FETCH_WAIT;
                    end
                end
                FETCH_SEEK: begin
                    if (seek_stop || seek_hit) begin
                        fetch <= FETCH_NEXT;
                    end else if (record_landed) begin
                        fetch <= FETCH_READ;
                    end
                end
                FETCH_WAIT: begin
                    fetch <= FETCH_NEXT;
                end
                FETCH_NEXT: begin
                    if (check_move) begin
                        fetch <= header_terminal ? FETCH_DONE : FETCH_READ;
                    end
                end
                default: begin
                    fetch <= FETCH_DONE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (fetch == FETCH_READ) begin
            fetch_quarter   <= fetch_quarter_next;
            header_terminal <= walker_read && fetch_stop;
            header_past_end <= !fetch_count_stop;
        end else if ((fetch == FETCH_SEEK) && seek_stop) begin
            header_terminal <= 1'b1;
        end
    end

    assign header_read = walk_data[64*fetch_quarter[1:0] +: 64];

    assign header_seen = write_data[64*fetch_quarter[1:0] +: 64];

    assign header_load = (fetch == FETCH_WAIT) || ((fetch == FETCH_SEEK) && seek_hit);

    assign header_source = (fetch == FETCH_WAIT) ? header_read
                         : seek_first            ? record_first_block
                                                 : header_seen;

    always_ff @(posedge clk) begin
        if (header_load) begin
            header             <= header_source[62:0];
            header_reserved_ok <= header_source[63:60] == 4'd0;
            header_values      <= header_source[47:32];
            header_width       <= header_source[55:48];
            header_delta       <= header_source[59:56] == KIND_DELTA;
            header_run         <= header_source[59:56] == KIND_RUN;
        end
    end

    // Shifted 64-row group counts, one for each bit of b, with the run count
    // in the first
    always_comb begin
        for (int position = 0; position < 6; position++) begin
            if (header_delta && header_width[position]) begin
                groups[position] = 17'(header_values[15:6]) << position;
            end else begin
                groups[position] = 17'd0;
            end
        end
        if (header_run) begin
            groups[0] = 17'(header_width);
        end
    end

    assign reduce_low   = carry_save(groups[0], groups[1], groups[2]);
    assign reduce_high  = carry_save(groups[3], groups[4], groups[5]);
    assign reduce_joint = carry_save(reduce_low[16:0], reduce_low[33:17], reduce_high[16:0]);
    assign reduce_skip  = carry_save(reduce_joint[16:0], reduce_joint[33:17], reduce_high[33:17]);
    assign reduce_next  = carry_save(reduce_skip[16:0], reduce_skip[33:17], fetch_quarter);

    // Quarters of the last partial group
    assign header_part = header_values[5:0] * header_width[5:0];

    assign rows_sum = {1'b0, fetch_rows} + {2'b00, header_values};

    assign rows_next = rows_sum[17] ? 17'h1FFFF : rows_sum[16:0];

    assign header_fail = !(header_delta || header_run)
                         || !header_reserved_ok
                         || (header_delta && (header_width > 8'd32))
                         || (header_run && (header_width > 8'd128))
                         || (header_values > MAX_ROWS)
                         || ((fetch_index + 8'd1 != page_blocks) && (header_values[5:0] != 6'd0))
                         || (rows_next > {2'b00, page_clipped});

    // Position 4 is carried as 3 plus the one added in the read cycle
    always_ff @(posedge clk) begin
        if (state == START) begin
            position_sum   <= 17'd3;
            position_carry <= 17'd0;
            fetch_index    <= 8'd0;
            fetch_rows     <= 17'd0;
        end else if ((fetch == FETCH_NEXT) && check_move && !header_terminal) begin
            position_sum   <= reduce_next[16:0];
            position_carry <= reduce_next[33:17];
            fetch_index    <= fetch_index + 8'd1;
            fetch_rows     <= rows_next;
        end
    end

    // ------------------------------------------------------------------------
    // Block checks
    // ------------------------------------------------------------------------

    assign check_move = (fetch == FETCH_NEXT) && (!check_valid || check_pass);

    always_ff @(posedge clk) begin
        if (state != WALK) begin
            check_valid <= 1'b0;
        end else if (check_move) begin
            check_valid <= 1'b1;
        end else if (check_pass) begin
            check_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (check_move) begin
            check_header   <= header;
            check_terminal <= header_terminal;
            check_past_end <= header_past_end;
            check_fail     <= header_fail;
            check_empty    <= header_values == 16'd0;
            check_payload  <= (header_width != 8'd0) && (header_run || (header_values != 16'd0));
            check_quarter  <= fetch_quarter[7:0];
            check_sum      <= reduce_next[16:0];
            check_carry    <= reduce_next[33:17];
            check_part     <= header_delta ? 6'(({4'd0, header_part} + 16'd63) >> 6) : 6'd0;
            check_rows     <= rows_next[14:0];
        end
    end

    // The carry-save pair holds the block's last quarter of whole 64-row
    // groups, and the last block may add a part group.
    assign end_quarter = check_sum + check_carry + {11'd0, check_part};

    // A block goes to the dealer once its last quarter has been written, or
    // once the packet has landed, when a block past its end fails. Both
    // comparisons are registered to keep the end adder off the dealer's
    // enables, so a block waits a cycle in this stage for them.
    always_ff @(posedge clk) begin
        check_settled <= !check_move;
        check_written <= (end_quarter[16:8] == 9'd0) && ({1'b0, end_quarter[7:2]} < record_next_word);
        check_landed  <= record_landed;
        check_beyond  <= end_quarter > {9'd0, page_limit};
    end

    assign check_judged = check_terminal || (check_settled && (check_landed || check_written));

    assign check_pass = check_valid && check_judged && (!deal_valid || deal_take);

    // ------------------------------------------------------------------------
    // Dealer
    // ------------------------------------------------------------------------

    assign deal_take = deal_valid && !deal_terminal && !deal_fail
                       && ((deal_empty && !lengths_wanted) || deal);

    always_ff @(posedge clk) begin
        if (state != WALK) begin
            deal_valid <= 1'b0;
        end else if (check_pass) begin
            deal_valid <= 1'b1;
        end else if (deal_take) begin
            deal_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (check_pass) begin
            deal_block         <= check_header;
            deal_terminal      <= check_terminal;
            deal_fail          <= check_terminal ? check_past_end : check_fail || (check_landed && check_beyond);
            deal_empty         <= check_empty;
            deal_payload       <= check_payload;
            deal_first_quarter <= check_quarter + 8'd1;
            deal_last_quarter  <= end_quarter[7:0];
            deal_row_end       <= check_rows;
        end
    end

    assign deal = (state == WALK)
                  && deal_valid
                  && !deal_terminal
                  && !deal_fail
                  && !deal_empty
                  && link_ready[turn];

    always_ff @(posedge clk) begin
        if (state == START) begin
            row_sum   <= 15'd0;
            malformed <= 1'b0;
        end else if (state == WALK) begin
            if (deal_valid && deal_fail) begin
                malformed <= 1'b1;
            end
            if (deal_take && lengths_bad) begin
                malformed <= 1'b1;
            end
            if (deal_take) begin
                row_sum <= deal_row_end;
            end
        end
    end

    // Partitions take blocks in turn, across pages
    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= 2'd0;
        end else if (deal) begin
            turn <= turn + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Run lengths of an empty run block
    // ------------------------------------------------------------------------

    // An empty block is not sent, so no partition adds up its run lengths.
    // Before such a run block is retired, the walker reads its run
    // descriptors, and any nonzero length marks the page malformed. The
    // reads wait until the packet has landed and the header fetch has
    // stopped behind the held block, so they never meet a fetch read.
    assign lengths_wanted = deal_valid && deal_empty && deal_payload
                            && !deal_terminal && !deal_fail && !lengths_checked;

    assign lengths_start = (state == WALK)
                           && lengths_wanted
                           && !lengths_reading
                           && !lengths_data_valid
                           && record_landed
                           && !walker_read
                           && ((fetch == FETCH_DONE) || ((fetch == FETCH_NEXT) && check_valid));

    assign lengths_last_read = lengths_word == deal_last_quarter[7:2];

    always_ff @(posedge clk) begin
        if (state != WALK) begin
            lengths_reading <= 1'b0;
        end else if (lengths_start) begin
            lengths_reading <= 1'b1;
        end else if (lengths_reading && lengths_last_read) begin
            lengths_reading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (lengths_start) begin
            lengths_word <= deal_first_quarter[7:2];
        end else if (lengths_reading) begin
            lengths_word <= lengths_word + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (state != WALK) begin
            lengths_data_valid <= 1'b0;
        end else begin
            lengths_data_valid <= lengths_reading;
        end
        lengths_data_word <= lengths_word;
    end

    // Quarters of the word outside the block's descriptors are not counted
    always_comb begin
        lengths_nonzero = 1'b0;
        for (int quarter = 0; quarter < 4; quarter++) begin
            if (({lengths_data_word, 2'(quarter)} >= deal_first_quarter)
                && ({lengths_data_word, 2'(quarter)} <= deal_last_quarter)
                && (walk_data[64*quarter+32 +: 15] != 15'd0)) begin
                lengths_nonzero = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if ((state != WALK) || deal_take) begin
            lengths_checked <= 1'b0;
            lengths_bad     <= 1'b0;
        end else if (lengths_data_valid) begin
            lengths_checked <= lengths_data_word == deal_last_quarter[7:2];
            lengths_bad     <= lengths_bad || lengths_nonzero;
        end
    end

    // ------------------------------------------------------------------------
    // Block tags
    // ------------------------------------------------------------------------

    // A block may be dealt before its page is open. Its tag goes to the
    // merge once the page has a selection buffer, in deal order and one a
    // cycle, and its link starts it only after that.
    assign tag_go = page_open && tag_waiting[tag_turn] && tag_space[tag_turn];

    always_comb begin
        tag_push = 4'd0;
        tag_push[tag_turn] = tag_go;
    end

    assign tag_buffer = selection_page;

    assign tag_word = tag_words[tag_turn];

    for (genvar link = 0; link < LINKS; link++) begin : g_tag
        always_ff @(posedge clk) begin
            if (rst) begin
                tag_waiting[link] <= 1'b0;
            end else if (deal && (turn == 2'(link))) begin
                tag_waiting[link] <= 1'b1;
            end else if (tag_push[link]) begin
                tag_waiting[link] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (deal && (turn == 2'(link))) begin
                tag_words[link] <= row_sum[13:6];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_turn <= 2'd0;
        end else if (tag_go) begin
            tag_turn <= tag_turn + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (state == START) begin
            config_index <= 8'd1;
        end else if (state == CONFIG_READ) begin
            config_index <= config_index + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            config_arrive <= 1'b0;
            config_write  <= 1'b0;
        end else begin
            config_arrive <= state == CONFIG_READ;
            config_write  <= config_arrive;
        end
    end

    always_ff @(posedge clk) begin
        if (config_arrive) begin
            config_column <= walk_data[3:0];
            config_signed <= walk_data[4];
            config_low    <= walk_data[95:64];
            config_high   <= walk_data[127:96];
        end
    end

    assign descriptor_column = record_column;

    // ------------------------------------------------------------------------
    // Page buffer reads
    // ------------------------------------------------------------------------

    // A header read past the packet end is harmless and keeps the read
    // grant clear of the walk checks. The read is decoded a cycle early
    // into a flop, because it gates the link read grants. A page that has
    // not landed is not read, and its headers come from the write data.
    always_ff @(posedge clk) begin
        if (rst) begin
            walker_read <= 1'b0;
        end else begin
            walker_read <= ((next_state == WALK)
                            && ((state != WALK) || ((fetch == FETCH_NEXT) && check_move && !header_terminal))
                            && record_landed)
                           || ((state == WALK) && !walk_end && seek_read)
                           || lengths_start
                           || (lengths_reading && !lengths_last_read)
                           || (next_state == CONFIG_READ);
        end
    end

    assign walker_address = (state == CONFIG_READ) ? config_index[5:0]
                          : lengths_reading      ? lengths_word
                                                 : fetch_quarter_next[7:2];

    assign walk_enable  = walker_read;
    assign walk_address = walker_address;

    // The links share one read a cycle. A landing write or a walker read
    // takes its buffer's port first, and a link read there waits. The walker
    // reads only a landed buffer, so it never meets a write.
    for (genvar link = 0; link < LINKS; link++) begin : g_free
        assign link_free[link] = !(write_claim && (write_buffer == link_buffer[link]))
                                 && !(walker_read && (record_buffer == link_buffer[link]));
    end

    // Link reads go round robin from the link after the last one served.
    // The links then settle into one read each per four cycles, and a link
    // that still reads the older page is never starved by the newer page's
    // links (fogbank_top:goals:bench_b8_ratio, specification section 7.1).
    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            link_blocked[link] = 1'b0;
            for (int other = 0; other < LINKS; other++) begin
                if ((2'(other - int'(read_turn)) < 2'(link - int'(read_turn)))
                    && link_request[other]
                    && link_free[other]) begin
                    link_blocked[link] = 1'b1;
                end
            end
            link_grant[link] = link_request[link] && link_free[link] && !link_blocked[link];
        end
    end

    // One link starts a block a cycle, the one dealt last first, so that
    // links waiting for the same page spread their first reads over the
    // port (specification section 3.4).
    assign newest = turn - 2'd1;

    assign start_ready = start_wanted & ~tag_waiting;

    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            start_allowed[link] = !tag_waiting[link];
            for (int other = 0; other < LINKS; other++) begin
                if ((2'(int'(newest) - other) < 2'(int'(newest) - link)) && start_ready[other]) begin
                    start_allowed[link] = 1'b0;
                end
            end
        end
    end

    // Links read a block's first word early only while another link reads
    assign link_active = link_pending | start_wanted;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_early <= 1'b0;
        end else begin
            read_early <= (link_active & (link_active - 4'd1)) != 4'd0;
        end
    end

    always_comb begin
        granted_address = 6'd0;
        granted_buffer  = 1'b0;
        for (int link = 0; link < LINKS; link++) begin
            if (link_grant[link]) begin
                granted_address = link_address[link];
                granted_buffer  = link_buffer[link];
            end
        end
    end

    assign read_enable = link_grant != 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_turn <= 2'd0;
        end else begin
            for (int link = 0; link < LINKS; link++) begin
                if (link_grant[link]) begin
                    read_turn <= 2'(link + 1);
                end
            end
        end
    end

    assign read_address = granted_address;

    assign read_buffer = granted_buffer;

    // Link read data comes from the buffer read in the cycle before
    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_select <= read_buffer;
        end
    end

    // ------------------------------------------------------------------------
    // Link senders
    // ------------------------------------------------------------------------

    assign deal_header = {predicate_signed[record_buffer], deal_block};

    for (genvar link = 0; link < LINKS; link++) begin : g_link

        fogbank_link_tx u_link (
            .clk                 (clk),
            .rst                 (rst),
            .scan_en             (scan_en),
            .block_ready         (link_ready[link]),
            .block_valid         (deal && (turn == 2'(link))),
            .block_header        (deal_header),
            .block_payload       (deal_payload),
            .block_buffer        (record_buffer),
            .block_first_quarter (deal_first_quarter),
            .block_last_quarter  (deal_last_quarter),
            .start_wanted        (start_wanted[link]),
            .start_allowed       (start_allowed[link]),
            .read_early          (read_early),
            .predicate           (predicate),
            .buffer_landed       (buffer_landed),
            .buffer_held         (link_held[link]),
            .read_request        (link_request[link]),
            .read_address        (link_address[link]),
            .read_buffer         (link_buffer[link]),
            .read_grant          (link_grant[link]),
            .read_data           (read_data),
            .read_pending        (link_pending[link]),
            .read_soon           (link_soon[link]),
            .blk_valid           (blk_valid[link]),
            .blk_ready           (blk_ready[link]),
            .blk_data            (blk_data[link]),
            .blk_first           (blk_first[link]),
            .blk_last            (blk_last[link]),
            .idle                (link_idle[link])
        );

    end

    assign idle = (state == START) && !record_started && (release_wait == 2'b00) && (link_idle == 4'hF);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_on <= 1'b1;
        end
    end

    // The early decode matches the walker's state, and only a landed page
    // is read
    a_walker_read : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
        walker_read |-> (((state == WALK) && (fetch == FETCH_READ) && record_landed)
                         || ((state == WALK) && lengths_reading && record_landed)
                         || (state == CONFIG_READ)));

    // Run-length reads take the port only while the header fetch is stopped
    a_lengths_read : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
        lengths_reading |-> ((fetch == FETCH_DONE) || (fetch == FETCH_NEXT)) && !check_move);

    a_config_read : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
        (state == CONFIG_READ) |-> walker_read);

    // A page buffer goes back only once its packet has landed
    a_release_landed : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
        (release_buffers & ~buffer_landed) == 2'b00);

endmodule

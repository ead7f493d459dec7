// ============================================================================
// fogbank_page_rx.sv
// Page port receiver and page buffer landing
// ============================================================================

module fogbank_page_rx (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_sync,
    input  logic         scan_en,

    // Page port
    input  logic         page_valid,
    output logic         page_ready,
    input  logic [255:0] page_data,
    input  logic         page_last,

    // MBIST
    input  logic         ready_enable,
    input  logic         bist_hold,

    // Page buffer write
    output logic         write_enable,
    output logic         write_claim,
    output logic         write_buffer,
    output logic [5:0]   write_address,
    output logic [255:0] write_data,

    // Record of the buffer being read
    input  logic         record_buffer,
    output logic         record_started,
    output logic         record_landed,
    output logic [6:0]   record_next_word,
    output logic         record_first_ok,
    output logic [63:0]  record_first_block,
    output logic [1:0]   buffer_landed,
    output logic         record_config,
    output logic         record_discard,
    output logic [3:0]   record_column,
    output logic [7:0]   record_blocks,
    output logic [15:0]  record_rows,
    output logic [5:0]   record_last_word,
    output logic         record_truncated,
    output logic         record_config_ok,
    input  logic [1:0]   release_buffers,
    input  logic [3:0]   link_reading,
    input  logic [3:0]   link_reading_buffer,
    input  logic [3:0][5:0] link_reading_word,
    input  logic [1:0]   read_expected,

    // Status
    output logic [15:0]  discard_count,
    output logic         idle
);

    localparam logic [31:0] SIGNATURE  = 32'hFBDF_E001;
    localparam logic [3:0]  KIND_DATA  = 4'd1;
    localparam logic [3:0]  KIND_CONFIG = 4'd2;
    localparam logic [6:0]  KEPT_WORDS = 7'd64;

    // Port side framing
    logic       accept;
    logic       port_in_packet;
    logic       port_buffer;
    logic       boundary_next;
    logic       next_buffer;
    logic [1:0] allocated;
    logic [1:0] allocate;
    logic       buffer_free;
    logic       ready_next;
    logic [6:0] port_count;
    logic [3:0] link_clear;
    logic       floor_clear;

    // Input register
    logic         input_clk;
    logic         input_valid;
    logic [255:0] input_data;
    logic         input_last;

    // Landing
    logic       land_in_packet;
    logic       land_buffer;
    logic       land_discard;
    logic [6:0] word_count;
    logic [6:0] word_count_next;
    logic       first_word;
    logic       next_word;
    logic       packet_end;
    logic       overflow;

    // Header checks
    logic [3:0]  header_kind;
    logic        header_signature_ok;
    logic        header_reserved_ok;
    logic        header_kind_ok;
    logic        header_config_ok;
    logic        header_ok;
    logic        descriptor_ok;

    // Records
    logic [1:0]       started;
    logic [1:0]       start;
    logic             first_valid;
    logic             first_buffer;
    logic [63:0]      first_block;
    logic [1:0]       landed;
    logic [1:0]       land;
    logic [1:0]       config_kind;
    logic [1:0]       discard_kind;
    logic [1:0][3:0]  column;
    logic [1:0][7:0]  blocks;
    logic [1:0][15:0] rows;
    logic [1:0][5:0]  last_word;
    logic [1:0]       truncated;
    logic [1:0]       descriptors_ok;
    logic [1:0]       config_ok;
    logic             truncated_now;
    logic             descriptors_ok_now;
    logic [7:0]       blocks_now;

    // ------------------------------------------------------------------------
    // Port side
    // ------------------------------------------------------------------------

    assign accept = page_valid && page_ready;

    assign boundary_next = accept ? page_last : !port_in_packet;

    assign next_buffer = (accept && page_last) ? !port_buffer : port_buffer;

    // Ready is a flop, so the boundary is taken from the pins. Words past
    // the 64th are dropped.
    assign buffer_free = !allocated[next_buffer] || release_buffers[next_buffer];

    // A buffer comes back once its page is walked, while links may still
    // read it. The next word lands at port_count or one above, and it must
    // stay below every word that a link has yet to read there. It also
    // keeps out of a cycle in which a link read of the buffer is due.
    for (genvar link = 0; link < 4; link++) begin : g_clear
        assign link_clear[link] = !link_reading[link]
                                  || (link_reading_buffer[link] != port_buffer)
                                  || ((port_count + 7'd1) < {1'b0, link_reading_word[link]});
    end

    assign floor_clear = link_clear == 4'hF;

    assign ready_next = ready_enable
                        && (boundary_next ? (buffer_free && !bist_hold)
                                          : (floor_clear && !read_expected[port_buffer]));

    always_ff @(posedge clk) begin
        if (rst || rst_sync) begin
            page_ready <= 1'b0;
        end else begin
            page_ready <= ready_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_in_packet <= 1'b0;
            port_buffer    <= 1'b0;
            port_count     <= 7'd0;
        end else if (accept) begin
            port_in_packet <= !page_last;
            if (page_last) begin
                port_buffer <= !port_buffer;
                port_count  <= 7'd0;
            end else if (port_count != KEPT_WORDS) begin
                port_count <= port_count + 7'd1;
            end
        end
    end

    // Buffer ownership, from the first word until the distributor is done
    assign allocate = (accept && !port_in_packet) ? (2'b01 << port_buffer) : 2'b00;

    always_ff @(posedge clk) begin
        if (rst) begin
            allocated <= 2'b00;
        end else begin
            allocated <= (allocated & ~release_buffers) | allocate;
        end
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    fogbank_clock_gate u_gate_input (
        .clk     (clk),
        .en      (page_valid || rst),
        .test_en (scan_en),
        .gclk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= page_data;
        input_last <= page_last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept;
        end
    end

    // ------------------------------------------------------------------------
    // Header checks
    // ------------------------------------------------------------------------

    assign header_kind = input_data[35:32];

    assign header_signature_ok = input_data[31:0] == SIGNATURE;

    assign header_reserved_ok = (input_data[63:48] == 16'd0) && (input_data[255:80] == 176'd0);

    assign header_kind_ok = (header_kind == KIND_DATA) || (header_kind == KIND_CONFIG);

    assign header_config_ok = (header_kind != KIND_CONFIG)
                              || ((input_data[39:36] == 4'd0) && (input_data[79:64] == 16'd0));

    assign header_ok = header_signature_ok && header_reserved_ok && header_kind_ok && header_config_ok;

    assign descriptor_ok = (input_data[63:5] == 59'd0) && (input_data[255:128] == 128'd0);

    // ------------------------------------------------------------------------
    // Landing
    // ------------------------------------------------------------------------

    assign first_word = input_valid && !land_in_packet;

    assign next_word = input_valid && land_in_packet;

    assign packet_end = input_valid && input_last;

    assign overflow = next_word && (word_count == KEPT_WORDS);

    assign word_count_next = first_word ? 7'd1
                             : (next_word && !overflow) ? word_count + 7'd1
                             : word_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            land_in_packet <= 1'b0;
            land_buffer    <= 1'b0;
            land_discard   <= 1'b0;
            word_count     <= 7'd0;
        end else begin
            word_count <= word_count_next;
            if (first_word) begin
                land_discard <= !header_ok;
            end
            if (packet_end) begin
                land_in_packet <= 1'b0;
                land_buffer    <= !land_buffer;
            end else if (input_valid) begin
                land_in_packet <= 1'b1;
            end
        end
    end

    // The header is kept in the record, so word 0 is never written
    assign write_enable  = next_word && !land_discard && (word_count != KEPT_WORDS);
    assign write_buffer  = land_buffer;
    assign write_address = word_count[5:0];
    assign write_data    = input_data;

    // Only a word that is written claims its buffer's port. A claim for a
    // header or a dropped word would cost a link read a page
    // (fogbank_top:goals:bench_b8_ratio, specification section 7.1).
    assign write_claim = write_enable;

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    assign truncated_now = !first_word && (truncated[land_buffer] || overflow);

    assign descriptors_ok_now = first_word || (descriptors_ok[land_buffer] && descriptor_ok);

    assign blocks_now = first_word ? input_data[47:40] : blocks[land_buffer];

    assign land = packet_end ? (2'b01 << land_buffer) : 2'b00;

    // The record can be read from the cycle after word 0, while the rest
    // of the packet lands.
    assign start = first_word ? (2'b01 << land_buffer) : 2'b00;

    always_ff @(posedge clk) begin
        if (rst) begin
            started <= 2'b00;
            landed  <= 2'b00;
        end else begin
            started <= (started & ~release_buffers) | start;
            landed  <= (landed & ~release_buffers) | land;
        end
    end

    // Header fields
    always_ff @(posedge clk) begin
        if (first_word) begin
            config_kind[land_buffer]  <= header_ok && (header_kind == KIND_CONFIG);
            discard_kind[land_buffer] <= !header_ok;
            column[land_buffer]       <= input_data[39:36];
            blocks[land_buffer]       <= input_data[47:40];
            rows[land_buffer]         <= input_data[79:64];
        end
    end

    // First block header of the newest packet. A page that follows another
    // back to back writes its word 1 before the distributor can start it.
    always_ff @(posedge clk) begin
        if (rst || first_word) begin
            first_valid <= 1'b0;
        end else if (write_enable && (word_count == 7'd1)) begin
            first_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (write_enable && (word_count == 7'd1)) begin
            first_buffer <= land_buffer;
            first_block  <= input_data[63:0];
        end
    end

    // Length and descriptor checks
    always_ff @(posedge clk) begin
        if (first_word) begin
            truncated[land_buffer]      <= 1'b0;
            descriptors_ok[land_buffer] <= 1'b1;
        end else if (next_word) begin
            truncated[land_buffer]      <= truncated_now;
            descriptors_ok[land_buffer] <= descriptors_ok_now;
        end
    end

    // A configuration packet runs only when exactly 1 + blocks words long
    always_ff @(posedge clk) begin
        if (packet_end) begin
            last_word[land_buffer] <= 6'(word_count_next - 7'd1);
            config_ok[land_buffer] <= !truncated_now
                                      && descriptors_ok_now
                                      && ({2'b00, word_count_next} == ({1'b0, blocks_now} + 9'd1));
        end
    end

    // Record of the buffer being read
    assign record_started   = started[record_buffer];
    assign record_landed    = landed[record_buffer];
    assign record_config    = config_kind[record_buffer];
    assign record_discard   = discard_kind[record_buffer];
    assign record_column    = column[record_buffer];
    assign record_blocks    = blocks[record_buffer];
    assign record_rows      = rows[record_buffer];
    assign record_last_word = last_word[record_buffer];
    assign record_truncated = truncated[record_buffer];
    assign record_config_ok = config_ok[record_buffer];

    assign record_first_ok    = first_valid && (first_buffer == record_buffer);
    assign record_first_block = first_block;

    assign buffer_landed = landed;

    // Words below this one are written by the end of this cycle
    assign record_next_word = landed[record_buffer] ? KEPT_WORDS
                            : (land_in_packet && (land_buffer == record_buffer)) ? word_count + {6'd0, write_enable}
                            : 7'd0;

    // ------------------------------------------------------------------------
    // Discard count
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            discard_count <= 16'd0;
        end else if (first_word && !header_ok && (discard_count != 16'hFFFF)) begin
            discard_count <= discard_count + 16'd1;
        end
    end

    assign idle = !port_in_packet && !input_valid && (allocated == 2'b00);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_on <= 1'b1;
        end
    end

    // A write stays below every word that a link has yet to read there
    for (genvar link = 0; link < 4; link++) begin : g_check
        a_below_floor : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
            !(write_enable
              && link_reading[link]
              && (link_reading_buffer[link] == write_buffer)
              && (write_address >= link_reading_word[link])));
    end

endmodule

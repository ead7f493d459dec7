// ============================================================================
// fogbank_drain.sv
// Selection port drain in stream order
// ============================================================================

module fogbank_drain (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // Output order
    input  logic              order_push,
    input  logic              order_error,
    input  logic              order_buffer,
    output logic              order_space,

    // Page state
    input  logic [1:0]        page_finished,
    input  logic [1:0][6:0]   page_final_beat,
    input  logic [1:0][8:0]   page_limit,
    input  logic [1:0]        page_error,
    output logic              start_valid,
    output logic              start_buffer,
    output logic              release_valid,
    output logic              release_buffer,

    // Selection buffer read
    output logic              read_enable,
    output logic              read_buffer,
    output logic [7:0]        read_address,
    input  logic [63:0]       read_data0,
    input  logic [63:0]       read_data1,

    // Selection port
    output logic              sel_valid,
    input  logic              sel_ready,
    output logic [127:0]      sel_data,
    output logic              sel_last,
    output logic              sel_error,

    output logic              idle
);

    localparam int ORDERS = 4;

    // Order queue
    logic [ORDERS-1:0]  queue_error;
    logic [ORDERS-1:0]  queue_buffer;
    logic [2:0]         queue_count;
    logic [1:0]         queue_read;
    logic [1:0]         queue_write;
    logic               head_error;
    logic               head_buffer;
    logic               start;

    // Page being drained
    logic               active;
    logic               active_data;
    logic               active_buffer;
    logic               active_error;
    logic [8:0]         active_limit;
    logic [6:0]         beat;
    logic [6:0]         beat_final;
    logic               phase;
    logic [7:0]         word_address;
    logic               word_zero;
    logic               issue;
    logic               page_done;

    // Read pipeline
    logic               low_valid;
    logic               low_zero;
    logic               low_buffer;
    logic [63:0]        low_word;
    logic               high_valid;
    logic               high_zero;
    logic               high_buffer;
    logic               high_last;
    logic               high_error;
    logic [63:0]        low_read;
    logic [63:0]        high_read;

    // Output registers
    logic               output_free;
    logic               output_clk;
    logic               hold_valid;
    logic [127:0]       hold_data;
    logic               hold_last;
    logic               hold_error;
    logic [127:0]       beat_data;

    // ------------------------------------------------------------------------
    // Order queue
    // ------------------------------------------------------------------------

    assign order_space = queue_count != 3'(ORDERS);

    always_ff @(posedge clk) begin
        if (order_push) begin
            queue_error[queue_write]  <= order_error;
            queue_buffer[queue_write] <= order_buffer;
        end
    end

    assign head_error  = queue_error[queue_read];
    assign head_buffer = queue_buffer[queue_read];

    // A data page starts once all its blocks are written
    assign start = !active
                   && (queue_count != 3'd0)
                   && (head_error || page_finished[head_buffer]);

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
        end else begin
            queue_count <= queue_count + {2'b00, order_push} - {2'b00, start};
            if (order_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (start) begin
                queue_read <= queue_read + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (start) begin
            active_data   <= !head_error;
            active_buffer <= head_buffer;
            if (head_error) begin
                active_error <= 1'b1;
                active_limit <= 9'd0;
                beat_final   <= 7'd0;
            end else begin
                active_error <= page_error[head_buffer];
                active_limit <= page_limit[head_buffer];
                beat_final   <= page_final_beat[head_buffer];
            end
        end
    end

    // Two reads a beat, low word first. The first read waits for room for
    // the beat in the two output registers.
    assign issue = active
                   && (phase
                       || (({1'b0, sel_valid} + {1'b0, hold_valid} + {1'b0, high_valid}) < 2'd2));

    assign word_address = {beat, phase};

    assign word_zero = {1'b0, word_address} >= active_limit;

    assign page_done = issue && phase && (beat == beat_final);

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            phase  <= 1'b0;
            beat   <= 7'd0;
        end else if (start) begin
            active <= 1'b1;
            phase  <= 1'b0;
            beat   <= 7'd0;
        end else if (issue) begin
            phase <= !phase;
            if (page_done) begin
                active <= 1'b0;
            end else if (phase) begin
                beat <= beat + 7'd1;
            end
        end
    end

    assign start_valid  = start && !head_error;
    assign start_buffer = head_buffer;

    assign release_valid  = page_done && active_data;
    assign release_buffer = active_buffer;

    // Words past the last one written read as 0
    assign read_enable  = issue && !word_zero;
    assign read_buffer  = active_buffer;
    assign read_address = word_address;

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            low_valid  <= issue && !phase;
            high_valid <= issue && phase;
        end
    end

    always_ff @(posedge clk) begin
        if (issue && !phase) begin
            low_zero   <= word_zero;
            low_buffer <= active_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (issue && phase) begin
            high_zero   <= word_zero;
            high_buffer <= active_buffer;
            high_last   <= beat == beat_final;
            high_error  <= (beat == beat_final) && active_error;
        end
    end

    assign low_read = low_buffer ? read_data1 : read_data0;

    assign high_read = high_buffer ? read_data1 : read_data0;

    always_ff @(posedge clk) begin
        if (low_valid) begin
            low_word <= low_zero ? 64'd0 : low_read;
        end
    end

    assign beat_data = {(high_zero ? 64'd0 : high_read), low_word};

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    assign output_free = !sel_valid || sel_ready;

    // The port register is gated by the port's own handshake, so sel_ready
    // drives a clock gate and the hold flag rather than 131 data muxes.
    fogbank_clock_gate u_gate_output (
        .clk     (clk),
        .en      (output_free || rst),
        .test_en (scan_en),
        .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst) begin
            sel_valid <= 1'b0;
            sel_data  <= 128'd0;
            sel_last  <= 1'b0;
            sel_error <= 1'b0;
        end else if (hold_valid) begin
            sel_valid <= 1'b1;
            sel_data  <= hold_data;
            sel_last  <= hold_last;
            sel_error <= hold_error;
        end else begin
            sel_valid <= high_valid;
            sel_last  <= high_valid && high_last;
            sel_error <= high_valid && high_error;
            if (high_valid) begin
                sel_data <= beat_data;
            end
        end
    end

    // A new beat always lands in the hold register too, and counts there
    // only when the port register is full or hands over the older beat.
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else if (output_free) begin
            hold_valid <= hold_valid && high_valid;
        end else if (high_valid) begin
            hold_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (high_valid) begin
            hold_data  <= beat_data;
            hold_last  <= high_last;
            hold_error <= high_error;
        end
    end

    assign idle = !active
                  && (queue_count == 3'd0)
                  && !low_valid
                  && !high_valid
                  && !sel_valid
                  && !hold_valid;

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

    // A beat never arrives at two full output registers
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
                     !(high_valid && hold_valid && !output_free));

endmodule

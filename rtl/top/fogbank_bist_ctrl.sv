// ============================================================================
// fogbank_bist_ctrl.sv
// Top memory BIST sequencing and engines
// ============================================================================

module fogbank_bist_ctrl (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // TAP
    input  logic         mbist_request,
    output logic         all_done,
    output logic [4:0]   done,
    output logic [4:0]   fail,

    // Datapath
    input  logic         engine_idle,
    output logic         bist_hold,
    output logic         ready_enable,
    output logic         bist_active,

    // Partitions
    output logic         bist_run,
    input  logic [3:0]   part_bist_done,
    input  logic [3:0]   part_bist_fail,

    // Page buffer 0
    output logic         page0_ce,
    output logic         page0_we,
    output logic [5:0]   page0_addr,
    output logic [255:0] page0_wdata,
    input  logic [255:0] page0_rdata,

    // Page buffer 1
    output logic         page1_ce,
    output logic         page1_we,
    output logic [5:0]   page1_addr,
    output logic [255:0] page1_wdata,
    input  logic [255:0] page1_rdata,

    // Selection buffer 0
    output logic         selection0_ce,
    output logic         selection0_we,
    output logic [7:0]   selection0_addr,
    output logic [63:0]  selection0_wdata,
    input  logic [63:0]  selection0_rdata,

    // Selection buffer 1
    output logic         selection1_ce,
    output logic         selection1_we,
    output logic [7:0]   selection1_addr,
    output logic [63:0]  selection1_wdata,
    input  logic [63:0]  selection1_rdata
);

    // bist_hold stays high for 16 cycles after bist_run falls. This covers
    // the round trip to the partitions (up to five registers out and four
    // back), so their engines have left the memories and their done is low
    // before traffic or a new run starts.
    localparam logic [3:0] RELEASE_LAST = 4'd15;

    // HOLD reads engine_idle from its third cycle on. page_ready is a flop
    // computed from the old bist_hold, so a word 0 can still be taken at the
    // second edge after bist_hold rises, and engine_idle, registered from the
    // idle terms, shows it a cycle later.
    localparam logic [1:0] HOLD_LAST = 2'd2;

    typedef enum logic [1:0] {
        IDLE,
        HOLD,
        RUN,
        RELEASE
    } state_t;

    state_t     state;
    state_t     next_state;
    logic       request;
    logic       request_taken;
    logic [3:0] release_count;
    logic [1:0] hold_count;
    logic [2:0] ready_delay;
    logic [3:0] part_done;
    logic [3:0] part_fail;
    logic       finished;

    logic       engine_clk;
    logic       engine_enable;
    logic       engines_busy;
    logic [3:0] engine_sel;
    logic [3:0] engine_done;
    logic [3:0] engine_fail;

    // Request synchroniser
    fogbank_sync2 #(
        .WIDTH (1)
    ) u_sync_request (
        .clk (clk),
        .d   (mbist_request),
        .q   (request)
    );

    // Partition status registers
    always_ff @(posedge clk) begin
        if (rst) begin
            part_done <= 4'd0;
            part_fail <= 4'd0;
        end else begin
            part_done <= part_bist_done;
            part_fail <= part_bist_fail;
        end
    end

    assign finished = (&engine_done) && (&part_done);

    // Sequencer
    always_comb begin
        next_state = state;
        case (state)
            IDLE: begin
                if (request && !request_taken) begin
                    next_state = HOLD;
                end
            end
            HOLD: begin
                if (!request) begin
                    next_state = IDLE;
                end else if ((hold_count == HOLD_LAST) && engine_idle) begin
                    next_state = RUN;
                end
            end
            RUN: begin
                if (!request || finished) begin
                    next_state = RELEASE;
                end
            end
            default: begin
                if (release_count == 4'd0) begin
                    next_state = IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= IDLE;
            request_taken <= 1'b0;
            release_count <= 4'd0;
            hold_count    <= 2'd0;
            bist_hold     <= 1'b0;
            bist_run      <= 1'b0;
            bist_active   <= 1'b0;
        end else begin
            state <= next_state;

            if (!request) begin
                request_taken <= 1'b0;
            end else if (state == IDLE) begin
                request_taken <= 1'b1;
            end

            if (state != HOLD) begin
                hold_count <= 2'd0;
            end else if (hold_count != HOLD_LAST) begin
                hold_count <= hold_count + 2'd1;
            end

            if (state == RUN) begin
                release_count <= RELEASE_LAST;
            end else if (release_count != 4'd0) begin
                release_count <= release_count - 4'd1;
            end

            bist_hold   <= next_state != IDLE;
            bist_run    <= next_state == RUN;
            bist_active <= (next_state == RUN) || (next_state == RELEASE);
        end
    end

    // Status, held until a new request or a core reset
    always_ff @(posedge clk) begin
        if (rst) begin
            all_done <= 1'b0;
        end else if ((state == IDLE) && (next_state == HOLD)) begin
            all_done <= 1'b0;
        end else if ((state == RUN) && request && finished) begin
            all_done <= 1'b1;
        end
    end

    // Done and fail load only where all_done rises, and neither a core reset
    // nor a new request clears them. The TAP takes them two tck edges after
    // it has seen all_done rise, and a clear inside that window could tear
    // the value it takes. The next load is a whole run later.
    always_ff @(posedge clk) begin
        if ((state == RUN) && request && finished) begin
            done <= {part_done, 1'b1};
            fail <= {part_fail, |engine_fail};
        end
    end

    // The checks start at the first reset. A simulation may begin from any
    // register state, and the top's reset passes its synchroniser some
    // cycles after the clock starts.
    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_on <= 1'b1;
        end
    end

    // Checks
    run_held:    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) bist_run |-> bist_hold);
    active_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) bist_active |-> bist_hold);
    run_active:  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) bist_run |-> bist_active);

    // Page receiver waits until the request synchroniser has been sampled
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_delay <= 3'd0;
        end else begin
            ready_delay <= {ready_delay[1:0], 1'b1};
        end
    end

    assign ready_enable = ready_delay[2];

    // Engine clock gate
    // The engines stay clocked until they are back in idle, so a falling
    // bist_run is seen.
    assign engines_busy  = (|engine_sel) || (|engine_done);
    assign engine_enable = rst || bist_run || engines_busy;

    fogbank_clock_gate u_gate_engines (
        .clk     (clk),
        .en      (engine_enable),
        .test_en (scan_en),
        .gclk    (engine_clk)
    );

    // March engines
    fogbank_march #(
        .ADDR_BITS (6),
        .DATA_BITS (256)
    ) u_march_page0 (
        .clk       (engine_clk),
        .rst       (rst),
        .run       (bist_run),
        .done      (engine_done[0]),
        .fail      (engine_fail[0]),
        .ram_sel   (engine_sel[0]),
        .ram_ce    (page0_ce),
        .ram_we    (page0_we),
        .ram_addr  (page0_addr),
        .ram_wdata (page0_wdata),
        .ram_rdata (page0_rdata)
    );

    fogbank_march #(
        .ADDR_BITS (6),
        .DATA_BITS (256)
    ) u_march_page1 (
        .clk       (engine_clk),
        .rst       (rst),
        .run       (bist_run),
        .done      (engine_done[1]),
        .fail      (engine_fail[1]),
        .ram_sel   (engine_sel[1]),
        .ram_ce    (page1_ce),
        .ram_we    (page1_we),
        .ram_addr  (page1_addr),
        .ram_wdata (page1_wdata),
        .ram_rdata (page1_rdata)
    );

    fogbank_march #(
        .ADDR_BITS (8),
        .DATA_BITS (64)
    ) u_march_selection0 (
        .clk       (engine_clk),
        .rst       (rst),
        .run       (bist_run),
        .done      (engine_done[2]),
        .fail      (engine_fail[2]),
        .ram_sel   (engine_sel[2]),
        .ram_ce    (selection0_ce),
        .ram_we    (selection0_we),
        .ram_addr  (selection0_addr),
        .ram_wdata (selection0_wdata),
        .ram_rdata (selection0_rdata)
    );

    fogbank_march #(
        .ADDR_BITS (8),
        .DATA_BITS (64)
    ) u_march_selection1 (
        .clk       (engine_clk),
        .rst       (rst),
        .run       (bist_run),
        .done      (engine_done[3]),
        .fail      (engine_fail[3]),
        .ram_sel   (engine_sel[3]),
        .ram_ce    (selection1_ce),
        .ram_we    (selection1_we),
        .ram_addr  (selection1_addr),
        .ram_wdata (selection1_wdata),
        .ram_rdata (selection1_rdata)
    );

endmodule

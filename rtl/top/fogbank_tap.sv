// ============================================================================
// fogbank_tap.sv
// IEEE 1149.1 test access port
// ============================================================================

module fogbank_tap #(
    parameter logic [10:0] MANUFACTURER = 11'h000
) (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,

    // MBIST
    output logic        mbist_request,
    input  logic        all_done,
    input  logic [4:0]  done,
    input  logic [4:0]  fail,

    // Status
    input  logic [15:0] discards
);

    localparam logic [3:0]  IDCODE     = 4'b0001;
    localparam logic [3:0]  MBIST_CTRL = 4'b1000;
    localparam logic [3:0]  MBIST_STAT = 4'b1001;
    localparam logic [3:0]  DISCARDS   = 4'b1010;

    localparam logic [3:0]  VERSION    = 4'h1;
    localparam logic [15:0] PART       = 16'hFB0D;
    localparam logic [31:0] ID_VALUE   = {VERSION, PART, MANUFACTURER, 1'b1};

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR_SCAN,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR_SCAN,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } state_t;

    state_t      state;
    state_t      next_state;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;

    logic        all_done_sync;
    logic        all_done_seen;
    logic [1:0]  trst_settle;
    logic        request_seen;
    logic [4:0]  done_status;
    logic [4:0]  fail_status;

    // Controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction shift
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IDCODE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Instruction and MBIST request update on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction   <= IDCODE;
            mbist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction   <= IDCODE;
            mbist_request <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
            mbist_request <= dr_shift[0];
        end
    end

    // MBIST status
    fogbank_sync2 #(
        .WIDTH (1)
    ) u_sync_all_done (
        .clk (tck),
        .d   (all_done),
        .q   (all_done_sync)
    );

    // Done and fail are stable while all_done is high, so they are taken
    // on its synchronised rising edge, also after the request has dropped.
    // A new request clears them first. TRST marks all_done as seen until the
    // synchroniser has flushed, three edges after its release, so that an
    // all_done from a run that ended before or during TRST is not taken.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            trst_settle   <= 2'd0;
            all_done_seen <= 1'b1;
            request_seen  <= 1'b0;
            done_status   <= 5'd0;
            fail_status   <= 5'd0;
        end else begin
            if (trst_settle != 2'd3) begin
                trst_settle <= trst_settle + 2'd1;
            end
            all_done_seen <= all_done_sync || (trst_settle != 2'd3);
            request_seen  <= mbist_request;
            if (mbist_request && !request_seen) begin
                done_status <= 5'd0;
                fail_status <= 5'd0;
            end else if (all_done_sync && !all_done_seen) begin
                done_status <= done;
                fail_status <= fail;
            end
        end
    end

    // Data registers
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:     dr_shift <= ID_VALUE;
                MBIST_CTRL: dr_shift <= {31'd0, mbist_request};
                MBIST_STAT: dr_shift <= {22'd0, fail_status, done_status};
                DISCARDS:   dr_shift <= {16'd0, discards};
                default:    dr_shift <= 32'd0;  // BYPASS (1111) and unused codes
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:     dr_shift        <= {tdi, dr_shift[31:1]};
                MBIST_STAT: dr_shift[9:0]   <= {tdi, dr_shift[9:1]};
                DISCARDS:   dr_shift[15:0]  <= {tdi, dr_shift[15:1]};
                default:    dr_shift[0]     <= tdi;
            endcase
        end
    end

    // Test data out on the falling edge. tdo is 0 outside a shift, as the
    // interface states, which the netlist's TAP simulation found held at the
    // last shifted bit.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo    <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo    <= (state == SHIFT_IR) ? ir_shift[0] :
                      (state == SHIFT_DR) ? dr_shift[0] : 1'b0;
            tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

endmodule

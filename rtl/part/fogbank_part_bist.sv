// ============================================================================
// fogbank_part_bist.sv
// Partition memory BIST for banks and run buffer
// ============================================================================

module fogbank_part_bist (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Control
    input  logic        bist_run,
    output logic        bist_done,
    output logic        bist_fail,

    // Encoded-block bank 0
    output logic        bank0_sel,
    output logic        bank0_ce,
    output logic        bank0_we,
    output logic [7:0]  bank0_addr,
    output logic [63:0] bank0_wdata,
    input  logic [63:0] bank0_rdata,

    // Encoded-block bank 1
    output logic        bank1_sel,
    output logic        bank1_ce,
    output logic        bank1_we,
    output logic [7:0]  bank1_addr,
    output logic [63:0] bank1_wdata,
    input  logic [63:0] bank1_rdata,

    // Run-descriptor buffer
    output logic        run_buffer_sel,
    output logic        run_buffer_ce,
    output logic        run_buffer_we,
    output logic [6:0]  run_buffer_addr,
    output logic [63:0] run_buffer_wdata,
    input  logic [63:0] run_buffer_rdata
);

    logic       run;
    logic       engine_clk;
    logic       engine_enable;
    logic [2:0] engine_done;
    logic [2:0] engine_fail;
    logic       engines_busy;

    // Port registers
    always_ff @(posedge clk) begin
        if (rst) begin
            run       <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            run       <= bist_run;
            bist_done <= &engine_done;
            bist_fail <= |engine_fail;
        end
    end

    // Engine clock gate
    // The engines stay clocked until they are back in idle, so a falling
    // run is seen and the engines drop their memory selects.
    assign engines_busy  = bank0_sel | bank1_sel | run_buffer_sel | (|engine_done);
    assign engine_enable = rst | run | engines_busy;

    fogbank_clock_gate u_gate_engines (
        .clk     (clk),
        .en      (engine_enable),
        .test_en (scan_en),
        .gclk    (engine_clk)
    );

    // March engines
    fogbank_march #(
        .ADDR_BITS (8),
        .DATA_BITS (64)
    ) u_march_bank0 (
        .clk       (engine_clk),
        .rst       (rst),
        .run       (run),
        .done      (engine_done[0]),
        .fail      (engine_fail[0]),
        .ram_sel   (bank0_sel),
        .ram_ce    (bank0_ce),
        .ram_we    (bank0_we),
        .ram_addr  (bank0_addr),
        .ram_wdata (bank0_wdata),
        .ram_rdata (bank0_rdata)
    );

    fogbank_march #(
        .ADDR_BITS (8),
        .DATA_BITS (64)
    ) u_march_bank1 (
        .clk       (engine_clk),
        .rst       (rst),
        .run       (run),
        .done      (engine_done[1]),
        .fail      (engine_fail[1]),
        .ram_sel   (bank1_sel),
        .ram_ce    (bank1_ce),
        .ram_we    (bank1_we),
        .ram_addr  (bank1_addr),
        .ram_wdata (bank1_wdata),
        .ram_rdata (bank1_rdata)
    );

    fogbank_march #(
        .ADDR_BITS (7),
        .DATA_BITS (64)
    ) u_march_run_buffer (
        .clk       (engine_clk),
        .rst       (rst),
        .run       (run),
        .done      (engine_done[2]),
        .fail      (engine_fail[2]),
        .ram_sel   (run_buffer_sel),
        .ram_ce    (run_buffer_ce),
        .ram_we    (run_buffer_we),
        .ram_addr  (run_buffer_addr),
        .ram_wdata (run_buffer_wdata),
        .ram_rdata (run_buffer_rdata)
    );

endmodule

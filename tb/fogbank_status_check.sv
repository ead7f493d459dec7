// ============================================================================
// fogbank_status_check.sv
// MBIST status stability at the TAP's capture
// ============================================================================

`timescale 1ns / 1ps

// The TAP takes done and fail two tck edges after its synchroniser has taken
// all_done, straight from the clk flops. They must hold from the rise of
// all_done until a clk period past that load edge, or the ten bits can load
// from different runs or from a core reset's clear. A zero-delay simulation
// loads them all at one instant, so this check watches the inputs instead.
// It reaches inside the top, so it is bound in by its own simulation and
// stays out of the sign-off bench.
module fogbank_status_check (
    input logic       clk,
    input logic       tck,
    input logic       all_done,
    input logic [4:0] done,
    input logic [4:0] fail
);

  localparam int LOAD_EDGE = 3;

  bit         watching = 1'b0;
  logic [9:0] held;
  int         changes = 0;

  always @(negedge clk) begin
    if (watching && {fail, done} !== held) begin
      changes = changes + 1;
      $error("MBIST status at the TAP changed from %03h to %03h before its capture was safe",
             held, {fail, done});
      held = {fail, done};
    end
  end

  initial begin : window
    forever begin
      @(posedge all_done);
      @(negedge clk);
      held = {fail, done};
      watching = 1'b1;
      repeat (LOAD_EDGE) @(posedge tck);
      repeat (2) @(posedge clk);
      watching = 1'b0;
    end
  end

  final begin
    $display("status check: %0d changes inside the capture window", changes);
  end

endmodule

bind fogbank_top fogbank_status_check u_status_check (
  .clk      (clk),
  .tck      (tck),
  .all_done (u_tap.all_done),
  .done     (u_tap.done),
  .fail     (u_tap.fail)
);

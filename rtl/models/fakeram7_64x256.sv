// ============================================================================
// fakeram7_64x256.sv
// Behavioural model of the fakeram7_64x256 macro
// ============================================================================

// Read data is undefined after a cycle without a read, a write cycle
// included. The model drives all ones then, so that a design which uses such
// data is seen to fail. A stuck-at cell from fogbank_fault_pkg overrides one
// stored bit on read.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];
  logic [255:0] stored;

  always_comb begin
    stored = memory[addr_in];
    if (fogbank_fault_pkg::enable
        && fogbank_fault_pkg::macro_kind == fogbank_fault_pkg::KIND_64X256
        && fogbank_fault_pkg::address == 32'(addr_in)) begin
      stored[fogbank_fault_pkg::bit_index] = fogbank_fault_pkg::stuck_value;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= stored;
    end else begin
      rd_out <= '1;
    end
  end

endmodule

// ============================================================================
// fogbank_pkg.sv
// Design-wide sizing constants
// ============================================================================

package fogbank_pkg;

  // lanes per partition, set from the first synthesis
  localparam int LANES = 10;

endpackage

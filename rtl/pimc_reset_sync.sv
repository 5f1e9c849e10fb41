// ============================================================================
// pimc_reset_sync.sv    Reset synchronizer for the internal reset
// ============================================================================

module pimc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stage;

  // Assertion and release both synchronized
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  assign rst = ~stage[1];

endmodule

// Reset synchronizer, bypassed in test mode
module rde_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Both flops sample the pin without an asynchronous clear, so assertion and
  // release both reach the synchronous-reset registers as timed paths.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule

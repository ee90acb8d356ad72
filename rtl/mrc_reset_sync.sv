// Synchronizer of the asynchronous core reset.
module mrc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta;
  logic sync;

  // Both edges of rst_n take two clk edges, because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  assign reset = ~sync;

endmodule

// Reset synchronizer: asserted asynchronously, released after two edges of clk
module rxfec_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic synced_reset_n
);

  logic released;

  rxfec_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Scan drives the reset from the pin directly
  assign synced_reset_n = test_mode ? test_reset_n : released;

endmodule

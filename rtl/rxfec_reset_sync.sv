// Reset synchronizer: released after two edges of clk, asserted at once or,
// with ENTRY_EDGES set, at that edge of clk after reset_n falls
module rxfec_reset_sync #(
  parameter int ENTRY_EDGES = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic synced_reset_n
);

  logic entry_reset_n;
  logic released;

  if (ENTRY_EDGES == 0) begin : g_at_once
    assign entry_reset_n = reset_n;
  end else begin : g_delayed
    logic                   idle;
    logic [ENTRY_EDGES-1:0] entry;

    // The chain fills with ones while reset_n is low and is cleared at once when
    // it rises, so the release still reaches the synchronizer below directly.
    // Its first stage resolves the assertion. In test mode the chain is left
    // free for the scan, and reset_n goes straight through.
    assign idle = reset_n && !test_mode;

    always_ff @(posedge clk or posedge idle) begin
      if (idle) begin
        entry <= '0;
      end else begin
        entry <= ENTRY_EDGES'({entry, 1'b1});
      end
    end

    assign entry_reset_n = test_mode ? reset_n : !entry[ENTRY_EDGES-1];
  end

  rxfec_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync (
    .clk      (clk),
    .rst_n    (entry_reset_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Scan drives the reset from the pin directly
  assign synced_reset_n = test_mode ? test_reset_n : released;

endmodule

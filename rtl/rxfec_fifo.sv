// Line input FIFO from clk_rx to clk_core (first version: no word is passed)
module rxfec_fifo (
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_reset_n,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         signal_lost
);

  assign word_valid = 1'b0;
  assign word_data = '0;
  assign signal_lost = 1'b1;

endmodule

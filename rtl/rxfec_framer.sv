// Frame search, lock and descrambler (first version: never locks)
module rxfec_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         signal_lost,
  output logic         locked,
  output logic         stream_valid,
  output logic [127:0] stream_data,
  output logic [9:0]   stream_word,
  output logic         stream_frame_a
);

  assign locked = 1'b0;
  assign stream_valid = 1'b0;
  assign stream_data = '0;
  assign stream_word = '0;
  assign stream_frame_a = 1'b0;

endmodule

// Gearbox and row syndromes of the incoming block (first version: no block is started)
module rxfec_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stream_valid,
  input  logic [127:0] stream_data,
  input  logic [9:0]   stream_word,
  input  logic         stream_frame_a,
  input  logic         locked,
  input  logic         signal_lost,
  input  logic         window_enable,
  output logic         block_start,
  output logic         block_abort,
  output logic         row_update_valid,
  input  logic         row_update_ready,
  output logic [8:0]   row_update_index,
  output logic [30:0]  row_update_value,
  output logic         word_event,
  output logic         tile_valid,
  output logic         tile_check,
  output logic [10:0]  tile_index,
  output logic [9:0]   tile_address,
  output logic         tile_half,
  output logic         tile_protect,
  output logic [127:0] tile_data,
  output logic         overhead_valid,
  output logic [2:0]   overhead_index,
  output logic [127:0] overhead_data
);

  assign block_start = 1'b0;
  assign block_abort = 1'b0;
  assign row_update_valid = 1'b0;
  assign row_update_index = '0;
  assign row_update_value = '0;
  assign word_event = 1'b0;
  assign tile_valid = 1'b0;
  assign tile_check = 1'b0;
  assign tile_index = '0;
  assign tile_address = '0;
  assign tile_half = 1'b0;
  assign tile_protect = 1'b0;
  assign tile_data = '0;
  assign overhead_valid = 1'b0;
  assign overhead_index = '0;
  assign overhead_data = '0;

endmodule

// Read-out of the in/out bank and the corrected frame stream (first version: idle)
module rxfec_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         block_start,
  input  logic         block_abort,
  input  logic         word_event,
  input  logic         tile_valid,
  input  logic         tile_check,
  input  logic [10:0]  tile_index,
  input  logic [9:0]   tile_address,
  input  logic         tile_half,
  input  logic         tile_protect,
  input  logic [127:0] tile_data,
  input  logic         overhead_valid,
  input  logic [2:0]   overhead_index,
  input  logic [127:0] overhead_data,
  input  logic         period_start,
  input  logic         flush,
  input  logic         readout_enable,
  input  logic [3:0]   readout_status,
  output logic [3:0]   inout_enable,
  output logic [3:0]   inout_write,
  output logic [39:0]  inout_address,
  output logic [255:0] inout_write_data,
  output logic [255:0] inout_write_mask,
  input  logic [255:0] inout_read_data,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_frame_start,
  output logic [3:0]   out_status,
  output logic         block_event,
  output logic         uncorrectable_event
);

  assign inout_enable = '0;
  assign inout_write = '0;
  assign inout_address = '0;
  assign inout_write_data = '0;
  assign inout_write_mask = '0;
  assign out_data = '0;
  assign out_valid = 1'b0;
  assign out_frame_start = 1'b0;
  assign out_status = '0;
  assign block_event = 1'b0;
  assign uncorrectable_event = 1'b0;

endmodule

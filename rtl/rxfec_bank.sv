// One data bank: four macros, each taking the channel of the bank's current role
//
// Each macro has its own enable and address, so the four macros of a bank can
// serve four different accesses in one cycle. A write on the newest or older
// channel is the second half of a read-modify-write: it writes the inverse of
// the word that the same macro read two cycles earlier, under the flip mask.
// The write-back channels carry that mask as 16 flip bits and a one-hot tile
// row per macro, and the bank spreads it over the macro word.
module rxfec_bank
  import rxfec_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   role,
  input  logic [3:0]   inout_enable,
  input  logic [3:0]   inout_write,
  input  logic [39:0]  inout_address,
  input  logic [255:0] inout_write_data,
  input  logic [255:0] inout_write_mask,
  input  logic [3:0]   newest_enable,
  input  logic [3:0]   newest_write,
  input  logic [39:0]  newest_address,
  input  logic [3:0][15:0] newest_write_bits,
  input  logic [3:0][3:0]  newest_write_row,
  input  logic [3:0]   older_enable,
  input  logic [3:0]   older_write,
  input  logic [39:0]  older_address,
  input  logic [3:0][15:0] older_write_bits,
  input  logic [3:0][3:0]  older_write_row,
  output logic [255:0] read_data
);

  logic         inout_role;
  logic         newest_role;
  logic         older_role;
  logic [3:0]   macro_enable;
  logic [3:0]   macro_write;
  logic [39:0]  macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_write_mask;
  logic [3:0][15:0] flip_bits;
  logic [3:0][3:0]  flip_row;

  // Role select
  assign inout_role = role == ROLE_INOUT;
  assign newest_role = role == ROLE_NEWEST;
  assign older_role = role == ROLE_OLDER;

  assign macro_enable = ({4{inout_role}} & inout_enable) | ({4{newest_role}} & newest_enable) | ({4{older_role}} & older_enable);
  assign macro_write = ({4{inout_role}} & inout_write) | ({4{newest_role}} & newest_write) | ({4{older_role}} & older_write);
  assign macro_address = ({40{inout_role}} & inout_address) | ({40{newest_role}} & newest_address) | ({40{older_role}} & older_address);

  // Flip mask of the write-back roles, zero in the in/out role
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign flip_bits[lane] = newest_role ? newest_write_bits[lane] : older_write_bits[lane];
    assign flip_row[lane] = ({4{newest_role}} & newest_write_row[lane]) | ({4{older_role}} & older_write_row[lane]);

    for (genvar row = 0; row < 4; row++) begin : g_row
      assign macro_write_mask[64 * lane + 16 * row +: 16] = ({16{inout_role}} & inout_write_mask[64 * lane + 16 * row +: 16])
                                                          | ({16{flip_row[lane][row]}} & flip_bits[lane]);
    end
  end

  assign macro_write_data = inout_role ? inout_write_data : ~read_data;

  rxfec_sram_1024x64 u_sram0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (macro_enable[0]),
    .write       (macro_write[0]),
    .address     (macro_address[9:0]),
    .write_data  (macro_write_data[63:0]),
    .write_mask  (macro_write_mask[63:0]),
    .read_data   (read_data[63:0])
  );

  rxfec_sram_1024x64 u_sram1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (macro_enable[1]),
    .write       (macro_write[1]),
    .address     (macro_address[19:10]),
    .write_data  (macro_write_data[127:64]),
    .write_mask  (macro_write_mask[127:64]),
    .read_data   (read_data[127:64])
  );

  rxfec_sram_1024x64 u_sram2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (macro_enable[2]),
    .write       (macro_write[2]),
    .address     (macro_address[29:20]),
    .write_data  (macro_write_data[191:128]),
    .write_mask  (macro_write_mask[191:128]),
    .read_data   (read_data[191:128])
  );

  rxfec_sram_1024x64 u_sram3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (macro_enable[3]),
    .write       (macro_write[3]),
    .address     (macro_address[39:30]),
    .write_data  (macro_write_data[255:192]),
    .write_mask  (macro_write_mask[255:192]),
    .read_data   (read_data[255:192])
  );

endmodule

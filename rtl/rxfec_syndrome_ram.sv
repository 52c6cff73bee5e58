// One syndrome set: the 512x32 macro, its ports chosen by the set's role and the
// update unit, and the count of its words with a nonzero syndrome
module rxfec_syndrome_ram
  import rxfec_window_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [1:0]        role,
  input  logic              zero_all,
  input  logic              zero_enable,
  input  logic [8:0]        zero_address,
  input  logic [1:0]        set_a_enable,
  input  logic [1:0]        set_a_write,
  input  logic [1:0][8:0]   set_a_address,
  input  logic [1:0][31:0]  set_a_write_data,
  input  logic [1:0]        set_b_enable,
  input  logic [1:0]        set_b_write,
  input  logic [1:0][8:0]   set_b_address,
  input  logic [1:0][31:0]  set_b_write_data,
  input  logic              build_a_enable,
  input  logic [8:0]        build_a_address,
  input  logic              build_b_enable,
  input  logic [8:0]        build_b_address,
  input  logic [31:0]       build_b_write_data,
  input  logic [1:0][2:0]   set_count_delta,
  input  logic [2:0]        build_count_delta,
  output logic [31:0]       a_read_data,
  output logic [31:0]       b_read_data,
  output logic [9:0]        nonzero_count
);

  logic        a_enable;
  logic        a_write;
  logic [8:0]  a_address;
  logic [31:0] a_write_data;
  logic        b_enable;
  logic        b_write;
  logic [8:0]  b_address;
  logic [31:0] b_write_data;
  logic        zeroing;

  assign zeroing = zero_enable && (zero_all || role == ROLE_CLEAR);

  // Port A: update reads, or issue reads and steals. The update unit reaches the
  // in set only while the first pass waits for the last row updates, so the two
  // never meet. Address and data only matter while the port is enabled, and
  // only the retire stage writes on port A.
  logic decoding;

  assign decoding = !zero_all && (role == ROLE_OUT || role == ROLE_IN);

  assign a_enable = (!zero_all && build_a_enable) || (decoding && set_a_enable[role[0]]);
  assign a_write = !build_a_enable && decoding && set_a_write[role[0]];
  assign a_address = build_a_enable ? build_a_address : set_a_address[role[0]];
  assign a_write_data = set_a_write_data[role[0]];

  // Port B: zeroing, update writes, or retire reads and writes
  logic b_build;

  assign b_build = !zero_all && build_b_enable;
  assign b_enable = zeroing || b_build || (decoding && set_b_enable[role[0]]);
  assign b_write = zeroing || b_build || (decoding && set_b_write[role[0]]);
  assign b_address = zeroing ? zero_address : (b_build ? build_b_address : set_b_address[role[0]]);
  assign b_write_data = zeroing ? 32'd0 : (b_build ? build_b_write_data : set_b_write_data[role[0]]);

  rxfec_sram_512x32 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .a_enable     (a_enable),
    .a_write      (a_write),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_read_data  (a_read_data),
    .b_enable     (b_enable),
    .b_write      (b_write),
    .b_address    (b_address),
    .b_write_data (b_write_data),
    .b_read_data  (b_read_data)
  );

  // Nonzero count, held at zero while the set is cleared
  logic [2:0] set_delta;
  logic [2:0] build_delta;
  logic [3:0] delta;
  logic       count_clock;

  assign set_delta = decoding ? set_count_delta[role[0]] : 3'd0;
  assign build_delta = build_b_enable ? build_count_delta : 3'd0;
  assign delta = {set_delta[2], set_delta} + {build_delta[2], build_delta};

  // The gate is also open in reset, so that the count takes its reset value
  // in a simulation that starts with the reset already low.
  rxfec_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || delta != '0 || ((zero_all || role == ROLE_CLEAR) && nonzero_count != '0)),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      nonzero_count <= '0;
    end else if (zero_all || role == ROLE_CLEAR) begin
      nonzero_count <= '0;
    end else begin
      nonzero_count <= nonzero_count + {{6{delta[3]}}, delta};
    end
  end

endmodule

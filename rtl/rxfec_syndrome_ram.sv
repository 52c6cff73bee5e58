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
  // never meet.
  always_comb begin
    a_enable = 1'b0;
    a_write = 1'b0;
    a_address = '0;
    a_write_data = '0;
    if (!zero_all && build_a_enable) begin
      a_enable = 1'b1;
      a_address = build_a_address;
    end else if (!zero_all && (role == ROLE_OUT || role == ROLE_IN)) begin
      a_enable = set_a_enable[role[0]];
      a_write = set_a_write[role[0]];
      a_address = set_a_address[role[0]];
      a_write_data = set_a_write_data[role[0]];
    end
  end

  // Port B: zeroing, update writes, or retire reads and writes
  always_comb begin
    b_enable = 1'b0;
    b_write = 1'b0;
    b_address = '0;
    b_write_data = '0;
    if (zeroing) begin
      b_enable = 1'b1;
      b_write = 1'b1;
      b_address = zero_address;
    end else if (!zero_all && build_b_enable) begin
      b_enable = 1'b1;
      b_write = 1'b1;
      b_address = build_b_address;
      b_write_data = build_b_write_data;
    end else if (!zero_all && (role == ROLE_OUT || role == ROLE_IN)) begin
      b_enable = set_b_enable[role[0]];
      b_write = set_b_write[role[0]];
      b_address = set_b_address[role[0]];
      b_write_data = set_b_write_data[role[0]];
    end
  end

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

  assign set_delta = (role == ROLE_OUT || role == ROLE_IN) ? set_count_delta[role[0]] : 3'd0;
  assign build_delta = build_b_enable ? build_count_delta : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonzero_count <= '0;
    end else if (zero_all || role == ROLE_CLEAR) begin
      nonzero_count <= '0;
    end else begin
      nonzero_count <= nonzero_count + {{7{set_delta[2]}}, set_delta} + {{7{build_delta[2]}}, build_delta};
    end
  end

endmodule

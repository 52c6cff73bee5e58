// One syndrome set: the 512x32 macro, its ports chosen by the set's role, and
// the count of its words with a nonzero syndrome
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
  input  logic [2:0][2:0]   count_delta,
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

  // Port A: issue reads and steals, or build reads
  always_comb begin
    a_enable = 1'b0;
    a_write = 1'b0;
    a_address = '0;
    a_write_data = '0;
    if (!zero_all) begin
      case (role)
        ROLE_OUT,
        ROLE_IN: begin
          a_enable = set_a_enable[role[0]];
          a_write = set_a_write[role[0]];
          a_address = set_a_address[role[0]];
          a_write_data = set_a_write_data[role[0]];
        end
        ROLE_BUILD: begin
          a_enable = build_a_enable;
          a_address = build_a_address;
        end
        default: begin
        end
      endcase
    end
  end

  // Port B: retire reads and writes, build writes, zeroing
  always_comb begin
    b_enable = 1'b0;
    b_write = 1'b0;
    b_address = '0;
    b_write_data = '0;
    if (zeroing) begin
      b_enable = 1'b1;
      b_write = 1'b1;
      b_address = zero_address;
    end else if (!zero_all) begin
      case (role)
        ROLE_OUT,
        ROLE_IN: begin
          b_enable = set_b_enable[role[0]];
          b_write = set_b_write[role[0]];
          b_address = set_b_address[role[0]];
          b_write_data = set_b_write_data[role[0]];
        end
        ROLE_BUILD: begin
          b_enable = build_b_enable;
          b_write = build_b_enable;
          b_address = build_b_address;
          b_write_data = build_b_write_data;
        end
        default: begin
        end
      endcase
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
  logic [2:0] delta;

  assign delta = (role == ROLE_CLEAR) ? 3'd0 : count_delta[role];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonzero_count <= '0;
    end else if (zero_all || role == ROLE_CLEAR) begin
      nonzero_count <= '0;
    end else begin
      nonzero_count <= nonzero_count + {{7{delta[2]}}, delta};
    end
  end

endmodule

// Two-port 512x32 syndrome macro with a capture register on each read port
module rxfec_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_enable && !a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_enable && !b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read in the last cycle
  logic a_read_last;
  logic b_read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_last <= 1'b0;
      b_read_last <= 1'b0;
    end else begin
      a_read_last <= a_enable && !a_write;
      b_read_last <= b_enable && !b_write;
    end
  end

  // Capture registers, clocked only after a read so that DOUT drives them directly
  logic a_capture_clk;
  logic b_capture_clk;

  rxfec_clock_gate u_a_capture_gate (
    .clk         (clk),
    .enable      (a_read_last),
    .test_enable (test_enable),
    .gated_clk   (a_capture_clk)
  );

  rxfec_clock_gate u_b_capture_gate (
    .clk         (clk),
    .enable      (b_read_last),
    .test_enable (test_enable),
    .gated_clk   (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_read_data <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_read_data <= b_dout;
  end

endmodule

// Testbench model of the 512x32 two-port macro. A read that meets a write to the
// same word in the same cycle returns garbage, and two writes to one word in one
// cycle are an error, so that the design cannot lean on either.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  int          errors;
  int          collisions;

  initial begin
    errors = 0;
    collisions = 0;
    for (int word = 0; word < 512; word++) begin
      memory[word] = $urandom();
    end
  end

  always @(posedge A_CLK) begin
    logic a_write;
    logic b_write;
    logic a_read;
    logic b_read;
    a_write = A_MEN && A_WEN;
    b_write = B_MEN && B_WEN;
    a_read = A_MEN && A_REN && !A_WEN;
    b_read = B_MEN && B_REN && !B_WEN;
    if (A_DLY !== 1'b1 || B_DLY !== 1'b1 || A_BIST_EN !== 1'b0 || B_BIST_EN !== 1'b0) begin
      errors++;
    end
    if (a_write && b_write && A_ADDR == B_ADDR) begin
      $display("%t %m: both ports write word %0d", $time, A_ADDR);
      errors++;
    end
    if (a_read) begin
      A_DOUT <= (b_write && B_ADDR == A_ADDR) ? $urandom() : memory[A_ADDR];
      collisions += int'(b_write && B_ADDR == A_ADDR);
    end
    if (b_read) begin
      B_DOUT <= (a_write && A_ADDR == B_ADDR) ? $urandom() : memory[B_ADDR];
      collisions += int'(a_write && A_ADDR == B_ADDR);
    end
    if (a_write) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    if (b_write) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    end
  end

endmodule

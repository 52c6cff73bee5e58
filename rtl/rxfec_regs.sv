// AXI4-Lite register file (first version: accepts nothing)
module rxfec_regs (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        clk_axi,
  input  logic        axi_reset_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,
  input  logic        locked,
  input  logic        signal_lost,
  input  logic        window_full,
  input  logic        zeroing,
  input  logic [2:0]  corrected_count,
  input  logic [2:0]  decided_count,
  input  logic [1:0]  dropped_count,
  input  logic        iterations_valid,
  input  logic [3:0]  iterations_last,
  input  logic        block_event,
  input  logic        uncorrectable_event,
  output logic        decode_enable
);

  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = 1'b0;
  assign axi_bresp = '0;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;
  assign irq = 1'b0;
  assign decode_enable = 1'b1;

endmodule

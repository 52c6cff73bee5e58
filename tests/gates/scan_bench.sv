// Scan shift through every chain of the stitched rxfec netlist
`timescale 1ns/1ps

module scan_bench;

  localparam real ShiftPeriod = 40.0;
  localparam int Chains = 16;
  localparam int PatternBits = 40;

  logic clock = 1'b0;

  initial begin
    forever begin
      #(ShiftPeriod / 2.0);
      clock = !clock;
    end
  end

  // ports
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [127:0] out_data;
  wire out_valid;
  wire out_frame_start;
  wire [3:0] out_status;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;

  rxfec dut (
    .clk_rx(clock),
    .rst_rx_n(1'b1),
    .rx_data(128'd0),
    .rx_valid(1'b0),
    .clk_core(clock),
    .rst_core_n(1'b1),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_frame_start(out_frame_start),
    .out_status(out_status),
    .clk_axi(clock),
    .rst_axi_n(1'b1),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(8'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(8'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Walking one, then alternating bits
  function automatic logic pattern(input int bit_index);
    if (bit_index == 0) begin
      return 1'b1;
    end else if (bit_index < 8 || bit_index >= PatternBits) begin
      return 1'b0;
    end else begin
      return bit_index[0];
    end
  endfunction

  int expected_length [Chains];
  logic inverted [Chains];
  int measured_length [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  int longest = 0;
  int edges = 0;

  initial begin
    string table_path;
    int channel;
    int index;
    int length;
    int parity;
    int failures = 0;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "SCAN FAIL no chain table given (+chains=)");
    end
    channel = $fopen(table_path, "r");
    if (channel == 0) begin
      $fatal(1, "SCAN FAIL cannot open %s", table_path);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if ($fscanf(channel, "%d %d %d", index, length, parity) != 3 || index != chain) begin
        $fatal(1, "SCAN FAIL chain table %s unreadable at chain %0d", table_path, chain);
      end
      expected_length[chain] = length;
      inverted[chain] = parity[0];
      measured_length[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(channel);

    if ($test$plusargs("scan_enable_low")) begin
      scan_en = 1'b0;
      $display("scan_en held low");
    end

    // Bit b goes in before rising edge b + 1 and reaches scan_out[k] after
    // edge b + length. Every flip-flop starts unknown, so the first one seen
    // at scan_out[k] is the lead bit, and its edge count is the chain length.
    scan_in = {Chains{pattern(0)}};
    while (edges < longest + PatternBits + 4) begin
      @(posedge clock);
      edges++;
      #(ShiftPeriod / 4.0);
      scan_in = {Chains{pattern(edges)}};
      for (int chain = 0; chain < Chains; chain++) begin
        logic value;
        value = scan_out[chain] ^ inverted[chain];
        if (measured_length[chain] < 0) begin
          if (value === 1'b1) begin
            measured_length[chain] = edges;
          end
        end else if (edges - measured_length[chain] < PatternBits) begin
          if (value !== pattern(edges - measured_length[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edges - measured_length[chain];
            end
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      if (measured_length[chain] == expected_length[chain] && mismatches[chain] == 0) begin
        $display("SCAN PASS chain %0d: %0d flip-flops, %0d pattern bits through", chain,
                 measured_length[chain], PatternBits);
      end else begin
        failures++;
        if (measured_length[chain] < 0) begin
          $display("SCAN FAIL chain %0d: the lead bit never reached scan_out in %0d edges (traced %0d)",
                   chain, edges, expected_length[chain]);
        end else begin
          $display("SCAN FAIL chain %0d: lead bit after %0d edges (traced %0d), %0d of %0d bits wrong from bit %0d",
                   chain, measured_length[chain], expected_length[chain], mismatches[chain],
                   PatternBits, first_mismatch[chain]);
        end
      end
    end
    $display("%0d shift edges at %0.0f ns", edges, ShiftPeriod);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, Chains);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule

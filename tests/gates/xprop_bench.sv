// Four-state reset check of the rxfec netlist
`timescale 1ns/1ps

module xprop_bench;

  localparam real CorePeriod = 10.0;
  localparam real RxPeriod = 11.95;
  localparam int ResetCycles = 8;
  localparam int CoreResetCycles = 16;
  localparam int CoreEntryEdges = 11;
  localparam int AxiTimeout = 200;
  localparam int SettleCycles = 700;
  localparam int MinimumFrames = 4;

  // clocks, clk_axi divided from clk_core with aligned rising edges
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_rx = 1'b0;
  int core_edges = 0;

  initial begin
    forever begin
      #(CorePeriod / 2.0);
      clk_core = 1'b1;
      clk_axi = core_edges % 2 == 0;
      core_edges++;
      #(CorePeriod / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever begin
      #(RxPeriod / 2.0);
      clk_rx = !clk_rx;
    end
  end

  // ports
  logic rst_rx_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic rx_valid = 1'b0;
  wire [127:0] out_data;
  wire out_valid;
  wire out_frame_start;
  wire [3:0] out_status;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [7:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  rxfec dut (
    .clk_rx(clk_rx),
    .rst_rx_n(rst_rx_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_frame_start(out_frame_start),
    .out_status(out_status),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  // scan_out is left out: it is not defined in functional mode, and each
  // chain ends on a data flip-flop that has no reset.
  localparam int Outputs = 11;
  string names [Outputs] = '{"out_valid", "out_frame_start", "out_status", "irq",
                             "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
                             "axi_rvalid", "axi_bresp", "axi_rresp"};
  logic [Outputs-1:0] unknown;
  int unknown_samples [Outputs];
  realtime first_unknown [Outputs];
  string first_phase [Outputs];
  bit checking = 1'b0;
  string phase = "power-on reset";
  int samples = 0;

  assign unknown = {$isunknown(axi_rresp), $isunknown(axi_bresp),
                    $isunknown(axi_rvalid), $isunknown(axi_arready), $isunknown(axi_bvalid),
                    $isunknown(axi_wready), $isunknown(axi_awready), $isunknown(irq),
                    $isunknown(out_status), $isunknown(out_frame_start), $isunknown(out_valid)};

  initial begin
    foreach (unknown_samples[index]) begin
      unknown_samples[index] = 0;
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < Outputs; index++) begin
        if (unknown[index]) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
            first_phase[index] = phase;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // Line words from the model's stream, then from a 31-bit LFSR
  localparam int MaxLineWords = 65536;
  logic [127:0] line [MaxLineWords];
  int line_words = 0;
  int line_index = 0;
  logic [30:0] lfsr = 31'h1234567;

  always @(negedge clk_rx) begin
    if (rx_valid && line_index < line_words) begin
      rx_data = line[line_index];
      line_index++;
    end else begin
      for (int part = 0; part < 4; part++) begin
        for (int step = 0; step < 32; step++) begin
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
        rx_data[32*part +: 32] = {1'b0, lfsr};
      end
    end
  end

  // Status of every frame that reaches the output
  int frames = 0;
  int frames_unknown = 0;

  always @(negedge clk_core) begin
    if (checking && out_frame_start === 1'b1) begin
      frames++;
      if ($isunknown(out_status)) begin
        if (frames_unknown == 0) begin
          $display("XPROP FAIL out_status %b at the frame start at %0.1f ns", out_status, $realtime);
        end
        frames_unknown++;
      end
    end
  end

  // Progress, every 10 us of simulated time
  initial begin
    forever begin
      #10000.0;
      $display("[%0.0f ns] %s, %0d line words, %0d frames out", $realtime, phase, line_index, frames);
      $fflush();
    end
  end

  // Register port, driven and sampled at falling edges of clk_axi
  int read_failures = 0;
  int reads = 0;
  int timeouts = 0;

  // A valid seen with its ready at a falling edge is taken at the next rising edge
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_take;
    bit data_take;
    bit response_take = 1'b0;
    int cycle = 0;
    @(negedge clk_axi);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    while ((axi_awvalid || axi_wvalid) && cycle < AxiTimeout) begin
      address_take = axi_awvalid && axi_awready === 1'b1;
      data_take = axi_wvalid && axi_wready === 1'b1;
      @(negedge clk_axi);
      cycle++;
      if (address_take) begin
        axi_awvalid = 1'b0;
      end
      if (data_take) begin
        axi_wvalid = 1'b0;
      end
    end
    axi_bready = 1'b1;
    while (!response_take && cycle < AxiTimeout) begin
      response_take = axi_bvalid === 1'b1;
      @(negedge clk_axi);
      cycle++;
    end
    axi_bready = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!response_take) begin
      timeouts++;
      $display("XPROP FAIL write 0x%02h: no response within %0d cycles (%s)", address, AxiTimeout, phase);
    end
  endtask

  task automatic axi_read(input logic [7:0] address);
    bit address_take = 1'b0;
    bit data_take = 1'b0;
    logic [31:0] data = 'x;
    logic [1:0] response = 'x;
    int cycle = 0;
    @(negedge clk_axi);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!address_take && cycle < AxiTimeout) begin
      address_take = axi_arready === 1'b1;
      @(negedge clk_axi);
      cycle++;
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!data_take && cycle < AxiTimeout) begin
      data_take = axi_rvalid === 1'b1;
      data = axi_rdata;
      response = axi_rresp;
      @(negedge clk_axi);
      cycle++;
    end
    axi_rready = 1'b0;
    reads++;
    if (!data_take) begin
      timeouts++;
      $display("XPROP FAIL read 0x%02h: no data within %0d cycles (%s)", address, AxiTimeout, phase);
    end else if ($isunknown(data) || $isunknown(response)) begin
      read_failures++;
      $display("XPROP FAIL read 0x%02h: data %h response %b (%s)", address, data, response, phase);
    end
  endtask

  task automatic read_all();
    for (int address = 'h00; address <= 'h28; address += 4) begin
      axi_read(address[7:0]);
    end
  endtask

  // Resets are asserted at a falling edge of their own clock and held for
  // their minimum length in rising edges.
  task automatic pulse_reset(input int which);
    case (which)
      0: begin
        @(negedge clk_rx);
        rst_rx_n = 1'b0;
        repeat (ResetCycles) @(posedge clk_rx);
        @(negedge clk_rx);
        rst_rx_n = 1'b1;
      end
      1: begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (CoreResetCycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      default: begin
        @(negedge clk_axi);
        rst_axi_n = 1'b0;
        repeat (ResetCycles) @(posedge clk_axi);
        @(negedge clk_axi);
        rst_axi_n = 1'b1;
      end
    endcase
  endtask

  task automatic exercise(input string name);
    phase = name;
    repeat (8) @(posedge clk_axi);
    read_all();
    axi_write(8'h10, 32'h0000000F);
    repeat (SettleCycles) @(posedge clk_core);
    read_all();
  endtask

  string reset_names [3] = '{"rst_rx_n", "rst_core_n", "rst_axi_n"};

  initial begin
    int failures;
    string line_path;

    if ($value$plusargs("line=%s", line_path)) begin
      $readmemh(line_path, line);
      while (line_words < MaxLineWords && !$isunknown(line[line_words])) begin
        line_words++;
      end
      $display("%0d line words from %s", line_words, line_path);
    end

    // The resets are low from time zero. The core's takes hold at its 11th
    // edge, and checking starts at the falling edge after it.
    fork
      begin
        repeat (ResetCycles) @(posedge clk_rx);
        @(negedge clk_rx);
        rst_rx_n = 1'b1;
      end
      begin
        repeat (CoreResetCycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (ResetCycles) @(posedge clk_axi);
        @(negedge clk_axi);
        rst_axi_n = 1'b1;
      end
      begin
        repeat (CoreEntryEdges) @(posedge clk_core);
        checking = 1'b1;
      end
    join
    // The line stream locks in mid-stream, and its frames come out after the
    // decoding latency.
    @(negedge clk_rx);
    rx_valid = 1'b1;
    exercise("after power-on reset");
    phase = "line stream";
    while (line_index < line_words) begin
      @(posedge clk_core);
    end
    repeat (SettleCycles) @(posedge clk_core);
    read_all();

    for (int which = 0; which < 3; which++) begin
      phase = {reset_names[which], " alone"};
      pulse_reset(which);
      exercise({"after ", reset_names[which], " alone"});
    end
    checking = 1'b0;

    // Report
    failures = timeouts + read_failures;
    for (int index = 0; index < Outputs; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("XPROP PASS %s known in all %0d samples", names[index], samples);
      end else begin
        failures++;
        $display("XPROP FAIL %s unknown in %0d of %0d samples, first at %0.1f ns (%s)",
                 names[index], unknown_samples[index], samples, first_unknown[index], first_phase[index]);
      end
    end
    if (frames < MinimumFrames) begin
      failures++;
      $display("XPROP FAIL only %0d frames reached the output, %0d needed", frames, MinimumFrames);
    end else if (frames_unknown > 0) begin
      failures++;
      $display("XPROP FAIL out_status unknown at %0d of %0d frame starts", frames_unknown, frames);
    end else begin
      $display("XPROP PASS out_status known at all %0d frame starts", frames);
    end
    if (read_failures == 0 && timeouts == 0) begin
      $display("XPROP PASS %0d register reads known", reads);
    end
    $display("%0d core cycles simulated", core_edges);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d", failures);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule

// Register file bench: AXI4-Lite accesses, requests that meet, counters and resets
module regs_bench;

  timeunit 1ns;
  timeprecision 1ps;

  // the core's reset entry as the block builds it, and the minimum rst_core_n
  localparam int CoreEntryEdges = 11;
  localparam int CoreResetCycles = 16;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        core_reset_n;
  logic        axi_reset_n;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic        locked = 1'b0;
  logic        signal_lost = 1'b0;
  logic        window_full = 1'b0;
  logic        zeroing = 1'b0;
  logic [2:0]  corrected_count = '0;
  logic [2:0]  decided_count = '0;
  logic [1:0]  dropped_count = '0;
  logic        iterations_valid = 1'b0;
  logic [3:0]  iterations_last = '0;
  logic        block_event = 1'b0;
  logic        uncorrectable_event = 1'b0;
  logic        decode_enable;

  int passed = 0;
  int failed = 0;

  // clk_axi is divided from clk_core with rising edges aligned
  always #5 clk_core = !clk_core;
  always @(posedge clk_core) clk_axi <= !clk_axi;

  rxfec_reset_sync #(.ENTRY_EDGES(CoreEntryEdges)) u_core_reset (
    .clk (clk_core), .reset_n (rst_core_n), .test_mode (1'b0), .test_reset_n (rst_core_n),
    .synced_reset_n (core_reset_n)
  );

  rxfec_reset_sync u_axi_reset (
    .clk (clk_axi), .reset_n (rst_axi_n), .test_mode (1'b0), .test_reset_n (rst_axi_n),
    .synced_reset_n (axi_reset_n)
  );

  rxfec_regs u_regs (
    .clk_core (clk_core), .core_reset_n (core_reset_n), .clk_axi (clk_axi), .axi_reset_n (axi_reset_n),
    .rst_core_n (rst_core_n), .rst_axi_n (rst_axi_n), .test_mode (1'b0), .test_enable (1'b0),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .irq (irq), .locked (locked), .signal_lost (signal_lost), .window_full (window_full), .zeroing (zeroing),
    .corrected_count (corrected_count), .decided_count (decided_count), .dropped_count (dropped_count),
    .iterations_valid (iterations_valid), .iterations_last (iterations_last),
    .block_event (block_event), .uncorrectable_event (uncorrectable_event), .decode_enable (decode_enable)
  );

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // one request open at a time, and the edges of the last handshakes
  int   axi_edges = 0;
  int   overlaps = 0;
  int   read_accept_edge = 0;
  int   write_response_edge = 0;
  logic write_address_open = 1'b0;
  logic write_data_open = 1'b0;
  logic read_open = 1'b0;

  always @(posedge clk_axi) begin
    axi_edges++;
    if (!axi_reset_n) begin
      write_address_open = 1'b0;
      write_data_open = 1'b0;
      read_open = 1'b0;
    end else begin
      if (axi_awvalid && axi_awready && (write_address_open || read_open)) begin
        overlaps++;
      end
      if (axi_wvalid && axi_wready && (write_data_open || read_open)) begin
        overlaps++;
      end
      if (axi_arvalid && axi_arready && (read_open || write_address_open || write_data_open
                                         || axi_awvalid && axi_awready || axi_wvalid && axi_wready)) begin
        overlaps++;
      end
      write_address_open = write_address_open || (axi_awvalid && axi_awready);
      write_data_open = write_data_open || (axi_wvalid && axi_wready);
      read_open = read_open || (axi_arvalid && axi_arready);
      if (axi_arvalid && axi_arready) begin
        read_accept_edge = axi_edges;
      end
      if (axi_bvalid && axi_bready) begin
        write_address_open = 1'b0;
        write_data_open = 1'b0;
        write_response_edge = axi_edges;
      end
      if (axi_rvalid && axi_rready) begin
        read_open = 1'b0;
      end
    end
  end

  // AXI master, inputs change after the clk_axi edge
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(posedge clk_axi);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    fork
      begin
        do @(posedge clk_axi); while (!axi_awready);
        #1 axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!axi_wready);
        #1 axi_wvalid = 1'b0;
      end
    join
    while (!axi_bvalid) @(posedge clk_axi);
    response = axi_bresp;
    @(posedge clk_axi);
    #1 axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_axi);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do @(posedge clk_axi); while (!axi_arready);
    #1 axi_arvalid = 1'b0;
    while (!axi_rvalid) @(posedge clk_axi);
    data = axi_rdata;
    response = axi_rresp;
    @(posedge clk_axi);
    #1 axi_rready = 1'b0;
  endtask

  // read accepted 1 ns before rst_core_n falls, so it is served in the core reset
  task automatic read_into_core_reset(input logic [7:0] address, output logic [31:0] data,
                                      output logic [1:0] response);
    @(posedge clk_axi);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do @(posedge clk_axi); while (!axi_arready);
    #1 axi_arvalid = 1'b0;
    rst_core_n = 1'b0;
    while (!axi_rvalid) @(posedge clk_axi);
    data = axi_rdata;
    response = axi_rresp;
    @(posedge clk_axi);
    #1 axi_rready = 1'b0;
    repeat (CoreResetCycles) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_axi);
  endtask

  // rst_core_n falls 1 ns after a clk_axi edge (phase 0) or 11 ns after it
  // (phase 1), and is released after its minimum length
  task automatic fall_and_hold(input int phase);
    @(posedge clk_axi);
    #(1 + 10 * phase);
    rst_core_n = 1'b0;
    fork
      begin
        repeat (CoreResetCycles) @(posedge clk_core);
        #1 rst_core_n = 1'b1;
      end
    join_none
  endtask

  // With the port idle the readies are high up to the third clk_axi edge after
  // the fall and low from the fourth, and the core enters reset at its 11th edge.
  task automatic reset_edges(input int phase);
    logic readies_high = 1'b1;
    logic readies_low = 1'b1;
    logic running = 1'b1;
    fall_and_hold(phase);
    fork
      for (int edge_count = 1; edge_count <= 6; edge_count++) begin
        @(posedge clk_axi);
        if (edge_count <= 3) begin
          readies_high &= axi_awready && axi_wready;
        end else begin
          readies_low &= !axi_awready && !axi_wready && !axi_arready;
        end
      end
      for (int edge_count = 1; edge_count <= CoreEntryEdges; edge_count++) begin
        @(posedge clk_core);
        #1;
        if (edge_count < CoreEntryEdges) begin
          running &= core_reset_n;
        end else begin
          check($sformatf("core in reset after the 11th clk_core edge, phase %0d", phase), !core_reset_n);
        end
      end
    join
    check($sformatf("readies high up to the third clk_axi edge after the fall, phase %0d", phase),
          readies_high);
    check($sformatf("no ready from the fourth clk_axi edge after the fall, phase %0d", phase), readies_low);
    check($sformatf("core out of reset up to the 10th clk_core edge, phase %0d", phase), running);
    wait (rst_core_n);
    repeat (4) @(posedge clk_axi);
  endtask

  // A write or read taken at the third clk_axi edge after the fall is done by the
  // core before its reset and answered as usual. The write sets IRQ_ENABLE to 0xA,
  // and the read finds the 0x9 written before.
  task automatic last_transfer(input logic write, input int phase);
    logic        taken;
    logic [3:0]  enable_before_reset;
    logic        running;
    logic [31:0] data;
    logic [1:0]  answer;
    logic        answered;
    fall_and_hold(phase);
    fork
      begin
        @(posedge clk_axi);
        if (!write) begin
          #1;
          axi_arvalid = 1'b1;
          axi_araddr = 8'h10;
          axi_rready = 1'b1;
        end
        @(posedge clk_axi);
        if (write) begin
          #1;
          axi_awvalid = 1'b1;
          axi_awaddr = 8'h10;
          axi_wvalid = 1'b1;
          axi_wdata = 32'hA;
          axi_wstrb = 4'h1;
          axi_bready = 1'b1;
        end
        @(posedge clk_axi);
        taken = write ? axi_awready && axi_wready : axi_arready;
        #1;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        // an untaken request gets no response, so the wait is bounded
        for (int cycle = 0; cycle < 20 && !(write ? axi_bvalid : axi_rvalid); cycle++) begin
          @(posedge clk_axi);
        end
        data = axi_rdata;
        answer = write ? axi_bresp : axi_rresp;
        answered = write ? axi_bvalid : axi_rvalid;
        @(posedge clk_axi);
        #1;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
      end
      begin
        repeat (CoreEntryEdges - 1) @(posedge clk_core);
        #1;
        enable_before_reset = u_regs.irq_enable;
        running = core_reset_n;
      end
    join
    if (write) begin
      check($sformatf("write taken at the third clk_axi edge after the fall, phase %0d", phase), taken);
      check($sformatf("write taken before the readies fell is done before the core reset, phase %0d", phase),
            running && enable_before_reset == 4'hA);
      check($sformatf("write taken before the readies fell answered OKAY, phase %0d", phase),
            answered && answer == 2'b00);
    end else begin
      check($sformatf("read taken at the third clk_axi edge after the fall, phase %0d", phase), taken);
      check($sformatf("read taken before the readies fell returns the value before the reset, phase %0d", phase),
            answered && data == 32'h9 && answer == 2'b00);
    end
    wait (rst_core_n);
    repeat (4) @(posedge clk_axi);
    axi_read(8'h10, data, answer);
    check($sformatf("IRQ_ENABLE back to zero after the last transfer, phase %0d", phase), data == 32'h0);
  endtask

  // one-cycle core events
  task automatic core_pulse(ref logic signal);
    @(posedge clk_core);
    #1 signal = 1'b1;
    @(posedge clk_core);
    #1 signal = 1'b0;
  endtask

  logic [31:0] value;
  logic [1:0]  response;
  int          edges;

  initial begin
    // first request from the sixth clk_axi edge after the later release
    #200;
    rst_axi_n = 1'b1;
    #100;
    @(posedge clk_axi);
    #1 rst_core_n = 1'b1;
    edges = 0;
    axi_arvalid = 1'b1;
    axi_araddr = 8'h00;
    do begin
      @(posedge clk_axi);
      edges++;
    end while (!axi_arready);
    check("request taken at the sixth clk_axi edge after the core reset release", edges == 6);
    #1 axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) @(posedge clk_axi);
    check("ID", axi_rdata == 32'h52584643 && axi_rresp == 2'b00);
    @(posedge clk_axi);
    #1 axi_rready = 1'b0;

    // reset values
    axi_read(8'h04, value, response);
    check("CONTROL reset value", value == 32'h1 && decode_enable);
    axi_read(8'h20, value, response);
    check("ITERATIONS reset value", value == 32'h0000_0F00);
    axi_read(8'h2C, value, response);
    check("unmapped read returns zero with SLVERR", value == '0 && response == 2'b10);
    axi_read(8'h05, value, response);
    check("unaligned read is SLVERR", response == 2'b10);
    axi_write(8'h30, 32'hFFFF_FFFF, 4'hF, response);
    check("unmapped write is SLVERR", response == 2'b10);
    axi_write(8'h00, 32'h0, 4'hF, response);
    axi_read(8'h00, value, response);
    check("write to a read-only register is ignored with OKAY", response == 2'b00 && value == 32'h52584643);

    // CONTROL and strobes
    axi_write(8'h04, 32'h0, 4'hE, response);
    check("byte 0 not strobed leaves decode_enable", decode_enable);
    axi_write(8'h04, 32'h0, 4'h1, response);
    axi_read(8'h04, value, response);
    check("decode_enable written", !decode_enable && value == 32'h0);

    // counters stop with decode_enable low, except BLOCKS
    @(posedge clk_core);
    #1 corrected_count = 3'd5;
    block_event = 1'b1;
    @(posedge clk_core);
    #1 corrected_count = 3'd0;
    block_event = 1'b0;
    axi_read(8'h14, value, response);
    check("CORRECTED_BITS stops with decode_enable low", value == 32'd0);
    axi_read(8'h24, value, response);
    check("BLOCKS counts with decode_enable low", value == 32'd1);
    axi_write(8'h04, 32'h1, 4'h1, response);

    // counting
    repeat (3) begin
      @(posedge clk_core);
      #1 corrected_count = 3'd6;
      decided_count = 3'd2;
      dropped_count = 2'd3;
    end
    @(posedge clk_core);
    #1 corrected_count = 3'd0;
    decided_count = 3'd0;
    dropped_count = 2'd0;
    axi_read(8'h14, value, response);
    check("CORRECTED_BITS", value == 32'd18);
    axi_read(8'h1C, value, response);
    check("DECIDED_FLIPS", value == 32'd6);
    axi_read(8'h28, value, response);
    check("DROPPED_RESULTS", value == 32'd9);

    // counter_clear together with a counted event: zero afterwards
    fork
      axi_write(8'h04, 32'h3, 4'h1, response);
      begin
        // the core acts on the second clk_core edge after the response
        // handshake starts, so hold an event over the whole access
        for (int cycle = 0; cycle < 40; cycle++) begin
          @(posedge clk_core);
          #1 corrected_count = 3'd1;
          if (u_regs.counter_clear) begin
            break;
          end
        end
        @(posedge clk_core);
        #1 corrected_count = 3'd0;
      end
    join
    axi_read(8'h14, value, response);
    check("counter_clear with an event in the same cycle reads zero", value == 32'd0);
    axi_read(8'h04, value, response);
    check("counter_clear reads zero", value == 32'h1);

    // ITERATIONS
    window_full = 1'b1;
    @(posedge clk_core);
    #1 iterations_valid = 1'b1;
    iterations_last = 4'd4;
    @(posedge clk_core);
    #1 iterations_last = 4'd3;
    @(posedge clk_core);
    #1 iterations_valid = 1'b0;
    axi_read(8'h20, value, response);
    check("ITERATIONS last and fewest", value == 32'h0000_0303);

    // interrupt: lock gained, enable, W1C
    locked = 1'b1;
    repeat (3) @(posedge clk_core);
    axi_read(8'h0C, value, response);
    check("lock_gained set", value == 32'h2);
    check("irq low while disabled", !irq);
    axi_write(8'h10, 32'hF, 4'h1, response);
    repeat (2) @(posedge clk_axi);
    check("irq high when enabled", irq);
    axi_read(8'h20, value, response);
    check("lock sets the fewest iterations back", value[11:8] == 4'hF);
    axi_write(8'h0C, 32'h2, 4'h1, response);
    repeat (2) @(posedge clk_axi);
    axi_read(8'h0C, value, response);
    check("W1C clears", value == 32'h0 && !irq);

    // lock_lost set in the same cycle as a clear of it
    fork
      begin
        axi_write(8'h0C, 32'h1, 4'h1, response);
      end
      begin
        for (int cycle = 0; cycle < 40; cycle++) begin
          @(negedge clk_core);
          if (u_regs.request && !u_regs.request_seen) begin
            locked = 1'b0;
            break;
          end
        end
      end
    join
    axi_read(8'h0C, value, response);
    check("IRQ_STATUS clear with a new event stays set", value[0]);

    // write and read valid in the same cycle, the write response taken late
    @(posedge clk_axi);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = 8'h10;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h5;
    axi_wstrb = 4'h1;
    axi_arvalid = 1'b1;
    axi_araddr = 8'h10;
    axi_rready = 1'b1;
    fork
      begin
        do @(posedge clk_axi); while (!axi_awready);
        #1 axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!axi_wready);
        #1 axi_wvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!axi_bvalid);
        repeat (2) @(posedge clk_axi);
        #1 axi_bready = 1'b1;
        @(posedge clk_axi);
        #1 axi_bready = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!axi_arready);
        #1 axi_arvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!axi_rvalid);
        value = axi_rdata;
      end
    join
    @(posedge clk_axi);
    #1 axi_rready = 1'b0;
    check("read in the same cycle as a write returns the written value", value == 32'h5);
    check("read that met a write is accepted after the write response was taken",
          read_accept_edge > write_response_edge);

    // write data before the write address
    @(posedge clk_axi);
    #1;
    axi_wvalid = 1'b1;
    axi_wdata = 32'hA;
    axi_wstrb = 4'h1;
    axi_bready = 1'b1;
    do @(posedge clk_axi); while (!axi_wready);
    #1 axi_wvalid = 1'b0;
    repeat (3) @(posedge clk_axi);
    check("no response before the address", !axi_bvalid);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = 8'h10;
    do @(posedge clk_axi); while (!axi_awready);
    #1 axi_awvalid = 1'b0;
    while (!axi_bvalid) @(posedge clk_axi);
    @(posedge clk_axi);
    #1 axi_bready = 1'b0;
    axi_read(8'h10, value, response);
    check("data before address", value == 32'hA);

    // saturation
    @(negedge clk_core);
    u_regs.blocks = 32'hFFFF_FFFE;
    fork
      core_pulse(block_event);
    join
    fork
      core_pulse(block_event);
    join
    axi_read(8'h24, value, response);
    check("BLOCKS saturates", value == 32'hFFFF_FFFF);
    axi_read(8'h0C, value, response);
    check("counter_saturated", value[3]);

    // axi reset alone: registers keep their values, irq low
    rst_axi_n = 1'b0;
    repeat (8) @(posedge clk_axi);
    check("irq low in axi reset", !irq && !axi_awready && !axi_arready);
    @(posedge clk_axi);
    #1 rst_axi_n = 1'b1;
    edges = 0;
    axi_arvalid = 1'b1;
    axi_araddr = 8'h10;
    do begin
      @(posedge clk_axi);
      edges++;
    end while (!axi_arready);
    check("request taken at the sixth clk_axi edge after the axi reset release", edges == 6);
    #1 axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) @(posedge clk_axi);
    check("registers keep their values over an axi reset", axi_rdata == 32'hA);
    @(posedge clk_axi);
    #1 axi_rready = 1'b0;

    // core reset alone: no request taken, registers back to reset values
    rst_core_n = 1'b0;
    repeat (CoreResetCycles) @(posedge clk_core);
    check("no request taken in core reset", !axi_awready && !axi_wready && !axi_arready);
    rst_core_n = 1'b1;
    axi_read(8'h10, value, response);
    check("IRQ_ENABLE back to zero after a core reset", value == 32'h0);
    axi_read(8'h24, value, response);
    check("BLOCKS back to zero after a core reset", value == 32'h0);

    // reads accepted just before a core reset see the registers before it
    read_into_core_reset(8'h00, value, response);
    check("read of ID accepted before a core reset returns ID", value == 32'h52584643 && response == 2'b00);
    axi_write(8'h04, 32'h0, 4'h1, response);
    read_into_core_reset(8'h04, value, response);
    check("read of CONTROL accepted before a core reset returns its value before the reset",
          value == 32'h0 && response == 2'b00);
    axi_read(8'h04, value, response);
    check("CONTROL back to its reset value after a core reset", value == 32'h1);

    // edges after the assertion, in both halves of the clk_axi period
    for (int phase = 0; phase < 2; phase++) begin
      reset_edges(phase);
    end

    // write and read taken at the last edge before the readies fall
    for (int phase = 0; phase < 2; phase++) begin
      axi_write(8'h10, 32'h0, 4'h1, response);
      last_transfer(1'b1, phase);
      axi_write(8'h10, 32'h9, 4'h1, response);
      last_transfer(1'b0, phase);
    end

    // write offered once the readies are low waits over the core reset
    @(posedge clk_axi);
    #1 rst_core_n = 1'b0;
    repeat (4) @(posedge clk_axi);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = 8'h10;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h6;
    axi_wstrb = 4'h1;
    axi_bready = 1'b1;
    repeat (CoreResetCycles) @(posedge clk_core);
    @(posedge clk_axi);
    check("write offered in a core reset not taken", !u_regs.address_held && !u_regs.data_held);
    #1 rst_core_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_axi);
      edges++;
    end while (!axi_awready);
    check("waiting write taken at the sixth clk_axi edge after the core reset release",
          edges == 6 && axi_wready);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(posedge clk_axi);
    @(posedge clk_axi);
    #1 axi_bready = 1'b0;
    axi_read(8'h10, value, response);
    check("write that waited over a core reset is done", value == 32'h6);

    // read offered once the readies are low waits over the core reset
    @(posedge clk_axi);
    #1 rst_core_n = 1'b0;
    repeat (4) @(posedge clk_axi);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = 8'h10;
    axi_rready = 1'b1;
    repeat (CoreResetCycles) @(posedge clk_core);
    check("read offered in a core reset not taken", !u_regs.read_held && !axi_rvalid);
    rst_core_n = 1'b1;
    while (!axi_arready) @(posedge clk_axi);
    #1 axi_arvalid = 1'b0;
    while (!axi_rvalid) @(posedge clk_axi);
    check("read that waited over a core reset returns the reset value", axi_rdata == 32'h0);
    @(posedge clk_axi);
    #1 axi_rready = 1'b0;

    check("one request open at a time", overlaps == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

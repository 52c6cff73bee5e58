// AXI4-Lite register file.
// The protocol engine runs on clk_axi and holds one request at a time. It hands
// the access to the core domain as a one-cycle request on clk_axi, which the core
// side performs on the first clk_core edge that sees it, and it takes the read
// data and sends the response on the next clk_axi edge. clk_axi is divided from
// clk_core with aligned rising edges, so both crossings are plain register paths.
// The engine, whose request the core samples, enters reset from a synchronized
// copy of rst_axi_n, and only the response valids and irq are cleared at once.
// The readies fall on a clk_axi edge from a synchronized copy of rst_core_n,
// ahead of the core's own delayed entry into reset.
module rxfec_regs (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        clk_axi,
  input  logic        axi_reset_n,
  input  logic        rst_axi_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only byte 0 holds writable bits
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] IRQ_STATUS_ADDRESS = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE_ADDRESS = 8'h10;
  localparam logic [7:0] CORRECTED_BITS_ADDRESS = 8'h14;
  localparam logic [7:0] UNCORRECTABLE_BLOCKS_ADDRESS = 8'h18;
  localparam logic [7:0] DECIDED_FLIPS_ADDRESS = 8'h1C;
  localparam logic [7:0] ITERATIONS_ADDRESS = 8'h20;
  localparam logic [7:0] BLOCKS_ADDRESS = 8'h24;
  localparam logic [7:0] DROPPED_RESULTS_ADDRESS = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h52584643;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // axi side
  logic        engine_alive;
  logic        engine_released;
  logic        core_alive;
  logic        engine_reset_n;
  logic        core_running;
  logic        irq_core_reset_n;
  logic        irq_reset_n;
  logic        address_held;
  logic [7:0]  write_address;
  logic        data_held;
  logic [3:0]  write_data;
  logic        write_strobe;
  logic        read_held;
  logic [7:0]  read_address;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic        response_pending;
  logic        address_held_next;
  logic        data_held_next;
  logic        read_held_next;
  logic        request_next;
  logic        response_taken;
  logic        pending_next;
  logic        busy_next;
  logic        write_open_next;
  logic        read_turn;

  // core side
  logic        request_seen;
  logic        access;
  logic        access_write;
  logic [31:0] read_value;
  logic [31:0] core_read_data;
  logic        counter_clear;
  logic        locked_previous;
  logic        lock_gained;
  logic        lock_lost;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;
  logic [31:0] corrected_bits;
  logic [31:0] uncorrectable_blocks;
  logic [31:0] decided_flips;
  logic [31:0] blocks;
  logic [31:0] dropped_results;
  logic [3:0]  iterations_latest;
  logic [3:0]  iterations_fewest;
  logic [4:0]  saturating;
  logic        counting;
  logic        counter_enable;
  logic        counter_clock;
  logic        read_clock;

  function automatic logic mapped(logic [7:0] address);
    return address[1:0] == 2'b00 && address <= DROPPED_RESULTS_ADDRESS;
  endfunction

  // Adds a small count and stops at all ones. Flags the step onto all ones.
  function automatic logic [32:0] saturating_add(logic [31:0] value, logic [2:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {30'd0, increment};
    if (sum[32] || sum[31:0] == '1) begin
      return {value != '1 && increment != 3'd0, 32'hFFFF_FFFF};
    end
    return {1'b0, sum[31:0]};
  endfunction

  // engine reset, asserted and released on clk_axi edges
  // Each reset port clears only a reset synchronizer at once, whose output is
  // synchronized again, so that no port feeds a data pin.
  rxfec_reset_sync u_engine_alive (
    .clk            (clk_axi),
    .reset_n        (rst_axi_n),
    .test_mode      (test_mode),
    .test_reset_n   (1'b1),
    .synced_reset_n (engine_alive)
  );

  rxfec_sync #(.WIDTH(1)) u_engine_sync (
    .clk      (clk_axi),
    .rst_n    (1'b1),
    .data_in  (engine_alive),
    .data_out (engine_released)
  );

  assign engine_reset_n = test_mode ? rst_axi_n : engine_released;

  // core reset seen on clk_axi, for the readies
  rxfec_reset_sync u_core_alive (
    .clk            (clk_axi),
    .reset_n        (rst_core_n),
    .test_mode      (test_mode),
    .test_reset_n   (1'b1),
    .synced_reset_n (core_alive)
  );

  rxfec_sync #(.WIDTH(1)) u_core_running (
    .clk      (clk_axi),
    .rst_n    (1'b1),
    .data_in  (core_alive),
    .data_out (core_running)
  );

  // request state after this edge. The engine never reads the response valids,
  // which rst_axi_n clears at once, so response_pending also covers the response
  // until it is taken.
  always_comb begin
    address_held_next = address_held || (axi_awvalid && axi_awready);
    data_held_next = data_held || (axi_wvalid && axi_wready);
    read_held_next = read_held || (axi_arvalid && axi_arready);
    request_next = 1'b0;
    response_taken = !request && (request_write ? axi_bready : axi_rready);
    pending_next = response_pending && !response_taken;

    if (!response_pending) begin
      if (address_held && data_held) begin
        request_next = 1'b1;
        pending_next = 1'b1;
        address_held_next = 1'b0;
        data_held_next = 1'b0;
      end else if (read_held) begin
        request_next = 1'b1;
        pending_next = 1'b1;
        read_held_next = 1'b0;
      end
    end

    busy_next = pending_next || read_held_next;
    write_open_next = address_held_next || data_held_next;
    read_turn = !busy_next && !write_open_next && axi_arvalid && !axi_awvalid && !axi_wvalid;
  end

  always_ff @(posedge clk_axi or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      request <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;
      request <= request_next;
      response_pending <= pending_next;
    end
  end

  // response valids
  always_ff @(posedge clk_axi or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_bvalid <= (request && request_write) || (axi_bvalid && !axi_bready);
      axi_rvalid <= (request && !request_write) || (axi_rvalid && !axi_rready);
    end
  end

  // The readies are registers, so a read gets arready a cycle after it was seen
  // with no write beside it. A write that arrives in the same cycle is taken first.
  always_ff @(posedge clk_axi or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= core_running && !busy_next && !address_held_next && !read_turn;
      axi_wready <= core_running && !busy_next && !data_held_next && !read_turn;
      axi_arready <= core_running && read_turn;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata[3:0];
      write_strobe <= axi_wstrb[0];
    end
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr;
    end
    if (request_next) begin
      request_write <= address_held && data_held;
      request_address <= address_held && data_held ? write_address : read_address;
    end
    if (request && !request_write) begin
      axi_rdata <= core_read_data;
    end
  end

  // The responses take the reset, so they are known before the first transfer
  always_ff @(posedge clk_axi or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_bresp <= RESPONSE_OKAY;
      axi_rresp <= RESPONSE_OKAY;
    end else if (request) begin
      if (request_write) begin
        axi_bresp <= mapped(request_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else begin
        axi_rresp <= mapped(request_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  // irq samples core registers, so rst_core_n clears it at once, ahead of them
  rxfec_reset_sync u_irq_reset (
    .clk            (clk_axi),
    .reset_n        (rst_core_n),
    .test_mode      (test_mode),
    .test_reset_n   (engine_reset_n),
    .synced_reset_n (irq_core_reset_n)
  );

  assign irq_reset_n = axi_reset_n & irq_core_reset_n;

  always_ff @(posedge clk_axi or negedge irq_reset_n) begin
    if (!irq_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // core side
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  // request holds for two core cycles, so act on the first
  assign access = request && !request_seen;
  assign access_write = access && request_write;

  assign counter_clear = access_write && request_address == CONTROL_ADDRESS
                         && write_strobe && write_data[1];
  assign irq_clear = access_write && request_address == IRQ_STATUS_ADDRESS && write_strobe
                     ? write_data[3:0] : 4'b0000;

  // events
  assign lock_gained = locked && !locked_previous;
  assign lock_lost = !locked && locked_previous;
  assign counting = decode_enable && !counter_clear;
  assign irq_events = {|saturating, uncorrectable_event && decode_enable, lock_gained, lock_lost};

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decode_enable <= 1'b1;
      locked_previous <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      locked_previous <= locked;
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (access_write && request_address == CONTROL_ADDRESS && write_strobe) begin
        decode_enable <= write_data[0];
      end
      if (access_write && request_address == IRQ_ENABLE_ADDRESS && write_strobe) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // counters
  logic [32:0] corrected_sum;
  logic [32:0] decided_sum;
  logic [32:0] dropped_sum;
  logic [32:0] uncorrectable_sum;
  logic [32:0] blocks_sum;

  assign corrected_sum = saturating_add(corrected_bits, counting ? corrected_count : 3'd0);
  assign decided_sum = saturating_add(decided_flips, counting ? decided_count : 3'd0);
  assign dropped_sum = saturating_add(dropped_results, counting ? {1'b0, dropped_count} : 3'd0);
  assign uncorrectable_sum = saturating_add(uncorrectable_blocks, {2'b00, counting && uncorrectable_event});
  assign blocks_sum = saturating_add(blocks, {2'b00, block_event && !counter_clear});
  assign saturating = {corrected_sum[32], decided_sum[32], dropped_sum[32],
                       uncorrectable_sum[32], blocks_sum[32]};

  // The counter gate is also open in reset, so that the counters take their
  // reset value in a simulation that starts with the reset already low.
  assign counter_enable = !core_reset_n || counter_clear || block_event || lock_gained
                          || (decode_enable && (corrected_count != '0 || decided_count != '0 || dropped_count != '0
                                                || uncorrectable_event || iterations_valid));

  rxfec_clock_gate u_counter_gate (
    .clk         (clk_core),
    .enable      (counter_enable),
    .test_enable (test_enable),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      corrected_bits <= '0;
      decided_flips <= '0;
      dropped_results <= '0;
      uncorrectable_blocks <= '0;
      blocks <= '0;
      iterations_latest <= '0;
      iterations_fewest <= 4'hF;
    end else if (counter_clear) begin
      corrected_bits <= '0;
      decided_flips <= '0;
      dropped_results <= '0;
      uncorrectable_blocks <= '0;
      blocks <= '0;
      iterations_fewest <= 4'hF;
    end else begin
      corrected_bits <= corrected_sum[31:0];
      decided_flips <= decided_sum[31:0];
      dropped_results <= dropped_sum[31:0];
      uncorrectable_blocks <= uncorrectable_sum[31:0];
      blocks <= blocks_sum[31:0];
      if (lock_gained) begin
        iterations_fewest <= 4'hF;
      end else if (iterations_valid && decode_enable && iterations_last < iterations_fewest) begin
        iterations_fewest <= iterations_last;
      end
      if (iterations_valid && decode_enable) begin
        iterations_latest <= iterations_last;
      end
    end
  end

  // read data
  always_comb begin
    case (request_address)
      ID_ADDRESS: read_value = ID_VALUE;
      CONTROL_ADDRESS: read_value = {31'd0, decode_enable};
      STATUS_ADDRESS: read_value = {28'd0, zeroing, window_full, signal_lost, locked};
      IRQ_STATUS_ADDRESS: read_value = {28'd0, irq_status};
      IRQ_ENABLE_ADDRESS: read_value = {28'd0, irq_enable};
      CORRECTED_BITS_ADDRESS: read_value = corrected_bits;
      UNCORRECTABLE_BLOCKS_ADDRESS: read_value = uncorrectable_blocks;
      DECIDED_FLIPS_ADDRESS: read_value = decided_flips;
      ITERATIONS_ADDRESS: read_value = {20'd0, iterations_fewest, 4'd0, iterations_latest};
      BLOCKS_ADDRESS: read_value = blocks;
      DROPPED_RESULTS_ADDRESS: read_value = dropped_results;
      default: read_value = '0;
    endcase
  end

  // A read accepted before a core reset still completes, so this register has no
  // reset and takes whatever the addressed register holds, also during the reset.
  rxfec_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (access && !request_write),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    core_read_data <= read_value;
  end

endmodule

// Column pass of the newest block into the build set
//
// The pass reads the newest bank strip by strip, row strips 0 to 31 within a
// strip, and keeps one Horner sum per tile column: each tile multiplies the sum
// by alpha^16 (alpha^48, alpha^80 for S3, S5) and adds the tile's 16 rows. At
// the end of a strip the 16 sums move to output registers and leave one a cycle,
// scaled to codeword indices, as build-set updates, and late crossings from the
// write-back share that output. The pass starts PASS_START cycles into the
// period, once the first decoding pass has committed, and a slack counter makes
// it urgent when it could otherwise miss its deadline.
module rxfec_column_pass
  import rxfec_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         period_start,
  input  logic         pass_enable,
  output logic         pass_active,
  output logic [5:0]   pass_strip,
  output logic         pass_release,
  output logic         pass_request,
  output logic         pass_urgent,
  output logic [9:0]   pass_address,
  input  logic         pass_grant,
  input  logic         strip_waiting,
  input  logic [255:0] tile_data,
  input  logic         late_valid,
  input  logic [8:0]   late_index,
  input  logic [30:0]  late_value,
  output logic         late_ready,
  output logic         build_update_valid,
  input  logic         build_update_ready,
  output logic [8:0]   build_update_index,
  output logic [30:0]  build_update_value,
  output logic         pass_done,
  output logic         busy
);

  logic [4:0]          row;
  logic                waiting;
  logic signed [12:0]  slack;
  logic [2:0]          stage;
  logic [1:0]          stage_first;
  logic [7:0]          strip_first;
  logic [2:0]          stage_last;
  logic [4:0]          last_strip;
  logic                finished;

  logic                sum_clk;
  logic [15:0][30:0]   sum;
  logic [15:0][30:0]   sum_next;
  logic                column_clk;
  logic [15:0][30:0]   column;

  logic                output_pending;
  logic [3:0]          output_column;
  logic [4:0]          output_strip;
  logic                output_load;
  logic                output_last;
  logic                update_from_pass;

  // Read order
  assign pass_address = {row, pass_strip[4:0]};
  assign pass_request = pass_active & ~pass_strip[5] & ~strip_waiting & ~((row == 5'd31) & output_pending);
  assign pass_release = pass_grant & (row == 5'd31);
  assign pass_urgent = pass_active & ~pass_strip[5] & slack[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      pass_active <= 1'b0;
      pass_strip <= '0;
      row <= '0;
      slack <= '0;
      last_strip <= '0;
    end else if (period_start) begin
      waiting <= pass_enable;
      pass_active <= 1'b0;
      pass_strip <= '0;
      row <= '0;
      slack <= 13'(PASS_SLACK);
    end else begin
      if (waiting && slack == 13'(PASS_SLACK - PASS_START)) begin
        waiting <= 1'b0;
        pass_active <= 1'b1;
      end

      if (pass_grant) begin
        row <= row + 1'b1;
      end
      if (pass_release) begin
        pass_strip <= pass_strip + 1'b1;
        last_strip <= pass_strip[4:0];
      end

      // Slack to the deadline, less the worst case still to come
      if (waiting || (pass_active && !pass_strip[5])) begin
        slack <= slack - 13'sd1 + (pass_grant ? 13'sd1 : 13'sd0);
      end
    end
  end

  // Read, capture, sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else if (period_start) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], pass_grant};
      stage_first <= {stage_first[0], row == 5'd0};
      stage_last <= {stage_last[1:0], row == 5'd31};
    end
  end

  // The last stage of the first-row flag clears 496 sum bits, so it is held
  // once for every two tile columns. The keep stops synthesis from merging
  // the copies.
  for (genvar group = 0; group < 8; group++) begin : g_first
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strip_first[group] <= 1'b0;
      end else if (!period_start) begin
        strip_first[group] <= stage_first[1];
      end
    end
  end

  // Horner step per tile column; grid rows 510 and 511 hold overhead, not block bits
  for (genvar tile_column = 0; tile_column < 16; tile_column++) begin : g_column
    logic [15:0] column_bits;

    for (genvar tile_row = 0; tile_row < 16; tile_row++) begin : g_row
      if (tile_row >= 14) begin : g_padding
        assign column_bits[tile_row] = tile_data[16 * tile_row + tile_column] & ~stage_last[2];
      end else begin : g_block
        assign column_bits[tile_row] = tile_data[16 * tile_row + tile_column];
      end
    end

    assign sum_next[tile_column] = (strip_first[tile_column / 2] ? 31'd0 : strip_shift(sum[tile_column])) ^ column_contribution(column_bits);
  end

  rxfec_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // Finished strip
  assign output_load = stage[2] & stage_last[2];

  rxfec_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= sum_next;
  end

  // Build-set output; padding columns 0 of strip 0 and 15 of strip 31 are skipped
  //
  // Late crossings go ahead of the strip's own updates unless the pass is
  // urgent. A full late queue stops the newest flip buffer and with it the
  // decoders, while the pass only waits for its output at the end of a strip
  // and has slack to spare.
  logic output_slot;
  logic output_turn;

  assign output_slot = ~build_update_valid | build_update_ready;
  assign output_turn = output_pending & (pass_urgent | ~late_valid);
  assign late_ready = output_slot & ~output_turn;
  assign output_last = (output_strip == 5'd31) ? (output_column == 4'd14) : (output_column == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending <= 1'b0;
      output_column <= '0;
      output_strip <= '0;
      build_update_valid <= 1'b0;
      update_from_pass <= 1'b0;
    end else begin
      if (output_load) begin
        output_pending <= 1'b1;
        output_column <= (last_strip == 5'd0) ? 4'd1 : 4'd0;
        output_strip <= last_strip;
      end else if (output_turn && output_slot) begin
        output_column <= output_column + 1'b1;
        if (output_last) begin
          output_pending <= 1'b0;
        end
      end

      if (output_slot) begin
        build_update_valid <= output_pending | late_valid;
        update_from_pass <= output_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_slot) begin
      if (output_turn) begin
        build_update_index <= 9'({output_strip, output_column} - 1);
        build_update_value <= final_shift(column[output_column]);
      end else begin
        build_update_index <= late_index;
        build_update_value <= late_value;
      end
    end
  end

  // Status
  assign finished = pass_strip[5] & ~(|stage) & ~output_pending & ~(build_update_valid & update_from_pass);
  assign pass_done = ~(waiting | pass_active) | finished;
  assign busy = waiting | (pass_active & ~finished) | build_update_valid;

  // Every pass is over before the roles rotate; the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !period_start || pass_done)
    else $error("column pass still running at period_start");
  /* verilator lint_on SYNCASYNCNET */

endmodule

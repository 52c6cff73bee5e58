// Window unit: the three banks, the four syndrome sets and the two decoders
//
// The scheduler rotates the roles at each period start and runs the passes, the
// retire stage commits decoder results into the banks and the out and in sets,
// and the update unit adds column and late crossing syndromes into the build set
// and row syndromes into the set of the block that the stream is sending.
module rxfec_window
  import rxfec_window_pkg::*;
#(
  parameter int READOUT_WORDS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         decode_enable,
  input  logic         locked,
  input  logic         signal_lost,
  output logic         window_enable,
  output logic         zeroing,
  output logic         window_full,
  input  logic         block_start,
  input  logic         block_abort,
  input  logic [4:0]   line_lag,
  output logic         period_start,
  input  logic         readout_early,
  output logic         flush,
  output logic         readout_enable,
  output logic [3:0]   readout_status,
  output logic         readout_timer,
  input  logic [3:0]   inout_enable,
  input  logic [3:0]   inout_write,
  input  logic [39:0]  inout_address,
  input  logic [255:0] inout_write_data,
  input  logic [255:0] inout_write_mask,
  output logic [255:0] inout_read_data,
  input  logic [3:0]   ahead_enable,
  input  logic [39:0]  ahead_address,
  input  logic         row_update_valid,
  output logic         row_update_ready,
  input  logic [8:0]   row_update_index,
  input  logic [30:0]  row_update_value,
  input  logic         row_update_last,
  output logic [2:0]   corrected_count,
  output logic [2:0]   decided_count,
  output logic [1:0]   dropped_count,
  output logic         iterations_valid,
  output logic [3:0]   iterations_last
);

  // Clock gates
  logic decoder_clk;
  logic update_clk;
  logic decoder_clock_enable;
  logic retire_busy;
  logic update_busy;

  rxfec_clock_gate u_decoder_clock_gate (
    .clk         (clk),
    .enable      (decoder_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (decoder_clk)
  );

  rxfec_clock_gate u_update_clock_gate (
    .clk         (clk),
    .enable      (retire_busy || update_busy),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  // Scheduler
  logic [1:0]      rotation;
  logic [1:0]      inout_bank;
  logic            pass_enable;
  logic            zero_all;
  logic            zero_enable;
  logic [8:0]      zero_address;
  logic            update_enable;
  logic            row_spill;
  logic            row_last_taken;
  logic            row_last_written;
  logic [3:0][9:0] nonzero_count;
  logic            flip_space;
  logic            issue_request;
  logic [8:0]      issue_index;
  logic            issue_fire;
  logic [1:0]      lane_enable;
  logic [1:0]      readout_kind;
  logic [1:0]      older_kind;
  logic [1:0]      newest_kind;
  logic            pass_done;
  logic            corrected_older;
  logic            corrected_newest;

  rxfec_scheduler #(
    .READOUT_WORDS (READOUT_WORDS)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .decode_enable    (decode_enable),
    .locked           (locked),
    .signal_lost      (signal_lost),
    .window_enable    (window_enable),
    .zeroing          (zeroing),
    .window_full      (window_full),
    .block_start      (block_start),
    .block_abort      (block_abort),
    .line_lag         (line_lag),
    .period_start     (period_start),
    .flush            (flush),
    .readout_enable   (readout_enable),
    .readout_status   (readout_status),
    .readout_timer    (readout_timer),
    .readout_early    (readout_early),
    .iterations_valid (iterations_valid),
    .iterations_last  (iterations_last),
    .rotation         (rotation),
    .inout_bank       (inout_bank),
    .pass_enable      (pass_enable),
    .zero_all         (zero_all),
    .zero_enable      (zero_enable),
    .zero_address     (zero_address),
    .update_enable    (update_enable),
    .row_spill        (row_spill),
    .row_last_taken   (row_last_taken),
    .row_last_written (row_last_written),
    .nonzero_count    (nonzero_count),
    .flip_space       (flip_space),
    .issue_request    (issue_request),
    .issue_index      (issue_index),
    .issue_fire       (issue_fire),
    .lane_enable      (lane_enable),
    .readout_kind     (readout_kind),
    .older_kind       (older_kind),
    .newest_kind      (newest_kind),
    .pass_done        (pass_done),
    .corrected_older  (corrected_older),
    .corrected_newest (corrected_newest)
  );

  // Decoders, 0 on the out set and 1 on the in set
  logic [1:0]       decoder_valid;
  logic [1:0][30:0] decoder_syndrome;
  logic [1:0]       result_valid;
  logic [1:0]       result_fail;
  logic [1:0][1:0]  result_count;
  logic [1:0][29:0] result_index;
  logic [9:0]       decoder0_index [3];
  logic [9:0]       decoder1_index [3];
  // The slot pipeline beside the decoders carries every slot's codeword index,
  // with or without a result, so the decoders' tags are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             decoder0_tag;
  logic             decoder1_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  rxfec_decoder #(
    .TAG_WIDTH (1)
  ) u_decoder0 (
    .clk         (decoder_clk),
    .rst_n       (rst_n),
    .in_valid    (decoder_valid[0]),
    .in_syndrome (decoder_syndrome[0]),
    .in_tag      (1'b0),
    .out_valid   (result_valid[0]),
    .out_tag     (decoder0_tag),
    .out_fail    (result_fail[0]),
    .out_count   (result_count[0]),
    .out_index   (decoder0_index)
  );

  rxfec_decoder #(
    .TAG_WIDTH (1)
  ) u_decoder1 (
    .clk         (decoder_clk),
    .rst_n       (rst_n),
    .in_valid    (decoder_valid[1]),
    .in_syndrome (decoder_syndrome[1]),
    .in_tag      (1'b0),
    .out_valid   (result_valid[1]),
    .out_tag     (decoder1_tag),
    .out_fail    (result_fail[1]),
    .out_count   (result_count[1]),
    .out_index   (decoder1_index)
  );

  assign result_index[0] = {decoder0_index[2], decoder0_index[1], decoder0_index[0]};
  assign result_index[1] = {decoder1_index[2], decoder1_index[1], decoder1_index[0]};

  // Retire stage
  logic [1:0]       set_a_enable;
  logic [1:0]       set_a_write;
  logic [1:0][8:0]  set_a_address;
  logic [1:0][31:0] set_a_write_data;
  logic [1:0][31:0] set_a_read_data;
  logic [1:0]       set_b_enable;
  logic [1:0]       set_b_write;
  logic [1:0][8:0]  set_b_address;
  logic [1:0][31:0] set_b_write_data;
  logic [1:0][31:0] set_b_read_data;
  logic [1:0][2:0]  set_count_delta;
  logic [5:0]       flip_valid;
  logic [5:0]       flip_older;
  logic [59:0]      flip_address;
  logic [47:0]      flip_position;
  logic [30:0]      flip_crossing;

  rxfec_retire u_retire (
    .clk                  (clk),
    .decoder_clk          (decoder_clk),
    .retire_clk           (update_clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .period_start         (period_start),
    .issue_request        (issue_request),
    .issue_index          (issue_index),
    .issue_fire           (issue_fire),
    .lane_enable          (lane_enable),
    .readout_kind         (readout_kind),
    .older_kind           (older_kind),
    .newest_kind          (newest_kind),
    .pass_done            (pass_done),
    .retire_busy          (retire_busy),
    .decoder_clock_enable (decoder_clock_enable),
    .decoder_valid        (decoder_valid),
    .decoder_syndrome     (decoder_syndrome),
    .result_valid         (result_valid),
    .result_fail          (result_fail),
    .result_count         (result_count),
    .result_index         (result_index),
    .set_a_enable         (set_a_enable),
    .set_a_write          (set_a_write),
    .set_a_address        (set_a_address),
    .set_a_write_data     (set_a_write_data),
    .set_a_read_data      (set_a_read_data),
    .set_b_enable         (set_b_enable),
    .set_b_write          (set_b_write),
    .set_b_address        (set_b_address),
    .set_b_write_data     (set_b_write_data),
    .set_b_read_data      (set_b_read_data),
    .count_delta          (set_count_delta),
    .flip_valid           (flip_valid),
    .flip_older           (flip_older),
    .flip_address         (flip_address),
    .flip_position        (flip_position),
    .flip_crossing        (flip_crossing),
    .corrected_count      (corrected_count),
    .decided_count        (decided_count),
    .dropped_count        (dropped_count),
    .corrected_older      (corrected_older),
    .corrected_newest     (corrected_newest)
  );

  // Build-set and row-set updates
  // The unit testbench follows the roles by out_memory.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  out_memory;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  in_memory;
  logic [1:0]  build_memory;
  logic [1:0]  row_memory;
  logic        build_update_valid;
  logic        build_update_ready;
  logic [8:0]  build_update_index;
  logic [30:0] build_update_value;
  logic        build_a_enable;
  logic [1:0]  build_a_memory;
  logic [8:0]  build_a_address;
  logic [30:0] build_a_read_data;
  logic        build_b_enable;
  logic [1:0]  build_b_memory;
  logic [8:0]  build_b_address;
  logic [31:0] build_b_write_data;
  logic [2:0]  build_count_delta;

  assign out_memory = rotation;
  assign in_memory = rotation + 2'd1;
  assign build_memory = rotation + 2'd2;
  assign row_memory = row_spill ? in_memory : build_memory;

  rxfec_update u_update (
    .clk                (clk),
    .update_clk         (update_clk),
    .rst_n              (rst_n),
    .accept_enable      (update_enable),
    .row_first          (row_spill),
    .row_memory         (row_memory),
    .build_memory       (build_memory),
    .row_update_valid   (row_update_valid),
    .row_update_ready   (row_update_ready),
    .row_update_index   (row_update_index),
    .row_update_value   (row_update_value),
    .row_update_last    (row_update_last),
    .row_last_taken     (row_last_taken),
    .row_last_written   (row_last_written),
    .build_update_valid (build_update_valid),
    .build_update_ready (build_update_ready),
    .build_update_index (build_update_index),
    .build_update_value (build_update_value),
    .build_a_enable     (build_a_enable),
    .build_a_memory     (build_a_memory),
    .build_a_address    (build_a_address),
    .build_a_read_data  (build_a_read_data),
    .build_b_enable     (build_b_enable),
    .build_b_memory     (build_b_memory),
    .build_b_address    (build_b_address),
    .build_b_write_data (build_b_write_data),
    .count_delta        (build_count_delta),
    .busy               (update_busy)
  );

  // Syndrome memories, memory m has role (m - rotation) mod 4
  logic [3:0][31:0] memory_a_read_data;
  logic [3:0][31:0] memory_b_read_data;

  // Role registers. They repeat the scheduler's rotation, which steps at every
  // period start, as the role of each memory and as one-hot selects, so that
  // the wide memory muxes start at flip-flops of their own.
  logic [3:0][1:0] memory_role;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int memory = 0; memory < 4; memory++) begin
        memory_role[memory] <= 2'(memory);
      end
    end else if (period_start) begin
      for (int memory = 0; memory < 4; memory++) begin
        memory_role[memory] <= memory_role[memory] - 2'd1;
      end
    end
  end

  // Out and in selects, one copy for each read port
  //
  // A copy selects only the 32 bits of its port of each memory, so that the
  // decoders' syndromes do not wait for a buffer tree spread over all four
  // memories. The keep stops synthesis from merging the copies.
  logic [1:0][3:0] out_select;
  logic [1:0][3:0] in_select;

  for (genvar port = 0; port < 2; port++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_select[port] <= 4'b0001;
      end else if (period_start) begin
        out_select[port] <= {out_select[port][2:0], out_select[port][3]};
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_select[port] <= 4'b0010;
      end else if (period_start) begin
        in_select[port] <= {in_select[port][2:0], in_select[port][3]};
      end
    end
  end

  always_comb begin
    set_a_read_data = '0;
    set_b_read_data = '0;
    for (int memory = 0; memory < 4; memory++) begin
      set_a_read_data[0] |= {32{out_select[0][memory]}} & memory_a_read_data[memory];
      set_a_read_data[1] |= {32{in_select[0][memory]}} & memory_a_read_data[memory];
      set_b_read_data[0] |= {32{out_select[1][memory]}} & memory_b_read_data[memory];
      set_b_read_data[1] |= {32{in_select[1][memory]}} & memory_b_read_data[memory];
    end
  end
  assign build_a_read_data = memory_a_read_data[build_b_memory][30:0];

  rxfec_syndrome_ram u_syndrome_ram0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .role               (memory_role[0]),
    .zero_all           (zero_all),
    .zero_enable        (zero_enable),
    .zero_address       (zero_address),
    .set_a_enable       (set_a_enable),
    .set_a_write        (set_a_write),
    .set_a_address      (set_a_address),
    .set_a_write_data   (set_a_write_data),
    .set_b_enable       (set_b_enable),
    .set_b_write        (set_b_write),
    .set_b_address      (set_b_address),
    .set_b_write_data   (set_b_write_data),
    .build_a_enable     (build_a_enable && build_a_memory == 2'd0),
    .build_a_address    (build_a_address),
    .build_b_enable     (build_b_enable && build_b_memory == 2'd0),
    .build_b_address    (build_b_address),
    .build_b_write_data (build_b_write_data),
    .set_count_delta    (set_count_delta),
    .build_count_delta  (build_count_delta),
    .a_read_data        (memory_a_read_data[0]),
    .b_read_data        (memory_b_read_data[0]),
    .nonzero_count      (nonzero_count[0])
  );

  rxfec_syndrome_ram u_syndrome_ram1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .role               (memory_role[1]),
    .zero_all           (zero_all),
    .zero_enable        (zero_enable),
    .zero_address       (zero_address),
    .set_a_enable       (set_a_enable),
    .set_a_write        (set_a_write),
    .set_a_address      (set_a_address),
    .set_a_write_data   (set_a_write_data),
    .set_b_enable       (set_b_enable),
    .set_b_write        (set_b_write),
    .set_b_address      (set_b_address),
    .set_b_write_data   (set_b_write_data),
    .build_a_enable     (build_a_enable && build_a_memory == 2'd1),
    .build_a_address    (build_a_address),
    .build_b_enable     (build_b_enable && build_b_memory == 2'd1),
    .build_b_address    (build_b_address),
    .build_b_write_data (build_b_write_data),
    .set_count_delta    (set_count_delta),
    .build_count_delta  (build_count_delta),
    .a_read_data        (memory_a_read_data[1]),
    .b_read_data        (memory_b_read_data[1]),
    .nonzero_count      (nonzero_count[1])
  );

  rxfec_syndrome_ram u_syndrome_ram2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .role               (memory_role[2]),
    .zero_all           (zero_all),
    .zero_enable        (zero_enable),
    .zero_address       (zero_address),
    .set_a_enable       (set_a_enable),
    .set_a_write        (set_a_write),
    .set_a_address      (set_a_address),
    .set_a_write_data   (set_a_write_data),
    .set_b_enable       (set_b_enable),
    .set_b_write        (set_b_write),
    .set_b_address      (set_b_address),
    .set_b_write_data   (set_b_write_data),
    .build_a_enable     (build_a_enable && build_a_memory == 2'd2),
    .build_a_address    (build_a_address),
    .build_b_enable     (build_b_enable && build_b_memory == 2'd2),
    .build_b_address    (build_b_address),
    .build_b_write_data (build_b_write_data),
    .set_count_delta    (set_count_delta),
    .build_count_delta  (build_count_delta),
    .a_read_data        (memory_a_read_data[2]),
    .b_read_data        (memory_b_read_data[2]),
    .nonzero_count      (nonzero_count[2])
  );

  rxfec_syndrome_ram u_syndrome_ram3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .role               (memory_role[3]),
    .zero_all           (zero_all),
    .zero_enable        (zero_enable),
    .zero_address       (zero_address),
    .set_a_enable       (set_a_enable),
    .set_a_write        (set_a_write),
    .set_a_address      (set_a_address),
    .set_a_write_data   (set_a_write_data),
    .set_b_enable       (set_b_enable),
    .set_b_write        (set_b_write),
    .set_b_address      (set_b_address),
    .set_b_write_data   (set_b_write_data),
    .build_a_enable     (build_a_enable && build_a_memory == 2'd3),
    .build_a_address    (build_a_address),
    .build_b_enable     (build_b_enable && build_b_memory == 2'd3),
    .build_b_address    (build_b_address),
    .build_b_write_data (build_b_write_data),
    .set_count_delta    (set_count_delta),
    .build_count_delta  (build_count_delta),
    .a_read_data        (memory_a_read_data[3]),
    .b_read_data        (memory_b_read_data[3]),
    .nonzero_count      (nonzero_count[3])
  );

  // Banks
  // The banks' own completion flags are not needed here: the issue stop leaves
  // them the margin, and the testbench watches them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic writeback_idle;
  logic banks_pass_done;
  /* verilator lint_on UNUSEDSIGNAL */

  rxfec_banks u_banks (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .period_start       (period_start),
    .readout_early      (readout_early),
    .inout_bank         (inout_bank),
    .pass_enable        (pass_enable),
    .inout_enable       (inout_enable),
    .inout_write        (inout_write),
    .inout_address      (inout_address),
    .inout_write_data   (inout_write_data),
    .inout_write_mask   (inout_write_mask),
    .inout_read_data    (inout_read_data),
    .ahead_enable       (ahead_enable),
    .ahead_address      (ahead_address),
    .flip_valid         (flip_valid),
    .flip_older         (flip_older),
    .flip_address       (flip_address),
    .flip_position      (flip_position),
    .flip_crossing      (flip_crossing),
    .flip_space         (flip_space),
    .writeback_idle     (writeback_idle),
    .pass_done          (banks_pass_done),
    .build_update_valid (build_update_valid),
    .build_update_ready (build_update_ready),
    .build_update_index (build_update_index),
    .build_update_value (build_update_value)
  );

endmodule

// Behavioural window for the stream benches: roles, periods and three banks, no decoding
module window_model #(
  parameter int PERIOD_DELAY = 2,
  parameter int ZEROING_CYCLES = 512,
  parameter int PERIOD_CYCLES = 2438
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         locked,
  input  logic         signal_lost,
  output logic         window_enable,
  output logic         zeroing,
  output logic         window_full,
  input  logic         block_start,
  input  logic         block_abort,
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
  input  logic         row_update_last
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [3][4][1024];
  logic [PERIOD_DELAY-1:0] start_delay;
  logic [1:0]  inout_bank;
  logic        locked_previous;
  int          zero_count;
  int          blocks;          // blocks started since lock
  int          complete;        // of those, received whole
  int          period_number;   // block j is written in period j
  int          timer;
  logic [255:0] read_stage;
  logic [3:0]  read_valid;
  logic [1:0]  ahead_bank;
  int          next_period;

  assign row_update_ready = 1'b1;

  // Row updates of each block, the last one flagged
  int row_updates = 0;
  int rows_flagged = 0;
  int flag_errors = 0;

  always_ff @(posedge clk) begin
    if (row_update_valid) begin
      if (row_update_last != (row_updates == 1019)) begin
        flag_errors <= flag_errors + 1;
      end
      row_updates <= row_update_last ? 0 : row_updates + 1;
      rows_flagged <= rows_flagged + int'(row_update_last);
    end
  end
  assign zeroing = zero_count != 0;
  assign window_full = blocks >= 3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      inout_bank <= '0;
      locked_previous <= 1'b0;
      zero_count <= ZEROING_CYCLES;
      window_enable <= 1'b0;
      blocks <= 0;
      complete <= 0;
      period_number <= -1;
      flush <= 1'b0;
      timer <= 0;
      period_start <= 1'b0;
    end else begin
      locked_previous <= locked;
      start_delay <= {start_delay[PERIOD_DELAY-2:0], block_start};
      period_start <= 1'b0;
      timer <= timer + 1;

      if (zero_count != 0) begin
        zero_count <= zero_count - 1;
        window_enable <= zero_count == 1;
      end else if (locked && !locked_previous && !window_enable) begin
        zero_count <= ZEROING_CYCLES;
        flush <= 1'b0;
        blocks <= 0;
        complete <= 0;
        period_number <= -1;
      end

      if (block_abort || (signal_lost && window_enable) || (!locked && window_enable)) begin
        // the timer continues the period grid and reads out the complete blocks
        window_enable <= 1'b0;
        flush <= 1'b1;
        complete <= block_abort ? blocks - 1 : blocks;
      end

      // period j reads out block j - 3
      if (start_delay[PERIOD_DELAY-2]) begin
        period_start <= 1'b1;
        timer <= 1;
        inout_bank <= inout_bank == 2 ? 0 : inout_bank + 1;
        period_number <= period_number + 1;
        blocks <= blocks + 1;
      end else if (flush && timer >= PERIOD_CYCLES && period_number + 1 - 3 < complete) begin
        period_start <= 1'b1;
        timer <= 1;
        inout_bank <= inout_bank == 2 ? 0 : inout_bank + 1;
        period_number <= period_number + 1;
      end
    end
  end

  // The block read out next, valid from readout_early and in the period_start
  // cycle, in which period_number already counts the new period
  assign next_period = period_start ? period_number : period_number + 1;
  assign readout_enable = next_period >= 3;
  assign readout_status = {next_period == 3, flush, 2'(next_period)};

  // the window's mark for a read-out in flush, at cycle 2410 of a period that
  // a timer period with a block to read out follows
  assign readout_timer = flush && timer == PERIOD_CYCLES - 28 && period_number + 1 - 3 < complete;

  // the read-ahead port reads the bank that was older at readout_early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_bank <= '0;
    end else if (readout_early) begin
      ahead_bank <= inout_bank == 2 ? 0 : inout_bank + 1;
    end
  end

  // in/out bank: reads valid two cycles later and held
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (inout_enable[macro]) begin
        if (inout_write[macro]) begin
          for (int position = 0; position < 64; position++) begin
            if (inout_write_mask[64 * macro + position]) begin
              memory[inout_bank][macro][inout_address[10 * macro +: 10]][position]
                <= inout_write_data[64 * macro + position];
            end
          end
        end else begin
          read_stage[64 * macro +: 64] <= memory[inout_bank][macro][inout_address[10 * macro +: 10]];
        end
      end
      if (ahead_enable[macro]) begin
        read_stage[64 * macro +: 64] <= memory[ahead_bank][macro][ahead_address[10 * macro +: 10]];
      end
      read_valid[macro] <= (inout_enable[macro] && !inout_write[macro]) || ahead_enable[macro];
      if (read_valid[macro]) begin
        inout_read_data[64 * macro +: 64] <= read_stage[64 * macro +: 64];
      end
    end
  end

endmodule

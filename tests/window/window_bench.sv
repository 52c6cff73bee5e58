// Unit testbench of rxfec_window: error patterns through the window, checked
// against the true syndromes of the banks' contents at every period end
module window_bench;
  import rxfec_code_pkg::*;

  localparam int MAX_BLOCKS = 12;
  localparam int PERIOD = PERIOD_CYCLES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         decode_enable = 1'b1;
  logic         locked = 1'b0;
  logic         signal_lost = 1'b0;
  logic         window_enable;
  logic         zeroing;
  logic         window_full;
  logic         block_start = 1'b0;
  logic         block_abort = 1'b0;
  logic         period_start;
  logic         flush;
  logic         readout_enable;
  logic [3:0]   readout_status;
  logic [255:0] inout_read_data;
  logic         row_update_valid = 1'b0;
  logic         row_update_ready;
  logic [8:0]   row_update_index = '0;
  logic [30:0]  row_update_value = '0;
  logic         row_update_last = 1'b0;
  logic [2:0]   corrected_count;
  logic [2:0]   decided_count;
  logic [1:0]   dropped_count;
  logic         iterations_valid;
  logic [3:0]   iterations_last;

  always #5 clk = !clk;

  rxfec_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .decode_enable    (decode_enable),
    .locked           (locked),
    .signal_lost      (signal_lost),
    .window_enable    (window_enable),
    .zeroing          (zeroing),
    .window_full      (window_full),
    .block_start      (block_start),
    .block_abort      (block_abort),
    .line_lag         (5'd0),
    .period_start     (period_start),
    .readout_early    (1'b0),
    .flush            (flush),
    .readout_enable   (readout_enable),
    .readout_status   (readout_status),
    .readout_timer    (),
    .inout_enable     (4'd0),
    .inout_write      (4'd0),
    .inout_address    (40'd0),
    .inout_write_data ('0),
    .inout_write_mask ('0),
    .inout_read_data  (inout_read_data),
    .ahead_enable     (4'd0),
    .ahead_address    (40'd0),
    .row_update_valid (row_update_valid),
    .row_update_ready (row_update_ready),
    .row_update_index (row_update_index),
    .row_update_value (row_update_value),
    .row_update_last  (row_update_last),
    .corrected_count  (corrected_count),
    .decided_count    (decided_count),
    .dropped_count    (dropped_count),
    .iterations_valid (iterations_valid),
    .iterations_last  (iterations_last)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, name);
    end
  endtask

  // Contributions of every codeword index
  logic [30:0] contribution [1020];

  initial begin
    for (int index = 0; index < 1020; index++) begin
      contribution[index] = bit_syndrome(index);
    end
  end

  // Blocks as received, by number after lock, and the bank each is written to
  bit  sent [MAX_BLOCKS][510][510];
  int  bank_of [MAX_BLOCKS];
  int  expected_residual [MAX_BLOCKS];
  int  expected_status [MAX_BLOCKS];
  int  status_mask [MAX_BLOCKS];
  int  last_residual;
  int  block_count;
  int  aborted_block = -1;
  int  period_number;

  function automatic logic [31:0] memory_word(int memory, int word);
    case (memory)
      0: return u_window.u_syndrome_ram0.u_sram.u_macro.memory[word];
      1: return u_window.u_syndrome_ram1.u_sram.u_macro.memory[word];
      2: return u_window.u_syndrome_ram2.u_sram.u_macro.memory[word];
      default: return u_window.u_syndrome_ram3.u_sram.u_macro.memory[word];
    endcase
  endfunction

  function automatic int nonzero_count(int memory);
    case (memory)
      0: return int'(u_window.u_syndrome_ram0.nonzero_count);
      1: return int'(u_window.u_syndrome_ram1.nonzero_count);
      2: return int'(u_window.u_syndrome_ram2.nonzero_count);
      default: return int'(u_window.u_syndrome_ram3.nonzero_count);
    endcase
  endfunction

  // Bank contents, through the macro models. Grid bit (a, g) of a bank is bit
  // 16 m + g mod 16 of macro k at address 32 (a / 16) + g / 16, where slot m of
  // macro k holds tile row a mod 16. Macros 0 and 1 take the even and odd rows
  // of half 0, macros 2 and 3 those of rows 8 to 11, and rows 12 to 15 fill
  // slots 2 and 3 of macros 2 and 3 in order.
  function automatic int tile_row_of(int macro, int slot);
    if (macro >= 2 && slot >= 2)
      return 12 + 2 * (macro - 2) + slot - 2;
    return 8 * (macro / 2) + 2 * slot + macro % 2;
  endfunction

  `define BANK_MACRO(bank, macro) u_window.u_banks.u_bank``bank.u_sram``macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  function automatic logic [63:0] macro_word(int bank, int macro, int address);
    case (4 * bank + macro)
      0: return `BANK_MACRO(0, 0)[address];
      1: return `BANK_MACRO(0, 1)[address];
      2: return `BANK_MACRO(0, 2)[address];
      3: return `BANK_MACRO(0, 3)[address];
      4: return `BANK_MACRO(1, 0)[address];
      5: return `BANK_MACRO(1, 1)[address];
      6: return `BANK_MACRO(1, 2)[address];
      7: return `BANK_MACRO(1, 3)[address];
      8: return `BANK_MACRO(2, 0)[address];
      9: return `BANK_MACRO(2, 1)[address];
      10: return `BANK_MACRO(2, 2)[address];
      default: return `BANK_MACRO(2, 3)[address];
    endcase
  endfunction

  task automatic write_macro_word(int bank, int macro, int address, logic [63:0] value);
    case (4 * bank + macro)
      0: `BANK_MACRO(0, 0)[address] = value;
      1: `BANK_MACRO(0, 1)[address] = value;
      2: `BANK_MACRO(0, 2)[address] = value;
      3: `BANK_MACRO(0, 3)[address] = value;
      4: `BANK_MACRO(1, 0)[address] = value;
      5: `BANK_MACRO(1, 1)[address] = value;
      6: `BANK_MACRO(1, 2)[address] = value;
      7: `BANK_MACRO(1, 3)[address] = value;
      8: `BANK_MACRO(2, 0)[address] = value;
      9: `BANK_MACRO(2, 1)[address] = value;
      10: `BANK_MACRO(2, 2)[address] = value;
      default: `BANK_MACRO(2, 3)[address] = value;
    endcase
  endtask

  // Snapshot of the three banks; a set padding bit means a flip landed there
  bit bank_copy [3][510][510];
  int padding_errors;

  task automatic read_banks();
    for (int bank = 0; bank < 3; bank++) begin
      for (int address = 0; address < 1024; address++) begin
        for (int macro = 0; macro < 4; macro++) begin
          logic [63:0] word;
          word = macro_word(bank, macro, address);
          for (int position = 0; position < 64; position++) begin
            int row;
            int grid_column;
            row = 16 * (address / 32) + tile_row_of(macro, position / 16);
            grid_column = 16 * (address % 32) + position % 16;
            if (row < 510 && grid_column >= 1 && grid_column <= 510) begin
              bank_copy[bank][row][grid_column - 1] = word[position];
            end else if (word[position]) begin
              padding_errors++;
            end
          end
        end
      end
    end
  endtask

  task automatic write_block(int bank, int number);
    for (int address = 0; address < 1024; address++) begin
      for (int macro = 0; macro < 4; macro++) begin
        logic [63:0] word;
        word = '0;
        for (int position = 0; position < 64; position++) begin
          int row;
          int grid_column;
          row = 16 * (address / 32) + tile_row_of(macro, position / 16);
          grid_column = 16 * (address % 32) + position % 16;
          if (row < 510 && grid_column >= 1 && grid_column <= 510) begin
            word[position] = sent[number][row][grid_column - 1];
          end
        end
        write_macro_word(bank, macro, address, word);
      end
    end
  endtask

  // The block read out is overwritten in its bank at the period start, so a copy is kept
  bit readout_copy [510][510];

  function automatic bit bank_bit(int number, int row, int column);
    if (number < 0) begin
      return 1'b0;
    end
    if (number == period_number - 3) begin
      return readout_copy[row][column];
    end
    return bank_copy[bank_of[number]][row][column];
  endfunction

  // True syndrome of codeword r of set s from the banks' contents
  function automatic logic [30:0] true_syndrome(int set, int codeword);
    logic [30:0] value;
    value = '0;
    for (int index = 0; index < 510; index++) begin
      if (bank_bit(set - 1, index, codeword)) begin
        value = value ^ contribution[index];
      end
      if (bank_bit(set, codeword, index)) begin
        value = value ^ contribution[510 + index];
      end
    end
    return value;
  endfunction

  function automatic int block_errors(int number);
    int count;
    count = 0;
    for (int row = 0; row < 510; row++) begin
      for (int column = 0; column < 510; column++) begin
        count += int'(bank_bit(number, row, column));
      end
    end
    return count;
  endfunction

  // Row syndromes of a block (information and check columns apart), and what
  // the build set's block has not sent yet
  logic [30:0] information_value [MAX_BLOCKS][510];
  logic [30:0] check_value [MAX_BLOCKS][510];
  logic [30:0] withheld [510];

  // Every set in use must hold the true syndromes and a matching count, the
  // build set less the rows still held back, and the clear set must be zero
  task automatic check_sets(string name, int roles);
    int rotation;
    rotation = int'(u_window.u_scheduler.rotation);
    for (int role = 0; role < roles; role++) begin
      int set;
      int memory;
      int mismatches;
      int nonzero;
      set = period_number - 2 + role;
      memory = (rotation + role) % 4;
      if (set < 0) begin
        continue;
      end
      mismatches = 0;
      nonzero = 0;
      for (int codeword = 0; codeword < 510; codeword++) begin
        logic [31:0] word;
        logic [30:0] expected;
        word = memory_word(memory, codeword);
        expected = true_syndrome(set, codeword) ^ (role == 2 ? withheld[codeword] : '0);
        if (word[30:0] != expected) begin
          mismatches++;
          if (mismatches <= 3) begin
            $display("  set %0d codeword %0d holds %h, expected %h", set, codeword, word[30:0], expected);
          end
        end
        nonzero += int'(word[30:0] != '0);
      end
      check(mismatches == 0, $sformatf("%s: set %0d (role %0d) holds the true syndromes", name, set, role));
      check(nonzero == nonzero_count(memory), $sformatf("%s: set %0d nonzero count %0d, memory has %0d",
                                                        name, set, nonzero_count(memory), nonzero));
    end
    begin
      int nonzero;
      nonzero = 0;
      for (int word = 0; word < 512; word++) begin
        nonzero += int'(memory_word((rotation + 3) % 4, word) != '0);
      end
      check(nonzero == 0 && nonzero_count((rotation + 3) % 4) == 0, $sformatf("%s: clear set zeroed", name));
    end
  endtask

  // Row updates timed as the stream sends them, 1020 a block: the information
  // rows of a row strip every 76 cycles, and the check rows of four row strips in
  // a burst every 305 cycles. The last row strip and the last burst (76 updates)
  // are finished only at the end of the period. With late_rows set they are sent
  // after the next period start, spread so that the last one is offered
  // spill_last cycles after it, and otherwise before it. row_duty is the
  // percentage of cycles that offer an update.
  typedef struct {
    int          earliest;
    int          block;
    bit          last;
    logic [8:0]  index;
    logic [30:0] value;
  } row_update_t;

  row_update_t row_queue [$];
  bit late_rows = 1'b1;
  int spill_last = 130;
  int row_duty = 100;
  int cycle = 0;

  function automatic void row_values(int number);
    for (int row = 0; row < 510; row++) begin
      information_value[number][row] = '0;
      check_value[number][row] = '0;
      for (int column = 0; column < 510; column++) begin
        if (sent[number][row][column] && column < 479) begin
          information_value[number][row] ^= contribution[510 + column];
        end
        if (sent[number][row][column] && column >= 479) begin
          check_value[number][row] ^= contribution[510 + column];
        end
      end
    end
  endfunction

  // Updates of a block as the stream finishes them, from its period start, and
  // the tail that the stream finishes only at the end of the period
  function automatic void block_updates(int number, output row_update_t updates [$], output row_update_t tail [$]);
    for (int strip = 0; strip < 32; strip++) begin
      for (int row = 16 * strip; row < 16 * strip + 16 && row < 510; row++) begin
        row_update_t update;
        update = '{earliest: 76 * (strip + 1) - 7 + row % 16, block: number, last: 1'b0, index: 9'(row),
                   value: information_value[number][row]};
        if (strip == 31) begin
          tail.push_back(update);
        end else begin
          updates.push_back(update);
        end
      end
    end
    for (int burst = 0; burst < 8; burst++) begin
      for (int row = 64 * burst; row < 64 * burst + 64 && row < 510; row++) begin
        row_update_t update;
        update = '{earliest: 305 * (burst + 1) - 7 + row % 64, block: number, last: row == 509, index: 9'(row),
                   value: check_value[number][row]};
        if (burst == 7) begin
          tail.push_back(update);
        end else begin
          updates.push_back(update);
        end
      end
    end
  endfunction

  row_update_t tail_updates [$];

  always @(posedge clk) begin
    if (row_update_valid && row_update_ready) begin
      void'(row_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    row_update_valid <= row_queue.size() != 0 && cycle >= row_queue[0].earliest
                        && (row_duty == 100 || $urandom_range(99) < row_duty);
    if (row_queue.size() != 0) begin
      row_update_index <= row_queue[0].index;
      row_update_value <= row_queue[0].value;
      row_update_last <= row_queue[0].last;
    end
  end

  // Period starts, seen at the falling edge so that every write of the ending
  // period is in the macros: the sets are checked, the read-out block is checked,
  // the new block goes into the in/out bank, and the rows are released.
  int readouts;

  always @(negedge clk) begin
    if (period_start) begin
      int readout;
      read_banks();
      // After the last block only the out and in sets are in use, and after an
      // abort none is checked
      if (period_number >= 0 && period_number < block_count) begin
        check_sets($sformatf("period %0d end", period_number), 3);
      end else if (period_number == block_count && aborted_block < 0) begin
        check_sets($sformatf("period %0d end", period_number), 2);
      end
      period_number++;
      readout = period_number - 3;
      if (readout >= 0) begin
        for (int row = 0; row < 510; row++) begin
          for (int column = 0; column < 510; column++) begin
            readout_copy[row][column] = readout < block_count ? bank_copy[bank_of[readout]][row][column] : 1'b0;
          end
        end
      end
      if (readout >= 0 && readout < block_count && readout != aborted_block) begin
        check(readout_enable, $sformatf("period %0d reads out block %0d", period_number, readout));
        check((readout_status & 4'(status_mask[readout])) == 4'(expected_status[readout]),
              $sformatf("block %0d status %b, expected %b", readout, readout_status, 4'(expected_status[readout])));
        // A block whose columns are never decoded keeps errors, which are only reported
        if (expected_residual[readout] >= 0) begin
          check(block_errors(readout) == expected_residual[readout],
                $sformatf("block %0d read out with %0d wrong bits, expected %0d", readout, block_errors(readout),
                          expected_residual[readout]));
        end else begin
          last_residual = block_errors(readout);
          $display("block %0d read out with %0d wrong bits", readout, last_residual);
        end
        readouts++;
      end else begin
        check(!readout_enable, $sformatf("period %0d has no block to read out", period_number));
      end

      // the previous block's tail, then the new block's updates
      for (int entry = 0; entry < tail_updates.size(); entry++) begin
        row_update_t update;
        update = tail_updates[entry];
        update.earliest = cycle + spill_last * (entry + 1) / tail_updates.size();
        withheld[update.index] ^= update.value;
        row_queue.push_back(update);
      end
      tail_updates.delete();
      if (period_number < block_count) begin
        row_update_t updates [$];
        bank_of[period_number] = int'(u_window.inout_bank);
        write_block(bank_of[period_number], period_number);
        row_values(period_number);
        block_updates(period_number, updates, tail_updates);
        if (late_rows) begin
          foreach (tail_updates[entry]) begin
            withheld[tail_updates[entry].index] ^= tail_updates[entry].value;
          end
        end else begin
          foreach (tail_updates[entry]) begin
            tail_updates[entry].earliest = 2300 + entry;
            updates.push_back(tail_updates[entry]);
          end
          tail_updates.delete();
        end
        updates.sort(entry) with (entry.earliest);
        foreach (updates[entry]) begin
          updates[entry].earliest += cycle;
          row_queue.push_back(updates[entry]);
        end
      end
    end
  end

  // An abort discards the rows of the block being received, as the stream does
  always @(posedge clk) begin
    if (block_abort) begin
      for (int entry = row_queue.size() - 1; entry >= 0; entry--) begin
        if (row_queue[entry].block == period_number) begin
          withheld[row_queue[entry].index] ^= row_queue[entry].value;
          row_queue.delete(entry);
        end
      end
      tail_updates.delete();
    end
  end

  // Monitors
  int dropped_total;
  int corrected_total;
  int decided_total;
  int dropped_period [MAX_BLOCKS + 4];
  int corrected_period [MAX_BLOCKS + 4];
  int iteration_reports;
  int four_iterations;
  int fewer_iterations;
  int fewest_iterations = 4;
  bit expect_four = 1'b1;
  int skid_overflows;
  int contribution_errors;

  always @(posedge clk) begin
    if (rst_n) begin
      dropped_total += int'(dropped_count);
      corrected_total += int'(corrected_count);
      decided_total += int'(decided_count);
      if (period_number >= 0) begin
        dropped_period[period_number] += int'(dropped_count);
        corrected_period[period_number] += int'(corrected_count);
      end
      if (iterations_valid) begin
        iteration_reports++;
        four_iterations += int'(iterations_last == 4'd4);
        fewer_iterations += int'(iterations_last != 4'd4);
        if (int'(iterations_last) < fewest_iterations) begin
          fewest_iterations = int'(iterations_last);
        end
        check(!expect_four || iterations_last == 4'd4, $sformatf("period %0d completed %0d iterations", period_number,
                                                 iterations_last));
      end
      if (u_window.u_retire.skid_valid && !u_window.u_retire.consume && u_window.u_retire.capture_moves) begin
        skid_overflows++;
      end
      if (u_window.u_retire.stage_valid[2]
          && (u_window.u_retire.row_contribution != contribution[u_window.u_retire.pair_3.index]
              || u_window.u_retire.column_crossing != contribution[510 + int'(u_window.u_retire.pair_3.index)])) begin
        contribution_errors++;
      end
    end
  end

  // Schedule figures: cycles from period start to the last pass done, waits and steals
  int period_cycle_count;
  int last_pass_cycle;
  int latest_pass_cycle;
  int wait_cycles_total;
  int steal_cycles_total;

  always @(posedge clk) begin
    period_cycle_count = period_start ? 0 : period_cycle_count + 1;
    if (u_window.pass_done) begin
      last_pass_cycle = period_cycle_count;
      if (period_cycle_count > latest_pass_cycle) begin
        latest_pass_cycle = period_cycle_count;
      end
    end
    wait_cycles_total += int'(u_window.u_retire.head_slot_valid && !u_window.u_retire.start);
    steal_cycles_total += int'(|u_window.u_retire.steal_a_now || |u_window.u_retire.write_a_now);
  end

  // Late rows: the last row update of a block taken after the period start, and
  // the first issue read of the period, after which no update may write the in
  // set. A period with a set to decode must not wait for rows for long.
  int latest_row_cycle;
  int first_issue_cycle;
  int latest_first_issue;
  int no_spill_issue;
  int late_in_writes;
  int stalled_periods;
  int space_low_cycles;
  int space_low_most;
  int port_conflicts;
  int clear_writes;

  always @(posedge clk) begin
    if (period_start) begin
      first_issue_cycle = -1;
      space_low_cycles = 0;
    end
    if (!u_window.flip_space && first_issue_cycle >= 0) begin
      space_low_cycles++;
      if (space_low_cycles > space_low_most) begin
        space_low_most = space_low_cycles;
      end
    end
    if (u_window.row_last_taken && u_window.row_spill && period_cycle_count > latest_row_cycle) begin
      latest_row_cycle = period_cycle_count;
    end
    if (u_window.issue_fire && first_issue_cycle < 0) begin
      first_issue_cycle = period_cycle_count;
      if (first_issue_cycle > latest_first_issue) begin
        latest_first_issue = first_issue_cycle;
      end
    end
    if (u_window.build_b_enable && u_window.build_b_memory == u_window.in_memory && first_issue_cycle >= 0) begin
      late_in_writes++;
    end
    if (period_cycle_count == 200 && first_issue_cycle < 0 && u_window.lane_enable != '0 && decode_enable) begin
      stalled_periods++;
      $display("period %0d has not issued 200 cycles after its start", period_number);
    end

    // the update unit and the retire stage never share a port, and nothing
    // but the zeroing writes the clear set
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] memory;
      memory = lane == 0 ? u_window.out_memory : u_window.in_memory;
      port_conflicts += int'(u_window.build_a_enable && u_window.build_a_memory == memory && u_window.set_a_enable[lane]);
      port_conflicts += int'(u_window.build_b_enable && u_window.build_b_memory == memory && u_window.set_b_enable[lane]);
    end
    clear_writes += int'(u_window.build_b_enable && u_window.build_b_memory == u_window.out_memory - 2'd1);
  end

  // Three-flip loop: issue read of in-set codeword 10 to the last crossing write
  int loop_issue = -1;
  int loop_last_write = -1;
  bit loop_armed = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (loop_armed && u_window.u_retire.issue_fire && u_window.issue_index == 9'd10 && loop_issue < 0) begin
      loop_issue = cycle;
    end
    if (loop_issue >= 0 && cycle - loop_issue < 20) begin
      for (int port = 0; port < 2; port++) begin
        logic       enable;
        logic       write;
        logic [8:0] address;
        enable = port == 0 ? u_window.set_b_enable[0] : u_window.set_a_enable[0];
        write = port == 0 ? u_window.set_b_write[0] : u_window.set_a_write[0];
        address = port == 0 ? u_window.set_b_address[0] : u_window.set_a_address[0];
        if (enable && write && (address == 9'd100 || address == 9'd200 || address == 9'd300)) begin
          loop_last_write = cycle;
        end
      end
    end
  end

  // Sequences
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic lock_and_wait_enable();
    locked <= 1'b1;
    signal_lost <= 1'b0;
    wait (zeroing);
    wait (!zeroing);
    @(posedge clk);
    check(window_enable, "window enabled after zeroing");
    for (int memory = 0; memory < 4; memory++) begin
      int nonzero;
      nonzero = 0;
      for (int word = 0; word < 512; word++) begin
        nonzero += int'(memory_word(memory, word) != '0);
      end
      check(nonzero == 0 && nonzero_count(memory) == 0, $sformatf("memory %0d zeroed", memory));
    end
  endtask

  // Runs block_count periods and loses the signal a little after the start of
  // one more block, as at the end of the stream; the window flushes and goes
  // idle. With flywheel set, no further block starts, so the flywheel starts
  // the next period and drops the last block.
  task automatic run_blocks(string name, bit flywheel = 1'b0);
    int complete;
    period_number = -1;
    readouts = 0;
    complete = flywheel ? block_count - 1 : block_count;
    for (int number = 0; number < block_count; number++) begin
      block_start <= 1'b1;
      @(posedge clk);
      block_start <= 1'b0;
      wait_cycles(PERIOD - 1);
    end
    if (!flywheel) begin
      block_start <= 1'b1;
      @(posedge clk);
      block_start <= 1'b0;
    end
    wait_cycles(300);
    signal_lost <= 1'b1;
    locked <= 1'b0;
    wait_cycles(2);
    check(flush, $sformatf("%s: flush after the loss of signal", name));
    wait (!flush);
    wait_cycles(10);
    check(readouts == complete, $sformatf("%s: %0d of %0d blocks read out", name, readouts, complete));
    check(!window_enable && !zeroing, $sformatf("%s: window idle after the flush", name));
    signal_lost <= 1'b0;
  endtask

  function automatic void clear_blocks();
    for (int number = 0; number < MAX_BLOCKS; number++) begin
      for (int row = 0; row < 510; row++) begin
        for (int column = 0; column < 510; column++) begin
          sent[number][row][column] = 1'b0;
        end
      end
      expected_residual[number] = 0;
      expected_status[number] = 0;
      status_mask[number] = 4'b1111;
    end
    for (int row = 0; row < 510; row++) begin
      withheld[row] = '0;
    end
    row_queue.delete();
    tail_updates.delete();
    for (int p = 0; p < MAX_BLOCKS + 4; p++) begin
      dropped_period[p] = 0;
      corrected_period[p] = 0;
    end
  endfunction

  initial begin
    int before_dropped;
    int errors_sent;

    period_number = -1;
    wait_cycles(10);
    rst_n <= 1'b1;

    // Directed run. Block 0 is frozen and keeps its two errors, so set 1 keeps
    // them and block 1 is reported uncorrectable. Block 2 holds rows 100, 200 and
    // 300 with four errors each, one of them in column 10: codeword 10 of set 3
    // then flips three bits whose crossings lie in the out set. Block 3 holds the
    // diagonal case of row 100 (columns 10, 20, 30, 100). No block follows block
    // 5, so the flywheel drops it and blocks 3 and 4 are read out in flush.
    clear_blocks();
    block_count = 6;
    sent[0][5][7] = 1'b1;
    sent[0][300][301] = 1'b1;
    for (int k = 0; k < 3; k++) begin
      sent[2][100 * (k + 1)][10] = 1'b1;
      for (int c = 0; c < 3; c++) begin
        sent[2][100 * (k + 1)][401 + 3 * k + c] = 1'b1;
      end
    end
    sent[3][100][10] = 1'b1;
    sent[3][100][20] = 1'b1;
    sent[3][100][30] = 1'b1;
    sent[3][100][100] = 1'b1;
    expected_residual[0] = 2;
    expected_status[0] = 4'b1000;
    expected_status[1] = 4'b0010;
    expected_status[2] = 4'b0001;
    expected_status[3] = 4'b0101;
    expected_status[4] = 4'b0100;
    aborted_block = 5;

    late_rows = 1'b0;
    lock_and_wait_enable();
    loop_armed = 1'b0;
    fork
      begin
        wait (period_number == 4);
        loop_armed = 1'b1;
      end
    join_none
    run_blocks("directed", 1'b1);
    aborted_block = -1;
    check(loop_issue >= 0 && loop_last_write - loop_issue + 1 == 12,
          $sformatf("three-flip loop takes %0d cycles from issue read to last write", loop_last_write - loop_issue + 1));
    check(dropped_period[5] == 1, $sformatf("diagonal case drops %0d results", dropped_period[5]));
    check(corrected_period[5] == 4, $sformatf("diagonal case commits %0d flips", corrected_period[5]));
    check(corrected_period[4] == 12, $sformatf("three-flip case commits %0d flips", corrected_period[4]));
    check(dropped_total == 1, $sformatf("directed run drops %0d results", dropped_total));
    $display("directed run without late rows: first issue read at most %0d cycles after the period start",
             latest_first_issue);
    check(latest_row_cycle == 0, "no late rows in the directed run");
    no_spill_issue = latest_first_issue;

    // Random run at the design input BER after a new lock. The tail of each
    // block is offered from the next period start on, as fast as it is taken.
    clear_blocks();
    block_count = 8;
    errors_sent = 0;
    for (int number = 1; number < block_count; number++) begin
      for (int row = 0; row < 510; row++) begin
        for (int column = 0; column < 510; column++) begin
          if ($urandom_range(0, 999_999) < 1000 && !(row == 509 && column >= 475 && column <= 478)) begin
            sent[number][row][column] = 1'b1;
            errors_sent++;
          end
        end
      end
      expected_status[number] = (number < block_count - 2) ? 4'b0001 : 4'b0101;
    end
    expected_status[0] = 4'b1000;
    expected_residual[block_count - 1] = -1;
    status_mask[block_count - 1] = 4'b1101;
    before_dropped = dropped_total;
    corrected_total = 0;
    late_rows = 1'b1;
    spill_last = 0;
    latest_row_cycle = 0;
    latest_first_issue = 0;
    space_low_most = 0;
    lock_and_wait_enable();
    run_blocks("random");
    check(corrected_total == errors_sent - last_residual,
          $sformatf("random run flips %0d bits for %0d errors, %0d left in the last block", corrected_total,
                    errors_sent, last_residual));
    $display("random run: %0d errors, %0d flips, %0d decided flips, %0d dropped results", errors_sent,
             corrected_total, decided_total, dropped_total - before_dropped);

    $display("fourth pass done at most %0d cycles after period start (issue stop %0d), %0d wait cycles, %0d A-port steals",
             latest_pass_cycle, rxfec_window_pkg::ISSUE_STOP, wait_cycles_total, steal_cycles_total);
    check(latest_pass_cycle < rxfec_window_pkg::ISSUE_STOP + 20, "every pass retires before the drain margin");
    $display("random run: last row update taken up to %0d cycles after the period start, first issue read at %0d (%0d without late rows), flip_space low up to %0d cycles a period",
             latest_row_cycle, latest_first_issue, no_spill_issue, space_low_most);
    check(latest_row_cycle > 0 && latest_first_issue == latest_row_cycle + 4,
          "random run: the first pass starts 4 cycles after the last row update");
    check(latest_row_cycle <= 80, "random run: late rows go first, one a cycle");

    // Late run at the design input BER. The last row update of every block comes
    // 130 cycles after the next period start, while the column pass sends its
    // updates. Block 7 is aborted 50 cycles into its period, while block 6's last
    // rows still come into the in set. Blocks 5 and 6 are then decoded and read
    // out in flush, and block 7 never is.
    clear_blocks();
    block_count = 8;
    aborted_block = 7;
    spill_last = 130;
    latest_row_cycle = 0;
    latest_first_issue = 0;
    space_low_most = 0;
    expect_four = 1'b0;
    four_iterations = 0;
    fewer_iterations = 0;
    for (int number = 1; number < block_count; number++) begin
      for (int row = 0; row < 510; row++) begin
        for (int column = 0; column < 510; column++) begin
          if ($urandom_range(0, 999_999) < 1000 && !(row == 509 && column >= 475 && column <= 478)) begin
            sent[number][row][column] = 1'b1;
          end
        end
      end
      expected_status[number] = (number < aborted_block - 2) ? 4'b0001 : 4'b0101;
    end
    expected_status[0] = 4'b1000;
    expected_residual[aborted_block - 1] = -1;
    status_mask[aborted_block - 1] = 4'b1101;
    lock_and_wait_enable();
    period_number = -1;
    readouts = 0;
    for (int number = 0; number < block_count; number++) begin
      block_start <= 1'b1;
      @(posedge clk);
      block_start <= 1'b0;
      if (number < aborted_block) begin
        wait_cycles(PERIOD - 1);
      end
    end
    wait (period_number == aborted_block);
    wait_cycles(50);
    block_abort <= 1'b1;
    @(posedge clk);
    block_abort <= 1'b0;
    wait_cycles(2);
    check(flush, "abort: flush after the abort");
    wait_cycles(8);
    signal_lost <= 1'b1;
    locked <= 1'b0;
    wait (!flush);
    wait_cycles(10);
    check(readouts == block_count - 1, $sformatf("abort: %0d of %0d blocks read out", readouts, block_count - 1));
    check(!window_enable && !zeroing, "abort: window idle after the flush");
    signal_lost <= 1'b0;
    aborted_block = -1;
    $display("late run: last row update taken up to %0d cycles after the period start, first issue read at %0d, flip_space low up to %0d cycles a period, %0d periods with four passes and %0d with fewer",
             latest_row_cycle, latest_first_issue, space_low_most, four_iterations, fewer_iterations);
    check(latest_row_cycle >= spill_last && latest_first_issue == latest_row_cycle + 4,
          "late run: the first pass starts 4 cycles after the last row update");
    check(four_iterations > 0 && fewer_iterations == 0, "late run: four passes in every period");

    // Stress run at four times the design BER: the retire stage waits and steals
    // often, and the sets must still hold the true syndromes at every period end
    clear_blocks();
    block_count = 6;
    wait_cycles_total = 0;
    steal_cycles_total = 0;
    four_iterations = 0;
    fewer_iterations = 0;
    fewest_iterations = 4;
    latest_row_cycle = 0;
    latest_first_issue = 0;
    space_low_most = 0;
    row_duty = 50;
    for (int number = 1; number < block_count; number++) begin
      for (int row = 0; row < 510; row++) begin
        for (int column = 0; column < 510; column++) begin
          if ($urandom_range(0, 999_999) < 4000 && !(row == 509 && column >= 475 && column <= 478)) begin
            sent[number][row][column] = 1'b1;
          end
        end
      end
    end
    for (int number = 0; number < block_count; number++) begin
      expected_residual[number] = -1;
      status_mask[number] = 4'b1100;
    end
    expected_status[0] = 4'b1000;
    expected_status[block_count - 2] = 4'b0100;
    expected_status[block_count - 1] = 4'b0100;
    lock_and_wait_enable();
    run_blocks("stress");
    $display("stress run: %0d wait cycles, %0d A-port steals, %0d periods with four passes and %0d with fewer (at least %0d)",
             wait_cycles_total, steal_cycles_total, four_iterations, fewer_iterations, fewest_iterations);
    $display("stress run: last row update taken up to %0d cycles after the period start, first issue read at %0d, flip_space low up to %0d cycles a period",
             latest_row_cycle, latest_first_issue, space_low_most);
    check(latest_first_issue == latest_row_cycle + 4, "stress run: the first pass starts 4 cycles after the last row update");
    check(wait_cycles_total > 100 && steal_cycles_total > 100, "stress run exercises waits and steals");

    check(iteration_reports > 0, $sformatf("%0d iteration reports", iteration_reports));
    check(skid_overflows == 0, $sformatf("%0d skid overflows", skid_overflows));
    check(contribution_errors == 0, $sformatf("%0d stepped contributions wrong", contribution_errors));
    check(padding_errors == 0, "no flip on padding");
    check(late_in_writes == 0, $sformatf("%0d update writes into the in set after its first issue read", late_in_writes));
    check(stalled_periods == 0, $sformatf("%0d periods waiting for rows 200 cycles after their start", stalled_periods));
    check(port_conflicts == 0, $sformatf("%0d cycles with the update unit and the retire stage on one port",
                                         port_conflicts));
    check(clear_writes == 0, $sformatf("%0d updates into the clear set", clear_writes));
    check(u_window.u_syndrome_ram0.u_sram.u_macro.errors + u_window.u_syndrome_ram1.u_sram.u_macro.errors
          + u_window.u_syndrome_ram2.u_sram.u_macro.errors + u_window.u_syndrome_ram3.u_sram.u_macro.errors == 0,
          "no double writes and macro pins tied as required");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

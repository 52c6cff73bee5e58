// Unit testbench of rxfec_banks against a mirror of the banks and the column syndromes it implies
module banks_tb;

  import rxfec_code_pkg::*;
  import rxfec_bank_pkg::*;

  localparam int PERIOD_CYCLES = 2438;
  localparam int RETIRE_LATENCY = 11;
  // The stream reads the older bank ahead from READOUT_CYCLE, so issue stops
  // early enough for the retire pipeline and the worst-case drain of 210 cycles.
  localparam int READOUT_CYCLE = 2411;
  localparam int ISSUE_STOP = READOUT_CYCLE - RETIRE_LATENCY - 210;
  localparam string TRACE_FILE = "tests/cases/bank_flip_trace.txt";
  // The packed rows may take at most 60 of the about 100 cycles that four passes
  // leave for stalls at the top level
  localparam int PACKED_STALL_LIMIT = 60;

  typedef struct packed {
    logic       valid;
    logic       older;
    logic [9:0] address;
    logic [7:0] position;
  } flip_t;

  typedef struct packed {
    flip_t [5:0] flips;
  } slot_t;

  typedef enum int {
    LOAD_NONE,
    LOAD_RANDOM,
    LOAD_BOUNDARY,
    LOAD_TRACE,
    LOAD_BURST,
    LOAD_HEAVY,
    LOAD_PACKED
  } load_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         period_start = 1'b0;
  logic         readout_early = 1'b0;
  logic [1:0]   inout_bank = 2'd0;
  logic         pass_enable = 1'b0;
  logic [3:0]   inout_enable = '0;
  logic [3:0]   inout_write = '0;
  logic [39:0]  inout_address = '0;
  logic [255:0] inout_write_data = '0;
  logic [255:0] inout_write_mask = '0;
  logic [255:0] inout_read_data;
  logic [3:0]   ahead_enable = '0;
  logic [39:0]  ahead_address = '0;
  logic [5:0]   flip_valid = '0;
  logic [5:0]   flip_older = '0;
  logic [59:0]  flip_address = '0;
  logic [47:0]  flip_position = '0;
  logic [30:0]  flip_crossing = '0;
  logic         flip_space;
  logic         writeback_idle;
  logic         pass_done;
  logic         build_update_valid;
  logic         build_update_ready = 1'b1;
  logic [8:0]   build_update_index;
  logic [30:0]  build_update_value;

  rxfec_banks dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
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
    .pass_done          (pass_done),
    .build_update_valid (build_update_valid),
    .build_update_ready (build_update_ready),
    .build_update_index (build_update_index),
    .build_update_value (build_update_value)
  );

  always #5 clk = ~clk;

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Mirror of the banks and the build set seen at the port
  logic [255:0] mirror [3][1024];
  bit           bank_written [3];
  logic [30:0]  row_syndrome [510];
  logic [30:0]  build_set [512];
  bit           pass_column_seen [512];
  int           pass_updates;
  int           late_updates;
  int           bad_updates;

  // Period state
  int    cycle;
  int    trace_period;
  int    newest_bank;
  int    older_bank;
  load_t load;
  bit    period_pass;

  // Flip bookkeeping for the report
  int flips_newest;
  int flips_older;
  int issued_slots;
  int stall_cycles;
  int dropped_slots;
  int max_queue_0;
  int max_queue_1;
  int period_queue_0;
  int period_queue_1;
  int low_space_0;
  int newest_writes;
  int older_writes;
  int pass_reads;
  int low_space_1;
  int last_flip_cycle;
  int idle_cycle;
  int pass_end_cycle;
  int urgent_cycle;
  int max_drain;
  int max_pass_end;
  int hold_violations;
  int readout_mismatches;
  int ahead_reads;
  int ahead_mismatches;
  int readout_tiles;
  int boundary_reads;
  int boundary_read_errors;
  bit boundary_read_pending;

  // Three traced periods
  slot_t trace [6][2040];

  function automatic logic [30:0] crossing_of(logic [9:0] address, logic [7:0] position);
    return row_syndrome[16 * int'(address[9:5]) + int'(position[7:4])];
  endfunction

  function automatic flip_t random_flip(bit older, int row);
    flip_t flip;
    int column;
    column = $urandom_range(0, 509);
    flip.valid = 1'b1;
    flip.older = older;
    flip.address = 10'(32 * (row / 16) + (column + 1) / 16);
    flip.position = 8'(16 * (row % 16) + (column + 1) % 16);
    return flip;
  endfunction

  function automatic flip_t flip_at(bit older, int row, int column);
    flip_t flip;
    flip.valid = 1'b1;
    flip.older = older;
    flip.address = 10'(32 * (row / 16) + (column + 1) / 16);
    flip.position = 8'(16 * (row % 16) + (column + 1) % 16);
    return flip;
  endfunction

  // One result of up to three flips in one row, distinct bits
  function automatic void random_result(output flip_t flips [3], input bit older, input int count, input int row);
    for (int k = 0; k < 3; k++) begin
      flips[k] = '0;
    end
    for (int k = 0; k < count; k++) begin
      bit fresh;
      do begin
        fresh = 1'b1;
        flips[k] = random_flip(older, row);
        for (int j = 0; j < k; j++) begin
          if (flips[j].address == flips[k].address && flips[j].position == flips[k].position) begin
            fresh = 1'b0;
          end
        end
      end while (!fresh);
    end
  endfunction

  // A recent older flip, flipped back now and then so that merged bits cancel
  flip_t recent_older;

  function automatic slot_t random_slot(int percent_0, int percent_1);
    slot_t slot;
    flip_t flips [3];
    slot = '0;
    if ($urandom_range(0, 99) < percent_0) begin
      random_result(flips, 1'b1, $urandom_range(1, 3), $urandom_range(0, 509));
      for (int k = 0; k < 3; k++) begin
        slot.flips[k] = flips[k];
      end
      if (recent_older.valid && $urandom_range(0, 3) == 0) begin
        slot.flips[0] = recent_older;
        slot.flips[1] = '0;
        slot.flips[2] = '0;
      end
      recent_older = slot.flips[$urandom_range(0, 2)];
    end
    if ($urandom_range(0, 99) < percent_1) begin
      random_result(flips, 1'b0, $urandom_range(1, 3), $urandom_range(0, 509));
      for (int k = 0; k < 3; k++) begin
        slot.flips[3 + k] = flips[k];
        if ($urandom_range(0, 3) == 0) begin
          slot.flips[3 + k].older = 1'b1;
        end
      end
    end
    return slot;
  endfunction

  // A newest flip into the strip the pass is about to read or is reading
  function automatic slot_t boundary_slot();
    slot_t slot;
    int strip;
    int row;
    int column;
    slot = '0;
    strip = int'(dut.pass_strip);
    if (strip > 31) begin
      return slot;
    end
    row = $urandom_range(0, 509);
    for (int k = 0; k < 3; k++) begin
      int target;
      target = strip + (k == 2 ? 1 : 0);
      if (target > 31) begin
        target = 31;
      end
      column = 16 * target + $urandom_range(0, 15) - 1;
      if (column < 0) begin
        column = 0;
      end
      if (column > 509) begin
        column = 509;
      end
      slot.flips[3 + k].valid = 1'b1;
      slot.flips[3 + k].older = 1'b0;
      slot.flips[3 + k].address = 10'(32 * (row / 16) + (column + 1) / 16);
      slot.flips[3 + k].position = 8'(16 * (row % 16) + (column + 1) % 16);
      for (int j = 0; j < k; j++) begin
        if (slot.flips[3 + j] == slot.flips[3 + k]) begin
          slot.flips[3 + k].valid = 1'b0;
        end
      end
    end
    return slot;
  endfunction

  // Six flips a cycle, the older ones all in macro 0
  function automatic slot_t burst_slot();
    slot_t slot;
    flip_t flips [3];
    int row;
    row = 16 * $urandom_range(0, 31) + 2 * $urandom_range(0, 3);
    if (row > 509) begin
      row = 0;
    end
    random_result(flips, 1'b1, 3, row);
    for (int k = 0; k < 3; k++) begin
      slot.flips[k] = flips[k];
    end
    random_result(flips, 1'b0, 3, $urandom_range(0, 509));
    for (int k = 0; k < 3; k++) begin
      slot.flips[3 + k] = flips[k];
    end
    return slot;
  endfunction

  // Errors packed into two regions of the newest block, 48 rows by 48 columns
  // and 31 rows by 32 columns, three in every row, found in the first pass
  function automatic slot_t packed_slot(int slot_index);
    slot_t slot;
    int first_column;
    int width;
    int columns [3];
    slot = '0;
    if (slot_index >= 100 && slot_index < 148) begin
      first_column = 250;
      width = 48;
    end else if (slot_index >= 300 && slot_index < 331) begin
      first_column = 400;
      width = 32;
    end else begin
      return slot;
    end
    columns[0] = $urandom_range(0, width - 1);
    do columns[1] = $urandom_range(0, width - 1); while (columns[1] == columns[0]);
    do columns[2] = $urandom_range(0, width - 1); while (columns[2] == columns[0] || columns[2] == columns[1]);
    for (int k = 0; k < 3; k++) begin
      slot.flips[3 + k] = flip_at(1'b0, slot_index, first_column + columns[k]);
    end
    return slot;
  endfunction

  function automatic slot_t next_slot(int slot_index);
    case (load)
      LOAD_RANDOM: return random_slot(20, 40);
      LOAD_BOUNDARY: return ($urandom_range(0, 3) == 0) ? boundary_slot() : random_slot(10, 10);
      LOAD_TRACE: return (slot_index < 2040) ? trace[trace_period][slot_index] : '0;
      LOAD_BURST: return burst_slot();
      LOAD_HEAVY: return random_slot(0, 100);
      LOAD_PACKED: return packed_slot(slot_index);
      default: return '0;
    endcase
  endfunction

  // Retire pipeline: a slot issued in cycle n retires in cycle n + RETIRE_LATENCY
  slot_t retire_line [RETIRE_LATENCY];
  int    slot_index;
  bit    trace_ended;

  task automatic drive_cycle();
    slot_t retiring;
    slot_t issued;
    logic [30:0] crossing;

    retiring = retire_line[0];
    for (int k = 0; k < RETIRE_LATENCY - 1; k++) begin
      retire_line[k] = retire_line[k + 1];
    end

    issued = '0;
    if (load != LOAD_NONE && cycle < ISSUE_STOP) begin
      if (flip_space) begin
        issued = next_slot(slot_index);
        slot_index++;
        issued_slots++;
      end else begin
        stall_cycles++;
      end
    end
    retire_line[RETIRE_LATENCY - 1] = issued;

    // Commit into the mirror
    crossing = '0;
    for (int k = 0; k < 6; k++) begin
      flip_t flip;
      flip = retiring.flips[k];
      flip_valid[k] = flip.valid;
      flip_older[k] = flip.older;
      flip_address[10 * k +: 10] = flip.address;
      flip_position[8 * k +: 8] = flip.position;
      if (flip.valid) begin
        int bank;
        bank = flip.older ? older_bank : newest_bank;
        mirror[bank][flip.address][flip.position] = ~mirror[bank][flip.address][flip.position];
        last_flip_cycle = cycle;
        if (flip.older) begin
          flips_older++;
        end else begin
          flips_newest++;
          if (k >= 3) begin
            crossing = crossing_of(flip.address, flip.position);
          end
        end
      end
    end
    flip_crossing = crossing;
  endtask

  // In/out traffic: read tile k in cycle 2k, write its first beat in cycle
  // 2k + 1 together with the second beat of tile k - 1
  logic [255:0] new_block [1024];
  int           expected_read_tile [4];
  bit           expected_read_valid [4];

  // A read in the last cycle of a period returns in the next one
  logic [255:0] last_read_value;

  // Read-ahead: from READOUT_CYCLE the older bank is read on its own port while
  // the in/out port writes, and every word read must be the older bank's.
  logic [255:0] ahead_expected [PERIOD_CYCLES];
  bit           ahead_issued [PERIOD_CYCLES];

  task automatic drive_ahead();
    int tile;
    readout_early = cycle == READOUT_CYCLE;
    ahead_enable = '0;
    ahead_issued[cycle] = 1'b0;
    if (cycle > READOUT_CYCLE && cycle < PERIOD_CYCLES - 3 && bank_written[older_bank]) begin
      tile = (37 * cycle) % 1024;
      ahead_enable = 4'b1111;
      ahead_address = {4{10'(tile)}};
      ahead_expected[cycle] = mirror[older_bank][tile];
      ahead_issued[cycle] = 1'b1;
      tile = (cycle * 11) % 1024;
      inout_enable = 4'b1111;
      inout_write = 4'b1111;
      inout_address = {4{10'(tile)}};
      inout_write_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      mirror[inout_bank][tile] = inout_write_data;
    end
  endtask

  task automatic check_ahead();
    if (cycle >= 2 && cycle < PERIOD_CYCLES && ahead_issued[cycle - 2]) begin
      ahead_reads++;
      if (inout_read_data !== ahead_expected[cycle - 2]) begin
        ahead_mismatches++;
      end
    end
  endtask

  task automatic drive_inout();
    int tile;
    int previous;
    inout_enable = '0;
    inout_write = '0;
    inout_write_mask = '1;
    if (cycle == PERIOD_CYCLES - 1) begin
      inout_enable = 4'b1111;
      inout_address = {4{10'd1023}};
      last_read_value = mirror[inout_bank][1023];
    end
    if (cycle < 2 * 1024 + 2) begin
      tile = cycle / 2;
      if (cycle % 2 == 0 && tile < 1024) begin
        inout_enable = 4'b1111;
        inout_address = {4{10'(tile)}};
        expected_tile_value[tile] = mirror[inout_bank][tile];
      end else if (cycle % 2 == 1) begin
        previous = tile - 1;
        if (tile < 1024) begin
          inout_enable[1:0] = 2'b11;
          inout_write[1:0] = 2'b11;
          inout_address[19:0] = {2{10'(tile)}};
          inout_write_data[127:0] = new_block[tile][127:0];
          mirror[inout_bank][tile][127:0] = new_block[tile][127:0];
        end
        if (previous >= 0) begin
          inout_enable[3:2] = 2'b11;
          inout_write[3:2] = 2'b11;
          inout_address[39:20] = {2{10'(previous)}};
          inout_write_data[255:128] = new_block[previous][255:128];
          mirror[inout_bank][previous][255:128] = new_block[previous][255:128];
        end
      end
    end
  endtask

  // Read-out check: the word read in cycle n is at the port in cycle n + 2
  logic [255:0] expected_tile_value [1024];

  task automatic check_readout();
    int tile;
    if (cycle >= 2 && cycle < 2 * 1024 + 2 && cycle % 2 == 0 && bank_written[inout_bank]) begin
      tile = cycle / 2 - 1;
      readout_tiles++;
      if (inout_read_data !== expected_tile_value[tile]) begin
        readout_mismatches++;
        if (readout_mismatches < 5) begin
          $display("read-out mismatch: bank %0d tile %0d", inout_bank, tile);
        end
      end
    end
  endtask

  // Build-set updates
  always @(posedge clk) begin
    if (rst_n && build_update_valid && build_update_ready) begin
      if (build_update_index > 9'd509) begin
        bad_updates++;
      end else begin
        build_set[build_update_index] <= build_set[build_update_index] ^ build_update_value;
        if (dut.u_column_pass.update_from_pass) begin
          if (pass_column_seen[build_update_index]) begin
            bad_updates++;
          end
          pass_column_seen[build_update_index] <= 1'b1;
          pass_updates++;
        end else begin
          late_updates++;
        end
      end
    end
  end

  // Hold rule: no write into a strip between its first and last pass read
  int strip_first_read [32];
  int strip_last_read [32];

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_writeback.u_newest.pass_read_now) begin
        int strip;
        strip = int'(dut.u_writeback.u_newest.pass_read_address[4:0]);
        if (strip_first_read[strip] < 0) begin
          strip_first_read[strip] <= cycle;
        end
        if (dut.u_writeback.u_newest.pass_read_address[9:5] == 5'd31) begin
          strip_last_read[strip] <= cycle;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.newest_enable[lane] && dut.newest_write[lane]) begin
          int strip;
          strip = int'(dut.newest_address[10 * lane +: 5]);
          if (strip_first_read[strip] >= 0 && strip_last_read[strip] < 0) begin
            hold_violations++;
            if (hold_violations < 5) begin
              $display("hold violation: cycle %0d strip %0d", cycle, strip);
            end
          end
        end
      end
    end
  end

  // Occupancy of the result queues
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.u_writeback.u_queue_0.count) > period_queue_0) begin
        period_queue_0 = int'(dut.u_writeback.u_queue_0.count);
      end
      if (int'(dut.u_writeback.u_queue_1.count) > period_queue_1) begin
        period_queue_1 = int'(dut.u_writeback.u_queue_1.count);
      end
      low_space_0 += int'(!dut.u_writeback.reserve_0);
      newest_writes += $countones(dut.newest_write);
      older_writes += $countones(dut.older_write);
      pass_reads += int'(dut.u_writeback.u_newest.pass_read_now);
      low_space_1 += int'(!dut.u_writeback.reserve_1);
    end
  end

  // Column syndromes of a bank, from the mirror
  task automatic column_syndromes(input int bank, output logic [30:0] syndromes [512]);
    for (int b = 0; b < 512; b++) begin
      syndromes[b] = '0;
    end
    for (int address = 0; address < 1024; address++) begin
      for (int bit_index = 0; bit_index < 256; bit_index++) begin
        int row;
        int grid_column;
        row = 16 * (address / 32) + bit_index / 16;
        grid_column = 16 * (address % 32) + bit_index % 16;
        if (row < 510 && grid_column >= 1 && grid_column <= 510 && mirror[bank][address][bit_index]) begin
          syndromes[grid_column - 1] = syndromes[grid_column - 1] ^ row_syndrome[row];
        end
      end
    end
  endtask

  task automatic run_period(int bank, bit with_pass, load_t period_load, string name);
    logic [30:0] expected [512];
    int mismatches;
    int columns_seen;

    // Roles and counters
    @(negedge clk);
    inout_bank = 2'(bank);
    newest_bank = (bank + 2) % 3;
    older_bank = (bank + 1) % 3;
    pass_enable = with_pass;
    period_pass = with_pass;
    load = period_load;
    period_start = 1'b1;
    cycle = 0;
    slot_index = 0;
    flips_newest = 0;
    flips_older = 0;
    issued_slots = 0;
    stall_cycles = 0;
    pass_updates = 0;
    late_updates = 0;
    period_queue_0 = 0;
    period_queue_1 = 0;
    low_space_0 = 0;
    newest_writes = 0;
    older_writes = 0;
    pass_reads = 0;
    low_space_1 = 0;
    bad_updates = 0;
    last_flip_cycle = -1;
    idle_cycle = -1;
    pass_end_cycle = -1;
    urgent_cycle = -1;
    for (int b = 0; b < 512; b++) begin
      build_set[b] = '0;
      pass_column_seen[b] = 1'b0;
    end
    for (int s = 0; s < 32; s++) begin
      strip_first_read[s] = -1;
      strip_last_read[s] = -1;
    end
    for (int tile = 0; tile < 1024; tile++) begin
      new_block[tile] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    // The period
    repeat (PERIOD_CYCLES) begin
      drive_inout();
      drive_ahead();
      drive_cycle();
      if (period_load == LOAD_BOUNDARY || period_load == LOAD_HEAVY || period_load == LOAD_RANDOM) begin
        build_update_ready = ($urandom_range(0, 7) != 0);
      end else begin
        build_update_ready = 1'b1;
      end
      @(negedge clk);
      period_start = 1'b0;
      cycle++;
      check_readout();
      check_ahead();
      if (cycle == 1 && boundary_read_pending) begin
        boundary_reads++;
        boundary_read_errors += int'(inout_read_data !== last_read_value);
        boundary_read_pending = 1'b0;
      end
      if (!writeback_idle) begin
        idle_cycle = -1;
      end else if (idle_cycle < 0) begin
        idle_cycle = cycle;
      end
      if (urgent_cycle < 0 && dut.pass_urgent) begin
        urgent_cycle = cycle;
      end
      if (pass_end_cycle < 0 && with_pass && dut.pass_strip == 6'd32) begin
        pass_end_cycle = cycle;
      end
    end
    bank_written[bank] = 1'b1;
    boundary_read_pending = 1'b1;
    dropped_slots = (period_load == LOAD_TRACE && slot_index < 2040) ? 2040 - slot_index : 0;

    // End-of-period checks
    check(writeback_idle, $sformatf("%s: every flip written before period_start", name));
    check(pass_done, $sformatf("%s: pass_done before period_start", name));
    check(bad_updates == 0, $sformatf("%s: build updates in range and each column once", name));
    columns_seen = 0;
    for (int b = 0; b < 510; b++) begin
      columns_seen += int'(pass_column_seen[b]);
    end
    if (with_pass) begin
      column_syndromes(newest_bank, expected);
      mismatches = 0;
      for (int b = 0; b < 510; b++) begin
        if (build_set[b] !== expected[b]) begin
          mismatches++;
        end
      end
      check(columns_seen == 510 && pass_updates == 510, $sformatf("%s: 510 column updates", name));
      check(mismatches == 0, $sformatf("%s: build set equals the column syndromes of the corrected newest block (%0d late crossings)", name, late_updates));
      check(pass_end_cycle >= 0 && pass_end_cycle <= PASS_DEADLINE, $sformatf("%s: pass reads done in cycle %0d, deadline %0d", name, pass_end_cycle, PASS_DEADLINE));
      if (pass_end_cycle > max_pass_end) begin
        max_pass_end = pass_end_cycle;
      end
    end else begin
      check(pass_updates == 0 && late_updates == 0, $sformatf("%s: no build updates without a pass", name));
    end
    if (period_load != LOAD_NONE) begin
      int drain;
      // Words below the write-back threshold wait for the pass, so the drain counts from the later end
      drain = (idle_cycle < 0) ? PERIOD_CYCLES : idle_cycle - ((pass_end_cycle > last_flip_cycle) ? pass_end_cycle : last_flip_cycle);
      if (drain < 0) begin
        drain = 0;
      end
      if (drain > max_drain) begin
        max_drain = drain;
      end
      $display("INFO %s: %0d newest and %0d older flips, %0d slots issued, %0d stall cycles (queue 0 %0d, queue 1 %0d), %0d slots not issued, largest queues %0d and %0d, pass urgent from cycle %0d, reads done in cycle %0d, idle %0d cycles after the last flip or the pass's last read, %0d late crossings",
               name, flips_newest, flips_older, issued_slots, stall_cycles, low_space_0, low_space_1, dropped_slots, period_queue_0, period_queue_1, urgent_cycle, pass_end_cycle, drain, late_updates);
      $display("INFO %s: newest bank %0d pass reads and %0d tile-row writes (%0d%% of macro cycles), older bank %0d tile-row writes (%0d%%)",
               name, pass_reads, newest_writes, (400 * pass_reads + 200 * newest_writes) / (4 * PERIOD_CYCLES), older_writes, (200 * older_writes) / (4 * PERIOD_CYCLES));
      if (period_queue_0 > max_queue_0) begin
        max_queue_0 = period_queue_0;
      end
      if (period_queue_1 > max_queue_1) begin
        max_queue_1 = period_queue_1;
      end
    end
  endtask

  // Read latency of one macro: valid two cycles after the read, held after
  task automatic latency_test();
    logic [255:0] word;
    logic [255:0] earlier;
    word = {8{$urandom}};
    @(negedge clk);
    inout_bank = 2'd0;
    inout_enable = 4'b1111;
    inout_write = 4'b1111;
    inout_write_mask = '1;
    inout_address = {4{10'd5}};
    inout_write_data = word;
    @(negedge clk);
    inout_write = 4'b0000;
    @(negedge clk);
    inout_enable = 4'b0000;
    earlier = inout_read_data;
    @(negedge clk);
    check(inout_read_data == word && earlier != word, "read data valid two cycles after the read");
    repeat (3) @(negedge clk);
    check(inout_read_data == word, "read data held until the next read");
    mirror[0][5] = word;
  endtask

  initial begin
    int file;
    int code;
    string line;

    for (int row = 0; row < 510; row++) begin
      row_syndrome[row] = bit_syndrome(row);
    end
    for (int bank = 0; bank < 3; bank++) begin
      bank_written[bank] = 1'b0;
    end
    for (int k = 0; k < RETIRE_LATENCY; k++) begin
      retire_line[k] = '0;
    end
    max_queue_0 = 0;
    max_queue_1 = 0;
    recent_older = '0;
    max_drain = 0;
    max_pass_end = 0;
    hold_violations = 0;
    readout_mismatches = 0;
    ahead_reads = 0;
    ahead_mismatches = 0;
    readout_tiles = 0;
    boundary_reads = 0;
    boundary_read_errors = 0;
    boundary_read_pending = 1'b0;
    cycle = 1 << 20;
    load = LOAD_NONE;

    // Traced periods, three at the design BER and three at the peak load
    for (int period = 0; period < 6; period++) begin
      for (int slot = 0; slot < 2040; slot++) begin
        trace[period][slot] = '0;
      end
    end
    file = $fopen(TRACE_FILE, "r");
    check(file != 0, "flip trace opened");
    while (file != 0 && !$feof(file)) begin
      int period;
      int slot;
      int decoder;
      int older;
      int address;
      int position;
      code = $fgets(line, file);
      if (code > 0 && line.getc(0) != "#") begin
        if ($sscanf(line, "%d %d %d %d %h %h", period, slot, decoder, older, address, position) == 6) begin
          for (int k = 3 * decoder; k < 3 * decoder + 3; k++) begin
            if (!trace[period][slot].flips[k].valid) begin
              trace[period][slot].flips[k] = {1'b1, 1'(older), 10'(address), 8'(position)};
              break;
            end
          end
        end
      end
    end
    if (file != 0) begin
      $fclose(file);
    end

    // Reset
    repeat (8) @(negedge clk);
    check(flip_space && writeback_idle && pass_done && !build_update_valid, "outputs idle during reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    latency_test();

    run_period(1, 1'b0, LOAD_NONE, "fill bank 1");
    run_period(2, 1'b1, LOAD_NONE, "pass without flips");
    run_period(0, 1'b1, LOAD_RANDOM, "random flips");
    run_period(1, 1'b1, LOAD_BOUNDARY, "flips at strip boundaries");
    for (int period = 0; period < 6; period++) begin
      trace_period = period;
      run_period((2 + period) % 3, 1'b1, LOAD_TRACE, $sformatf("trace period %0d (%s)", period, period < 3 ? "design BER" : "4e-3"));
    end
    run_period(2, 1'b1, LOAD_PACKED, "packed rows");
    check(stall_cycles <= PACKED_STALL_LIMIT, $sformatf("packed rows: %0d stall cycles, at most %0d", stall_cycles, PACKED_STALL_LIMIT));
    run_period(0, 1'b1, LOAD_BURST, "six flips a cycle");
    run_period(1, 1'b1, LOAD_HEAVY, "newest bank saturated");
    run_period(2, 1'b0, LOAD_RANDOM, "flips without a pass");
    run_period(0, 1'b1, LOAD_NONE, "read-out 1");
    run_period(1, 1'b1, LOAD_NONE, "read-out 2");
    run_period(2, 1'b1, LOAD_NONE, "read-out 3");

    check(hold_violations == 0, "no write into a strip while the pass reads it");
    check(boundary_reads > 10 && boundary_read_errors == 0, "a read in the last cycle of a period returns its own bank's word");
    check(readout_mismatches == 0 && readout_tiles > 10000, $sformatf("every tile read out equals the mirror (%0d tiles)", readout_tiles));
    check(ahead_mismatches == 0 && ahead_reads > 200, $sformatf("every read ahead returns the older bank's word (%0d reads)", ahead_reads));
    $display("INFO largest result queues %0d and %0d of %0d, longest drain %0d cycles, latest pass end cycle %0d",
             max_queue_0, max_queue_1, QUEUE_DEPTH, max_drain, max_pass_end);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

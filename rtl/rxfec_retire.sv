// Issue front end and retire stage of the two decoders
//
// Both sets are read on port A at the same codeword index, and the syndromes go
// through a one-word skid to the decoders. A result pair waits at the retire
// head, with the decoders' clock stopped and nothing issued, until the port
// slots that its crossing reads and writes need are free and no pending write in
// those slots targets a word it must read. A started pair reads its crossing
// words, decides its commit three cycles later, and writes in that cycle and the
// next. Within one memory the q-th crossing of a pair takes the q-th free read
// slot and the q-th free write slot, and the write-back the write slot after.
module rxfec_retire
  import rxfec_code_pkg::*;
  import rxfec_window_pkg::*;
(
  input  logic              clk,
  input  logic              decoder_clk,
  input  logic              retire_clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // schedule
  input  logic              period_start,
  input  logic              issue_request,
  input  logic [8:0]        issue_index,
  output logic              issue_fire,
  input  logic [1:0]        lane_enable,
  input  logic [1:0]        readout_kind,
  input  logic [1:0]        older_kind,
  input  logic [1:0]        newest_kind,
  output logic              pass_done,
  output logic              retire_busy,
  output logic              decoder_clock_enable,

  // decoders
  output logic [1:0]        decoder_valid,
  output logic [1:0][30:0]  decoder_syndrome,
  input  logic [1:0]        result_valid,
  input  logic [1:0]        result_fail,
  input  logic [1:0][1:0]   result_count,
  input  logic [1:0][29:0]  result_index,

  // out set (0) and in set (1) ports
  output logic [1:0]        set_a_enable,
  output logic [1:0]        set_a_write,
  output logic [1:0][8:0]   set_a_address,
  output logic [1:0][31:0]  set_a_write_data,
  input  logic [1:0][31:0]  set_a_read_data,
  output logic [1:0]        set_b_enable,
  output logic [1:0]        set_b_write,
  output logic [1:0][8:0]   set_b_address,
  output logic [1:0][31:0]  set_b_write_data,
  input  logic [1:0][31:0]  set_b_read_data,
  output logic [1:0][2:0]   count_delta,

  // committed flips
  output logic [5:0]        flip_valid,
  output logic [5:0]        flip_older,
  output logic [59:0]       flip_address,
  output logic [47:0]       flip_position,
  output logic [30:0]       flip_crossing,

  // counter events
  output logic [2:0]        corrected_count,
  output logic [2:0]        decided_count,
  output logic [1:0]        dropped_count,
  output logic              corrected_older,
  output logic              corrected_newest
);

  logic advance;
  logic start;

  // clocks
  logic issue_clock;
  logic capture_clock;
  logic skid_clock;
  logic contribution_clock;

  // Issue and skid

  logic [1:0] steal_a_now;
  logic [1:0] write_a_now;
  logic       read_a_last;
  logic       issue_last;
  logic [8:0] issue_last_index;
  logic       capture_valid;
  logic [8:0] capture_index;
  logic       skid_valid;
  logic [1:0] skid_select;
  logic [8:0] skid_index;
  logic [1:0][30:0] skid_syndrome;
  logic       head_valid;
  logic [8:0] head_index;
  logic       consume;
  logic       capture_taken;
  logic       capture_moves;

  assign issue_fire = issue_request && advance && !skid_valid && !(|steal_a_now) && !(|write_a_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_last <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      read_a_last <= issue_fire || (|steal_a_now);
      issue_last <= issue_fire;
    end
  end

  rxfec_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_fire),
    .test_enable (test_enable),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_last_index <= issue_index;
  end

  // The capture registers are overwritten at the end of a cycle that follows an
  // A read, so a slot still waiting there moves to the skid first. No issue read
  // is made while the skid holds a slot, and a steal waits while a full skid
  // would have to take another slot, which keeps one skid word enough.
  assign head_valid = skid_valid || capture_valid;
  assign head_index = skid_valid ? skid_index : capture_index;
  assign consume = advance && head_valid;
  assign capture_taken = consume && !skid_valid;
  assign capture_moves = read_a_last && capture_valid && !capture_taken;

  logic capture_valid_next;
  logic skid_valid_next;

  assign capture_valid_next = read_a_last ? issue_last : (capture_valid && !capture_taken);
  assign skid_valid_next = (skid_valid && !consume) || capture_moves;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // The decoder input select is a copy of skid_valid that may differ while the
  // head is empty. It keeps the wide data select off the issue decision. It is
  // held once for each decoder, with a keep on each block so that synthesis
  // does not merge the two.
  for (genvar lane = 0; lane < 2; lane++) begin : g_skid_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_select[lane] <= 1'b1;
      end else begin
        skid_select[lane] <= skid_valid_next || !capture_valid_next;
      end
    end
  end

  rxfec_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_a_last),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  rxfec_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (capture_moves),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_index <= issue_last_index;
  end

  always_ff @(posedge skid_clock) begin
    skid_index <= capture_index;
    skid_syndrome[0] <= set_a_read_data[0][30:0];
    skid_syndrome[1] <= set_a_read_data[1][30:0];
  end

  // Decoder inputs, zero syndromes are not decoded
  for (genvar lane = 0; lane < 2; lane++) begin : g_decoder_input
    assign decoder_syndrome[lane] = skid_select[lane] ? skid_syndrome[lane] : set_a_read_data[lane][30:0];
    assign decoder_valid[lane] = head_valid && lane_enable[lane] && (|decoder_syndrome[lane]);
  end

  // Slot pipeline beside the decoders
  localparam int DECODER_STAGES = 4;

  logic [DECODER_STAGES-1:0]      slot_valid;
  logic [DECODER_STAGES-1:0][8:0] slot_index;
  logic [8:0]                     result_slot_index;

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[DECODER_STAGES-2:0], head_valid};
    end
  end

  always_ff @(posedge decoder_clk) begin
    slot_index <= {slot_index[DECODER_STAGES-2:0], head_index};
  end

  assign result_slot_index = slot_index[DECODER_STAGES-1];

  // Retire head: flip classification

  // A flip at index j below 510 is row j, column r of the earlier block of the
  // set, and from 510 on row r, column j - 510 of the later block. We keep the
  // coordinate other than r and whether it is the row (low).
  function automatic logic [8:0] flip_row(logic low, logic [8:0] other, logic [8:0] index);
    return low ? other : index;
  endfunction

  function automatic logic [8:0] flip_column(logic low, logic [8:0] other, logic [8:0] index);
    return low ? index : other;
  endfunction

  // Lane 0 crosses into the in set at its column, lane 1 into the out set at its row
  function automatic logic [8:0] crossing_of(int lane, logic low, logic [8:0] other, logic [8:0] index);
    return (lane == 0) ? flip_column(low, other, index) : flip_row(low, other, index);
  endfunction

  logic       head_slot_valid;
  logic [8:0] head_slot_index;
  logic [1:0] head_result;
  logic [1:0][2:0] head_present;
  logic [1:0][2:0][1:0] head_kind;
  logic [1:0][2:0] head_low;
  logic [1:0][2:0][8:0] head_other;
  logic [1:0][2:0] head_diagonal;
  logic [1:0][2:0][8:0] head_crossing;

  logic [1:0] classify_result;
  logic [1:0][2:0] classify_present;
  logic [1:0][2:0][1:0] classify_kind;
  logic [1:0][2:0] classify_low;
  logic [1:0][2:0][8:0] classify_other;
  logic [1:0][2:0] classify_diagonal;
  logic [1:0][2:0][8:0] classify_crossing;

  // Fill bits at row 509, columns 475 to 478
  localparam int FILL_ROW = 509;
  localparam int FILL_FIRST = 475;
  localparam int FILL_LAST = 478;

  logic fill_row;
  logic fill_column;

  assign fill_row = result_slot_index == 9'(FILL_ROW);
  assign fill_column = result_slot_index >= 9'(FILL_FIRST) && result_slot_index <= 9'(FILL_LAST);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      classify_result[lane] = result_valid[lane] && !result_fail[lane] && result_count[lane] != 2'd0;
      for (int k = 0; k < 3; k++) begin
        logic [9:0] index;
        logic       fill;
        index = result_index[lane][10 * k +: 10];
        classify_low[lane][k] = index < 10'(CODEWORDS);
        classify_other[lane][k] = classify_low[lane][k] ? index[8:0] : 9'(index - 10'(CODEWORDS));
        classify_present[lane][k] = classify_result[lane] && 2'(k) < result_count[lane];
        classify_crossing[lane][k] = crossing_of(lane, classify_low[lane][k], classify_other[lane][k],
                                                 result_slot_index);
        classify_diagonal[lane][k] = (lane == 0 ? classify_low[lane][k] : !classify_low[lane][k])
                                     || classify_other[lane][k] == result_slot_index;
        fill = classify_low[lane][k] ? (index == 10'(FILL_ROW) && fill_column)
                                     : (fill_row && index >= 10'(CODEWORDS + FILL_FIRST)
                                        && index <= 10'(CODEWORDS + FILL_LAST));
        if (lane == 0) begin
          classify_kind[lane][k] = classify_low[lane][k] ? readout_kind : older_kind;
        end else begin
          classify_kind[lane][k] = classify_low[lane][k] ? older_kind : newest_kind;
        end
        if (fill) begin
          classify_kind[lane][k] = KIND_DROP;
        end
      end
    end
  end

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot_valid <= 1'b0;
    end else begin
      head_slot_valid <= slot_valid[DECODER_STAGES-1];
    end
  end

  always_ff @(posedge decoder_clk) begin
    head_slot_index <= result_slot_index;
    head_result <= classify_result;
    head_present <= classify_present;
    head_kind <= classify_kind;
    head_low <= classify_low;
    head_other <= classify_other;
    head_diagonal <= classify_diagonal;
    head_crossing <= classify_crossing;
  end

  // Retire head: drop rules and crossings

  logic [1:0] static_drop;
  logic [1:0] active;
  logic [1:0][2:0] crossing;
  logic [1:0][2:0][8:0] crossing_address;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic any_drop;
      logic any_commit;
      any_drop = 1'b0;
      any_commit = 1'b0;
      for (int k = 0; k < 3; k++) begin
        any_drop = any_drop || (head_present[lane][k] && head_kind[lane][k] == KIND_DROP);
        any_commit = any_commit || (head_present[lane][k]
                                    && (head_kind[lane][k] == KIND_OLDER || head_kind[lane][k] == KIND_NEWEST));
      end
      static_drop[lane] = head_result[lane] && any_drop;
      active[lane] = head_result[lane] && !any_drop && any_commit;
      for (int k = 0; k < 3; k++) begin
        crossing[lane][k] = active[lane] && head_present[lane][k] && head_kind[lane][k] == KIND_OLDER;
        crossing_address[lane][k] = head_crossing[lane][k];
      end
    end
  end

  // Ranks and slots

  // Flip of a given rank among the set bits of a 3-bit mask, from its two lower bits
  function automatic logic [1:0] rank_flip(logic [1:0] mask, int rank);
    if (rank == 0) begin
      return mask[0] ? 2'd0 : (mask[1] ? 2'd1 : 2'd2);
    end else if (rank == 1) begin
      return (mask[0] && mask[1]) ? 2'd1 : 2'd2;
    end
    return 2'd2;
  endfunction

  function automatic logic [1:0] count_of(logic [2:0] mask);
    return 2'(mask[0]) + 2'(mask[1]) + 2'(mask[2]);
  endfunction

  // Read slots in order: B now, B next, A now. The rank that a free slot
  // serves is the number of free slots before it.
  localparam int READ_B_NOW = 0;
  localparam int READ_B_NEXT = 1;
  localparam int READ_A_NOW = 2;

  function automatic logic [2:0][1:0] read_rank(logic [2:0] free);
    logic [2:0][1:0] rank;
    rank[READ_B_NOW] = 2'd0;
    rank[READ_B_NEXT] = 2'(free[READ_B_NOW]);
    rank[READ_A_NOW] = 2'(free[READ_B_NOW]) + 2'(free[READ_B_NEXT]);
    return rank;
  endfunction

  // Write slots in order: B in three cycles, B in four, A in three, A in four.
  // Only the two first-cycle slots can be busy.
  localparam int WRITE_B_FIRST = 0;
  localparam int WRITE_B_SECOND = 1;
  localparam int WRITE_A_FIRST = 2;
  localparam int WRITE_A_SECOND = 3;

  function automatic logic [3:0][1:0] write_rank(logic b_busy, logic a_busy);
    logic [3:0][1:0] rank;
    rank[WRITE_B_FIRST] = 2'd0;
    rank[WRITE_B_SECOND] = 2'(!b_busy);
    rank[WRITE_A_FIRST] = 2'(!b_busy) + 2'd1;
    rank[WRITE_A_SECOND] = 2'd3 - 2'(b_busy) - 2'(a_busy);
    return rank;
  endfunction

  // Pending writes by earlier pairs, index = cycles from now
  logic [1:0][3:0]      write_b_pending;
  logic [1:0][3:0]      write_a_pending;
  logic [1:0][3:0][8:0] write_b_pending_address;
  logic [1:0][3:0][8:0] write_a_pending_address;
  logic [1:0]           read_b_pending;

  // Memory m holds the crossings of lane 1 - m and the write-back of lane m
  logic [1:0][2:0]      read_free;
  logic [1:0][1:0]      write_busy;
  logic [1:0][1:0]      read_count;
  logic [1:0][2:0]      read_used;
  logic [1:0][3:0]      write_used;
  logic [1:0][3:0][8:0] write_slot_address;
  logic [1:0][8:0]      read_a_now_address;
  logic [1:0]           fits;
  logic [1:0]           conflict;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [2:0][1:0] read_slot_rank;
      logic [3:0][1:0] write_slot_rank;
      logic [2:0]      free;
      logic [2:0]      write_count;
      logic [3:0][8:0] rank_address;

      free[READ_B_NOW] = !write_b_pending[m][0] && !read_b_pending[m];
      free[READ_B_NEXT] = !write_b_pending[m][1];
      free[READ_A_NOW] = !write_a_pending[m][0] && !(skid_valid && read_a_last && capture_valid);
      read_free[m] = free;
      write_busy[m] = {write_a_pending[m][3], write_b_pending[m][3]};
      read_count[m] = count_of(crossing[1 - m]);
      write_count = 3'(read_count[m]) + 3'(active[m]);

      fits[m] = 3'(read_count[m]) <= 3'(count_of(free))
                && write_count <= 3'd4 - 3'(write_busy[m][0]) - 3'(write_busy[m][1]);

      read_slot_rank = read_rank(free);
      for (int slot = 0; slot < 3; slot++) begin
        read_used[m][slot] = free[slot] && read_slot_rank[slot] < read_count[m];
      end

      for (int rank = 0; rank < 3; rank++) begin
        rank_address[rank] = crossing_address[1 - m][rank_flip(crossing[1 - m][1:0], rank)];
      end
      rank_address[3] = head_slot_index;
      if (read_count[m] != 2'd3) begin
        rank_address[read_count[m]] = head_slot_index;
      end
      read_a_now_address[m] = rank_address[read_slot_rank[READ_A_NOW]];

      write_slot_rank = write_rank(write_busy[m][0], write_busy[m][1]);
      for (int slot = 0; slot < 4; slot++) begin
        write_used[m][slot] = 3'(write_slot_rank[slot]) < write_count;
        write_slot_address[m][slot] = rank_address[write_slot_rank[slot]];
      end
      write_used[m][WRITE_B_FIRST] = write_used[m][WRITE_B_FIRST] && !write_busy[m][0];
      write_used[m][WRITE_A_FIRST] = write_used[m][WRITE_A_FIRST] && !write_busy[m][1];

      // A crossing word must not be read before a pending write to it lands
      conflict[m] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        for (int cycle = 0; cycle < 4; cycle++) begin
          if (crossing[1 - m][k] && write_b_pending[m][cycle]
              && write_b_pending_address[m][cycle] == crossing_address[1 - m][k]) begin
            conflict[m] = 1'b1;
          end
          if (crossing[1 - m][k] && write_a_pending[m][cycle]
              && write_a_pending_address[m][cycle] == crossing_address[1 - m][k]) begin
            conflict[m] = 1'b1;
          end
        end
      end
    end
  end

  assign start = head_slot_valid && (&fits) && !(|conflict);
  assign advance = !head_slot_valid || start;

  // A writes are reserved three and four cycles ahead, so the issue sees them early
  for (genvar m = 0; m < 2; m++) begin : g_steal
    assign steal_a_now[m] = start && read_used[m][READ_A_NOW];
    assign write_a_now[m] = write_a_pending[m][0];
  end

  // Reservations, shifted one cycle closer every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_b_pending <= '0;
      write_a_pending <= '0;
      read_b_pending <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        write_b_pending[m] <= {start && write_used[m][WRITE_B_SECOND],
                               write_b_pending[m][3] || (start && write_used[m][WRITE_B_FIRST]),
                               write_b_pending[m][2:1]};
        write_a_pending[m] <= {start && write_used[m][WRITE_A_SECOND],
                               write_a_pending[m][3] || (start && write_used[m][WRITE_A_FIRST]),
                               write_a_pending[m][2:1]};
        read_b_pending[m] <= start && read_used[m][READ_B_NEXT];
      end
    end
  end

  // A busy first slot still holds the second-cycle write of the pair ahead
  always_ff @(posedge retire_clk) begin
    for (int m = 0; m < 2; m++) begin
      write_b_pending_address[m][1:0] <= write_b_pending_address[m][2:1];
      write_a_pending_address[m][1:0] <= write_a_pending_address[m][2:1];
      write_b_pending_address[m][2] <= write_busy[m][0] ? write_b_pending_address[m][3]
                                                        : write_slot_address[m][WRITE_B_FIRST];
      write_a_pending_address[m][2] <= write_busy[m][1] ? write_a_pending_address[m][3]
                                                        : write_slot_address[m][WRITE_A_FIRST];
      write_b_pending_address[m][3] <= write_slot_address[m][WRITE_B_SECOND];
      write_a_pending_address[m][3] <= write_slot_address[m][WRITE_A_SECOND];
    end
  end

  // Retire stages 1 to 4 after the start

  typedef struct packed {
    logic [8:0]           index;
    logic [1:0]           result;
    logic [1:0]           static_drop;
    logic [1:0]           active;
    logic [1:0][2:0]      present;
    logic [1:0][2:0][1:0] kind;
    logic [1:0][2:0]      low;
    logic [1:0][2:0][8:0] other;
    logic [1:0][2:0]      diagonal;
    logic [1:0][2:0]      crossing;
    logic [1:0][2:0]      read_free;
    logic [1:0][1:0]      write_busy;
  } pair_t;

  pair_t      head_pair;
  pair_t      pair_1;
  pair_t      pair_2;
  pair_t      pair_3;
  logic [3:0] stage_valid;

  always_comb begin
    head_pair.index = head_slot_index;
    head_pair.result = head_result;
    head_pair.static_drop = static_drop;
    head_pair.active = active;
    head_pair.present = head_present;
    head_pair.kind = head_kind;
    head_pair.low = head_low;
    head_pair.other = head_other;
    head_pair.diagonal = head_diagonal;
    head_pair.crossing = crossing;
    head_pair.read_free = read_free;
    head_pair.write_busy = write_busy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], start};
    end
  end

  always_ff @(posedge retire_clk) begin
    pair_1 <= head_pair;
    pair_2 <= pair_1;
    pair_3 <= pair_2;
  end

  // Crossing address of a given rank in memory m, for a pair in the pipeline
  function automatic logic [8:0] rank_crossing(int lane, logic [1:0] crossings, logic [2:0] low, logic [2:0][8:0] other,
                                               logic [8:0] index, int rank);
    logic [1:0] k;
    k = rank_flip(crossings, rank);
    return crossing_of(lane, low[k], other[k], index);
  endfunction

  // Stage 1: second-cycle reads
  logic [1:0]      read_b_next;
  logic [1:0][8:0] read_b_next_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic       b_now_free;
      logic [1:0] rank;
      logic [1:0] crossings;
      b_now_free = pair_1.read_free[m][READ_B_NOW];
      rank = 2'(b_now_free);
      crossings = pair_1.crossing[1 - m][1:0];
      read_b_next[m] = stage_valid[0] && pair_1.read_free[m][READ_B_NEXT] && rank < count_of(pair_1.crossing[1 - m]);
      read_b_next_address[m] = rank_crossing(1 - m, crossings, pair_1.low[1 - m], pair_1.other[1 - m], pair_1.index, 0);
      if (b_now_free) begin
        read_b_next_address[m] = rank_crossing(1 - m, crossings, pair_1.low[1 - m], pair_1.other[1 - m], pair_1.index,
                                               1);
      end
    end
  end

  // Kept syndrome, for the flips of a committing result that are kept

  // Only one lane commits around kept flips in a period: lane 1 while the older
  // block is the first after lock, when lane 0 walks that block's own set and can
  // only keep or drop, and lane 0 in every later period. Two kept flips at most
  // go into a written word, so the first is added in stage 1 and the second in
  // stage 2.
  localparam high_table_t S1_HIGH = contribution_high_table(1);
  localparam high_table_t S3_HIGH = contribution_high_table(3);
  localparam high_table_t S5_HIGH = contribution_high_table(5);
  localparam low_table_t S1_LOW = contribution_low_table(1);
  localparam low_table_t S3_LOW = contribution_low_table(3);
  localparam low_table_t S5_LOW = contribution_low_table(5);

  typedef logic [31:0][9:0] kept_table_t;

  // Contribution of index 16 h, from the tables of index 32 h
  function automatic kept_table_t kept_table(high_table_t high, logic [9:0] step_16);
    kept_table_t entries;
    for (int half = 0; half < 32; half++) begin
      entries[half] = (half % 2 == 0) ? high[half / 2] : gf_multiply(high[half / 2], step_16);
    end
    return entries;
  endfunction

  localparam kept_table_t S1_KEPT = kept_table(S1_HIGH, S1_LOW[16]);
  localparam kept_table_t S3_KEPT = kept_table(S3_HIGH, S3_LOW[16]);
  localparam kept_table_t S5_KEPT = kept_table(S5_HIGH, S5_LOW[16]);

  // Table entry for the upper five bits, then one constant step per lower bit
  typedef logic [3:0][9:0] kept_steps_t;

  localparam kept_steps_t S1_STEPS = {S1_LOW[8], S1_LOW[4], S1_LOW[2], S1_LOW[1]};
  localparam kept_steps_t S3_STEPS = {S3_LOW[8], S3_LOW[4], S3_LOW[2], S3_LOW[1]};
  localparam kept_steps_t S5_STEPS = {S5_LOW[8], S5_LOW[4], S5_LOW[2], S5_LOW[1]};

  function automatic logic [9:0] kept_field(logic [8:0] row, kept_table_t table_entries, kept_steps_t steps);
    logic [9:0] value;
    value = table_entries[row[8:4]];
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (row[bit_index]) begin
        value = gf_multiply(value, steps[bit_index]);
      end
    end
    return value;
  endfunction

  function automatic logic [30:0] kept_contribution(logic [8:0] row);
    return {1'b1,
            kept_field(row, S5_KEPT, S5_STEPS),
            kept_field(row, S3_KEPT, S3_STEPS),
            kept_field(row, S1_KEPT, S1_STEPS)};
  endfunction

  // The lane of the kept flips, and its first or second kept flip
  function automatic logic [2:0] kept_flips(logic [2:0] present, logic [2:0][1:0] kind);
    logic [2:0] kept;
    for (int k = 0; k < 3; k++) begin
      kept[k] = present[k] && kind[k] == KIND_KEPT;
    end
    return kept;
  endfunction

  // Row of the kept flip of a given rank, with a valid bit on top
  function automatic logic [9:0] kept_row(logic [2:0] kept, logic [2:0] low, logic [2:0][8:0] other, logic [8:0] index,
                                          int rank);
    logic [1:0] k;
    k = rank_flip(kept[1:0], rank);
    return {count_of(kept) > 2'(rank), flip_row(low[k], other[k], index)};
  endfunction

  // The rows are picked at the head
  logic        head_kept_lane;
  logic [2:0]  head_kept;
  logic        kept_lane_1;
  logic [9:0]  kept_first;
  logic [9:0]  kept_second_1;
  logic [30:0] kept_syndrome;

  assign head_kept_lane = !(|kept_flips(head_present[0], head_kind[0]) && active[0]);
  assign head_kept = kept_flips(head_present[head_kept_lane], head_kind[head_kept_lane]);

  always_ff @(posedge retire_clk) begin
    kept_lane_1 <= head_kept_lane;
    kept_first <= kept_row(head_kept, head_low[head_kept_lane], head_other[head_kept_lane], head_slot_index, 0);
    kept_second_1 <= kept_row(head_kept, head_low[head_kept_lane], head_other[head_kept_lane], head_slot_index, 1);
  end

  assign kept_syndrome = kept_first[9] ? kept_contribution(kept_first[8:0]) : 31'd0;

  logic        kept_lane_2;
  logic [30:0] kept_syndrome_2;
  logic [9:0]  kept_second;

  always_ff @(posedge retire_clk) begin
    kept_lane_2 <= kept_lane_1;
    kept_syndrome_2 <= kept_syndrome;
    kept_second <= kept_second_1;
  end

  // Stage 2: first-cycle read data
  logic [1:0][31:0] hold_b;
  logic [1:0][31:0] hold_a;
  logic             kept_lane_3;
  logic [30:0]      kept_syndrome_3;

  always_ff @(posedge retire_clk) begin
    hold_b <= set_b_read_data;
    hold_a <= set_a_read_data;
    kept_lane_3 <= kept_lane_2;
    kept_syndrome_3 <= kept_second[9] ? kept_syndrome_2 ^ kept_contribution(kept_second[8:0]) : kept_syndrome_2;
  end

  // Stage 3: commit

  // Contributions of index r and 510 + r for the pair in stage 3. The second is
  // the first times alpha^-510, alpha^-1530 and alpha^-2550.
  localparam logic [9:0] COLUMN_STEP_1 = gf_alpha_power(-510);
  localparam logic [9:0] COLUMN_STEP_3 = gf_alpha_power(-1530);
  localparam logic [9:0] COLUMN_STEP_5 = gf_alpha_power(-2550);

  logic [30:0] row_contribution;
  logic [30:0] column_contribution;

  rxfec_clock_gate u_contribution_gate (
    .clk         (clk),
    .enable      (period_start || stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (contribution_clock)
  );

  always_ff @(posedge contribution_clock) begin
    if (period_start || pair_3.index == 9'(CODEWORDS - 1)) begin
      row_contribution <= ROW_CONTRIBUTION_FIRST;
    end else begin
      row_contribution <= next_contribution(row_contribution);
    end
  end

  assign column_contribution = {row_contribution[30],
                                gf_multiply(row_contribution[29:20], COLUMN_STEP_5),
                                gf_multiply(row_contribution[19:10], COLUMN_STEP_3),
                                gf_multiply(row_contribution[9:0], COLUMN_STEP_1)};

  // Index 1019 is the overall parity bit alone, off the stepped sequence
  logic [30:0] column_crossing;

  assign column_crossing = (pair_3.index == 9'(CODEWORDS - 1)) ? {1'b1, 30'd0} : column_contribution;

  // In-flight codewords: issued and not past stage 3. Crossing writes that land
  // on one of them mark it, and a marked result is dropped.
  logic [4:0]       inflight_count;
  logic [8:0]       last_issued;
  logic [8:0]       range_last;
  logic [4:0]       range_count;
  logic [1:0][15:0] hit_table;
  logic [1:0][15:0] hit_mark;
  logic [1:0][1:0]  land_valid;
  logic [1:0][1:0][8:0] land_address;

  assign range_last = issue_fire ? issue_index : last_issued;
  assign range_count = inflight_count + 5'(issue_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= inflight_count + 5'(issue_fire) - 5'(stage_valid[2]);
    end
  end

  always_ff @(posedge issue_clock) begin
    last_issued <= issue_index;
  end

  // Distance back from the last issued index, modulo 510: below it a plain
  // difference, above it the difference less two.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      hit_mark[m] = '0;
      for (int write = 0; write < 2; write++) begin
        logic [9:0] difference;
        logic [4:0] distance;
        difference = {1'b0, range_last} - {1'b0, land_address[m][write]};
        distance = difference[4:0] - (difference[9] ? 5'd2 : 5'd0);
        if (land_valid[m][write] && difference[8:5] == '0 && !distance[4] && {1'b0, distance[3:0]} < range_count) begin
          hit_mark[m][land_address[m][write][3:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_table <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        for (int entry = 0; entry < 16; entry++) begin
          if (hit_mark[m][entry]) begin
            hit_table[m][entry] <= 1'b1;
          end else if (issue_fire && issue_index[3:0] == 4'(entry)) begin
            hit_table[m][entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Second-cycle writes of the pair ahead, landing in this cycle
  logic [1:0][1:0]       second_enable;
  logic [1:0][1:0]       second_crossing;
  logic [1:0][1:0][8:0]  second_address;
  logic [1:0][1:0][31:0] second_data;

  logic [1:0] hit;
  logic [1:0] commit;
  logic       lane0_crosses_own;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      hit[lane] = hit_table[lane][pair_3.index[3:0]];
      for (int port = 0; port < 2; port++) begin
        if (second_enable[lane][port] && second_crossing[lane][port]
            && second_address[lane][port] == pair_3.index) begin
          hit[lane] = 1'b1;
        end
      end
    end
    lane0_crosses_own = |(pair_3.crossing[0] & pair_3.diagonal[0]);
    commit[0] = stage_valid[2] && pair_3.active[0] && !hit[0];
    commit[1] = stage_valid[2] && pair_3.active[1] && !hit[1] && !(commit[0] && lane0_crosses_own);
  end

  // New words by rank. Lane 0's write-back at index r goes into lane 1's
  // crossing of the same word in the out set, and is not written by itself.
  logic [1:0][31:0]      write_back;
  logic [1:0][2:0]       op_decided;
  logic [1:0][2:0]       count_change;
  logic [1:0][3:0]       rank_enable;
  logic [1:0][3:0][8:0]  rank_address;
  logic [1:0][3:0][31:0] rank_data;
  logic [1:0][1:0]       count_3;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      write_back[lane] = {1'b1, (kept_lane_3 == 1'(lane)) ? kept_syndrome_3 : 31'd0};
    end
    for (int m = 0; m < 2; m++) begin
      logic [2:0][31:0] read_word;
      logic [2:0]       read_nonzero;
      logic [2:0]       merge;
      logic             merged;
      logic [30:0]      contribution;
      logic [2:0]       change;
      logic [2:0]       free;
      logic [2:0]       crossings;

      free = pair_3.read_free[m];
      crossings = pair_3.crossing[1 - m];
      count_3[m] = count_of(crossings);
      contribution = (m == 0) ? column_crossing : row_contribution;

      // The q-th crossing reads the q-th free read slot
      read_word[0] = free[READ_B_NOW] ? hold_b[m] : (free[READ_B_NEXT] ? set_b_read_data[m] : hold_a[m]);
      read_word[1] = (free[READ_B_NOW] && free[READ_B_NEXT]) ? set_b_read_data[m] : hold_a[m];
      read_word[2] = hold_a[m];

      merged = 1'b0;
      change = 3'd0;
      for (int rank = 0; rank < 3; rank++) begin
        logic [31:0] base;
        logic        present;
        logic        enable;
        present = 2'(rank) < count_3[m];
        enable = commit[1 - m] && present;
        merge[rank] = (m == 0) && commit[0] && pair_3.diagonal[1][rank_flip(crossings[1:0], rank)];
        base = merge[rank] ? write_back[0] : read_word[rank];
        merged = merged || (merge[rank] && enable);
        read_nonzero[rank] = read_word[rank][30:0] != '0;
        rank_address[m][rank] = rank_crossing(1 - m, crossings[1:0], pair_3.low[1 - m], pair_3.other[1 - m],
                                              pair_3.index, rank);
        rank_data[m][rank] = {1'b0, base[30:0] ^ contribution};
        rank_enable[m][rank] = enable;
        op_decided[m][rank] = enable && base[31] && base[30:0] == '0;
        if (enable) begin
          change = change + 3'(rank_data[m][rank][30:0] != '0) - 3'(read_nonzero[rank]);
        end
      end

      // The write-back takes the rank after the last crossing
      rank_enable[m][3] = 1'b0;
      rank_address[m][3] = pair_3.index;
      rank_data[m][3] = write_back[m];
      for (int rank = 0; rank < 4; rank++) begin
        if (2'(rank) >= count_3[m]) begin
          rank_enable[m][rank] = 2'(rank) == count_3[m] && commit[m] && !merged;
          rank_address[m][rank] = pair_3.index;
          rank_data[m][rank] = write_back[m];
        end
      end
      if (commit[m] && !merged) begin
        change = change + 3'(write_back[m][30:0] != '0) - 3'd1;
      end
      count_change[m] = change;
    end
  end

  // Writes by slot
  logic [1:0][1:0]       first_enable;
  logic [1:0][1:0]       first_crossing;
  logic [1:0][1:0][8:0]  first_address;
  logic [1:0][1:0][31:0] first_data;
  logic [1:0][1:0]       next_second_enable;
  logic [1:0][1:0]       next_second_crossing;
  logic [1:0][1:0][8:0]  next_second_address;
  logic [1:0][1:0][31:0] next_second_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [3:0][1:0] slot_rank;
      slot_rank = write_rank(pair_3.write_busy[m][0], pair_3.write_busy[m][1]);
      for (int port = 0; port < 2; port++) begin
        logic [1:0] first_rank;
        logic [1:0] second_rank;
        logic       busy;
        first_rank = slot_rank[2 * port];
        second_rank = slot_rank[2 * port + 1];
        busy = pair_3.write_busy[m][port];
        first_enable[m][port] = !busy && rank_enable[m][first_rank];
        first_crossing[m][port] = 2'(first_rank) < count_3[m];
        first_address[m][port] = rank_address[m][first_rank];
        first_data[m][port] = rank_data[m][first_rank];
        next_second_enable[m][port] = rank_enable[m][second_rank];
        next_second_crossing[m][port] = 2'(second_rank) < count_3[m];
        next_second_address[m][port] = rank_address[m][second_rank];
        next_second_data[m][port] = rank_data[m][second_rank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_enable <= '0;
    end else begin
      second_enable <= next_second_enable;
    end
  end

  always_ff @(posedge retire_clk) begin
    second_crossing <= next_second_crossing;
    second_address <= next_second_address;
    second_data <= next_second_data;
  end

  // Crossing writes that land in this cycle. The slots never give a port a
  // first and a second write in one cycle.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int port = 0; port < 2; port++) begin
        land_valid[m][port] = (first_enable[m][port] && first_crossing[m][port])
                              || (second_enable[m][port] && second_crossing[m][port]);
        land_address[m][port] = second_enable[m][port] ? second_address[m][port] : first_address[m][port];
      end
    end
  end

  // Port requests. Address and data are left undefined while a port is idle.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      set_a_enable[m] = issue_fire || steal_a_now[m] || first_enable[m][1] || second_enable[m][1];
      set_a_write[m] = first_enable[m][1] || second_enable[m][1];
      set_a_address[m] = steal_a_now[m] ? read_a_now_address[m] : issue_index;
      set_a_write_data[m] = second_enable[m][1] ? second_data[m][1] : first_data[m][1];
      if (first_enable[m][1]) begin
        set_a_address[m] = first_address[m][1];
      end
      if (second_enable[m][1]) begin
        set_a_address[m] = second_address[m][1];
      end

      set_b_enable[m] = (start && read_used[m][READ_B_NOW]) || read_b_next[m] || first_enable[m][0]
                        || second_enable[m][0];
      set_b_write[m] = first_enable[m][0] || second_enable[m][0];
      set_b_address[m] = read_b_next[m] ? read_b_next_address[m]
                                         : crossing_address[1 - m][rank_flip(crossing[1 - m][1:0], 0)];
      set_b_write_data[m] = second_enable[m][0] ? second_data[m][0] : first_data[m][0];
      if (first_enable[m][0]) begin
        set_b_address[m] = first_address[m][0];
      end
      if (second_enable[m][0]) begin
        set_b_address[m] = second_address[m][0];
      end
    end
  end

  // Stage 4: flips to the banks and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_valid <= '0;
      corrected_count <= '0;
      decided_count <= '0;
      dropped_count <= '0;
      corrected_older <= 1'b0;
      corrected_newest <= 1'b0;
      count_delta <= '0;
      pass_done <= 1'b0;
    end else begin
      logic [2:0] corrected;
      logic [2:0] decided;
      logic [1:0] dropped;
      logic       older;
      logic       newest;
      corrected = '0;
      decided = '0;
      dropped = '0;
      older = 1'b0;
      newest = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 3; k++) begin
          logic valid;
          valid = commit[lane] && pair_3.present[lane][k]
                  && (pair_3.kind[lane][k] == KIND_OLDER || pair_3.kind[lane][k] == KIND_NEWEST);
          flip_valid[3 * lane + k] <= valid;
          corrected = corrected + 3'(valid);
          older = older || (valid && pair_3.kind[lane][k] == KIND_OLDER);
          newest = newest || (valid && pair_3.kind[lane][k] == KIND_NEWEST);
        end
        dropped = dropped + 2'(stage_valid[2] && pair_3.result[lane]
                               && (pair_3.static_drop[lane] || (pair_3.active[lane] && !commit[lane])));
      end
      for (int m = 0; m < 2; m++) begin
        for (int rank = 0; rank < 3; rank++) begin
          decided = decided + 3'(op_decided[m][rank]);
        end
      end
      corrected_count <= corrected;
      decided_count <= decided;
      dropped_count <= dropped;
      corrected_older <= older;
      corrected_newest <= newest;
      count_delta <= count_change;
      pass_done <= stage_valid[2] && pair_3.index == 9'(CODEWORDS - 1);
    end
  end

  // Bank word and position of a flip, the grid column being column + 1
  logic [8:0] index_next;

  assign index_next = pair_3.index + 9'd1;

  always_ff @(posedge retire_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 3; k++) begin
        logic [8:0] row;
        logic [8:0] grid_column;
        row = flip_row(pair_3.low[lane][k], pair_3.other[lane][k], pair_3.index);
        grid_column = pair_3.low[lane][k] ? index_next : pair_3.other[lane][k] + 9'd1;
        flip_older[3 * lane + k] <= pair_3.kind[lane][k] == KIND_OLDER;
        flip_address[10 * (3 * lane + k) +: 10] <= {row[8:4], grid_column[8:4]};
        flip_position[8 * (3 * lane + k) +: 8] <= {row[3:0], grid_column[3:0]};
      end
    end
    flip_crossing <= row_contribution;
  end

  // Activity for the clock gates
  logic front_busy;

  assign front_busy = issue_request || issue_last || capture_valid || skid_valid || (|slot_valid) || head_slot_valid;
  assign retire_busy = head_slot_valid || (|stage_valid) || (|second_enable);
  assign decoder_clock_enable = front_busy && advance;

endmodule

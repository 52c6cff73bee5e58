// Issue front end and retire stage of the two decoders
//
// Both sets are read on port A at the same codeword index, and the syndromes go
// through a one-word skid to the decoders. A result pair waits at the retire head
// until the port slots that its crossing reads and writes need are free and no
// write still pending in those slots targets a word it must read. While it waits,
// the decoders' clock stops and nothing is issued. A started pair reads its
// crossing words, decides its commit three cycles later, and writes in that cycle
// and the next.
module rxfec_retire
  import rxfec_code_pkg::*;
  import rxfec_window_pkg::*;
(
  input  logic              clk,
  input  logic              decoder_clk,
  input  logic              retire_clk,
  input  logic              rst_n,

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

  // Read slots: B this cycle, B next cycle, A this cycle.
  // Write slots: B in three cycles, B in four, A in three, A in four.
  localparam logic [1:0] READ_B_NOW = 2'd0;
  localparam logic [1:0] READ_B_NEXT = 2'd1;
  localparam logic [1:0] READ_A_NOW = 2'd2;
  localparam logic [1:0] WRITE_B_FIRST = 2'd0;
  localparam logic [1:0] WRITE_B_SECOND = 2'd1;
  localparam logic [1:0] WRITE_A_FIRST = 2'd2;
  localparam logic [1:0] WRITE_A_SECOND = 2'd3;

  logic advance;
  logic start;

  // Issue and skid

  logic [1:0] steal_a_now;
  logic [1:0] write_a_now;
  logic       read_a_last;
  logic       issue_last;
  logic [8:0] issue_last_index;
  logic       capture_valid;
  logic [8:0] capture_index;
  logic       skid_valid;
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

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issue_last_index <= issue_index;
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      capture_valid <= read_a_last ? issue_last : (capture_valid && !capture_taken);
      skid_valid <= (skid_valid && !consume) || capture_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (read_a_last) begin
      capture_index <= issue_last_index;
    end
    if (capture_moves) begin
      skid_index <= capture_index;
      skid_syndrome[0] <= set_a_read_data[0][30:0];
      skid_syndrome[1] <= set_a_read_data[1][30:0];
    end
  end

  // Decoder inputs, zero syndromes are not decoded
  for (genvar lane = 0; lane < 2; lane++) begin : g_decoder_input
    assign decoder_syndrome[lane] = skid_valid ? skid_syndrome[lane] : set_a_read_data[lane][30:0];
    assign decoder_valid[lane] = head_valid && lane_enable[lane] && (|decoder_syndrome[lane]);
  end

  // Slot pipeline beside the decoders
  localparam int DECODER_STAGES = 4;

  logic [DECODER_STAGES-1:0]      slot_valid;
  logic [DECODER_STAGES-1:0][8:0] slot_index;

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

  // Retire head: flip classification

  logic       head_slot_valid;
  logic [8:0] head_slot_index;
  logic [1:0] head_result;
  logic [1:0][2:0] head_present;
  logic [1:0][2:0][1:0] head_kind;
  logic [1:0][2:0][8:0] head_row;
  logic [1:0][2:0][8:0] head_column;

  logic [1:0][2:0] classify_present;
  logic [1:0][2:0][1:0] classify_kind;
  logic [1:0][2:0][8:0] classify_row;
  logic [1:0][2:0][8:0] classify_column;
  logic [1:0] classify_result;

  // Index j below 510 is row j, column r of the earlier block, and from 510 on
  // row r, column j - 510 of the later block of the set.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      classify_result[lane] = result_valid[lane] && !result_fail[lane] && result_count[lane] != 2'd0;
      for (int k = 0; k < 3; k++) begin
        logic [9:0] index;
        logic       low;
        index = result_index[lane][10 * k +: 10];
        low = index < 10'(CODEWORDS);
        classify_present[lane][k] = classify_result[lane] && 2'(k) < result_count[lane];
        classify_row[lane][k] = low ? index[8:0] : slot_index[DECODER_STAGES-1];
        classify_column[lane][k] = low ? slot_index[DECODER_STAGES-1] : 9'(index - 10'(CODEWORDS));
        if (lane == 0) begin
          classify_kind[lane][k] = low ? readout_kind : older_kind;
        end else begin
          classify_kind[lane][k] = low ? older_kind : newest_kind;
        end
        if (is_fill(classify_row[lane][k], classify_column[lane][k])) begin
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
    head_slot_index <= slot_index[DECODER_STAGES-1];
    head_result <= classify_result;
    head_present <= classify_present;
    head_kind <= classify_kind;
    head_row <= classify_row;
    head_column <= classify_column;
  end

  // Retire head: port slots and start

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
        crossing_address[lane][k] = (lane == 0) ? head_column[lane][k] : head_row[lane][k];
      end
    end
  end

  // Pending writes by earlier pairs, index = cycles from now
  logic [1:0][3:0]      write_b_pending;
  logic [1:0][3:0]      write_a_pending;
  logic [1:0][3:0][8:0] write_b_pending_address;
  logic [1:0][3:0][8:0] write_a_pending_address;
  logic [1:0]           read_b_pending;

  // Macro m holds the crossings of lane 1 - m and the write-back of lane m
  logic [1:0][2:0][1:0] read_slot;
  logic [1:0][3:0][1:0] write_slot;
  logic [1:0][2:0]      read_free;
  logic [1:0][3:0]      write_free;
  logic [1:0]           fits;
  logic [1:0]           conflict;
  logic [1:0][2:0]      read_used;
  logic [1:0][3:0]      write_used;
  logic [1:0][3:0]      write_op;

  function automatic logic [1:0] nth_free(logic [3:0] free, int rank);
    logic [1:0] slot;
    int         seen;
    slot = 2'd0;
    seen = 0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (free[candidate]) begin
        if (seen == rank) begin
          slot = 2'(candidate);
        end
        seen = seen + 1;
      end
    end
    return slot;
  endfunction

  function automatic int free_count(logic [3:0] free);
    return int'(free[0]) + int'(free[1]) + int'(free[2]) + int'(free[3]);
  endfunction

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [2:0] read_op;
      int read_rank;
      int write_rank;
      read_free[m][READ_B_NOW] = !write_b_pending[m][0] && !read_b_pending[m];
      read_free[m][READ_B_NEXT] = !write_b_pending[m][1];
      read_free[m][READ_A_NOW] = !write_a_pending[m][0] && !(skid_valid && read_a_last && capture_valid);
      write_free[m][WRITE_B_FIRST] = !write_b_pending[m][3];
      write_free[m][WRITE_B_SECOND] = 1'b1;
      write_free[m][WRITE_A_FIRST] = !write_a_pending[m][3];
      write_free[m][WRITE_A_SECOND] = 1'b1;
      read_op = crossing[1 - m];
      write_op[m] = {active[m], crossing[1 - m]};

      // k-th op takes the k-th free slot in slot order
      fits[m] = 1'b1;
      read_used[m] = '0;
      read_rank = 0;
      for (int k = 0; k < 3; k++) begin
        read_slot[m][k] = nth_free({1'b0, read_free[m]}, read_rank);
        if (read_op[k]) begin
          fits[m] = fits[m] && read_rank < free_count({1'b0, read_free[m]});
          read_used[m][read_slot[m][k]] = 1'b1;
          read_rank = read_rank + 1;
        end
      end

      write_used[m] = '0;
      write_rank = 0;
      for (int k = 0; k < 4; k++) begin
        write_slot[m][k] = nth_free(write_free[m], write_rank);
        if (write_op[m][k]) begin
          fits[m] = fits[m] && write_rank < free_count(write_free[m]);
          write_used[m][write_slot[m][k]] = 1'b1;
          write_rank = write_rank + 1;
        end
      end

      // A crossing word must not be read before a pending write to it lands
      conflict[m] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        for (int cycle = 0; cycle < 4; cycle++) begin
          if (read_op[k] && write_b_pending[m][cycle]
              && write_b_pending_address[m][cycle] == crossing_address[1 - m][k]) begin
            conflict[m] = 1'b1;
          end
          if (read_op[k] && write_a_pending[m][cycle]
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

  // Write addresses of the new pair by write op
  logic [1:0][3:0][8:0] write_op_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 3; k++) begin
        write_op_address[m][k] = crossing_address[1 - m][k];
      end
      write_op_address[m][3] = head_slot_index;
    end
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

  always_ff @(posedge retire_clk) begin
    for (int m = 0; m < 2; m++) begin
      write_b_pending_address[m][1:0] <= write_b_pending_address[m][2:1];
      write_a_pending_address[m][1:0] <= write_a_pending_address[m][2:1];
      write_b_pending_address[m][2] <= write_b_pending_address[m][3];
      write_a_pending_address[m][2] <= write_a_pending_address[m][3];
      for (int k = 0; k < 4; k++) begin
        if (start && write_op[m][k]) begin
          case (write_slot[m][k])
            WRITE_B_FIRST: write_b_pending_address[m][2] <= write_op_address[m][k];
            WRITE_B_SECOND: write_b_pending_address[m][3] <= write_op_address[m][k];
            WRITE_A_FIRST: write_a_pending_address[m][2] <= write_op_address[m][k];
            default: write_a_pending_address[m][3] <= write_op_address[m][k];
          endcase
        end
      end
    end
  end

  // Read requests of the new pair
  logic [1:0]      read_b_now;
  logic [1:0][8:0] read_b_now_address;
  logic [1:0][8:0] read_a_now_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_b_now[m] = start && read_used[m][READ_B_NOW];
      read_b_now_address[m] = '0;
      read_a_now_address[m] = '0;
      for (int k = 0; k < 3; k++) begin
        if (crossing[1 - m][k] && read_slot[m][k] == READ_B_NOW) begin
          read_b_now_address[m] = crossing_address[1 - m][k];
        end
        if (crossing[1 - m][k] && read_slot[m][k] == READ_A_NOW) begin
          read_a_now_address[m] = crossing_address[1 - m][k];
        end
      end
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
    logic [1:0][2:0][8:0] row;
    logic [1:0][2:0][8:0] column;
    logic [1:0][2:0]      crossing;
    logic [1:0][2:0][1:0] read_slot;
    logic [1:0][3:0][1:0] write_slot;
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
    head_pair.row = head_row;
    head_pair.column = head_column;
    head_pair.crossing = crossing;
    head_pair.read_slot = read_slot;
    head_pair.write_slot = write_slot;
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

  // Stage 1: second-cycle reads, and the syndrome kept for flips that do not commit
  logic [1:0]      read_b_next;
  logic [1:0][8:0] read_b_next_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_b_next[m] = 1'b0;
      read_b_next_address[m] = '0;
      for (int k = 0; k < 3; k++) begin
        if (stage_valid[0] && pair_1.crossing[1 - m][k] && pair_1.read_slot[m][k] == READ_B_NEXT) begin
          read_b_next[m] = 1'b1;
          read_b_next_address[m] = address_of(1 - m, pair_1.row[1 - m][k], pair_1.column[1 - m][k]);
        end
      end
    end
  end

  // Lane 0 crosses into the in set at its column, lane 1 into the out set at its row
  function automatic logic [8:0] address_of(int lane, logic [8:0] row, logic [8:0] column);
    return (lane == 0) ? column : row;
  endfunction

  // Only one lane commits around kept flips in a period: lane 1 while the older
  // block is the first after lock, when lane 0 walks that block's own set and can
  // only keep or drop, and lane 0 in every later period.
  localparam high_table_t S1_HIGH = contribution_high_table(1);
  localparam high_table_t S3_HIGH = contribution_high_table(3);
  localparam high_table_t S5_HIGH = contribution_high_table(5);
  localparam low_table_t S1_LOW = contribution_low_table(1);
  localparam low_table_t S3_LOW = contribution_low_table(3);
  localparam low_table_t S5_LOW = contribution_low_table(5);

  logic        kept_lane;
  logic [30:0] kept_syndrome;

  always_comb begin
    logic [1:0] lane_kept;
    int         lane;
    int         found;
    for (int l = 0; l < 2; l++) begin
      lane_kept[l] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        lane_kept[l] = lane_kept[l] || (pair_1.present[l][k] && pair_1.kind[l][k] == KIND_KEPT);
      end
    end
    kept_lane = !(lane_kept[0] && pair_1.active[0]);
    lane = kept_lane ? 1 : 0;
    kept_syndrome = '0;
    found = 0;
    for (int k = 0; k < 3; k++) begin
      if (pair_1.present[lane][k] && pair_1.kind[lane][k] == KIND_KEPT && found < 2) begin
        kept_syndrome = kept_syndrome ^ low_contribution(pair_1.row[lane][k]);
        found = found + 1;
      end
    end
  end

  function automatic logic [30:0] low_contribution(logic [8:0] index);
    return {1'b1,
            gf_multiply(S5_HIGH[index[8:5]], S5_LOW[index[4:0]]),
            gf_multiply(S3_HIGH[index[8:5]], S3_LOW[index[4:0]]),
            gf_multiply(S1_HIGH[index[8:5]], S1_LOW[index[4:0]])};
  endfunction

  logic        kept_lane_2;
  logic [30:0] kept_syndrome_2;

  always_ff @(posedge retire_clk) begin
    kept_lane_2 <= kept_lane;
    kept_syndrome_2 <= kept_syndrome;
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
    kept_syndrome_3 <= kept_syndrome_2;
  end

  // Stage 3: commit

  // Contributions of index r and 510 + r for the pair in stage 3
  logic [30:0] row_contribution;
  logic [30:0] column_contribution;

  always_ff @(posedge clk) begin
    if (period_start || (stage_valid[2] && pair_3.index == 9'(CODEWORDS - 1))) begin
      row_contribution <= ROW_CONTRIBUTION_FIRST;
      column_contribution <= COLUMN_CONTRIBUTION_FIRST;
    end else if (stage_valid[2]) begin
      row_contribution <= next_contribution(row_contribution);
      column_contribution <= next_contribution(column_contribution);
    end
  end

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
  logic [1:0][3:0]  land_valid;
  logic [1:0][3:0][8:0] land_address;

  assign range_last = issue_fire ? issue_index : last_issued;
  assign range_count = inflight_count + 5'(issue_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= inflight_count + 5'(issue_fire) - 5'(stage_valid[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      last_issued <= issue_index;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      hit_mark[m] = '0;
      for (int write = 0; write < 4; write++) begin
        if (land_valid[m][write]
            && 5'(index_distance(range_last, land_address[m][write])) < range_count
            && index_distance(range_last, land_address[m][write]) < 9'd16) begin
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
        if (second_enable[lane][port] && second_crossing[lane][port] && second_address[lane][port] == pair_3.index) begin
          hit[lane] = 1'b1;
        end
      end
    end
    lane0_crosses_own = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (pair_3.crossing[0][k] && pair_3.column[0][k] == pair_3.index) begin
        lane0_crosses_own = 1'b1;
      end
    end
    commit[0] = stage_valid[2] && pair_3.active[0] && !hit[0];
    commit[1] = stage_valid[2] && pair_3.active[1] && !hit[1] && !(commit[0] && lane0_crosses_own);
  end

  // New words. Lane 0's write-back at index r goes into lane 1's crossing of the
  // same word in the out set, and is not written by itself.
  logic [1:0][31:0]      write_back;
  logic [1:0][3:0]       op_enable;
  logic [1:0][3:0]       op_crossing;
  logic [1:0][3:0][8:0]  op_address;
  logic [1:0][3:0][31:0] op_data;
  logic [1:0][2:0]       op_decided;
  logic [1:0][2:0]       count_change;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      write_back[lane] = {1'b1, (kept_lane_3 == 1'(lane)) ? kept_syndrome_3 : 31'd0};
    end
    for (int m = 0; m < 2; m++) begin
      logic        merged;
      logic [31:0] read_word;
      logic [31:0] base;
      logic [30:0] contribution;
      logic [2:0]  change;
      contribution = (m == 0) ? column_crossing : row_contribution;
      merged = 1'b0;
      change = 3'd0;
      for (int k = 0; k < 3; k++) begin
        case (pair_3.read_slot[m][k])
          READ_B_NOW: read_word = hold_b[m];
          READ_B_NEXT: read_word = set_b_read_data[m];
          default: read_word = hold_a[m];
        endcase
        op_address[m][k] = address_of(1 - m, pair_3.row[1 - m][k], pair_3.column[1 - m][k]);
        base = read_word;
        if (m == 0 && commit[0] && op_address[m][k] == pair_3.index) begin
          base = write_back[0];
          merged = merged || (commit[1] && pair_3.crossing[1][k]);
        end
        op_enable[m][k] = commit[1 - m] && pair_3.crossing[1 - m][k];
        op_crossing[m][k] = 1'b1;
        op_data[m][k] = {1'b0, base[30:0] ^ contribution};
        op_decided[m][k] = op_enable[m][k] && base[31] && base[30:0] == '0;
        if (op_enable[m][k]) begin
          change = change + 3'(op_data[m][k][30:0] != '0) - 3'(read_word[30:0] != '0);
        end
      end
      op_enable[m][3] = commit[m] && !merged;
      op_crossing[m][3] = 1'b0;
      op_address[m][3] = pair_3.index;
      op_data[m][3] = write_back[m];
      if (op_enable[m][3]) begin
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
      first_enable[m] = '0;
      first_crossing[m] = '0;
      first_address[m] = '0;
      first_data[m] = '0;
      next_second_enable[m] = '0;
      next_second_crossing[m] = '0;
      next_second_address[m] = '0;
      next_second_data[m] = '0;
      for (int k = 0; k < 4; k++) begin
        logic [1:0] slot;
        logic       port_a;
        slot = pair_3.write_slot[m][k];
        port_a = slot[1];
        if (op_enable[m][k] && !slot[0]) begin
          first_enable[m][port_a] = 1'b1;
          first_crossing[m][port_a] = op_crossing[m][k];
          first_address[m][port_a] = op_address[m][k];
          first_data[m][port_a] = op_data[m][k];
        end
        if (op_enable[m][k] && slot[0]) begin
          next_second_enable[m][port_a] = 1'b1;
          next_second_crossing[m][port_a] = op_crossing[m][k];
          next_second_address[m][port_a] = op_address[m][k];
          next_second_data[m][port_a] = op_data[m][k];
        end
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

  // Crossing writes that land in this cycle
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int port = 0; port < 2; port++) begin
        land_valid[m][port] = first_enable[m][port] && first_crossing[m][port];
        land_address[m][port] = first_address[m][port];
        land_valid[m][2 + port] = second_enable[m][port] && second_crossing[m][port];
        land_address[m][2 + port] = second_address[m][port];
      end
    end
  end

  // Port requests
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      set_a_enable[m] = issue_fire || steal_a_now[m] || first_enable[m][1] || second_enable[m][1];
      set_a_write[m] = first_enable[m][1] || second_enable[m][1];
      set_a_address[m] = issue_index;
      set_a_write_data[m] = '0;
      if (steal_a_now[m]) begin
        set_a_address[m] = read_a_now_address[m];
      end
      if (first_enable[m][1]) begin
        set_a_address[m] = first_address[m][1];
        set_a_write_data[m] = first_data[m][1];
      end
      if (second_enable[m][1]) begin
        set_a_address[m] = second_address[m][1];
        set_a_write_data[m] = second_data[m][1];
      end

      set_b_enable[m] = read_b_now[m] || read_b_next[m] || first_enable[m][0] || second_enable[m][0];
      set_b_write[m] = first_enable[m][0] || second_enable[m][0];
      set_b_address[m] = read_b_now_address[m];
      set_b_write_data[m] = '0;
      if (read_b_next[m]) begin
        set_b_address[m] = read_b_next_address[m];
      end
      if (first_enable[m][0]) begin
        set_b_address[m] = first_address[m][0];
        set_b_write_data[m] = first_data[m][0];
      end
      if (second_enable[m][0]) begin
        set_b_address[m] = second_address[m][0];
        set_b_write_data[m] = second_data[m][0];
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
        for (int k = 0; k < 3; k++) begin
          decided = decided + 3'(op_decided[m][k]);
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

  always_ff @(posedge retire_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 3; k++) begin
        flip_older[3 * lane + k] <= pair_3.kind[lane][k] == KIND_OLDER;
        flip_address[10 * (3 * lane + k) +: 10] <= tile_address(pair_3.row[lane][k], pair_3.column[lane][k]);
        flip_position[8 * (3 * lane + k) +: 8] <= tile_position(pair_3.row[lane][k], pair_3.column[lane][k]);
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

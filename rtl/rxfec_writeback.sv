// Write-back of committed flips into the newest and older banks
//
// Each decoder's flips of a cycle enter that decoder's result queue. The queue
// heads feed one flip buffer per bank, one result a cycle each, and decoder 1's
// result leaves its queue once both its older and its newest flips are taken.
// A newest-block flip whose tile the column pass has already read also sends
// the result's crossing value into the build-set word of its block column.
module rxfec_writeback
  import rxfec_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         period_start,
  input  logic [5:0]   flip_valid,
  input  logic [5:0]   flip_older,
  input  logic [59:0]  flip_address,
  input  logic [47:0]  flip_position,
  input  logic [30:0]  flip_crossing,
  output logic         flip_space,
  output logic         idle,
  input  logic         pass_active,
  input  logic [5:0]   pass_strip,
  input  logic         pass_release,
  input  logic         pass_request,
  input  logic         pass_urgent,
  input  logic [9:0]   pass_address,
  output logic         pass_grant,
  output logic         strip_waiting,
  output logic         late_valid,
  output logic [8:0]   late_index,
  output logic [30:0]  late_value,
  input  logic         late_ready,
  output logic [3:0]   newest_enable,
  output logic [3:0]   newest_write,
  output logic [39:0]  newest_address,
  output logic [3:0][15:0] newest_write_bits,
  output logic [3:0][3:0]  newest_write_row,
  output logic [3:0]   older_enable,
  output logic [3:0]   older_write,
  output logic [39:0]  older_address,
  output logic [3:0][15:0] older_write_bits,
  output logic [3:0][3:0]  older_write_row
);

  // Result queues. Decoder 0's flips all lie in one row of the older block, so
  // its entries keep that row once: {valid, row, strip and column of each flip}.
  // Decoder 1's entries are {crossing, older, valid, address, position}. The
  // tile row of a position is queued as its macro and slot, which is all that
  // the flip buffers need of it.
  logic        head_0_empty;
  logic        head_1_empty;
  logic        reserve_0;
  logic        reserve_1;
  logic        pop_0;
  logic        pop_1;
  logic [38:0] head_0;
  logic [90:0] head_1;
  logic [8:0]  push_row_0;
  logic [8:0]  push_place_0;
  logic [26:0] push_columns_0;
  logic [23:0] push_position_1;

  always_comb begin
    push_row_0 = '0;
    for (int flip = 0; flip < 3; flip++) begin
      push_row_0 = push_row_0 | ({9{flip_valid[flip]}} & {flip_address[10 * flip + 5 +: 5], flip_position[8 * flip + 4 +: 4]});
    end
  end

  assign push_place_0 = {push_row_0[8:4], macro_slot(push_row_0[3:0])};

  for (genvar flip = 0; flip < 3; flip++) begin : g_push
    assign push_columns_0[9 * flip +: 9] = {flip_address[10 * flip +: 5], flip_position[8 * flip +: 4]};
    assign push_position_1[8 * flip +: 8] = {macro_slot(flip_position[8 * (flip + 3) + 4 +: 4]), flip_position[8 * (flip + 3) +: 4]};
  end

  rxfec_result_queue #(
    .WIDTH   (39),
    .DEPTH   (QUEUE_DEPTH),
    .RESERVE (RETIRE_DEPTH)
  ) u_queue_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (|flip_valid[2:0]),
    .push_data    ({flip_valid[2:0], push_place_0, push_columns_0}),
    .pop          (pop_0),
    .head         (head_0),
    .empty        (head_0_empty),
    .reserve_free (reserve_0)
  );

  rxfec_result_queue #(
    .WIDTH   (91),
    .DEPTH   (QUEUE_DEPTH),
    .RESERVE (RETIRE_DEPTH)
  ) u_queue_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (|flip_valid[5:3]),
    .push_data    ({flip_crossing, flip_older[5:3], flip_valid[5:3], flip_address[59:30], push_position_1}),
    .pop          (pop_1),
    .head         (head_1),
    .empty        (head_1_empty),
    .reserve_free (reserve_1)
  );

  assign flip_space = reserve_0 & reserve_1;

  logic [2:0]  head_0_older_flips;
  logic [29:0] head_0_address;
  logic [23:0] head_0_position;
  logic [2:0]  head_1_older_flips;
  logic [2:0]  head_1_newest_flips;
  logic [29:0] head_1_address;
  logic [23:0] head_1_position;
  logic [30:0] head_1_crossing;

  assign head_0_older_flips = head_0[38:36] & {3{~head_0_empty}};

  for (genvar flip = 0; flip < 3; flip++) begin : g_head_0
    assign head_0_address[10 * flip +: 10] = {head_0[35:31], head_0[9 * flip + 4 +: 5]};
    assign head_0_position[8 * flip +: 8] = {head_0[30:27], head_0[9 * flip +: 4]};
  end
  assign head_1_older_flips = head_1[59:57] & head_1[56:54] & {3{~head_1_empty}};
  assign head_1_newest_flips = ~head_1[59:57] & head_1[56:54] & {3{~head_1_empty}};
  assign head_1_address = head_1[53:24];
  assign head_1_position = head_1[23:0];
  assign head_1_crossing = head_1[90:60];

  // Older bank: both queues, taking turns
  logic        older_turn;
  logic        older_from_1;
  logic        older_result_valid;
  logic [2:0]  older_result_flips;
  logic        older_taken;
  logic        older_done_1;
  logic        newest_done_1;
  logic        older_idle;
  logic [2:0]  older_crossing_unused;
  logic [1:0]  older_pass_unused;

  logic        want_older_0;
  logic        want_older_1;

  assign want_older_0 = |head_0_older_flips;
  assign want_older_1 = (|head_1_older_flips) & ~older_done_1;
  assign older_from_1 = want_older_1 & (~want_older_0 | older_turn);
  assign older_result_valid = want_older_0 | want_older_1;
  assign older_result_flips = older_from_1 ? head_1_older_flips : head_0_older_flips;

  rxfec_flip_buffer #(
    .HOLD    (1'b0),
    .ENTRIES (OLDER_ENTRIES)
  ) u_older (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .period_start    (period_start),
    .result_valid    (older_result_valid),
    .result_flips    (older_result_flips),
    .result_address  (older_from_1 ? head_1_address : head_0_address),
    .result_position (older_from_1 ? head_1_position : head_0_position),
    .result_ready    (older_taken),
    .result_crossing (older_crossing_unused),
    .pass_active     (1'b0),
    .pass_strip      (6'd0),
    .pass_release    (1'b0),
    .pass_request    (1'b0),
    .pass_urgent     (1'b0),
    .pass_address    (10'd0),
    .pass_grant      (older_pass_unused[0]),
    .strip_waiting   (older_pass_unused[1]),
    .bank_enable     (older_enable),
    .bank_write      (older_write),
    .bank_address    (older_address),
    .bank_write_bits (older_write_bits),
    .bank_write_row  (older_write_row),
    .idle            (older_idle)
  );

  // Newest bank: decoder 1 only, while the pass is not urgent. A full late
  // queue stops only results with a flip into a strip that the pass has reached.
  logic        late_space;
  logic [2:0]  head_1_reached;
  logic        newest_result_valid;
  logic        newest_taken;
  logic [2:0]  newest_crossing;
  logic        newest_idle;

  for (genvar flip = 0; flip < 3; flip++) begin : g_reached
    assign head_1_reached[flip] = head_1_newest_flips[flip] & pass_active
                                & ({1'b0, head_1_address[10 * flip +: 5]} <= pass_strip);
  end

  assign newest_result_valid = (|head_1_newest_flips) & ~newest_done_1 & (late_space | ~(|head_1_reached)) & ~pass_urgent;

  rxfec_flip_buffer #(
    .HOLD    (1'b1),
    .ENTRIES (NEWEST_ENTRIES)
  ) u_newest (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .period_start    (period_start),
    .result_valid    (newest_result_valid),
    .result_flips    (head_1_newest_flips),
    .result_address  (head_1_address),
    .result_position (head_1_position),
    .result_ready    (newest_taken),
    .result_crossing (newest_crossing),
    .pass_active     (pass_active),
    .pass_strip      (pass_strip),
    .pass_release    (pass_release),
    .pass_request    (pass_request),
    .pass_urgent     (pass_urgent),
    .pass_address    (pass_address),
    .pass_grant      (pass_grant),
    .strip_waiting   (strip_waiting),
    .bank_enable     (newest_enable),
    .bank_write      (newest_write),
    .bank_address    (newest_address),
    .bank_write_bits (newest_write_bits),
    .bank_write_row  (newest_write_row),
    .idle            (newest_idle)
  );

  // Queue heads leave when every part is taken
  logic older_part_done;
  logic newest_part_done;

  assign older_part_done = older_done_1 | ~(|head_1_older_flips) | (older_taken & older_from_1);
  assign newest_part_done = newest_done_1 | ~(|head_1_newest_flips) | newest_taken;
  assign pop_1 = ~head_1_empty & older_part_done & newest_part_done;
  assign pop_0 = ~head_0_empty & (~want_older_0 | (older_taken & ~older_from_1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_turn <= 1'b0;
      older_done_1 <= 1'b0;
      newest_done_1 <= 1'b0;
    end else begin
      if (older_taken) begin
        older_turn <= ~older_from_1;
      end
      older_done_1 <= ~pop_1 & ~head_1_empty & older_part_done;
      newest_done_1 <= ~pop_1 & ~head_1_empty & newest_part_done;
    end
  end

  // Late crossings, one result's worth an entry
  localparam int LATE_BITS = $clog2(LATE_ENTRIES);

  logic [LATE_BITS:0]                  late_count;
  logic [LATE_BITS-1:0]                late_write_pointer;
  logic [LATE_BITS-1:0]                late_read_pointer;
  logic [LATE_ENTRIES-1:0][30:0]       late_crossing;
  logic [LATE_ENTRIES-1:0][2:0]        late_pending;
  logic [LATE_ENTRIES-1:0][2:0][8:0]   late_columns;
  logic                                late_push;
  logic                                late_pop;
  logic [2:0]                          head_pending;
  logic [2:0]                          head_first;
  logic [2:0][8:0]                     push_columns;

  for (genvar flip = 0; flip < 3; flip++) begin : g_column
    assign push_columns[flip] = 9'({head_1_address[10 * flip +: 5], head_1_position[8 * flip +: 4]} - 1);
  end

  assign late_push = newest_taken & (|newest_crossing);
  assign late_space = late_count != (LATE_BITS + 1)'(LATE_ENTRIES);
  assign head_pending = late_pending[late_read_pointer];
  assign head_first = head_pending & (~head_pending + 1'b1);
  assign late_valid = late_count != '0;
  assign late_value = late_crossing[late_read_pointer];
  assign late_pop = late_valid & late_ready & (head_pending == head_first);

  always_comb begin
    late_index = late_columns[late_read_pointer][0];
    if (head_first[1]) begin
      late_index = late_columns[late_read_pointer][1];
    end
    if (head_first[2]) begin
      late_index = late_columns[late_read_pointer][2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
      late_write_pointer <= '0;
      late_read_pointer <= '0;
      late_pending <= '0;
    end else begin
      late_count <= late_count + (LATE_BITS + 1)'(late_push) - (LATE_BITS + 1)'(late_pop);
      if (late_push) begin
        late_write_pointer <= late_write_pointer + 1'b1;
        late_pending[late_write_pointer] <= newest_crossing;
      end
      if (late_valid && late_ready) begin
        if (late_pop) begin
          late_read_pointer <= late_read_pointer + 1'b1;
        end
        late_pending[late_read_pointer] <= head_pending & ~head_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (late_push) begin
      late_crossing[late_write_pointer] <= head_1_crossing;
      late_columns[late_write_pointer] <= push_columns;
    end
  end

  assign idle = head_0_empty & head_1_empty & older_idle & newest_idle & (late_count == '0);

  // Contract checks; the reset only disables them, it is not sampled
  function automatic logic padding(logic [9:0] address, logic [7:0] position);
    return ((address[9:5] == 5'd31) && (position[7:4] >= 4'd14))
         || ((address[4:0] == 5'd0) && (position[3:0] == 4'd0))
         || ((address[4:0] == 5'd31) && (position[3:0] == 4'd15));
  endfunction

  logic [5:0] padding_flips;
  logic [2:0] off_row_0;

  for (genvar flip = 0; flip < 6; flip++) begin : g_padding
    assign padding_flips[flip] = flip_valid[flip] & padding(flip_address[10 * flip +: 10], flip_position[8 * flip +: 8]);
  end

  for (genvar flip = 0; flip < 3; flip++) begin : g_row_0
    assign off_row_0[flip] = flip_valid[flip] && {flip_address[10 * flip + 5 +: 5], flip_position[8 * flip + 4 +: 4]} != push_row_0;
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) off_row_0 == 3'd0)
    else $error("decoder 0 flips of one result in different rows");

  assert property (@(posedge clk) disable iff (!rst_n) (flip_valid[2:0] & ~flip_older[2:0]) == 3'd0)
    else $error("decoder 0 flip into the newest block");

  assert property (@(posedge clk) disable iff (!rst_n) padding_flips == 6'd0)
    else $error("flip into a padding bit");

  assert property (@(posedge clk) disable iff (!rst_n) !period_start || idle)
    else $error("flips still waiting at period_start");
  /* verilator lint_on SYNCASYNCNET */

endmodule

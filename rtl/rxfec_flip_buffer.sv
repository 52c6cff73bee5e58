// Flip buffer and read-modify-write scheduler of one bank role
//
// Flips are merged by tile row into entries that hold an XOR mask of the 16
// bits to invert, and an entry is written by reading its macro word and, two
// cycles later, writing the inverse under that mask. Reads go out for all
// macros in the same cycles and never in a write cycle, so the bank is either
// doing write-back or wholly free for the column pass. With HOLD set (newest
// bank) an entry in the strip that the pass drains or reads is held until the
// strip has been read, and the pass waits while an unheld entry of it remains.
module rxfec_flip_buffer
  import rxfec_bank_pkg::*;
#(
  parameter bit HOLD = 1'b0,
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         period_start,
  input  logic         result_valid,
  input  logic [2:0]   result_flips,
  input  logic [29:0]  result_address,
  input  logic [23:0]  result_position,
  output logic         result_ready,
  output logic [2:0]   result_crossing,
  input  logic         pass_active,
  input  logic [5:0]   pass_strip,
  input  logic         pass_release,
  input  logic         pass_request,
  input  logic         pass_urgent,
  input  logic [9:0]   pass_address,
  output logic         pass_grant,
  output logic         strip_waiting,
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [39:0]  bank_address,
  output logic [3:0][15:0] bank_write_bits,
  output logic [3:0][3:0]  bank_write_row,
  output logic         idle
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Entries, keyed by {macro and slot of the tile row, address}
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_held;
  logic [ENTRIES-1:0]                 entry_issued;
  logic [ENTRIES-1:0]                 entry_writing;
  logic [ENTRIES-1:0][13:0]           entry_key;
  logic [ENTRIES-1:0][15:0]           entry_mask;
  logic [ENTRIES-1:0]                 entry_clk;

  // Incoming flips
  logic [2:0][13:0]                   flip_key;
  logic [2:0][4:0]                    flip_strip;
  logic [2:0][15:0]                   flip_mask;
  logic                               same_01;
  logic                               same_02;
  logic                               same_12;
  logic [2:0]                         leader;
  logic [2:0][1:0]                    leader_of;
  logic [2:0][15:0]                   group_mask;
  logic [2:0][ENTRIES-1:0]            hit;
  logic [2:0]                         matched;
  logic [2:0]                         hit_held;
  logic [2:0]                         new_group;
  logic [2:0]                         hold_new;
  logic [2:0]                         crossing;
  logic [ENTRIES-1:0]                 free_first;
  logic [ENTRIES-1:0]                 free_second;
  logic [ENTRIES-1:0]                 free_third;
  logic [2:0][ENTRIES-1:0]            allocation;
  logic                               enough;
  logic                               accept;

  // Scheduling
  logic [ENTRIES-1:0]                 eligible;
  logic [ENTRIES-1:0]                 in_strip;
  logic [INDEX_BITS:0]                eligible_count;
  logic                               writeback_first;
  logic [LANES-1:0]                   read_next;
  logic [LANES-1:0]                   lane_read_now;
  logic [ENTRIES-1:0]                 entry_reading;
  logic [ENTRIES-1:0]                 entry_read;
  logic [LANES-1:0][ENTRIES-1:0]      lane_member;
  logic [LANES-1:0]                   lane_read_previous;
  logic [LANES-1:0]                   lane_write_now;
  logic                               pass_read_now;
  logic [9:0]                         pass_read_address;
  logic [ENTRIES-1:0]                 issue;
  logic [ENTRIES-1:0]                 start_write;

  // Flips of one result in the same tile row form a group
  for (genvar flip = 0; flip < 3; flip++) begin : g_flip
    assign flip_key[flip] = {result_position[8 * flip + 4 +: 4], result_address[10 * flip +: 10]};
    assign flip_strip[flip] = result_address[10 * flip +: 5];
    assign flip_mask[flip] = 16'd1 << result_position[8 * flip +: 4];
  end

  assign same_01 = result_flips[0] & result_flips[1] & (flip_key[0] == flip_key[1]);
  assign same_02 = result_flips[0] & result_flips[2] & (flip_key[0] == flip_key[2]);
  assign same_12 = result_flips[1] & result_flips[2] & (flip_key[1] == flip_key[2]);

  assign leader[0] = result_flips[0];
  assign leader[1] = result_flips[1] & ~same_01;
  assign leader[2] = result_flips[2] & ~same_02 & ~same_12;

  assign leader_of[0] = 2'd0;
  assign leader_of[1] = same_01 ? 2'd0 : 2'd1;
  assign leader_of[2] = same_02 ? 2'd0 : (same_12 ? 2'd1 : 2'd2);

  assign group_mask[0] = flip_mask[0] ^ (same_01 ? flip_mask[1] : '0) ^ (same_02 ? flip_mask[2] : '0);
  assign group_mask[1] = flip_mask[1] ^ (same_12 ? flip_mask[2] : '0);
  assign group_mask[2] = flip_mask[2];

  // Merge into a waiting entry, or allocate one
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hit[group][entry] = leader[group] & entry_valid[entry] & ~entry_writing[entry] & (entry_key[entry] == flip_key[group]);
      end
      matched[group] = |hit[group];
      hit_held[group] = |(hit[group] & entry_held);
      new_group[group] = leader[group] & ~matched[group];
    end
  end

  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  // An entry is free again in its write cycle, because its key and mask are
  // only replaced at the end of that cycle
  logic [ENTRIES-1:0] entry_free;

  assign entry_free = ~entry_valid | entry_writing;
  assign free_first = lowest_one(entry_free);
  assign free_second = lowest_one(entry_free & ~free_first);
  assign free_third = lowest_one(entry_free & ~free_first & ~free_second);

  always_comb begin
    allocation[0] = new_group[0] ? free_first : '0;
    allocation[1] = '0;
    allocation[2] = '0;
    if (new_group[1]) begin
      allocation[1] = new_group[0] ? free_second : free_first;
    end
    if (new_group[2]) begin
      case ({new_group[1], new_group[0]})
        2'b00: allocation[2] = free_first;
        2'b11: allocation[2] = free_third;
        default: allocation[2] = free_second;
      endcase
    end
  end

  // A result needs a free entry for each of its groups. Counting groups rather
  // than new groups keeps the match logic out of the queue's pop path.
  assign enough = (~(|leader) | (|free_first))
                & (~((leader[0] & leader[1]) | (leader[0] & leader[2]) | (leader[1] & leader[2])) | (|free_second))
                & (~(&leader) | (|free_third));
  assign accept = result_valid & enough;
  assign result_ready = accept;

  // Strip rule of the column pass
  for (genvar group = 0; group < 3; group++) begin : g_group
    logic in_pass_strip;
    logic before_pass_strip;

    assign in_pass_strip = {1'b0, flip_strip[group]} == pass_strip;
    assign before_pass_strip = {1'b0, flip_strip[group]} < pass_strip;
    assign hold_new[group] = HOLD & pass_active & in_pass_strip & ~pass_release;
    assign crossing[group] = HOLD & pass_active & (before_pass_strip | (in_pass_strip & (new_group[group] | hit_held[group])));
  end

  for (genvar flip = 0; flip < 3; flip++) begin : g_crossing
    assign result_crossing[flip] = result_flips[flip] & crossing[leader_of[flip]];
  end

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [2:0]  allocated_group;
    logic [2:0]  selected_group;
    logic        allocated;
    logic        written;
    logic [13:0] selected_key;
    logic [15:0] selected_mask;

    for (genvar group = 0; group < 3; group++) begin : g_select
      assign allocated_group[group] = allocation[group][entry];
      assign selected_group[group] = allocation[group][entry] | hit[group][entry];
    end

    assign allocated = accept & (|allocated_group);
    assign written = accept & (|selected_group);
    assign selected_key = ({14{allocated_group[0]}} & flip_key[0]) | ({14{allocated_group[1]}} & flip_key[1]) | ({14{allocated_group[2]}} & flip_key[2]);
    assign selected_mask = ({16{selected_group[0]}} & group_mask[0]) | ({16{selected_group[1]}} & group_mask[1]) | ({16{selected_group[2]}} & group_mask[2]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_held[entry] <= 1'b0;
        entry_issued[entry] <= 1'b0;
        entry_writing[entry] <= 1'b0;
      end else begin
        if (allocated) begin
          entry_valid[entry] <= 1'b1;
          entry_held[entry] <= |(allocated_group & hold_new);
          entry_issued[entry] <= 1'b0;
        end else begin
          if (entry_writing[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (pass_release || period_start) begin
            entry_held[entry] <= 1'b0;
          end
          if (issue[entry]) begin
            entry_issued[entry] <= 1'b1;
          end
        end
        entry_writing[entry] <= start_write[entry];
      end
    end

    rxfec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [13:0] key;
    logic [15:0] mask;

    // A new entry starts from its own flips, a waiting one takes them by XOR
    always_ff @(posedge entry_clk[entry]) begin
      if (allocated) begin
        key <= selected_key;
      end
      mask <= (allocated ? 16'd0 : mask) ^ selected_mask;
    end

    assign entry_key[entry] = key;
    assign entry_mask[entry] = mask;

    assign in_strip[entry] = HOLD & ({1'b0, entry_key[entry][4:0]} == pass_strip);
    assign eligible[entry] = entry_valid[entry] & ~entry_issued[entry] & ~entry_held[entry];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_member
      assign lane_member[lane][entry] = entry_key[entry][13:12] == 2'(lane);
    end
  end

  assign strip_waiting = |(entry_valid & ~entry_held & ~entry_writing & in_strip);
  assign idle = ~|entry_valid;

  // Bank arbitration
  always_comb begin
    eligible_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible_count = eligible_count + (INDEX_BITS + 1)'(eligible[entry]);
    end
  end

  // Held entries cannot be written, so a buffer full of them lets the pass go on
  assign writeback_first = (eligible_count >= (INDEX_BITS + 1)'(WRITEBACK_THRESHOLD)) | ((|eligible) & result_valid & ~enough);
  assign pass_grant = HOLD & pass_request & ~(|lane_read_previous) & (pass_urgent | ~writeback_first);

  // One entry a lane, the lowest that waits, entries of the pass's strip first
  always_comb begin
    issue = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ENTRIES-1:0] candidates;
      logic [ENTRIES-1:0] chosen;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        candidates[entry] = eligible[entry] & lane_member[lane][entry];
      end
      chosen = (|(candidates & in_strip)) ? (candidates & in_strip) : candidates;
      read_next[lane] = (|candidates) & ~(|lane_read_previous) & ~pass_grant;
      issue = issue | (lowest_one(chosen) & {ENTRIES{read_next[lane]}});
    end
  end

  // Accesses of the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read_now <= '0;
      lane_read_previous <= '0;
      lane_write_now <= '0;
      pass_read_now <= 1'b0;
      entry_reading <= '0;
      entry_read <= '0;
    end else begin
      lane_read_now <= read_next;
      lane_read_previous <= lane_read_now;
      lane_write_now <= lane_read_previous;
      pass_read_now <= pass_grant;
      entry_reading <= issue;
      entry_read <= entry_reading;
    end
  end

  assign start_write = entry_read;

  always_ff @(posedge clk) begin
    pass_read_address <= pass_address;
  end

  // Reads and writes never share a cycle, so each lane has at most one entry
  // in the macro at a time, and the bank channel is an OR over the entries.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ENTRIES-1:0] access;
    logic [9:0]         address;
    logic [15:0]        bits;
    logic [1:0]         row;

    assign access = (entry_reading | entry_writing) & lane_member[lane];

    always_comb begin
      address = {10{pass_read_now}} & pass_read_address;
      bits = '0;
      row = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        address = address | ({10{access[entry]}} & entry_key[entry][9:0]);
        bits = bits | ({16{access[entry]}} & entry_mask[entry]);
        row = row | ({2{access[entry]}} & entry_key[entry][11:10]);
      end
    end

    assign bank_enable[lane] = pass_read_now | lane_read_now[lane] | lane_write_now[lane];
    assign bank_write[lane] = lane_write_now[lane];
    assign bank_address[10 * lane +: 10] = address;
    assign bank_write_bits[lane] = bits;
    assign bank_write_row[lane] = 4'd1 << row;
  end

endmodule

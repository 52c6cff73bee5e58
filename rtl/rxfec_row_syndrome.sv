// Row syndromes of the incoming block.
// Each half tile adds its eight row segments into the accumulators of its rows by
// Horner's rule over the column strips (acc times alpha^16, plus the segment), with
// 16 accumulators for the information strips and 16 for the two check strips. The
// last strip of a row strip moves the eight results into a queue of groups, which
// is drained one row a cycle through a final constant multiply that aligns the
// degrees, as exclusive-OR updates of word 16 t + row of the block's set.
module rxfec_row_syndrome
  import rxfec_code_pkg::*;
  import rxfec_stream_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         block_parity, // toggles with every block
  input  logic         block_abort,  // drop what is left of the block of block_parity
  input  logic         half_valid,
  input  logic         half_block,   // parity of the block of the half tile
  input  logic         half_check,
  input  logic [4:0]   half_row_strip,
  input  logic [4:0]   half_column_strip,
  input  logic         half_number,
  input  logic [127:0] half_data,
  output logic         update_valid,
  input  logic         update_ready,
  output logic [8:0]   update_index,
  output logic [30:0]  update_value,
  output logic         update_last
);

  localparam int GROUPS = 10;
  localparam logic [3:0] LAST_GROUP = 4'(GROUPS - 1);

  // Final alignment: the last information column has degree 30, and strip 31
  // is two columns past degree 0.
  localparam logic [29:0] INFORMATION_ALIGN = syndrome_powers(30);
  localparam logic [29:0] CHECK_ALIGN = syndrome_powers(FIELD_ORDER - 2);
  localparam logic [29:0] STRIP_STEP = syndrome_powers(16);
  localparam logic [16*30-1:0] COLUMN_POWERS = segment_powers();

  typedef struct packed {
    logic       block;
    logic       last;
    logic       check;
    logic [4:0] row_strip;
    logic       number;
  } group_tag_t;

  logic         first_strip;
  logic         last_strip;
  logic [1:0]   bank;
  logic [3:0]   bank_clock;
  logic [30:0]  accumulator [4][8];
  logic [30:0]  result [8];

  logic [3:0]   write_group;
  logic [3:0]   read_group;
  logic [4:0]   used_groups;
  logic [2:0]   read_row;
  logic [GROUPS-1:0] group_clock;
  logic [30:0]  stored [GROUPS][8];
  group_tag_t   tag [GROUPS];
  logic         queue_write;
  logic         queue_read;
  logic [30:0]  head_value;
  group_tag_t   head_tag;
  logic [2:0]   head_rows;
  logic [30:0]  aligned;
  logic         queue_valid;
  logic         take;
  logic         skip;
  logic         dropping;
  logic         dropped_block;
  logic         update_block;
  logic         final_group;
  logic         final_seen;

  // Syndrome of a 16-bit row segment, column c at degree 15 - c
  function automatic logic [30:0] segment_syndrome(logic [15:0] field_bits, logic parity);
    logic [30:0] syndrome;
    syndrome = {parity, 30'd0};
    for (int column = 0; column < 16; column++) begin
      if (field_bits[column]) begin
        syndrome[29:0] = syndrome[29:0] ^ COLUMN_POWERS[30 * column +: 30];
      end
    end
    return syndrome;
  endfunction

  assign first_strip = half_column_strip == (half_check ? 5'd30 : 5'd0);
  assign last_strip = half_column_strip == (half_check ? 5'd31 : 5'd29);
  assign bank = {half_check, half_number};

  // eight rows of the half tile
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [15:0] segment;
    logic [15:0] field_bits;
    logic [30:0] previous;

    assign segment = half_data[16 * row +: 16];
    // The parity column (strip 31, column 14) only counts in the parity bit
    assign field_bits = half_check && half_column_strip == 5'd31 ? segment & 16'hBFFF : segment;
    assign previous = first_strip ? '0 : syndrome_scale(accumulator[bank][row], STRIP_STEP);
    assign result[row] = previous ^ segment_syndrome(field_bits, ^segment);
  end

  for (genvar index = 0; index < 4; index++) begin : g_bank
    rxfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_valid && !last_strip && bank == 2'(index)),
      .test_enable (test_enable),
      .gated_clk   (bank_clock[index])
    );

    for (genvar row = 0; row < 8; row++) begin : g_row
      logic [30:0] value;

      always_ff @(posedge bank_clock[index]) begin
        value <= result[row];
      end

      assign accumulator[index][row] = value;
    end
  end

  // queue of finished groups
  assign queue_write = half_valid && last_strip;

  // The last update of a block is marked, because it can leave well after the
  // next block starts. A block ends with its two groups of row strip 31, half 1
  // (information and check), and the gearboxes may finish them in either order.
  assign final_group = queue_write && half_row_strip == 5'd31 && half_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_seen <= 1'b0;
    end else if (block_abort) begin
      final_seen <= 1'b0;
    end else if (final_group) begin
      final_seen <= !final_seen;
    end
  end

  assign queue_valid = used_groups != '0;
  // Groups of an aborted block leave the queue without an update
  assign skip = queue_valid && dropping && head_tag.block == dropped_block;
  assign take = queue_valid && !skip && (!update_valid || update_ready);
  assign queue_read = skip || (take && read_row == head_rows);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    rxfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write && write_group == 4'(group)),
      .test_enable (test_enable),
      .gated_clk   (group_clock[group])
    );

    logic [30:0] values [8];
    group_tag_t  group_tag;

    // The tag takes the half tile's own block, because the last half tiles of a
    // block leave the gearbox after the next block has started
    always_ff @(posedge group_clock[group]) begin
      values <= result;
      group_tag <= '{block: half_block, last: final_group && final_seen, check: half_check,
                     row_strip: half_row_strip, number: half_number};
    end

    assign stored[group] = values;
    assign tag[group] = group_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
      read_group <= '0;
      used_groups <= '0;
      read_row <= '0;
    end else begin
      if (queue_write) begin
        write_group <= write_group == LAST_GROUP ? '0 : write_group + 4'd1;
      end
      if (skip || take) begin
        read_row <= queue_read ? '0 : read_row + 3'd1;
      end
      if (queue_read) begin
        read_group <= read_group == LAST_GROUP ? '0 : read_group + 4'd1;
      end
      used_groups <= used_groups + 5'(queue_write) - 5'(queue_read);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      dropped_block <= 1'b0;
    end else if (block_abort) begin
      dropping <= 1'b1;
      dropped_block <= block_parity;
    end else if (half_valid && half_block != dropped_block) begin
      dropping <= 1'b0;
    end
  end

  // drain, one row a cycle
  assign head_tag = tag[read_group];
  assign head_rows = head_tag.row_strip == 5'd31 && head_tag.number ? 3'd5 : 3'd7;
  assign head_value = stored[read_group][read_row];
  assign aligned = head_tag.check ? syndrome_scale(head_value, CHECK_ALIGN)
                                  : syndrome_scale(head_value, INFORMATION_ALIGN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (block_abort && update_block == block_parity) begin
      update_valid <= 1'b0;
    end else if (take) begin
      update_valid <= 1'b1;
    end else if (update_ready) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      update_index <= {head_tag.row_strip, head_tag.number, read_row};
      update_block <= head_tag.block;
      update_value <= aligned;
      update_last <= head_tag.last && read_row == head_rows;
    end
  end

endmodule

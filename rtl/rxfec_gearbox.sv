// Gearbox from words to half tiles for one of the two sequences of a block.
// Words are written into a ring of two 128-bit slots, first bit at the top of
// a slot, and a half tile is read at the oldest valid bit once enough bits have
// arrived. The read itself (rotation and shape) is shared by both gearboxes in
// rxfec_half_select, so this module only keeps the ring, the bit count and the
// tile position. The first word of a block is only taken once the last half
// tile of the previous block has left.
module rxfec_gearbox
  import rxfec_stream_pkg::*;
#(
  parameter bit CHECK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         flush,
  input  logic         push,
  input  logic         push_first,   // first word of a block
  input  logic         push_block,   // parity of the block of the word
  input  logic [127:0] push_data,    // the whole line word
  input  logic         push_partial, // 66 (check) or 62 (information) bits
  output logic         push_ready,
  output logic         pop_valid,
  output logic [8:0]   pop_select,   // copies of pop_valid for the shared read
  input  logic         pop_grant,
  output logic [255:0] ring,          // sequence position p in bit 255 - p
  output logic [7:0]   read_position,
  output shape_t       half_shape,
  output logic [4:0]   half_row_strip,
  output logic [4:0]   half_column_strip,
  output logic         half_number,
  output logic [10:0]  half_index,
  output logic         half_block
);

  localparam int PARTIAL_BITS = CHECK ? SPLIT_CHECK_BITS : SPLIT_INFORMATION_BITS;
  localparam logic [4:0] FIRST_STRIP = CHECK ? 5'd30 : 5'd0;
  localparam logic [4:0] LAST_STRIP = CHECK ? 5'd31 : 5'd29;
  localparam logic [10:0] LAST_INDEX = 11'(CHECK ? CHECK_HALVES - 1 : INFORMATION_HALVES - 1);

  logic         done;
  logic [8:0]   count;
  logic [8:0]   count_after_pop;
  logic [8:0]   push_bits;
  logic [7:0]   half_bits;
  logic         take;
  logic [8:0]   next_count;
  logic         next_done;
  logic [4:0]   next_row_strip;
  logic [4:0]   next_column_strip;
  logic         next_number;
  logic [7:0]   next_bits;
  logic         next_pop;

  // Ring regions of a slot: top [127:66], middle [65:62], bottom [61:0]
  logic         write_slot;
  logic         write_odd;
  logic         tail;
  logic         rotate;
  logic [127:0] write_data;
  logic [1:0]   top_enable;
  logic [1:0]   middle_enable;
  logic [1:0]   bottom_enable;
  logic [1:0]   top_clock;
  logic [1:0]   middle_clock;
  logic [1:0]   bottom_clock;
  logic [1:0][127:0] slot;
  logic         control_clock;

  assign half_shape = tile_shape(half_row_strip, half_column_strip, half_number);
  assign half_bits = shape_bits(half_shape);

  assign count_after_pop = pop_grant ? count - {1'b0, half_bits} : count;
  assign push_bits = push_partial ? 9'(PARTIAL_BITS) : 9'd128;
  assign push_ready = done ? push_first : !push_first && count_after_pop + push_bits <= 9'd256;
  assign take = push && push_ready;

  // ring writes
  // The information tail starts 66 bits into a slot, after the 62 bits of the
  // split word, so it is written turned by 66 bits across two slots. The check
  // sequence ends in the split word, whose bottom must not overwrite older bits.
  assign tail = !done && write_odd;
  assign rotate = !CHECK && (tail || push_partial);
  assign write_data = rotate ? {push_data[61:0], push_data[127:62]} : push_data;

  always_comb begin
    logic slot_now;
    slot_now = done ? 1'b0 : write_slot;
    top_enable = '0;
    middle_enable = '0;
    bottom_enable = '0;
    if (take) begin
      if (tail) begin
        middle_enable[slot_now] = 1'b1;
        bottom_enable[slot_now] = 1'b1;
        top_enable[!slot_now] = 1'b1;
      end else begin
        top_enable[slot_now] = 1'b1;
        middle_enable[slot_now] = CHECK || !push_partial;
        bottom_enable[slot_now] = !push_partial;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    rxfec_clock_gate u_top_gate (
      .clk         (clk),
      .enable      (top_enable[index]),
      .test_enable (test_enable),
      .gated_clk   (top_clock[index])
    );

    rxfec_clock_gate u_middle_gate (
      .clk         (clk),
      .enable      (middle_enable[index]),
      .test_enable (test_enable),
      .gated_clk   (middle_clock[index])
    );

    rxfec_clock_gate u_bottom_gate (
      .clk         (clk),
      .enable      (bottom_enable[index]),
      .test_enable (test_enable),
      .gated_clk   (bottom_clock[index])
    );

    logic [127:0] stored;

    always_ff @(posedge top_clock[index]) begin
      stored[127:66] <= write_data[127:66];
    end

    always_ff @(posedge middle_clock[index]) begin
      stored[65:62] <= write_data[65:62];
    end

    always_ff @(posedge bottom_clock[index]) begin
      stored[61:0] <= write_data[61:0];
    end

    assign slot[index] = stored;
  end

  assign ring = {slot[0], slot[1]};

  // count, tile position and the pop flag of the next cycle
  always_comb begin
    next_count = count;
    next_done = done;
    next_row_strip = half_row_strip;
    next_column_strip = half_column_strip;
    next_number = half_number;
    if (flush) begin
      next_count = '0;
      next_done = 1'b1;
    end else if (done) begin
      if (take) begin
        next_count = push_bits;
        next_done = 1'b0;
        next_row_strip = '0;
        next_column_strip = FIRST_STRIP;
        next_number = 1'b0;
      end
    end else begin
      next_count = count_after_pop + (take ? push_bits : 9'd0);
      if (pop_grant) begin
        next_done = half_index == LAST_INDEX;
        next_number = !half_number;
        if (half_number) begin
          if (half_column_strip == LAST_STRIP) begin
            next_column_strip = FIRST_STRIP;
            next_row_strip = half_row_strip + 5'd1;
          end else begin
            next_column_strip = half_column_strip + 5'd1;
          end
        end
      end
    end
  end

  assign next_bits = shape_bits(tile_shape(next_row_strip, next_column_strip, next_number));
  assign next_pop = !next_done && next_count >= {1'b0, next_bits};

  // The count and positions move only on a flush, a push or a pop. The gate is
  // also open in reset, so that they take their reset value in a simulation
  // that starts with the reset already low.
  rxfec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || flush || take || pop_grant),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      done <= 1'b1;
      half_row_strip <= '0;
      half_column_strip <= FIRST_STRIP;
      half_number <= 1'b0;
    end else begin
      count <= next_count;
      done <= next_done;
      half_row_strip <= next_row_strip;
      half_column_strip <= next_column_strip;
      half_number <= next_number;
    end
  end

  // pop flag and its copies
  //
  // The information flag selects the ring, position and shape of the shared
  // half tile read, about 270 loads, so it is held in nine copies: one for
  // each 32 bits of the ring and one for the position and shape. Every copy
  // and the flag itself need a keep on their own block, because synthesis
  // merges equal flip-flops otherwise. The check flag selects nothing wide,
  // so its copies are plain wires.
  (* keep *)
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= next_pop;
    end
  end

  if (CHECK) begin : g_pop_wire
    assign pop_select = {9{pop_valid}};
  end else begin : g_pop_copy
    for (genvar copy = 0; copy < 9; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
          pop_select[copy] <= 1'b0;
        end else begin
          pop_select[copy] <= next_pop;
        end
      end
    end
  end

  // read and write positions, block and index
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= '0;
      write_slot <= 1'b0;
      write_odd <= 1'b0;
      half_index <= '0;
      half_block <= 1'b0;
    end else if (done && !flush) begin
      if (take) begin
        read_position <= '0;
        write_slot <= 1'b1;
        write_odd <= push_partial;
        half_block <= push_block;
        half_index <= '0;
      end
    end else if (!flush) begin
      if (take) begin
        write_slot <= write_slot ^ !push_partial;
        write_odd <= write_odd || push_partial;
      end
      if (pop_grant) begin
        read_position <= read_position + half_bits;
        half_index <= half_index + 11'd1;
      end
    end
  end

endmodule

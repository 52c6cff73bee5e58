// Gearbox from words to half tiles for one of the two sequences of a block.
// Words are shifted in at the bottom of a 256-bit register, and a half tile is
// taken from the top of the valid bits when enough of them have arrived. The
// half tile walks the sequence in tile order (row strip, column strip, half) and
// takes the carried bits of its shape. The first word of a block is only taken
// once the last half tile of the previous block has left.
module rxfec_gearbox
  import rxfec_stream_pkg::*;
#(
  parameter bit CHECK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         push,
  input  logic         push_first,   // first word of a block
  input  logic         push_block,   // parity of the block of the word
  input  logic [127:0] push_data,    // right-aligned
  input  logic         push_partial, // 66 (check) or 62 (information) bits
  output logic         push_ready,
  output logic         pop_valid,
  input  logic         pop_grant,
  output logic [127:0] half_data,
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
  logic [255:0] buffer;
  logic [8:0]   count;
  logic [8:0]   count_after_pop;
  logic [8:0]   push_bits;
  shape_t       shape;
  logic [7:0]   half_bits;
  logic [383:0] extended;
  logic [127:0] head;

  assign shape = tile_shape(half_row_strip, half_column_strip, half_number);
  assign half_bits = shape_bits(shape);

  assign pop_valid = !done && count >= {1'b0, half_bits};
  assign count_after_pop = pop_grant ? count - {1'b0, half_bits} : count;
  assign push_bits = push_partial ? 9'(PARTIAL_BITS) : 9'd128;
  assign push_ready = done ? push_first : !push_first && count_after_pop + push_bits <= 9'd256;

  // the oldest valid bit is buffer[count - 1]
  assign extended = {buffer, 128'd0};
  assign head = extended[count + 9'd127 -: 128];
  assign half_data = half_expand(head, shape);

  always_ff @(posedge clk) begin
    if (push && push_ready) begin
      buffer <= push_partial ? {buffer[255 - PARTIAL_BITS:0], push_data[PARTIAL_BITS - 1:0]}
                             : {buffer[127:0], push_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      done <= 1'b1;
      half_row_strip <= '0;
      half_column_strip <= FIRST_STRIP;
      half_number <= 1'b0;
      half_index <= '0;
      half_block <= 1'b0;
    end else if (flush) begin
      count <= '0;
      done <= 1'b1;
    end else if (done) begin
      if (push && push_ready) begin
        count <= push_bits;
        done <= 1'b0;
        half_block <= push_block;
        half_row_strip <= '0;
        half_column_strip <= FIRST_STRIP;
        half_number <= 1'b0;
        half_index <= '0;
      end
    end else begin
      count <= count_after_pop + (push && push_ready ? push_bits : 9'd0);
      if (pop_grant) begin
        half_index <= half_index + 11'd1;
        done <= half_index == LAST_INDEX;
        half_number <= !half_number;
        if (half_number) begin
          if (half_column_strip == LAST_STRIP) begin
            half_column_strip <= FIRST_STRIP;
            half_row_strip <= half_row_strip + 5'd1;
          end else begin
            half_column_strip <= half_column_strip + 5'd1;
          end
        end
      end
    end
  end

endmodule

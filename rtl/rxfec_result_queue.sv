// Queue of retired decoder results with a reserve for the retire pipeline
module rxfec_result_queue #(
  parameter int WIDTH = 60,
  parameter int DEPTH = 16,
  parameter int RESERVE = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             reserve_free
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] behind_head;
  logic                    head_clk;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   next_count;
  logic                    do_pop;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign do_pop = pop & ~empty;
  assign next_count = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(do_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      behind_head <= POINTER_BITS'(1);
      count <= '0;
      empty <= 1'b1;
      reserve_free <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (do_pop) begin
        behind_head <= next_pointer(behind_head);
      end
      count <= next_count;
      empty <= next_count == '0;
      reserve_free <= next_count <= (POINTER_BITS + 1)'(DEPTH - RESERVE);
    end
  end

  // One clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    rxfec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign entries[entry] = data;
  end

  // The head is a register of its own, so that the consumer's logic does not start behind the read multiplexer
  rxfec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (do_pop | (empty & push)),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (empty || count == (POINTER_BITS + 1)'(1)) begin
      head <= push_data;
    end else begin
      head <= entries[behind_head];
    end
  end

  // A push into a full queue means the scheduler ignored flip_space; the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !do_pop && count == (POINTER_BITS + 1)'(DEPTH)))
    else $error("result queue overflow");
  /* verilator lint_on SYNCASYNCNET */

endmodule

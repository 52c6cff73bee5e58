// Queue of retired decoder results with a reserve for the retire pipeline
//
// The head register holds the oldest result itself, not a copy, so the entries
// behind it need only DEPTH - 1 places. A result pushed into an empty queue, or
// into a queue whose only result leaves in the same cycle, goes straight to the
// head. Every other push goes to the entries, and the head refills from there.
// Both ends of the entries are one-hot pointers that rotate.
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

  localparam int STORE = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [STORE-1:0]        write_select;
  logic [STORE-1:0]        read_select;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   next_count;
  logic                    do_pop;
  logic                    stored;
  logic                    to_head;
  logic                    to_store;
  logic                    head_load;
  logic                    head_clk;
  logic [STORE-1:0]        entry_clk;
  logic [STORE-1:0][WIDTH-1:0] entries;

  // Results behind the head
  assign do_pop = pop & ~empty;
  assign stored = count > COUNT_BITS'(1);
  assign to_head = push & (empty | (do_pop & ~stored));
  assign to_store = push & ~to_head;
  assign head_load = to_head | (do_pop & stored);
  assign next_count = count + COUNT_BITS'(push) - COUNT_BITS'(do_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= STORE'(1);
      read_select <= STORE'(1);
      count <= '0;
      empty <= 1'b1;
      reserve_free <= 1'b1;
    end else begin
      if (to_store) begin
        write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
      end
      if (do_pop && stored) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
      count <= next_count;
      empty <= next_count == '0;
      reserve_free <= next_count <= COUNT_BITS'(DEPTH - RESERVE);
    end
  end

  // One clock gate per entry
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    rxfec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (to_store & write_select[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign entries[entry] = data;
  end

  // Head
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      oldest = oldest | ({WIDTH{read_select[entry]}} & entries[entry]);
    end
  end

  rxfec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= stored ? oldest : push_data;
  end

  // A push into a full queue means the scheduler ignored flip_space; the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !do_pop && count == COUNT_BITS'(DEPTH)))
    else $error("result queue overflow");
  /* verilator lint_on SYNCASYNCNET */

endmodule

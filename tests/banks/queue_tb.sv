// Unit testbench of rxfec_result_queue against a queue model, run full as well as empty
module queue_tb;

  localparam int WIDTH = 91;
  localparam int DEPTH = 16;
  localparam int RESERVE = 12;
  localparam int CYCLES = 60000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             push = 1'b0;
  logic             pop = 1'b0;
  logic [WIDTH-1:0] push_data = '0;
  logic [WIDTH-1:0] head;
  logic             empty;
  logic             reserve_free;

  rxfec_result_queue #(
    .WIDTH   (WIDTH),
    .DEPTH   (DEPTH),
    .RESERVE (RESERVE)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .push         (push),
    .push_data    (push_data),
    .pop          (pop),
    .head         (head),
    .empty        (empty),
    .reserve_free (reserve_free)
  );

  always #5 clk = ~clk;

  logic [WIDTH-1:0] model [$];
  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  int full_cycles = 0;
  int bypass_pushes = 0;

  function automatic void check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Model update at the clock edge that the queue sees
  always @(posedge clk) begin
    if (rst_n) begin
      if (pop && model.size() > 0) begin
        void'(model.pop_front());
      end
      if (push) begin
        model.push_back(push_data);
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Phases of 400 cycles: filling, draining and balanced traffic
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int phase;
      @(negedge clk);
      if (empty !== (model.size() == 0) || reserve_free !== (model.size() <= DEPTH - RESERVE)
          || (model.size() > 0 && head !== model[0])) begin
        mismatches++;
        if (mismatches < 5) begin
          $display("mismatch in cycle %0d with %0d results queued", cycle, model.size());
        end
      end
      full_cycles += int'(model.size() == DEPTH);
      phase = (cycle / 400) % 3;
      case (phase)
        0: pop = $urandom_range(0, 7) == 0;
        1: pop = $urandom_range(0, 7) != 0;
        default: pop = $urandom_range(0, 1) == 0;
      endcase
      push = $urandom_range(0, 1) == 0;
      if (model.size() == DEPTH && !pop) begin
        push = 1'b0;
      end
      bypass_pushes += int'(push && (model.size() == 0 || (model.size() == 1 && pop)));
      push_data = {$urandom, $urandom, $urandom};
    end

    check(mismatches == 0, $sformatf("queue: head, empty and reserve_free follow the model (%0d mismatches)", mismatches));
    check(full_cycles > 1000, $sformatf("queue: %0d cycles with all %0d places taken", full_cycles, DEPTH));
    check(bypass_pushes > 1000, $sformatf("queue: %0d pushes straight to the head", bypass_pushes));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

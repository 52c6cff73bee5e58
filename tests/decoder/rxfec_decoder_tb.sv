// Unit testbench of rxfec_decoder
module rxfec_decoder_tb;

  import rxfec_code_pkg::*;
  import rxfec_pkg::*;

  localparam int TAG_WIDTH = 16;
  localparam int RANDOM_PATTERNS = 200000;

  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic [30:0]          in_syndrome;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 out_fail;
  logic [1:0]           out_count;
  logic [9:0]           out_index [3];

  rxfec_decoder #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_syndrome (in_syndrome),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .out_fail    (out_fail),
    .out_count   (out_count),
    .out_index   (out_index)
  );

  // Standalone log unit for the exhaustive check
  localparam subfield_table_t NORM_LOG = subfield_log_table();
  localparam residue_table_t RATIO_LOG = ratio_log_table();

  logic [9:0] log_element;
  logic [4:0] log_norm;
  logic [5:0] log_ratio;
  logic [4:0] log_residue_31;
  logic [5:0] log_residue_33;

  rxfec_gf_log u_log (
    .element (log_element),
    .norm    (log_norm),
    .ratio   (log_ratio)
  );

  // A ratio of 32 marks a subfield element, whose log is 0 mod 33
  assign log_residue_31 = NORM_LOG[log_norm];
  assign log_residue_33 = log_ratio[5] ? 6'd0 : RATIO_LOG[log_ratio[4:0]];

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Field by stepping alpha, independent of the package tables
  logic [9:0] power_of [1023];
  int         log_of [1024];
  logic [30:0] bit_syndromes [1020];

  initial begin
    logic [9:0] element;
    element = 10'h001;
    log_of[0] = -1;
    for (int k = 0; k < 1023; k++) begin
      power_of[k] = element;
      log_of[element] = k;
      element = gf_times_alpha(element);
    end
    for (int index = 0; index < 1020; index++) begin
      bit_syndromes[index] = bit_syndrome(index);
    end
  end

  // Expected results, in issue order
  typedef struct {
    logic [30:0]          syndrome;
    logic [TAG_WIDTH-1:0] tag;
    logic                 fail;
    logic [1:0]           count;
    logic [9:0]           index [3];
    longint               cycle;
  } expected_t;

  expected_t expected_queue [$];
  expected_t pending;
  longint cycle = 0;
  int issued = 0;
  int received = 0;

  always @(posedge clk) begin
    expected_t expected;
    cycle <= cycle + 1;
    if (rst_n && in_valid) begin
      pending.cycle = cycle;
      expected_queue.push_back(pending);
    end
    if (out_valid) begin
      received++;
      if (expected_queue.size() == 0) begin
        check(1'b0, $sformatf("output with no input pending at cycle %0d", cycle));
      end else begin
        expected = expected_queue.pop_front();
        check(out_tag == expected.tag && cycle - expected.cycle == longint'(DECODER_LATENCY)
              && out_fail == expected.fail && out_count == expected.count
              && out_index[0] == expected.index[0] && out_index[1] == expected.index[1]
              && out_index[2] == expected.index[2],
              $sformatf("syndrome %08x tag %0d latency %0d: got fail %0d count %0d %03x %03x %03x, expected fail %0d count %0d %03x %03x %03x",
                        expected.syndrome, out_tag, cycle - expected.cycle, out_fail, out_count,
                        out_index[0], out_index[1], out_index[2], expected.fail, expected.count,
                        expected.index[0], expected.index[1], expected.index[2]));
      end
    end
  end

  // Drive one syndrome in the next cycle
  task automatic issue(logic [30:0] syndrome, logic fail, logic [1:0] count, logic [9:0] index [3]);
    @(negedge clk);
    in_valid = 1'b1;
    in_syndrome = syndrome;
    in_tag = TAG_WIDTH'(issued);
    pending.syndrome = syndrome;
    pending.tag = in_tag;
    pending.fail = fail;
    pending.count = count;
    pending.index = index;
    issued++;
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_syndrome = 31'h7fffffff;
    end
  endtask

  // Error pattern from up to four indices, already ascending
  task automatic issue_pattern(int indices [$]);
    logic [30:0] syndrome;
    logic [9:0] index [3];
    logic fail;
    syndrome = '0;
    foreach (indices[k]) begin
      syndrome = syndrome ^ bit_syndromes[indices[k]];
    end
    fail = indices.size() > 3;
    for (int k = 0; k < 3; k++) begin
      index[k] = (!fail && k < indices.size()) ? 10'(indices[k]) : NO_INDEX;
    end
    issue(syndrome, fail, fail ? 2'd0 : 2'(indices.size()), index);
  endtask

  // Tables against brute force
  localparam root_table_t ROOTS = cubic_root_table();
  localparam addend_table_t POWER_MOD_31 = residue_power_table(31, 528);
  localparam addend_table_t POWER_MOD_33 = residue_power_table(33, 496);
  localparam addend_table_t POSITION_MOD_31 = position_addend_table(31, 528, 0);
  localparam addend_table_t POSITION_MOD_33 = position_addend_table(33, 496, PARITY_INDEX - 1);

  task automatic check_tables();
    int root_count [1023];
    logic [9:0] roots [1023][3];
    logic [2047:0] entry_used;
    logic [9:0] cubic;
    logic [19:0] entry;
    logic [9:0] third;
    int slot;
    bit all_found;

    for (int k = 0; k < 1023; k++) begin
      log_element = power_of[k];
      #1;
      check(log_residue_31 == 5'(k % 31) && log_residue_33 == 6'(k % 33),
            $sformatf("log of alpha^%0d gives residues %0d %0d", k, log_residue_31, log_residue_33));
      check(gf_multiply(POWER_MOD_31[k % 31], POWER_MOD_33[k % 33]) == power_of[k],
            $sformatf("power table at exponent %0d", k));
      check(exponent_add(POSITION_MOD_31[k % 31], POSITION_MOD_33[k % 33]) == 10'((1018 - k + 1023) % 1023),
            $sformatf("position table at exponent %0d", k));
    end

    for (int k = 0; k < 1023; k++) begin
      root_count[k] = 0;
    end
    for (int m = 0; m < 1023; m++) begin
      cubic = gf_multiply(gf_multiply(power_of[m], power_of[m]), power_of[m]) ^ power_of[m];
      if (cubic != 10'h000) begin
        slot = root_count[log_of[cubic]];
        if (slot < 3) begin
          roots[log_of[cubic]][slot] = power_of[m];
        end
        root_count[log_of[cubic]]++;
      end
    end
    entry_used = '0;
    for (int k = 0; k < 1023; k++) begin
      entry_used[32 * (k % 33) + (k % 31)] = 1'b1;
      entry = ROOTS[32 * (k % 33) + (k % 31)];
      if (root_count[k] == 3) begin
        third = entry[9:0] ^ entry[19:10];
        all_found = 1'b1;
        for (int r = 0; r < 3; r++) begin
          if (entry[9:0] != roots[k][r] && entry[19:10] != roots[k][r] && third != roots[k][r]) begin
            all_found = 1'b0;
          end
        end
        check(all_found, $sformatf("root table at log c = %0d", k));
      end else begin
        check(entry == '0, $sformatf("root table at log c = %0d should be empty", k));
      end
    end
    for (int index = 0; index < 2048; index++) begin
      if (!entry_used[index]) begin
        check(ROOTS[index] == '0, $sformatf("root table entry %0d outside the exponent range", index));
      end
    end
  endtask

  // Vector file from the reference model
  task automatic run_vector_file(string path);
    int file;
    string line;
    int fields;
    logic [31:0] syndrome;
    logic [3:0] fail;
    logic [3:0] count;
    logic [11:0] index [3];
    logic [9:0] expected_index [3];
    int vectors;
    vectors = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", syndrome, fail, count, index[0], index[1], index[2]);
      if (fields != 6) begin
        check(1'b0, $sformatf("bad vector line: %s", line));
        continue;
      end
      for (int k = 0; k < 3; k++) begin
        expected_index[k] = index[k][9:0];
      end
      issue(syndrome[30:0], fail[0], count[1:0], expected_index);
      vectors++;
    end
    $fclose(file);
    check(vectors > 0, $sformatf("no vectors in %s", path));
    $display("vector file: %0d vectors from %s", vectors, path);
  endtask

  // Error patterns of weight up to 3, plus the parity bit
  task automatic run_patterns();
    int indices [$];
    int weight;
    int candidate;
    bit repeated;

    indices = {};
    issue_pattern(indices);
    for (int first = 0; first < 1020; first++) begin
      indices = {first};
      issue_pattern(indices);
    end
    for (int first = 0; first < 1020; first++) begin
      for (int second = first + 1; second < 1020; second++) begin
        indices = {first, second};
        issue_pattern(indices);
      end
    end
    $display("weight 1 and 2: every pattern, %0d syndromes", issued);

    for (int pattern = 0; pattern < RANDOM_PATTERNS; pattern++) begin
      weight = 3 + int'($urandom_range(0, 1));
      indices = {};
      while (indices.size() < weight) begin
        candidate = (indices.size() == 3) ? PARITY_INDEX : int'($urandom_range(0, weight == 4 ? PARITY_INDEX - 1 : PARITY_INDEX));
        repeated = 1'b0;
        foreach (indices[k]) begin
          if (indices[k] == candidate) begin
            repeated = 1'b1;
          end
        end
        if (!repeated) begin
          indices.push_back(candidate);
        end
      end
      indices.sort();
      issue_pattern(indices);
    end
    $display("weight 3 and 4 with the parity bit: %0d random patterns", RANDOM_PATTERNS);
  endtask

  // Reset in mid-stream drops what is in flight
  task automatic run_reset();
    int indices [$];
    for (int k = 0; k < 6; k++) begin
      indices = {k, 100 + k};
      issue_pattern(indices);
    end
    #2;
    rst_n = 1'b0;
    #1;
    check(!out_valid, "out_valid low during reset");
    expected_queue.delete();
    idle(3);
    check(!out_valid, "out_valid low after reset");
    rst_n = 1'b1;
    indices = {7, 700};
    issue_pattern(indices);
    idle(DECODER_LATENCY + 2);
  endtask

  initial begin
    string vector_path;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_syndrome = '0;
    in_tag = '0;
    log_element = '0;
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/decoder_vectors.hex";
    end

    check_tables();
    $display("tables: %0d checks, %0d failed", passed, failed);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_vector_file(vector_path);
    run_patterns();
    idle(2);
    run_reset();
    check(expected_queue.size() == 0, $sformatf("%0d results missing", expected_queue.size()));
    $display("%0d syndromes issued, %0d results", issued, received);

    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

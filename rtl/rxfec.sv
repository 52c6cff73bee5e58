// Mariner-RXFEC receive FEC decoder, top level
module rxfec (
  // line input
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,

  // corrected output
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_frame_start,
  output logic [3:0]   out_status,

  // register port
  input  logic         clk_axi,
  input  logic         rst_axi_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan insertion connects the chain inputs in the netlist
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The window starts a period PERIOD_DELAY cycles after block_start, and the
  // block input times the block start from it.
  localparam int PERIOD_DELAY = rxfec_window_pkg::PERIOD_START_DELAY;
  localparam int START_WORDS_EARLY = rxfec_stream_pkg::start_words_early(PERIOD_DELAY);
  localparam int START_DELAY = rxfec_stream_pkg::start_delay(PERIOD_DELAY);

  // The read-out of a block starts READOUT_WORDS words before the end of the
  // incoming one, one cycle after that word, and its word 0 leaves READ_LEAD
  // cycles later. 16 words put the latency about 50 ns under the limit.
  localparam int READOUT_WORDS = 16;
  localparam int EMIT_DELAY = 1 + rxfec_stream_pkg::READ_LEAD;

  // The core enters reset at the 11th clk_core edge after rst_core_n falls. The
  // register port takes its last request at the third clk_axi edge after the
  // fall, or the fourth if its synchronizer resolves late, and the core does
  // that request by its 10th edge, so no request meets a core in reset.
  localparam int CORE_ENTRY_EDGES = 11;

  logic         core_reset_n;
  logic         axi_reset_n;
  logic         test_enable;

  logic         word_valid;
  logic         word_missing;
  logic [127:0] word_data;
  logic         signal_lost;

  logic         locked;
  logic         stream_valid;
  logic         stream_missing;
  logic [127:0] stream_data;
  logic [9:0]   stream_word;
  logic         stream_frame_a;

  logic         decode_enable;
  logic         window_enable;
  logic         zeroing;
  logic         window_full;
  logic         block_start;
  logic         block_abort;
  logic [4:0]   line_lag;
  logic         period_start;
  logic         readout_early;
  logic         flush;
  logic         readout_enable;
  logic [3:0]   readout_status;
  logic         readout_timer;

  logic [3:0]   inout_enable;
  logic [3:0]   inout_write;
  logic [39:0]  inout_address;
  logic [255:0] inout_write_data;
  logic [255:0] inout_write_mask;
  logic [255:0] inout_read_data;
  logic [3:0]   ahead_enable;
  logic [39:0]  ahead_address;

  logic         row_update_valid;
  logic         row_update_ready;
  logic [8:0]   row_update_index;
  logic [30:0]  row_update_value;
  logic         row_update_last;

  logic [2:0]   corrected_count;
  logic [2:0]   decided_count;
  logic [1:0]   dropped_count;
  logic         iterations_valid;
  logic [3:0]   iterations_last;

  logic         word_event;
  logic         missing_event;
  logic         tile_valid;
  logic         tile_block;
  logic         tile_check;
  logic [10:0]  tile_index;
  logic [9:0]   tile_address;
  logic         tile_half;
  logic         tile_protect;
  logic [127:0] tile_data;
  logic         overhead_valid;
  logic         overhead_block;
  logic [2:0]   overhead_index;
  logic [127:0] overhead_data;

  logic         block_event;
  logic         uncorrectable_event;

  // resets and test
  rxfec_reset_sync #(.ENTRY_EDGES(CORE_ENTRY_EDGES)) u_core_reset (
    .clk            (clk_core),
    .reset_n        (rst_core_n),
    .test_mode      (test_mode),
    .test_reset_n   (rst_core_n),
    .synced_reset_n (core_reset_n)
  );

  rxfec_reset_sync u_axi_reset (
    .clk            (clk_axi),
    .reset_n        (rst_axi_n),
    .test_mode      (test_mode),
    .test_reset_n   (rst_axi_n),
    .synced_reset_n (axi_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  // Scan insertion reconnects the chains in the netlist
  assign scan_out = '0;

  // line input
  rxfec_fifo u_fifo (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .test_enable  (test_enable),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .word_valid   (word_valid),
    .word_missing (word_missing),
    .word_data    (word_data),
    .signal_lost  (signal_lost)
  );

  rxfec_framer u_framer (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .word_valid     (word_valid),
    .word_missing   (word_missing),
    .word_data      (word_data),
    .signal_lost    (signal_lost),
    .locked         (locked),
    .stream_valid   (stream_valid),
    .stream_missing (stream_missing),
    .stream_data    (stream_data),
    .stream_word    (stream_word),
    .stream_frame_a (stream_frame_a)
  );

  rxfec_syndrome #(
    .START_WORDS_EARLY (START_WORDS_EARLY),
    .START_DELAY       (START_DELAY)
  ) u_syndrome (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .stream_valid     (stream_valid),
    .stream_missing   (stream_missing),
    .stream_data      (stream_data),
    .stream_word      (stream_word),
    .stream_frame_a   (stream_frame_a),
    .locked           (locked),
    .signal_lost      (signal_lost),
    .window_enable    (window_enable),
    .block_start      (block_start),
    .block_abort      (block_abort),
    .line_lag         (line_lag),
    .row_update_valid (row_update_valid),
    .row_update_ready (row_update_ready),
    .row_update_index (row_update_index),
    .row_update_value (row_update_value),
    .row_update_last  (row_update_last),
    .word_event       (word_event),
    .missing_event    (missing_event),
    .tile_valid       (tile_valid),
    .tile_block       (tile_block),
    .tile_check       (tile_check),
    .tile_index       (tile_index),
    .tile_address     (tile_address),
    .tile_half        (tile_half),
    .tile_protect     (tile_protect),
    .tile_data        (tile_data),
    .overhead_valid   (overhead_valid),
    .overhead_block   (overhead_block),
    .overhead_index   (overhead_index),
    .overhead_data    (overhead_data)
  );

  // window: banks, syndrome memories and decoders
  rxfec_window #(
    .READOUT_WORDS (READOUT_WORDS)
  ) u_window (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .decode_enable     (decode_enable),
    .locked            (locked),
    .signal_lost       (signal_lost),
    .window_enable     (window_enable),
    .zeroing           (zeroing),
    .window_full       (window_full),
    .block_start       (block_start),
    .block_abort       (block_abort),
    .line_lag          (line_lag),
    .period_start      (period_start),
    .readout_early     (readout_early),
    .flush             (flush),
    .readout_enable    (readout_enable),
    .readout_status    (readout_status),
    .readout_timer     (readout_timer),
    .inout_enable      (inout_enable),
    .inout_write       (inout_write),
    .inout_address     (inout_address),
    .inout_write_data  (inout_write_data),
    .inout_write_mask  (inout_write_mask),
    .inout_read_data   (inout_read_data),
    .ahead_enable      (ahead_enable),
    .ahead_address     (ahead_address),
    .row_update_valid  (row_update_valid),
    .row_update_ready  (row_update_ready),
    .row_update_index  (row_update_index),
    .row_update_value  (row_update_value),
    .row_update_last   (row_update_last),
    .corrected_count   (corrected_count),
    .decided_count     (decided_count),
    .dropped_count     (dropped_count),
    .iterations_valid  (iterations_valid),
    .iterations_last   (iterations_last)
  );

  rxfec_output #(
    .EMIT_DELAY    (EMIT_DELAY),
    .READOUT_WORDS (READOUT_WORDS)
  ) u_output (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .test_enable         (test_enable),
    .block_start         (block_start),
    .block_abort         (block_abort),
    .word_event          (word_event),
    .missing_event       (missing_event),
    .word_position       (stream_word),
    .word_frame_a        (stream_frame_a),
    .tile_valid          (tile_valid),
    .tile_block          (tile_block),
    .tile_check          (tile_check),
    .tile_index          (tile_index),
    .tile_address        (tile_address),
    .tile_half           (tile_half),
    .tile_protect        (tile_protect),
    .tile_data           (tile_data),
    .overhead_valid      (overhead_valid),
    .overhead_block      (overhead_block),
    .overhead_index      (overhead_index),
    .overhead_data       (overhead_data),
    .period_start        (period_start),
    .readout_early       (readout_early),
    .flush               (flush),
    .readout_enable      (readout_enable),
    .readout_status      (readout_status),
    .readout_timer       (readout_timer),
    .inout_enable        (inout_enable),
    .inout_write         (inout_write),
    .inout_address       (inout_address),
    .inout_write_data    (inout_write_data),
    .inout_write_mask    (inout_write_mask),
    .inout_read_data     (inout_read_data),
    .ahead_enable        (ahead_enable),
    .ahead_address       (ahead_address),
    .out_data            (out_data),
    .out_valid           (out_valid),
    .out_frame_start     (out_frame_start),
    .out_status          (out_status),
    .block_event         (block_event),
    .uncorrectable_event (uncorrectable_event)
  );

  // registers
  rxfec_regs u_regs (
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .clk_axi             (clk_axi),
    .axi_reset_n         (axi_reset_n),
    .rst_axi_n           (rst_axi_n),
    .rst_core_n          (rst_core_n),
    .test_mode           (test_mode),
    .test_enable         (test_enable),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .irq                 (irq),
    .locked              (locked),
    .signal_lost         (signal_lost),
    .window_full         (window_full),
    .zeroing             (zeroing),
    .corrected_count     (corrected_count),
    .decided_count       (decided_count),
    .dropped_count       (dropped_count),
    .iterations_valid    (iterations_valid),
    .iterations_last     (iterations_last),
    .block_event         (block_event),
    .uncorrectable_event (uncorrectable_event),
    .decode_enable       (decode_enable)
  );

endmodule

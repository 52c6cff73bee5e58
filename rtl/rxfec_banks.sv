// Three data banks with their role routing, flip write-back and column pass
//
// At period_start the roles rotate: inout_bank takes the in/out port, the bank
// after it in rotation order holds the older block and the one before it the
// newest. Every bank picks the request channel of its role, and read data come
// back through a select per role that follows the role of two cycles earlier,
// when the read was made. The read-ahead port of the stream reads the bank that
// was older at the last readout_early, which is final by then and becomes the
// in/out bank at the next period_start. The write-back and the column pass run
// on a root clock gate that is open only while they have work.
module rxfec_banks
  import rxfec_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         period_start,
  input  logic         readout_early,
  input  logic [1:0]   inout_bank,
  input  logic         pass_enable,
  input  logic [3:0]   inout_enable,
  input  logic [3:0]   inout_write,
  input  logic [39:0]  inout_address,
  input  logic [255:0] inout_write_data,
  input  logic [255:0] inout_write_mask,
  output logic [255:0] inout_read_data,
  input  logic [3:0]   ahead_enable,
  input  logic [39:0]  ahead_address,
  input  logic [5:0]   flip_valid,
  input  logic [5:0]   flip_older,
  input  logic [59:0]  flip_address,
  input  logic [47:0]  flip_position,
  input  logic [30:0]  flip_crossing,
  output logic         flip_space,
  output logic         writeback_idle,
  output logic         pass_done,
  output logic         build_update_valid,
  input  logic         build_update_ready,
  output logic [8:0]   build_update_index,
  output logic [30:0]  build_update_value
);

  // Roles
  logic [2:0][1:0] role;
  logic [2:0][1:0] port_role;
  logic [2:0][3:0] bank_inout_enable;
  logic [2:0][3:0] bank_inout_write;
  logic [2:0][39:0] bank_inout_address;
  logic [2:0]      ahead_select;
  logic            ahead_active;
  logic [1:0]      ahead_bank;
  logic [1:0]      read_bank;
  logic [1:0]      read_bank_delayed;
  logic [1:0]      inout_bank_delayed;

  // The role encoding is the bank's distance from the in/out bank
  function automatic logic [1:0] role_of(int bank, logic [1:0] first);
    return 2'((bank + 3 - int'(first)) % 3);
  endfunction

  // Read-ahead bank. The stream's port registers lag its readout_early by one
  // cycle, so the bank taken here is valid for its first read-ahead access. A
  // readout_early in the period_start cycle, from a mark just before a
  // flywheel start, reads the block that has just taken the in/out role.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_bank <= '0;
    end else if (readout_early && period_start) begin
      ahead_bank <= inout_bank;
    end else if (readout_early) begin
      ahead_bank <= inout_bank == 2'd2 ? 2'd0 : inout_bank + 2'd1;
    end
  end

  assign ahead_active = ahead_enable != '0;
  assign read_bank = ahead_active ? ahead_bank : inout_bank;

  // A bank read ahead takes that port in place of its own role's channel, so
  // the write-back must be idle while it is still the older bank.
  for (genvar bank = 0; bank < 3; bank++) begin : g_role
    assign role[bank] = role_of(bank, inout_bank);
    assign ahead_select[bank] = ahead_active && ahead_bank == 2'(bank);
    assign port_role[bank] = ahead_select[bank] ? ROLE_INOUT : role[bank];
    assign bank_inout_enable[bank] = ahead_select[bank] ? ahead_enable : inout_enable;
    assign bank_inout_write[bank] = ahead_select[bank] ? 4'd0 : inout_write;
    assign bank_inout_address[bank] = ahead_select[bank] ? ahead_address : inout_address;
  end

  // The capture flops hold reads made two cycles ago, under the roles of that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inout_bank_delayed <= '0;
      read_bank_delayed <= '0;
    end else begin
      inout_bank_delayed <= inout_bank;
      read_bank_delayed <= read_bank;
    end
  end

  // Read selects, one-hot by bank, one copy for each macro lane
  //
  // Each copy drives only the 64 data bits of its lane, since a single select
  // register fanned out to 768 gates across the die. The keep on every block
  // stops synthesis from merging the equal copies back into one.
  logic [3:0][2:0] inout_select;
  logic [3:0][2:0] newest_select;

  for (genvar lane = 0; lane < 4; lane++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inout_select[lane] <= 3'b001;
      end else begin
        for (int bank = 0; bank < 3; bank++) begin
          inout_select[lane][bank] <= read_bank_delayed == 2'(bank);
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int bank = 0; bank < 3; bank++) begin
          newest_select[lane][bank] <= role_of(bank, 2'd0) == ROLE_NEWEST;
        end
      end else begin
        for (int bank = 0; bank < 3; bank++) begin
          newest_select[lane][bank] <= role_of(bank, inout_bank_delayed) == ROLE_NEWEST;
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   ahead_active && role_of(int'(ahead_bank), inout_bank) == ROLE_OLDER |-> writeback_idle)
    else $error("write-back busy while the older bank is read ahead");
  /* verilator lint_on SYNCASYNCNET */

  // Control clock
  logic control_clk;
  logic control_enable;
  logic writeback_busy;
  logic pass_busy;

  assign writeback_busy = ~writeback_idle;
  assign control_enable = period_start | (|flip_valid) | writeback_busy | pass_busy;

  rxfec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // Write-back and column pass
  logic         pass_active;
  logic [5:0]   pass_strip;
  logic         pass_release;
  logic         pass_request;
  logic         pass_urgent;
  logic [9:0]   pass_address;
  logic         pass_grant;
  logic         strip_waiting;
  logic         late_valid;
  logic [8:0]   late_index;
  logic [30:0]  late_value;
  logic         late_ready;
  logic [3:0]   newest_enable;
  logic [3:0]   newest_write;
  logic [39:0]  newest_address;
  logic [3:0][15:0] newest_write_bits;
  logic [3:0][3:0]  newest_write_row;
  logic [3:0]   older_enable;
  logic [3:0]   older_write;
  logic [39:0]  older_address;
  logic [3:0][15:0] older_write_bits;
  logic [3:0][3:0]  older_write_row;
  logic [255:0] newest_read_data;

  rxfec_writeback u_writeback (
    .clk               (control_clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .period_start      (period_start),
    .flip_valid        (flip_valid),
    .flip_older        (flip_older),
    .flip_address      (flip_address),
    .flip_position     (flip_position),
    .flip_crossing     (flip_crossing),
    .flip_space        (flip_space),
    .idle              (writeback_idle),
    .pass_active       (pass_active),
    .pass_strip        (pass_strip),
    .pass_release      (pass_release),
    .pass_request      (pass_request),
    .pass_urgent       (pass_urgent),
    .pass_address      (pass_address),
    .pass_grant        (pass_grant),
    .strip_waiting     (strip_waiting),
    .late_valid        (late_valid),
    .late_index        (late_index),
    .late_value        (late_value),
    .late_ready        (late_ready),
    .newest_enable     (newest_enable),
    .newest_write      (newest_write),
    .newest_address    (newest_address),
    .newest_write_bits (newest_write_bits),
    .newest_write_row  (newest_write_row),
    .older_enable      (older_enable),
    .older_write       (older_write),
    .older_address     (older_address),
    .older_write_bits  (older_write_bits),
    .older_write_row   (older_write_row)
  );

  rxfec_column_pass u_column_pass (
    .clk                (control_clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .period_start       (period_start),
    .pass_enable        (pass_enable),
    .pass_active        (pass_active),
    .pass_strip         (pass_strip),
    .pass_release       (pass_release),
    .pass_request       (pass_request),
    .pass_urgent        (pass_urgent),
    .pass_address       (pass_address),
    .pass_grant         (pass_grant),
    .strip_waiting      (strip_waiting),
    .tile_data          (newest_read_data),
    .late_valid         (late_valid),
    .late_index         (late_index),
    .late_value         (late_value),
    .late_ready         (late_ready),
    .build_update_valid (build_update_valid),
    .build_update_ready (build_update_ready),
    .build_update_index (build_update_index),
    .build_update_value (build_update_value),
    .pass_done          (pass_done),
    .busy               (pass_busy)
  );

  // Banks, with the tile rows placed by macro_slot
  logic [2:0][255:0] bank_read_data;
  logic [255:0]      bank_write_data;
  logic [255:0]      bank_write_mask;
  logic [255:0]      inout_macro_data;
  logic [255:0]      newest_macro_data;

  for (genvar tile_row = 0; tile_row < 16; tile_row++) begin : g_place
    localparam int PLACE = 16 * int'(macro_slot(4'(tile_row)));

    assign bank_write_data[PLACE +: 16] = inout_write_data[16 * tile_row +: 16];
    assign bank_write_mask[PLACE +: 16] = inout_write_mask[16 * tile_row +: 16];
    assign inout_read_data[16 * tile_row +: 16] = inout_macro_data[PLACE +: 16];
    assign newest_read_data[16 * tile_row +: 16] = newest_macro_data[PLACE +: 16];
  end

  rxfec_bank u_bank0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .role              (port_role[0]),
    .inout_enable      (bank_inout_enable[0]),
    .inout_write       (bank_inout_write[0]),
    .inout_address     (bank_inout_address[0]),
    .inout_write_data  (bank_write_data),
    .inout_write_mask  (bank_write_mask),
    .newest_enable     (newest_enable),
    .newest_write      (newest_write),
    .newest_address    (newest_address),
    .newest_write_bits (newest_write_bits),
    .newest_write_row  (newest_write_row),
    .older_enable      (older_enable),
    .older_write       (older_write),
    .older_address     (older_address),
    .older_write_bits  (older_write_bits),
    .older_write_row   (older_write_row),
    .read_data         (bank_read_data[0])
  );

  rxfec_bank u_bank1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .role              (port_role[1]),
    .inout_enable      (bank_inout_enable[1]),
    .inout_write       (bank_inout_write[1]),
    .inout_address     (bank_inout_address[1]),
    .inout_write_data  (bank_write_data),
    .inout_write_mask  (bank_write_mask),
    .newest_enable     (newest_enable),
    .newest_write      (newest_write),
    .newest_address    (newest_address),
    .newest_write_bits (newest_write_bits),
    .newest_write_row  (newest_write_row),
    .older_enable      (older_enable),
    .older_write       (older_write),
    .older_address     (older_address),
    .older_write_bits  (older_write_bits),
    .older_write_row   (older_write_row),
    .read_data         (bank_read_data[1])
  );

  rxfec_bank u_bank2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .role              (port_role[2]),
    .inout_enable      (bank_inout_enable[2]),
    .inout_write       (bank_inout_write[2]),
    .inout_address     (bank_inout_address[2]),
    .inout_write_data  (bank_write_data),
    .inout_write_mask  (bank_write_mask),
    .newest_enable     (newest_enable),
    .newest_write      (newest_write),
    .newest_address    (newest_address),
    .newest_write_bits (newest_write_bits),
    .newest_write_row  (newest_write_row),
    .older_enable      (older_enable),
    .older_write       (older_write),
    .older_address     (older_address),
    .older_write_bits  (older_write_bits),
    .older_write_row   (older_write_row),
    .read_data         (bank_read_data[2])
  );

  // Read data of each role
  always_comb begin
    inout_macro_data = '0;
    newest_macro_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 3; bank++) begin
        inout_macro_data[64 * lane +: 64] |= bank_read_data[bank][64 * lane +: 64] & {64{inout_select[lane][bank]}};
        newest_macro_data[64 * lane +: 64] |= bank_read_data[bank][64 * lane +: 64] & {64{newest_select[lane][bank]}};
      end
    end
  end

endmodule

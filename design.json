{
  "top": "rxfec",
  "files": [
    "rtl/rxfec_code_pkg.sv",
    "rtl/rxfec_pkg.sv",
    "rtl/rxfec_stream_pkg.sv",
    "rtl/rxfec_window_pkg.sv",
    "rtl/rxfec_bank_pkg.sv",
    "rtl/rxfec_sync.sv",
    "rtl/rxfec_reset_sync.sv",
    "rtl/rxfec_clock_gate.sv",
    "rtl/rxfec_sram_1024x64.sv",
    "rtl/rxfec_sram_512x32.sv",
    "rtl/rxfec_fifo.sv",
    "rtl/rxfec_framer.sv",
    "rtl/rxfec_half_select.sv",
    "rtl/rxfec_gearbox.sv",
    "rtl/rxfec_row_syndrome.sv",
    "rtl/rxfec_syndrome.sv",
    "rtl/rxfec_gf_log.sv",
    "rtl/rxfec_decoder.sv",
    "rtl/rxfec_scheduler.sv",
    "rtl/rxfec_result_queue.sv",
    "rtl/rxfec_retire.sv",
    "rtl/rxfec_update.sv",
    "rtl/rxfec_syndrome_ram.sv",
    "rtl/rxfec_flip_buffer.sv",
    "rtl/rxfec_writeback.sv",
    "rtl/rxfec_column_pass.sv",
    "rtl/rxfec_bank.sv",
    "rtl/rxfec_banks.sv",
    "rtl/rxfec_window.sv",
    "rtl/rxfec_readout_gearbox.sv",
    "rtl/rxfec_output.sv",
    "rtl/rxfec_regs.sv",
    "rtl/rxfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_rx",
      "period_ns": 11.95,
      "target_ns": 11.95
    },
    {
      "port": "clk_axi",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfec_tb",
    "files": [
      "tb/rxfec_tb_pkg.sv",
      "tb/rxfec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clean +slip=127 +mfas",
      "+test=patterns",
      "+test=load +iterations",
      "+test=burst",
      "+test=resets +reset_edge",
      "+test=los +flush_latency +lost_words",
      "+test=axi",
      "+test=overhead",
      "+test=frame",
      "+test=offsets",
      "+test=workload +seed=7 +slip=77 +short +timer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxfec/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

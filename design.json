{
  "top": "loess_tpg",
  "files": [
    "rtl/tmr_reg.sv",
    "rtl/tmr_fanout.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_bank.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/majority_gate.sv",
    "rtl/clock_root.sv",
    "rtl/free_clock_root.sv",
    "rtl/clock_monitor.sv",
    "rtl/clock_supervisor.sv",
    "rtl/sram_512x32.sv",
    "rtl/sample_input.sv",
    "rtl/crc8.sv",
    "rtl/fast_cmd.sv",
    "rtl/saturating_counter.sv",
    "rtl/config_regs.sv",
    "rtl/coef_store.sv",
    "rtl/fir_filter.sv",
    "rtl/linearizer.sv",
    "rtl/peak_finder.sv",
    "rtl/strip_adder.sv",
    "rtl/tower_sum.sv",
    "rtl/trigger_path.sv",
    "rtl/secded_encoder.sv",
    "rtl/raw_writer.sv",
    "rtl/raw_buffer.sv",
    "rtl/accept_queue.sv",
    "rtl/crc16_event.sv",
    "rtl/sample_window.sv",
    "rtl/secded_decoder.sv",
    "rtl/event_builder.sv",
    "rtl/event_drain.sv",
    "rtl/event_buffer.sv",
    "rtl/fifo_handshake.sv",
    "rtl/gray_to_binary.sv",
    "rtl/pointer_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/readout.sv",
    "rtl/mem_bist.sv",
    "rtl/loess_tpg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_ro",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_ref",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loess_tpg_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/loess_tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=resets",
      "+test=packets",
      "+test=errors",
      "+test=bist",
      "+test=latency",
      "+test=orbit",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/loess_tpg_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

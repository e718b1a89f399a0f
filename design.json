{
  "top": "rsse",
  "files": [
    "rtl/rsse_engine_pkg.sv",
    "rtl/rsse.sv",
    "rtl/rsse_clock_gate.sv",
    "rtl/rsse_distributor.sv",
    "rtl/rsse_engine.sv",
    "rtl/rsse_engine_fifo.sv",
    "rtl/rsse_field_copy.sv",
    "rtl/rsse_merge.sv",
    "rtl/rsse_merge_link.sv",
    "rtl/rsse_merge_output.sv",
    "rtl/rsse_merge_queue.sv",
    "rtl/rsse_prefilter.sv",
    "rtl/rsse_reset_sync.sv",
    "rtl/rsse_ring.sv",
    "rtl/rsse_sram_512x16.sv",
    "rtl/rsse_sram_512x32.sv",
    "rtl/rsse_sync.sv",
    "rtl/rsse_traceback.sv",
    "rtl/rsse_trellis.sv",
    "rtl/rsse_trellis_acs.sv",
    "rtl/rsse_trellis_best.sv",
    "rtl/rsse_trellis_isi.sv",
    "rtl/rsse_trellis_rotate.sv",
    "rtl/rsse_trellis_slice.sv",
    "rtl/rsse_trellis_taps.sv",
    "rtl/rsse_trellis_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsse_tb",
    "files": [
      "tb/rsse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=outstall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=turns",
      "+test=ring_load",
      "+test=startup",
      "+test=copy_races",
      "+test=loop_gain",
      "+test=false_lock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsse_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

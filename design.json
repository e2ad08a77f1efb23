{
  "top": "lens_warper",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/coord_ram.v",
    "rtl/cache_ram.v",
    "rtl/ahb_regs.v",
    "rtl/param_sync.v",
    "rtl/tile_sequencer.v",
    "rtl/newton_seed_rom.v",
    "rtl/newton_fifo.v",
    "rtl/newton_mult.v",
    "rtl/newton_core.v",
    "rtl/newton_step.v",
    "rtl/source_map.v",
    "rtl/coord_buffer.v",
    "rtl/fetch_engine.v",
    "rtl/source_cache.v",
    "rtl/filter_control.v",
    "rtl/key_mask.v",
    "rtl/filter_row.v",
    "rtl/filter_column.v",
    "rtl/output_packer.v",
    "rtl/filter_path.v",
    "rtl/lens_warper.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lens_warper_tb",
    "files": [
      "tb/lens_warper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=distortion",
      "+test=late_fetch",
      "+test=backpressure",
      "+test=edges",
      "+test=chroma",
      "+test=clip",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=reset_min"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lens_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

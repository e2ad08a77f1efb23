{
  "top": "lens_warper",
  "files": [
    "build/rel14/build/eco14/src/rtl/clock_gate.v",
    "build/rel14/build/eco14/src/rtl/sync_2ff.v",
    "build/rel14/build/eco14/src/rtl/reset_sync.v",
    "build/rel14/build/eco14/src/rtl/coord_ram.v",
    "build/rel14/build/eco14/src/rtl/cache_ram.v",
    "build/rel14/build/eco14/src/rtl/ahb_regs.v",
    "build/rel14/build/eco14/src/rtl/param_sync.v",
    "build/rel14/build/eco14/src/rtl/tile_sequencer.v",
    "build/rel14/build/eco14/src/rtl/newton_seed_rom.v",
    "build/rel14/build/eco14/src/rtl/newton_fifo.v",
    "build/rel14/build/eco14/src/rtl/newton_mult.v",
    "build/rel14/build/eco14/src/rtl/newton_core.v",
    "build/rel14/build/eco14/src/rtl/newton_step.v",
    "build/rel14/build/eco14/src/rtl/source_map.v",
    "build/rel14/build/eco14/src/rtl/coord_buffer.v",
    "build/rel14/build/eco14/src/rtl/fetch_engine.v",
    "build/rel14/build/eco14/src/rtl/source_cache.v",
    "build/rel14/build/eco14/src/rtl/filter_control.v",
    "build/rel14/build/eco14/src/rtl/key_mask.v",
    "build/rel14/build/eco14/src/rtl/filter_row.v",
    "build/rel14/build/eco14/src/rtl/filter_column.v",
    "build/rel14/build/eco14/src/rtl/output_packer.v",
    "build/rel14/build/eco14/src/rtl/filter_path.v",
    "build/rel14/build/eco14/src/rtl/lens_warper.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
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
      "build/rel14/build/eco14/src/tb/lens_warper_tb.sv"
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

{
  "top": "pib_slice",
  "files": [
    "rtl/pib_pkg.sv",
    "rtl/pib_sync.sv",
    "rtl/pib_clock_gate.sv",
    "rtl/pib_sram_256x64.sv",
    "rtl/pib_sram_256x32.sv",
    "rtl/pib_sram_256x128.sv",
    "rtl/pib_ring_frame.sv",
    "rtl/pib_cfg_push.sv",
    "rtl/pib_count_pull.sv",
    "rtl/pib_slice_ring.sv",
    "rtl/pib_ins_queue.sv",
    "rtl/pib_ins_slots.sv",
    "rtl/pib_ins_stash.sv",
    "rtl/pib_ins_links.sv",
    "rtl/pib_insert_path.sv",
    "rtl/pib_sorter.sv",
    "rtl/pib_walker.sv",
    "rtl/pib_post_buffer.sv",
    "rtl/pib_drain_path.sv",
    "rtl/pib_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pib_slice_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/pib_model_pkg.sv",
      "tb/pib_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sustain +pattern=spread +seed=3",
      "+test=sustain +pattern=key +seed=4",
      "+test=sustain +pattern=bucket +seed=5",
      "+test=collide +seed=6",
      "+test=stash +seed=7",
      "+test=limits +seed=8",
      "+test=full +seed=9",
      "+test=queue +seed=10",
      "+test=ring +seed=11",
      "+test=reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pib_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pib_slice/settings.tcl",
    "sdc": [
      "constraints/pib_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_inserts_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kokum_pib",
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
    "rtl/pib_slice.sv",
    "rtl/pib_reset_sync.sv",
    "rtl/pib_top_reset.sv",
    "rtl/pib_top_hash.sv",
    "rtl/pib_top_trunk.sv",
    "rtl/pib_top_dispatch.sv",
    "rtl/pib_top_control.sv",
    "rtl/pib_top_ring.sv",
    "rtl/pib_merge_buffer.sv",
    "rtl/pib_merge_node.sv",
    "rtl/kokum_pib.sv"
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
    "top": "kokum_pib_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/pib_model_pkg.sv",
      "tb/kokum_pib_tb_pkg.sv",
      "tb/kokum_pib_tb_engine.sv",
      "tb/kokum_pib_tb_ring.sv",
      "tb/kokum_pib_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full_chunk +seed=2",
      "+test=hot_key +seed=3",
      "+test=threshold +seed=5",
      "+test=ring_regs +seed=6",
      "+test=config_timing +seed=7",
      "+test=core_reset+reset_pulse +seed=8",
      "+test=ring_reset +seed=9",
      "+test=random +seed=25",
      "+test=random +seed=28",
      "+test=buckets +seed=10",
      "+test=chains+close_repeat +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pib_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "pib_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kokum_pib/settings.tcl",
    "sdc": [
      "constraints/kokum_pib.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mwl_partition",
  "files": [
    "rtl/mwl_clock_gate.v",
    "rtl/mwl_sync2.v",
    "rtl/mwl_sram_128x64.v",
    "rtl/mwl_sram_256x128.v",
    "rtl/mwl_part_in.v",
    "rtl/mwl_granule_list.v",
    "rtl/mwl_payload.v",
    "rtl/mwl_task_queue.v",
    "rtl/mwl_slot_table.v",
    "rtl/mwl_expander.v",
    "rtl/mwl_wave_port.v",
    "rtl/mwl_partition.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mwl_partition_tb",
    "files": [
      "tb/mwl_partition_model.sv",
      "tb/mwl_partition_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +seed=1",
      "+test=basic +seed=2 +wg_waves=4 +last_lanes=1 +wave_credits=63",
      "+test=stream +seed=1",
      "+test=stream +seed=2 +wg_waves=3 +last_lanes=31 +wave_credits=5 +granules=10",
      "+test=limits +seed=1",
      "+test=refcap +seed=1",
      "+test=collide +seed=1",
      "+test=reset +seed=1",
      "+test=stray +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mwl_partition_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blocks/mwl_partition/setup.tcl",
    "sdc": [
      "constraints/mwl_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_first_wave_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

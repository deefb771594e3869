{
  "top": "dinant_dmp",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/counter48.v",
    "rtl/crc32_step.v",
    "rtl/ram_128x64_1r1w.v",
    "rtl/store_fill_delay.v",
    "rtl/elastic_store.v",
    "rtl/aligner_pointer.v",
    "rtl/aligner_lock.v",
    "rtl/aligner_shifter.v",
    "rtl/block_aligner.v",
    "rtl/reverse_transcoder.v",
    "rtl/stream_checker.v",
    "rtl/gmp_demapper.v",
    "rtl/slice_regs.v",
    "rtl/channel_slice.v",
    "rtl/reg_reset_stretch.v",
    "rtl/reg_port.v",
    "rtl/reg_core.v",
    "rtl/dinant_dmp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dinant_dmp_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/register_driver.sv",
      "tb/channel_monitor.sv",
      "tb/dinant_dmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=latency",
      "+test=lock",
      "+test=store",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=counters",
      "+test=disable",
      "+test=gmp",
      "+test=row",
      "+test=alldata"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gblocks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
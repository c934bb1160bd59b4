{
  "top": "ibw_port",
  "files": [
    "rtl/ibw_pkg.sv",
    "rtl/ibw_sync.sv",
    "rtl/ibw_reset_sync.sv",
    "rtl/ibw_clock_gate.sv",
    "rtl/ibw_sram_page.sv",
    "rtl/ibw_sram_chain.sv",
    "rtl/ibw_sram_log.sv",
    "rtl/ibw_port_fifo.sv",
    "rtl/ibw_port_first_set.sv",
    "rtl/ibw_port_pool.sv",
    "rtl/ibw_port_writer.sv",
    "rtl/ibw_port_commit.sv",
    "rtl/ibw_port_walker.sv",
    "rtl/ibw_port_drain.sv",
    "rtl/ibw_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ibw_tb",
    "files": [
      "rtl/ibw_spine_verdict.sv",
      "rtl/ibw_spine_queue.sv",
      "rtl/ibw_spine_merge.sv",
      "rtl/ibw_spine_counters.sv",
      "rtl/ibw_spine_apb.sv",
      "rtl/ibw_spine_regs.sv",
      "rtl/ibw_spine.sv",
      "rtl/ibw_top.sv",
      "tests/bench_proposed/ibw_tb_pkg.sv",
      "tests/bench_proposed/ibw_tb.sv",
      "tests/bench_proposed/ibw_port_checks.sv",
      "tests/bench_proposed/ibw_memory_checks.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=same_cycle",
      "+test=log_full",
      "+test=drain_stall",
      "+test=long_packet",
      "+test=interleave",
      "+test=truncation",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ibw_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibw_port/config.mk",
    "sdc": [
      "constraints/ibw_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

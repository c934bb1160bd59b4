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
      "tb/ibw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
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

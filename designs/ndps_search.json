{
  "top": "ndps_search",
  "files": [
    "rtl/ndps_pkg.sv",
    "rtl/ndps_clock_gate.sv",
    "rtl/ndps_sync.sv",
    "rtl/ndps_search.sv",
    "rtl/search_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0417,
      "target_ns": 1.0417
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ndps_tb",
    "files": [
      "rtl/ndps_slice.sv",
      "rtl/slice_*.sv",
      "rtl/ndps_top.sv",
      "rtl/top_*.sv",
      "model/ndps_model.sv",
      "tb/ndps_tb_pkg.sv",
      "tb/ndps_tb_fft.sv",
      "tb/ndps_tb_ring.sv",
      "tb/ndps_tb_score.sv",
      "tb/ndps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflicts +seed=2",
      "+test=backpressure +seed=3",
      "+test=capture +seed=4",
      "+test=idle +seed=5",
      "+test=resets +seed=6",
      "+test=gated +seed=7",
      "+test=firstpath +seed=8",
      "+test=tones +seed=9",
      "+test=overrun +seed=10"
    ],
    "instance": "dut.u_search"
  },
  "spec": "doc/interface.rst",
  "model": "model/ndps_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ndps_search/setup.tcl",
    "sdc": [
      "constraints/ndps_search/func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

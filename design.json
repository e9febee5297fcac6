{
  "top": "ndps_top",
  "files": [
    "rtl/ndps_pkg.sv",
    "rtl/ndps_[!p]*.sv",
    "rtl/slice_*.sv",
    "rtl/search_*.sv",
    "rtl/top_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0417,
      "target_ns": 1.0417
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "ndps_tb",
    "files": [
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
      "+test=overrun +seed=10",
      "+test=startrace +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ndps_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ndps_slice",
    "ndps_search"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ndps_top/setup.tcl",
    "sdc": [
      "constraints/ndps_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "search_cycles_times_bins",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

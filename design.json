{
  "top": "rawang_dsp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_slave.sv",
    "rtl/host_bridge.sv",
    "rtl/csr.sv",
    "rtl/cstore_ram.sv",
    "rtl/control_store.sv",
    "rtl/hazard.sv",
    "rtl/scalar_rf.sv",
    "rtl/agu.sv",
    "rtl/sequencer.sv",
    "rtl/spad_ram.sv",
    "rtl/bank_arbiter.sv",
    "rtl/row_slice.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/operand_select.sv",
    "rtl/mac_lane.sv",
    "rtl/simd_datapath.sv",
    "rtl/rawang_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rawang_dsp_tb",
    "files": [
      "tb/rawang_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/rawang_dsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=host",
      "+test=hazards",
      "+test=banks",
      "+test=arith",
      "+test=loops",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_pulse",
      "+test=powerup"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rawang_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rawang_dsp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_simd_ops_per_cycle",
    "claimed": 0.97
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Very wide register organization (reference document)"
    ]
  }
}

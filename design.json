{
  "top": "cdpc",
  "files": [
    "rtl/cdpc.v",
    "rtl/cdpc_csr_port.v",
    "rtl/cdpc_csr_core.v",
    "rtl/cdpc_config.v",
    "rtl/cdpc_clock_control.v",
    "rtl/cdpc_clock_gate.v",
    "rtl/cdpc_sync.v",
    "rtl/cdpc_reset_sync.v",
    "rtl/cdpc_valid_pipe.v",
    "rtl/cdpc_lane.v",
    "rtl/cdpc_delay_line.v",
    "rtl/cdpc_fir.v",
    "rtl/cdpc_sram.v",
    "rtl/cdpc_bank.v",
    "rtl/cdpc_idft.v",
    "rtl/cdpc_branch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdpc_tb",
    "files": [
      "tb/cdpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vectors +seed=1",
      "+test=idle +seed=2",
      "+test=delays +seed=3",
      "+test=registers +seed=4",
      "+test=live +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=resets +seed=8",
      "+test=extremes +seed=9",
      "+test=scan_reset +seed=10",
      "+test=clip +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cdpc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

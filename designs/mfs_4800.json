{
  "top": "mfs",
  "files": [
    "build/mfs_4800/rtl/mfs_pkg.sv",
    "build/mfs_4800/rtl/mfs_clock_gate.sv",
    "build/mfs_4800/rtl/mfs_sync.sv",
    "build/mfs_4800/rtl/mfs_reset_sync.sv",
    "build/mfs_4800/rtl/mfs_map_ram.sv",
    "build/mfs_4800/rtl/mfs_tp_ram.sv",
    "build/mfs_4800/rtl/mfs_pace.sv",
    "build/mfs_4800/rtl/mfs_req.sv",
    "build/mfs_4800/rtl/mfs_cfg.sv",
    "build/mfs_4800/rtl/mfs_steer.sv",
    "build/mfs_4800/rtl/mfs_order.sv",
    "build/mfs_4800/rtl/mfs_wenc.sv",
    "build/mfs_4800/rtl/mfs_rdec.sv",
    "build/mfs_4800/rtl/mfs_rsp.sv",
    "build/mfs_4800/rtl/mfs_retry.sv",
    "build/mfs_4800/rtl/mfs_repq.sv",
    "build/mfs_4800/rtl/mfs_patrol.sv",
    "build/mfs_4800/rtl/mfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_ref",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mfs_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/mfs_ecc.sv",
      "tb/mfs_model.sv",
      "tb/mfs_sequence.sv",
      "tb/mfs_channel.sv",
      "tb/mfs_upstream.sv",
      "tb/mfs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed_order +seed=1",
      "+test=directed_failover +seed=1",
      "+test=directed_patrol +seed=1",
      "+test=directed_repair_queue +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_failover +seed=1",
      "+test=reset_mc +seed=1",
      "+test=reset_ref +seed=1",
      "+test=reset_random +seed=1",
      "+test=xcheck +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mfs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/mfs_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

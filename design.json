{
  "top": "rhinestone_dpe",
  "files": [
    "rtl/dpe_reset_sync.v",
    "rtl/dpe_clock_gate.v",
    "rtl/dpe_sram_256x256.v",
    "rtl/dpe_sram_256x64.v",
    "rtl/dpe_sram_64x256.v",
    "rtl/dpe_regfile_128x64.v",
    "rtl/dpe_feature_pipe.v",
    "rtl/dpe_axil_regs.v",
    "rtl/dpe_ingest.v",
    "rtl/dpe_sequencer.v",
    "rtl/dpe_divider.v",
    "rtl/dpe_plane_stepper.v",
    "rtl/dpe_window_cache.v",
    "rtl/dpe_lane.v",
    "rtl/dpe_fetch.v",
    "rtl/dpe_cost.v",
    "rtl/dpe_sweep.v",
    "rtl/dpe_depth_out.v",
    "rtl/rhinestone_dpe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_rhinestone_dpe",
    "files": [
      "tb/tb_rhinestone_dpe.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=feature",
      "+test=core_reset +case=resets",
      "+test=axil_reset +case=short",
      "+test=backpressure +case=short +seed=3",
      "+test=steep +case=steep",
      "+test=deadview +case=deadview",
      "+test=flat +case=flat",
      "+test=planes256 +case=planes256",
      "+test=axil +case=short",
      "+test=framing +case=short",
      "+test=frame_clear +case=short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpe_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "models/fakeram7_256x256.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_64x256",
      "model": "models/fakeram7_64x256.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "plane_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

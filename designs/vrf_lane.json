{
  "top": "vrf_lane",
  "files": [
    "rtl/vrf_ecc_encode.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_ecc_decode.sv",
    "rtl/vrf_lane_arbiter.sv",
    "rtl/vrf_sram_check.sv",
    "rtl/vrf_sram_data.sv",
    "rtl/vrf_lane_bank.sv",
    "rtl/vrf_lane_spine_port.sv",
    "rtl/vrf_lane_staging.sv",
    "rtl/vrf_lane_writeback.sv",
    "rtl/vrf_lane_xbar.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_ring_node.sv",
    "rtl/vrf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "vrf_tb",
    "files": [
      "rtl/vrf_check_gen.sv",
      "rtl/vrf_top_pkg.sv",
      "rtl/vrf_issue.sv",
      "rtl/vrf_lsu_port.sv",
      "rtl/vrf_sequencer.sv",
      "rtl/vrf_spine_xbar.sv",
      "rtl/vrf_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/vrf_tb_pkg.sv",
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=vfmacc",
      "+test=stagger",
      "+test=permute",
      "+test=order",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=errors",
      "+test=random +seed=1", "+test=test_mode", "+test=reset_short"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vrf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_lane.settings.tcl",
    "sdc": [
      "constraints/vrf_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "bpe",
  "files": [
    "build/eco3/src/rtl/bpe_pkg.sv",
    "build/eco3/src/rtl/bpe_clock_gate.sv",
    "build/eco3/src/rtl/bpe_sync.sv",
    "build/eco3/src/rtl/bpe_sram_l1.sv",
    "build/eco3/src/rtl/bpe_sram_l2.sv",
    "build/eco3/src/rtl/bpe_secded_encode.sv",
    "build/eco3/src/rtl/bpe_secded_syndrome.sv",
    "build/eco3/src/rtl/bpe_secded_decode.sv",
    "build/eco3/src/rtl/bpe_intake.sv",
    "build/eco3/src/rtl/bpe_group_pipe.sv",
    "build/eco3/src/rtl/bpe_lane_view.sv",
    "build/eco3/src/rtl/bpe_node_update.sv",
    "build/eco3/src/rtl/bpe_level1.sv",
    "build/eco3/src/rtl/bpe_level2.sv",
    "build/eco3/src/rtl/bpe_file_level.sv",
    "build/eco3/src/rtl/bpe_bus_reg.sv",
    "build/eco3/src/rtl/bpe_ctrl.sv",
    "build/eco3/src/rtl/bpe_ring.sv",
    "build/eco3/src/rtl/bpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpe_tb",
    "files": [
      "build/eco3/src/tb/bpe_tb_pkg.sv",
      "build/eco3/src/tb/bpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banked",
      "+test=ordering",
      "+test=hazards",
      "+test=pseudo",
      "+test=ecc",
      "+test=ecc_log",
      "+test=saturation",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=lanes",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco3/src/model/bpe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": 24561
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

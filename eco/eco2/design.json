{
  "top": "twinspot_dof",
  "files": [
    "build/twinspot_dof_eco2/src/rtl/dof_clock_gate.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_coef.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_col_lane.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_input.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_output.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_params.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_recursion.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_regs.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_reset_sync.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_row_lane.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_sequencer.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_sram_1p256x128.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_sram_2p64x64.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_sync.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_through.sv",
    "build/twinspot_dof_eco2/src/rtl/dof_transpose.sv",
    "build/twinspot_dof_eco2/src/rtl/twinspot_dof.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twinspot_dof_tb",
    "files": [
      "build/twinspot_dof_eco2/src/tb/twinspot_dof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter_load",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=commit +seed=3",
      "+test=registers",
      "+test=arith",
      "+test=core_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=cfg_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=fabric_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dof_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twinspot_dof/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

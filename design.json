{
  "top": "che",
  "files": [
    "rtl/che_core_pkg.sv",
    "rtl/che_sync2.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_root_gates.sv",
    "rtl/che_regfile_apb.sv",
    "rtl/che_regfile_clk.sv",
    "rtl/che_regfile.sv",
    "rtl/che_sram_basis.sv",
    "rtl/che_sram_cov.sv",
    "rtl/che_sram_tracker.sv",
    "rtl/che_sram_taps.sv",
    "rtl/che_sram_ls.sv",
    "rtl/che_gold_jump.sv",
    "rtl/che_gold.sv",
    "rtl/che_descrambler.sv",
    "rtl/che_start_ctrl.sv",
    "rtl/che_pilot_port.sv",
    "rtl/che_pilot_ctrl.sv",
    "rtl/che_pilot_sums.sv",
    "rtl/che_corner_turn.sv",
    "rtl/che_ingress.sv",
    "rtl/che_recip_table.sv",
    "rtl/che_round.sv",
    "rtl/che_lane.sv",
    "rtl/che_tree.sv",
    "rtl/che_gain.sv",
    "rtl/che_operand.sv",
    "rtl/che_state.sv",
    "rtl/che_ls.sv",
    "rtl/che_interp.sv",
    "rtl/che_egress.sv",
    "rtl/che_command.sv",
    "rtl/che_sequencer.sv",
    "rtl/che_core.sv",
    "rtl/che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "che_tb",
    "files": [
      "tb/che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=resets +seed=3",
      "+test=idle",
      "+test=tracker",
      "+test=tracker +test_mode",
      "+test=starts",
      "+test=power_up",
      "+test=power_up +presetn_first"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/che_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

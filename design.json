{
  "top": "dolomite_acq",
  "files": [
    "rtl/acq_address_gen.sv",
    "rtl/acq_ahb_slave.sv",
    "rtl/acq_bridge.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_code_chips.sv",
    "rtl/acq_despread.sv",
    "rtl/acq_diff_product.sv",
    "rtl/acq_hazard.sv",
    "rtl/acq_ingress.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_registers.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_result.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_twiddle.sv",
    "rtl/dolomite_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dolomite_acq_tb",
    "files": [
      "tb/acq_port_checker.sv",
      "tb/dolomite_acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=nodetect",
      "+test=backpressure",
      "+test=overrun",
      "+test=memories",
      "+test=code_changed",
      "+test=reset_offsets",
      "+test=reset_traffic",
      "+test=reset_traffic +seed=41",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

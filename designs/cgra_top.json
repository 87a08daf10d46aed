{
  "top": "cgra_top",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/axi_core_bridge.sv",
    "rtl/axil_slave.sv",
    "rtl/bank_agu.sv",
    "rtl/cgra_row.sv",
    "rtl/cgra_top.sv",
    "rtl/clock_gate.sv",
    "rtl/context_sequencer.sv",
    "rtl/csr.sv",
    "rtl/delay_line.sv",
    "rtl/dfe_stream_in.sv",
    "rtl/dfe_stream_out.sv",
    "rtl/l1_port.sv",
    "rtl/lane_permute.sv",
    "rtl/load_fanout.sv",
    "rtl/pe.sv",
    "rtl/pe_accumulator.sv",
    "rtl/pe_alu.sv",
    "rtl/pe_multiplier.sv",
    "rtl/pe_operands.sv",
    "rtl/pe_product_adder.sv",
    "rtl/pe_readout.sv",
    "rtl/pe_regfile.sv",
    "rtl/readback_tree.sv",
    "rtl/reset_observer.sv",
    "rtl/reset_sync.sv",
    "rtl/row_context.sv",
    "rtl/row_load.sv",
    "rtl/row_switchbox.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "axi_aclk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgra_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=cmac16",
      "+test=cmac8",
      "+test=cmac16 +gaps",
      "+test=permute",
      "+test=loads",
      "+test=schedule",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=program_races",
      "+test=accumulate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "sim/fakeram7_128x64.sv"
    },
    {
      "name": "cgra_row",
      "rtl": "rtl/cgra_row.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cgra_top/settings.tcl",
    "sdc": [
      "constraints/cgra_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmac16_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI architecture of the reconfigurable computing engine for DSP",
      "Embedded software integration for coarse-grain reconfigurable systems"
    ]
  }
}

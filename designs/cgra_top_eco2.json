{
  "top": "cgra_top",
  "files": [
    "build/eco2/src/rtl/cgra_pkg.sv",
    "build/eco2/src/rtl/axi_core_bridge.sv",
    "build/eco2/src/rtl/axil_slave.sv",
    "build/eco2/src/rtl/bank_agu.sv",
    "build/eco2/src/rtl/cgra_row.sv",
    "build/eco2/src/rtl/cgra_top.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/context_sequencer.sv",
    "build/eco2/src/rtl/csr.sv",
    "build/eco2/src/rtl/delay_line.sv",
    "build/eco2/src/rtl/dfe_stream_in.sv",
    "build/eco2/src/rtl/dfe_stream_out.sv",
    "build/eco2/src/rtl/l1_port.sv",
    "build/eco2/src/rtl/lane_permute.sv",
    "build/eco2/src/rtl/load_fanout.sv",
    "build/eco2/src/rtl/pe.sv",
    "build/eco2/src/rtl/pe_accumulator.sv",
    "build/eco2/src/rtl/pe_alu.sv",
    "build/eco2/src/rtl/pe_multiplier.sv",
    "build/eco2/src/rtl/pe_operands.sv",
    "build/eco2/src/rtl/pe_product_adder.sv",
    "build/eco2/src/rtl/pe_readout.sv",
    "build/eco2/src/rtl/pe_regfile.sv",
    "build/eco2/src/rtl/readback_tree.sv",
    "build/eco2/src/rtl/reset_observer.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/row_context.sv",
    "build/eco2/src/rtl/row_load.sv",
    "build/eco2/src/rtl/row_switchbox.sv",
    "build/eco2/src/rtl/sram_128x64.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sync_fifo.sv"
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
      "build/eco2/src/tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "build/eco2/src/tests/cases"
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
  "model": "build/eco2/src/model/*.py",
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
      "rtl": "build/eco2/src/rtl/cgra_row.sv"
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

{
  "top": "cgra_top",
  "files": [
    "build/cgra_top_eco1/src/rtl/cgra_pkg.sv",
    "build/cgra_top_eco1/src/rtl/axi_core_bridge.sv",
    "build/cgra_top_eco1/src/rtl/axil_slave.sv",
    "build/cgra_top_eco1/src/rtl/bank_agu.sv",
    "build/cgra_top_eco1/src/rtl/cgra_row.sv",
    "build/cgra_top_eco1/src/rtl/cgra_top.sv",
    "build/cgra_top_eco1/src/rtl/clock_gate.sv",
    "build/cgra_top_eco1/src/rtl/context_sequencer.sv",
    "build/cgra_top_eco1/src/rtl/csr.sv",
    "build/cgra_top_eco1/src/rtl/delay_line.sv",
    "build/cgra_top_eco1/src/rtl/dfe_stream_in.sv",
    "build/cgra_top_eco1/src/rtl/dfe_stream_out.sv",
    "build/cgra_top_eco1/src/rtl/l1_port.sv",
    "build/cgra_top_eco1/src/rtl/lane_permute.sv",
    "build/cgra_top_eco1/src/rtl/load_fanout.sv",
    "build/cgra_top_eco1/src/rtl/pe.sv",
    "build/cgra_top_eco1/src/rtl/pe_accumulator.sv",
    "build/cgra_top_eco1/src/rtl/pe_alu.sv",
    "build/cgra_top_eco1/src/rtl/pe_multiplier.sv",
    "build/cgra_top_eco1/src/rtl/pe_operands.sv",
    "build/cgra_top_eco1/src/rtl/pe_product_adder.sv",
    "build/cgra_top_eco1/src/rtl/pe_readout.sv",
    "build/cgra_top_eco1/src/rtl/pe_regfile.sv",
    "build/cgra_top_eco1/src/rtl/readback_tree.sv",
    "build/cgra_top_eco1/src/rtl/reset_observer.sv",
    "build/cgra_top_eco1/src/rtl/reset_sync.sv",
    "build/cgra_top_eco1/src/rtl/row_context.sv",
    "build/cgra_top_eco1/src/rtl/row_load.sv",
    "build/cgra_top_eco1/src/rtl/row_switchbox.sv",
    "build/cgra_top_eco1/src/rtl/sram_128x64.sv",
    "build/cgra_top_eco1/src/rtl/sram_256x64.sv",
    "build/cgra_top_eco1/src/rtl/sync_fifo.sv"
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
      "build/cgra_top_eco1/src/tb/*.sv"
    ],
    "inc": [
      "build/cgra_top_eco1/src/tb"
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
      "rtl": "build/cgra_top_eco1/src/rtl/cgra_row.sv"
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

Processing element alone at SS
==============================

This run covers design-review item DR-9. ``pe`` was synthesized alone
against the 1017.25 ps clock at SS (LVT, RVT and SLVT libraries), with the
project's barred cells, registers kept as written and 30 ps of setup
uncertainty, and with a 5% late derate. Input delays were 400 ps on the
operands and 150 ps on the controls and configuration, and output delays
400 ps on the register-file read data. Each netlist was then placed alone at
55% utilization with ``repair_design`` only and ideal clocks.

The first element, which left a 16x16 product to one stage, missed the clock
by 66 ps. The cause was that partial-product selection and all of the
compression fell in M1. The multiplier was rebuilt from sixteen 9x9 byte
tiles. Operand B is recoded into radix-4 digits ahead of the operand
registers, M1 sums each tile and registers the sixteen sub-products, and M2
adds the tiles into the accumulator lanes. No product crosses a register.

.. list-table:: Placed slack by stage (ps), netlist synthesized at 30 ps uncertainty
   :header-rows: 1

   * - path
     - slack
   * - operand to M1 tile
     - +16.6
   * - operand to M1 ALU
     - +30.5
   * - M1 to M2
     - +11.6
   * - M2 to AC
     - +26.9
   * - AC loop
     - +130.4
   * - AC to RS
     - +37.0
   * - configuration to RS (150 ps input delay)
     - -14.9

Synthesis gave 9,703 cells, 1,123 registers, 1,333.5 um2 and 17.0% SLVT.
Synthesized again with 90 ps of uncertainty, the element kept at least 51 ps
of placed slack on every stage, at 25.5% SLVT.

The configuration path fails only with the element's assumed 150 ps input
delay. In the tile, ``PEn_CFG`` is a register of the tile's own, and the
tile's placement met timing with it (row_trial.rst).

These runs were made from scratch scripts. The per-stage table is an
estimate from a unit placement, not from the tile.

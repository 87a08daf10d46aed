# Crosstrees-CGRA

Crosstrees-CGRA is one vector-lane coarse-grained reconfigurable array of a
multi-standard baseband SoC, in ASAP7 at 983.04 MHz. Eight hardened row tiles
(`cgra_row`), each with two 32-bit split-lane processing elements, two
256x64 sample banks and a 128x64 context memory, stand as four mirrored
pairs beside a vertical spine (`cgra_top`). The spine holds seven Benes-style
lane-permute units, the context sequencer, the DFE AXI4-Stream ports, the L1
load port and an AXI4-Lite slave. The array sustains 16 complex 16-bit
multiply-accumulates per cycle, or 32 in 8-bit mode.

![Top level after global placement](doc/images/cgra_top_place.png)

The design is **not signed off**. Both levels reach GDS and a whole sign-off
run. The row tile ends SIGNOFF OPEN and the top level SIGNOFF OPEN, and
every open item stands in [signoff/pending](signoff/pending) with its figure.
The RTL is frozen as of the commit named in doc/plan.rst.

## Targets

Each figure names the run that made it (runs/index.rst). Figures on paths
through the SRAMs rest on their typical-only views, and top-level figures
rest on the tile's abstract and timing views: both are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, tile | 1017.25 ps, slack >= 0 | +34.1 ps | row-signoff-2 |
| core clock, setup at SS, top | slack >= 0 | +38.6 ps | top-signoff-1 |
| flat timing, both levels, setup at SS | slack >= 0 | +3.0 ps | top-flat-2 |
| hold at FF, tile / top / flat | slack >= 0 | +10.1 / +8.9 / +7.9 ps | row-signoff-2, top-signoff-1, top-flat-2 |
| scan shift at 100 MHz, setup at SS | slack >= 0 | +6.77 ns (flat) | top-flat-2 |
| throughput, complex 16-bit MACs per cycle | at least 16 | 16.0 | bench `test=cmac16` |
| throughput, complex 8-bit MACs per cycle | at least 32 | 32.0 | bench `test=cmac8` |
| SLVT share of cells | at most 28% | tile 11.8%, spine 2.9% | targets-1 |
| starting utilization of the tile | 53% | 52.9%, 58.3% routed | targets-1 |
| channels between tiles | at most 10 um | 4.32 um | targets-1 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | as limited | targets-1 |
| static IR drop, tile | at most 0.8% | 0.40% | row-signoff-1 |
| static IR drop, top | at most 2.2% | see signoff/pending | top-signoff-1 |
| port register clocks against the spine's mean | within 30 ps | 6.6 ps worst (L1) | targets-1 |
| cells as placed | about 223,000 | 8 x 26,968 + 34,268 = 250,012 | row-route-2, top-route-2 |

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and mutant checks on both levels, the tile's
flow through global placement with its stage checks, the equivalence proof of
that netlist, the early sign-off run of both levels and the floorplan check.

Other targets:

| target | result |
|---|---|
| `make final-row`, `make gds-top` | each level to its final database and GDS |
| `make flat-top` | flat timing across both levels with extracted parasitics |
| `make scan-row`, `make scan-top` | scan shift through every chain of the final netlists |
| `make check-targets` | the targets that the sign-off command does not measure |
| `make handoff` | tile LEF, Liberty per corner and GDS, assembled GDS, flat netlist, SPEF, SDC by mode, tile port budgets, pin orders |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each and the project's own checks |

You need the sign-off command `signoff` on the path, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and Verilator.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), ports and registers (interface.rst), design review, integration notes, pin orders |
| rtl/ | SystemVerilog, one module per file |
| sim/ | behavioural models of the two SRAM macros and the clock-gate cell |
| model/ | reference model, program checker and case generator |
| tb/, tests/ | top-level testbench, scan benches, generated cases, four-state reset check |
| constraints/ | SDC by level and mode, with one budgets file |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, ECO and GDS stages |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | runs table and run records |
| tools/ | tool recipes, synthesis script and layout hooks |

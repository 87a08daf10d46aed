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

The design is **not signed off**. Both levels reach GDS and a whole run of
the sign-off command. The row tile gives SIGNOFF PASS (run row-signoff-2).
The top level passes every check but gate-level simulation, which stays
open, and the project's own targets check misses one tile port budget. Both
items stand in [signoff/pending](signoff/pending) with their figures. The
top's whole run (top-signoff-2) printed SIGNOFF FAIL because three pending
rows had gone stale (levels, goals, record). Those checks passed in it and
the rows are removed. The RTL is frozen as doc/plan.rst states.

## Targets

Each figure names the run that made it (runs/index.rst). Figures on paths
through the SRAMs rest on their typical-only views, and top-level figures
rest on the tile's abstract and timing views: both are estimates, and so
are power and drop.

| target | limit | measured | run |
|---|---|---|---|
| core clock 983.04 MHz, setup at SS, tile | slack >= 0 | +32.7 ps | row-signoff-2 |
| core clock, setup at SS, top | slack >= 0 | +26.0 ps | top-signoff-2 |
| flat timing over both levels, setup at SS | slack >= 0 | +23.1 ps | top-flat-2 |
| hold at FF, tile, top and flat | slack >= 0 | +9.9, +9.5 and +9.6 ps | row-signoff-2, top-signoff-2, top-flat-2 |
| scan shift at 100 MHz, flat, setup at SS | slack >= 0 | +6.85 ns | top-flat-2 |
| complex 16-bit MACs per cycle | at least 16 | 16.0 | top-signoff-2, bench `test=cmac16` |
| complex 8-bit MACs per cycle | at least 32 | 32.0 | top-signoff-2, bench `test=cmac8` |
| SLVT share of cells | at most 28% | tile 11.0%, spine 3.1%, array 9.9% | targets-1 |
| starting utilization of the tile | 53% | 52.8%, 58.2% after routing | targets-1 |
| channels between tiles | at most 10 um | 4.32 um | targets-1 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | as limited | targets-1 |
| static IR drop per rail | 3% in all: 0.8% tile, 2.2% top | 0.41% tile, 0.65% top with 208.6 mW | row-signoff-2, top-signoff-2 |
| port registers against the spine's mean clock | within 30 ps | 3.2 ps worst | targets-1 |
| tile port budgets, one set for all eight tiles | spine within its share | all groups but the load bus (774.8 ps against 732.4 ps) | targets-1 |
| cells as placed | about 223,000 | 250,516 (8 x 26,978 and 34,692) | row-signoff-2, top-signoff-2 |
| scan chains | every chain shifts | 45 chains, 842 to 845 flops (241 on axi_aclk) | top-route-2 |

The die of the top is 255.042 x 367.470 um (93,720 um2) around a core of
250.722 x 363.150 um, and the tile is 112.32 x 86.4 um.

Known weaknesses, found by probes and not yet mended:

- The tile's RTL assertions fire before reset in a two-state simulation
  from a random or all-ones start, which is what keeps the top's
  gate-level check open.
- The four-state reset check takes the else branch of an RTL `if` on an
  unknown value, so a missing reset behind such a branch is not caught in
  the RTL run (the netlist run catches it).
- The L1 port's output FIFO is placed in the middle of the spine rather than
  at the north end. Its port registers sit at their pins and timing closes.
- Global routing of the top adds about 4,600 buffers against crosstalk,
  which no limit asks for.
- `make signoff` has been tested in structure only, not run end to end.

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

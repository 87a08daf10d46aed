# Crosstrees-CGRA

Crosstrees-CGRA is one vector-lane coarse-grained reconfigurable array of a
multi-standard baseband SoC, in ASAP7 at 983.04 MHz. Eight hardened row tiles
(`cgra_row`), each with two 32-bit split-lane processing elements, two
256x64 sample banks and a 128x64 context memory, stand as four mirrored
pairs beside a vertical spine (`cgra_top`). The spine holds seven Benes-style
lane-permute units, the context sequencer, the DFE AXI4-Stream ports, the L1
load port and an AXI4-Lite slave. The array sustains 16 complex 16-bit
multiply-accumulates per cycle, or 32 in 8-bit mode.

<img src="doc/images/cgra_top_assembly.png" width="420" alt="Routed top with the eight row tiles, their SRAM macros and the spine's units">

## Status

The design is signed off. Each release below names the commit that it is,
the design commit whose RTL, constraints and flow its figures come from, and
the sign-off run that made them (runs/index.rst). The commit alone is the
release's handle, since a clone may not carry the tags.

| release | commit | design commit | sign-off run |
|---|---|---|---|
| 1.0 | 81cb71e | 308bffd | clean-2, `make signoff` with `--record` |
| 1.0.1 | a62319d | 308bffd | rel-1.0.1, `make signoff RELEASE=1` (runs/release_1_0_1.rst) |
| 1.1 | 67bc1ec | 67bc1ec, an ECO on 308bffd | rel-1.1, `make signoff RELEASE=1` (runs/release_1_1.rst) |
| 2.0 | 9b2fa80 | 9b2fa80 | rel-2.0, `make signoff RELEASE=1` (runs/release_2_0.rst) |
| 2.1 | 2395fef | 9bcd54d, a metal fix on 9b2fa80 | rel-2.1, `make signoff RELEASE=1` (runs/release_2_1.rst) |
| 3.0 | c40f732 | 99d22ab | rel-3.0, `make signoff RELEASE=1` (runs/release_3_0.rst) |
| 3.0.1 | d54eeb7 | 02f9707 | rel-3.0.1, `make signoff RELEASE=1` (runs/release_3_0_1.rst) |

Release 2.1 is a metal-only fix on release 2.0's routed layouts. It adds
`BUS_ERROR` to `IRQ_STATUS` and `IRQ_ENABLE` bit [3] at the spine and the
`hold` bit [25] of `AGU0` and `AGU1` in the tile (doc/interface.rst), built
from release 2.0's spare cells (42 in the tile, 27 at the spine) with every
other cell, the fill and the masks from V6 up in the tile and from V7 up at
the top unchanged (doc/spares_2_1.rst, runs/release_2_1.rst). Its commit
builds release 2.0's two levels and the fix on them as two more sign-off
levels, `cgra_row_eco2` and `cgra_top_eco2`, with the change held as
patches in `eco/`. The release form of `make signoff`, run from a clean
checkout of 2395fef with the locked copy beside it (run rel-2.1,
runs/release_2_1.rst), gave SIGNOFF PASS at all four levels with `lock`,
`frozen`, `goals`, `faults`, `record` and `rebuilt` passing, every own check
of both releases passing, and every final DEF, netlist and parasitics file
equal to those of run rec-2.1. `make handoff` after it built the hand-off
views from release 2.1's layouts and passed every view's check. Run
rel-2.1b repeated the release run on 44da480, whose planted faults cover
every own check of release 2.1, and gave the same verdicts and figures with
every fault caught.

Release 2.0 was a new base. Both levels were laid out again from RTL that
carries release 1.1's change, the AXI4-Lite slave's SLVERR on a write to a
read-only register (runs/eco1.rst), and each level carries spare cells for
a metal-only fix: 18 groups of 16 in the tile and 20 at the spine, each
group with every kind that a fix is likely to need, within 17.5 um of every
logic cell of the tile and 27.1 um at the spine (doc/plan.rst and
doc/integration.rst, Spare cells; doc/spares.rst). The ports, pin places and
pin orders, the outline and the tile abstract's pins are release 1.1's. The
release form of `make signoff`, run from a clean checkout of 9b2fa80 (run
rel-2.0, runs/release_2_0.rst), gave SIGNOFF PASS at `cgra_row` and
`cgra_top` with every fault caught, every figure held to runs/signoff.csv
and every rebuilt file equal to the committed one, and every check of the
project's own passed. `make handoff` after it built the hand-off views from
release 2.0's layouts and passed every view's check. runs/release_2_0.rst
gives what the spares cost and sets every figure beside release 1.1's with
the cause of each move.

Release 3.0 was the block's new base. Both levels
were laid out again from RTL that carries release 2.1's change, now in rtl/,
tb/, model/ and tests/cases, and `make signoff` builds and signs off
`cgra_row` and `cgra_top` alone. The release recovers what release 2.0's
layout carried: the chains are stitched by clock gate first, hold is
repaired only where the wires decide it, the `clk` root buffer stands at its
pin with a BUFx12f trunk, and clock gates cut the SRAM macro clocks and the
spine's registers that seldom load. Against release 2.1 the spine's hold
buffers fell from 4,957 to 909 and the tile's from 1,167 to 289, the spine's
placed cells from 32,240 to 27,763 and the tile's from 27,528 to 26,339, the
spine's mean `clk` arrival after the tree from 531.0 to 421.3 ps, the tile's
power from 24.83 to 20.18 mW and the spine's own from 10.24 to 8.92 mW,
each within its target (runs/release_3_0.rst). The ports, pin places and
pin orders, the outline and the tile abstract's pins are release 2.0's,
and each level holds spares as release 2.0 planned them. The whole
`make signoff` with `--record` on 99d22ab (run rec-3.0b) gave SIGNOFF PASS
at both levels with every check of the project's own passing, and
`make handoff` built the hand-off views from release 3.0's layouts with
every view's check passing. The release form of `make signoff`, run from a clean
checkout of c40f732 with the locked copy beside it (run rel-3.0), gave
SIGNOFF PASS at both levels with `lock`, `goals`, `faults`, `record` and
`rebuilt` passing, every own check passing and every final DEF, netlist and
parasitics file equal to rec-3.0b's, and `make handoff` after it passed
every view's check.

Release 3.0.1 mends release 3.0 in one new layout of both levels, and the
head builds it. The AXI4-Lite slave takes an access only if its valids were
high at the edge at which its readies were, so a write whose master drops
its valids at the fall of `axi_aresetn` before that edge is not carried out
(doc/design_review.rst, R-1). The tile's minimum output delay is -37 ps in both modes, so that the
tile holds its outputs for the 37 ps that a spine register needs with the
whole 8 ps hold uncertainty on top (doc/plan.rst, Tile port budgets; R-2).
The bench is the locked one, whose `reset_axi` run gained a master that
drops its valids at the fall. Both levels were laid out again from these
sources with release 3.0's flow, and the ports, pin places and pin orders,
the outline and the tile abstract's pins are unchanged. The whole
`make signoff` with `--record` on 02f9707 (run rec-3.0.1b) gave SIGNOFF
PASS at both levels with every check of the project's own passing, the
tile's output hold at FF +25.1 ps against the -37 ps budget and the tile,
top and flat hold at FF +7.6, +3.0 and +5.7 ps. The release form of
`make signoff`, run from a clean checkout of d54eeb7 with the locked copy
beside it (run rel-3.0.1), gave SIGNOFF PASS at both levels with `lock`,
`goals`, `faults`, `record` and `rebuilt` passing, every own check passing
and every final DEF, netlist and parasitics file equal to rec-3.0.1b's, and
`make handoff` after it passed every view's check (runs/release_3_0_1.rst).
[tb/pending](tb/pending), the list of open items, is empty.

Each release builds from its own commit: clone the repository, check out
the release's commit, make `build/` a link to an empty folder and run the
`make signoff` form of its row (`make signoff RELEASE=1` for every release
but 1.0, `make signoff` for 1.0), then `make handoff`. Release 1.1's
commit builds release 1.0's levels and its ECO on them with its `eco/`
patches, and release 2.1's commit builds release 2.0's levels and the metal
fix on them with its `eco/` patches. The head keeps both kinds of stage
outside `make signoff` and CI. The functional ECO stages (eco/flow.mk,
flow/eco) ran at 67bc1ec for release 1.1, and the metal-only fix stages
(eco/metal.mk, flow/spare_eco) at 2395fef for release 2.1 and again at
1a9ce6f on release 2.0's layouts (run spare-eco-2.1). Release 3.0 and
release 3.0.1 use neither. The sign-off command's `lock` check now compares
`tb/` with release 3.0.1's bench. Release 3.0's commit holds the bench
without the master that drops its valids at the fall of `axi_aresetn`,
release 2.0's commit release 2.0's bench, release 2.1's commit that bench
with release 2.1's change as a patch in `eco/`, and the commits of releases
1.0, 1.0.1 and 1.1 release 1.0's bench, so the runs of all these commits now
fail `lock`. Runs rel-2.0, rel-2.1, rel-2.1b and rel-3.0 passed `lock`
against the locked bench of their time.

## Targets

Figures from run rec-3.0.1b, the whole `make signoff` with `--record` on
02f9707 (runs/release_3_0_1.rst). Release 3.0's figures are in
runs/release_3_0.rst. Figures on paths through the SRAMs rest
on their typical-only views, and the top's figures read the tiles through
their abstract and timing views, so they are estimates, as are power and
drop.

| target | limit | measured |
|---|---|---|
| core clock 983.04 MHz, setup at SS, tile and top | slack >= 0 | +28.2 ps and +36.2 ps |
| flat timing over both levels, setup at SS | slack >= 0 | +17.5 ps |
| hold at FF, tile, top and flat | slack >= 0 | +7.6, +3.0 and +5.7 ps |
| scan shift at 100 MHz, flat, setup at SS | slack >= 0 | +6.95 ns |
| complex 16-bit and 8-bit MACs per cycle | at least 16 and 32 | 16.0 and 32.0 |
| SLVT share of cells | at most 28% | tile 11.3%, spine 0.4%, array 10.1% |
| starting utilization of the tile | 53% | 52.7%, 58.0% after routing |
| channels between tiles | at most 10 um | 4.32 um |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | as limited |
| static IR drop per rail | 3% in all: 0.8% tile, 2.2% top | 0.32% tile, 0.59% top with 170.01 mW |
| port registers against the spine's mean clock | within 30 ps | 11.9 ps worst |
| tile port budgets, one set for all eight tiles | spine within its share | every group, load bus 620.3 ps of 732.4 ps |
| cells as placed | about 223,000 | 239,085 (8 x 26,415 and 27,765), 2,788 of them spare and tie cells |
| spare cells | about 1% of each level's cells, every kind within 20 um (tile) and 30 um (spine) | 1.10% and 1.17%, within 17.5 um and 28.5 um |
| outline | die at most 93,721 um2, tile 9,705 um2 | 255.042 x 367.470 um, tile 112.32 x 86.4 um |
| scan chains | every chain shifts | 45 chains, 243 to 846 flops |

Release 3.0's own targets, against release 2.1, held by release 3.0.1:

| figure | release 2.1 | target | release 3.0 | release 3.0.1 |
|---|---|---|---|---|
| hold buffers at the spine | 4,957 | at most 2,000 | 909 | 1,000 |
| hold buffers in the tile | 1,167 | at most 900 | 289 | 340 |
| spine cells as placed | 32,240 | at most 29,500 | 27,763 | 27,765 |
| tile cells as placed | 27,528 | at most 27,300 | 26,339 | 26,415 |
| spine's mean `clk` arrival at SS after the tree | 531.0 ps | at most 450 ps | 421.3 ps | 438.2 ps |
| tile power at TT on the locked workload | 24.83 mW | at most 24.40 mW | 20.18 mW | 20.13 mW |
| spine's own power at TT | 10.24 mW | at most 9.50 mW | 8.92 mW | 8.41 mW |

Known weaknesses, found by probes or by reasoning:

- The four-state reset check takes the else branch of an RTL `if` on an
  unknown value, so a missing reset behind such a branch is not caught in
  the RTL run (the netlist run catches it). It also sees only what a
  control output shows: a register left unknown that no output reflects
  is caught only through what it stops, such as an AXI answer
  (runs/release_1_0_1.rst).
- The functional ECO stages (flow/eco) cannot take a change that adds or
  removes a register, and they reuse a released gate on a random-pattern
  test, which the sign-off command's equivalence check then confirms. They
  have not been run on release 2.0's layout; release 2.1's metal-only fix
  uses the stages of flow/spare_eco instead.
- In release 2.1 the four new registers sit on spare flops off the scan
  chains, and the spares that its fix left reach every logic cell within
  39.6 um in the tile and 113.9 um at the spine (runs/release_2_1.rst).
  This concerns release 2.1's base alone. Release 3.0 builds the registers
  into its own logic and scans them, and all its spares are free.
- Three of the top's control mutants survive (runs/mutants.rst, Release
  2.0; runs/release_3_0_1.rst). 91 is a tile's `read_done` reset, 100 the
  bridge's `start && idle` load enable and 109 (release 3.0's 108) a
  permute unit's `link_valid` reset. Each has a per-cycle argument backed
  by equal port traces, resting on the clock relation, schedule rule 3 and
  the minimum reset length of four cycles, which the specification sets
  for every input. The arguments are complete for the inputs that the
  specification allows, but the sign-off command could not prove them. In
  the `all` draw 26, the DFE input FIFO's count with an empty pop,
  survives runs rec-3.0.1, rec-3.0.1b and rel-3.0.1, though rec-3.0b proved it
  equivalent to the design, whose DFE input port has not changed since.
- The ports keep a minimum input delay of 0 ps and no hold budget. Of the
  spine's 1,000 hold buffers in run rec-3.0.1b's layouts, 743 serve
  functional paths in the L1 port, the DFE input port and the AXI4-Lite
  slave, 175 the bridge between the clocks and 69 scan hops and scan ports
  (runs/release_3_0_1.rst; runs/hold_clock_3_0.rst and
  runs/scan_stitch_3_0.rst give how release 3.0 cut release 2.0's 4,957).
  Release 3.0's layout had 600 on those ports, and which ends the new
  layout left short was not traced.
- Hold sits at the repair's margin. The top's sign-off hold at FF is
  +3.0 ps where the flow's routed repair ended at +6.0 ps, and the gap
  between the two was measured path by path on release 2.0's layouts only
  (runs/hold_clock_3_0.rst).
- The bench does not reach the AXI4-Lite slave's EXECUTE_HELD state, which
  an access enters only when it finds the bridge still busy, as after a
  short AXI reset behind a bridge access. Its two lines are the top's only
  uncovered lines. The bound of 8 `clk` cycles from an event to
  DFE_OVERFLOW or L1_CMD_ERROR is not timed by the bench.
- The sign-off command's DRC runs on a draw of windows of 10 um, 36 of
  the tile's 108 windows and 193 of the top's 962 in each run. Release
  3.0.1 has had its default draw at both levels, the `--seed 2` and
  `--seed 3` draws in the tile and the `--seed 2` draw at the top (runs
  row-drc-3.0.1-seed2, row-drc-3.0.1-seed3 and top-drc-3.0.1-seed2), all
  passed, so part of each die has
  had no DRC run on this layout. Release 3.0 had three draws in the tile
  and two at the top, and release 2.0 three at each level, and all passed.
- ASAP7 has no LVS deck. The sign-off command's LVS holds each cell's
  layout to the library's, traces the GDS's metal and vias to every pin,
  supplies included, for opens, shorts and port labels, and sees that each
  n-well reaches a tap. It extracts no devices, so no transistor of the GDS
  is compared with a netlist.
- The `axi_aclk` scan chain has 243 flops, all that domain holds.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks on both levels
beside the tile's flow through global placement with its stage checks, the
equivalence proof of that netlist, the assertion arming check, the bench
runs in the four-state simulator, the early sign-off run of both levels
and the floorplan check. Each step logs to `build/ci/NAME.log`. A clean
checkout with an empty HOME took 14 minutes on 15 cores in run ci-3.0.1,
beside a DRC run of the sign-off command.

| target | result |
|---|---|
| `make final-row`, `make gds-top` | each level to its final database and GDS |
| `make flat-top` | flat timing across both levels with extracted parasitics |
| `make handoff` | the hand-off views of the routed layouts with their checks (doc/integration.rst); `HANDOFF_ROW` and `HANDOFF_TOP` name other folders, such as a metal fix's |
| `make signoff` | both levels to GDS with the hand-off views, the sign-off command on both with `--record`, and the project's own checks |
| `make signoff RELEASE=1` | the same with the release bars (`--release`), which records nothing and holds every figure to runs/signoff.csv |
| `make own-checks`, `make handoff-checks` | the project's own checks, or the hand-off checks, on what the flow has built, one `make check-NAME` each |
| `make eco-top ECO_NAME=NAME ECO_RTL_DIR=FOLDER`, `make flat-eco` | a functional ECO of the changed RTL in FOLDER on the routed top (or on the top in `ECO_BASE`) to GDS, and its flat timing |
| `make spare-eco SPARE_NAME=NAME SPARE_RTL_DIR=FOLDER` | a metal-only fix of the changed RTL in FOLDER on the spares of the routed tile and top (or of the levels in `SPARE_ROW_BASE` and `SPARE_TOP_BASE`), to GDS in build/cgra_row_NAME and build/cgra_top_NAME, with the fixed tile's views; `make spare-eco-row` and `make spare-eco-top` build one level |
| `make spare-eco-flat`, `make spare-eco-diff`, `make spare-eco-windows`, `make spare-eco-table` | with the same variables, the fix's flat timing, the nets rerouted and shapes changed by layer against the base, the DRC windows that they cross with the draws that checked them, and the spares that the fix used and left |
| `make spares-row`, `make spares-top` | each level through its spare cell stage |
| `make bench` | every bench run of the top RTL in the four-state simulator, from an unknown start |
| `make pictures`, `make images` | the layout pictures in build/pictures, and copies of those that changed in doc/images |
| `make cases`, `make pin-order`, `make pin-places` | the bench cases from the reference model in build/cases, the pin order pages in doc/, and the top's pin places from its final DEF in build/cgra_top |
| `make spare-table` | the spare group tables of both levels in build/pictures, which `make images` copies to doc/spares.rst |

The own checks are `check-floorplan`, `check-scan-row`, `check-scan-top`,
`check-reset`, `check-arming`, `check-flat` and `check-targets`, and the
hand-off checks are `check-abstract`, `check-arcs`, `check-assembly`,
`check-netlist`, `check-flat-views` and `check-pin-order`. Each rebuilds
nothing, so run it after the flow. Each is seen to fail on a planted fault
in every whole sign-off run (tests/faults/README.rst), and the committed
pictures, pin order pages, the top's pin places, bump feed points and
bench cases are held to the ones that the build writes again.

You need the sign-off command `signoff` on the path, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and Verilator.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).
Make `build/` a link to a folder with room for about 6 GB, which a full `make signoff` takes.

## Contents

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), ports, registers and concurrent requests (interface.rst), design review, integration notes, spare cell tables, pin orders, pictures |
| rtl/ | SystemVerilog, one module per file |
| sim/ | behavioural models of the two SRAM macros and the clock-gate cell |
| model/ | reference model, program checker and case generator |
| tb/, tests/ | top-level testbench, scan benches, the list of open items (tb/pending), generated cases, four-state reset check, assertion arming check, planted faults |
| constraints/ | SDC by level and mode, with one budgets file |
| flow/ | floorplan, scan, power grid, placement, spare cells, clock tree, routing, timing ECO, GDS and picture stages, the top's frozen pin places, the functional ECO stages (flow/eco) and the metal-only fix stages on the spares (flow/spare_eco) |
| eco/ | the make includes of the functional ECO stages (flow/eco) and of the metal-only fix on the spares (flow/spare_eco) |
| signoff/ | sign-off configuration and locked limits, those of the 1,105.92 MHz grade among them |
| runs/ | runs table and run records |
| tools/ | tool recipes, synthesis script and layout hooks |

Integration notes
=================

This page is for the team that places ``cgra_top`` in the baseband SoC. The
chip carries two copies of the array, one for each carrier group, and each
copy is the same hardened block, with eight ``cgra_row`` tiles in two
columns beside the spine and its own M8 and M9 power mesh. The ports and
registers are in doc/interface.rst, the behaviour in doc/plan.rst and the
exact place of every DFE and L1 pin in doc/pin_order.rst.

The block that you take is release 3.0.1. It is release 3.0, a new base
laid out again at both levels from RTL that carries release 2.1's change (``BUS_ERROR`` in
``IRQ_STATUS`` and ``IRQ_ENABLE``, and the ``hold`` bit of the tiles'
address generators, doc/interface.rst), with two mends in a new layout of
both levels. The AXI4-Lite slave takes an access only if its valids were
high at the edge at which its readies were, so a write that a master drops
at the fall of ``axi_aresetn`` is not carried out, and the tile's minimum
output delay is -37 ps, so that the tile's output hold budget keeps the
whole 8 ps hold uncertainty beyond the 37 ps that a spine register needs
(doc/design_review.rst, R-1 and R-2). Its outline, ports, pin places, pin
order and the tile abstract's pins are release 2.0's, which were release
1.0's. The top's pin stage sets every port's box from
flow/cgra_top/pin_places.tcl, and the sign-off command's rebuilt check
holds that file, the pin order pages and doc/pin_order.csv to the final
layout. The floorplans, the power grids and the constraints are unchanged
since release 2.0, so the figures below that rest on them alone are still
read from release 2.0's layout (run rec-2.0), as each table says.

Against release 2.0, release 3.0 changes the following:

- The scan chains are stitched by clock gate first and by place second at
  both levels (Test mode and scan).
- Hold is repaired only where the wires decide it, on the global routes
  and in the routed repair, each at the ends that miss its margin, and no
  longer on placement parasitics. The margins come from the measured gap
  between the flow's timing and sign-off's (runs/hold_clock_3_0.rst).
- The top's ``clk`` root buffer stands at its pin and the trunk is built of
  BUFx12f (Clocks).
- Clock gates in the RTL cut power: each SRAM wrapper gates its macro's
  clock with the registered chip enable, and at the spine the
  configuration bus copies, the sequencer's program registers (one gate for
  each word) and the load bus fields are gated (doc/plan.rst, Clock gates;
  runs/release_3_0_power.rst).
- The spares are placed by the same plan as in release 2.0, and the
  covering now pulls its groups towards the farthest cell before it adds
  one (Spare cells).

.. list-table:: Release 3.0.1 against release 2.1
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0.1
     - release 3.0.1 run
   * - placed standard cells of the spine, of one tile
     - 32,240, 27,528
     - 27,765, 26,415
     - rec-3.0.1b
   * - hold buffers at the spine, in one tile
     - 4,957, 1,167
     - 1,000, 340
     - rec-3.0.1b
   * - spine's mean ``clk`` arrival at SS after the clock tree stage
     - 531.0 ps
     - 438.2 ps
     - rec-3.0.1b
   * - tile setup at SS / hold at FF, sign-off
     - +36.9 / +10.4 ps
     - +28.2 / +7.6 ps
     - rec-3.0.1b
   * - tile power at TT on the locked workload, sign-off
     - 24.83 mW
     - 20.13 mW
     - rec-3.0.1b
   * - spine's own power at TT (the top's less its tiles')
     - 10.24 mW
     - 8.41 mW
     - rec-3.0.1b

Each figure on this page names the run that made it. Run rec-3.0.1b is the
whole build and sign-off of release 3.0.1 (``make signoff`` with
``--record``, runs/release_3_0_1.rst), and release 3.0's figures are in
runs/release_3_0.rst.
In the table, release 2.1's cells, hold buffers and clock arrival are
those of release 2.0's layout (run rec-2.0), which its fix kept, its timing
is from rec-2.1 and its power from power-2.1-row and power-2.1-top
(runs/release_3_0_power.rst). Release 2.0's figures elsewhere on this page
are from rec-2.0 and rel-2.0 (runs/release_2_0.rst). The
other runs are listed in runs/index.rst. The SRAM macros have typical-only
views, and the top's own figures read the tiles through their abstract and
timing views, so a figure that rests on either is an estimate. The table
that gives such a figure says so beside it, and the timing and power
figures above are estimates for that reason.

Release 2.1 was a metal-only fix on release 2.0's routed layouts, built
from release 2.0's spare cells with every other cell and the upper masks
unchanged (runs/release_2_1.rst). Its use of the spares, its unscanned
registers on spare flops and its figures belong to that old base and are
kept below only as history, marked as such.

Outline and orientation
-----------------------

The block is a rectangle with its origin at the south-west corner. The tiles
stand in two columns of four, the spine between them, and every signal pin
lies on the north or south edge, about as wide a stretch as the spine.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - die of ``cgra_top``
     - 255.042 x 367.470 um (93,720 um2)
     - rec-2.0, final DEF
   * - core of ``cgra_top``
     - 250.722 x 363.150 um, 2.16 um inside the die on every side
     - rec-2.0, final DEF
   * - tile ``cgra_row``
     - 112.32 x 86.4 um
     - rec-2.0, tile abstract
   * - spine between the columns
     - 26.082 um wide, from x = 114.480 to 140.562 um
     - rec-2.0, final DEF
   * - tile pitch in each column
     - 90.72 um, which leaves channels of 4.32 um
     - rec-2.0, final DEF

.. list-table:: Tile copies inside ``cgra_top`` (rec-2.0, final DEF)
   :header-rows: 1

   * - rows
     - column
     - orientation
     - lower-left corner (um)
   * - 0, 1, 2, 3
     - west, from the south
     - MY (DEF ``FN``)
     - x = 2.160, y = 4.320 + 90.72 r
   * - 7, 6, 5, 4
     - east, from the south
     - MX (DEF ``FS``)
     - x = 140.562, y = 4.536 + 90.72 (7 - r)

Both orientations turn the tile's port edge, its west edge in R0, towards
the spine. The east column stands 0.216 um higher than the west one, so that
the mirrored tile pins fall on the top's M4 tracks and the tiles' fins stay
on the die's fin grid. The tile abstract allows both mirrors.

You can place ``cgra_top`` in R0, as sign-off did, or in MX. MX swaps the
north and south edges and keeps every pin's x position, so the pins stay on
their tracks, but it also swaps the rails of the bumps that the block
expects (see Power). MY and R180 are not allowed, because with the kit's
track offsets, which the block uses, no shift puts the mirrored M5 and M7
pins on their tracks together. The rotations are not allowed, since they
turn the gates and the preferred routing directions.

The pins lie on the block's M5 tracks at x = 0.012 + 0.048 n um and its M7
tracks at x = 0.016 + 0.064 n um from the block's origin. A shift of the
origin by a multiple of 0.192 um keeps both on the same tracks, and the rows
repeat every 0.27 um in y.

Pins
----

Every signal pin lies on the north or south edge, between x = 113.676 and
141.456 um, as a shape on M5 (0.024 x 0.084 um) or M7 (0.032 x 0.069 um)
that touches the edge. The east and west edges carry no pins.

.. list-table:: Signal pins by edge (rec-2.0, final DEF)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - x (um)
     - layers
   * - south
     - ``dfe_in_*``
     - 66
     - 115.116 to 137.104
     - 42 on M5, 24 on M7
   * - south
     - ``dfe_out_*``
     - 66
     - 119.148 to 137.868
     - 39 on M5, 27 on M7
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - 119.244 to 120.592
     - ``clk`` on M7, the others on M5
   * - south
     - ``scan_in``, ``scan_out`` of chains 0 to 7 (rows 0 and 1)
     - 16
     - 113.676 to 114.448
     - M5 and M7
   * - south
     - chains 24 to 31 (rows 6 and 7)
     - 16
     - 140.652 to 141.456
     - M5 and M7
   * - south
     - chains 32 to 37 (spine)
     - 12
     - 114.540 to 140.460
     - M5 and M7
   * - north
     - ``l1_in_*``
     - 66
     - 126.864 to 137.232
     - 38 on M5, 28 on M7
   * - north
     - ``l1_out_*``
     - 66
     - 120.972 to 137.292
     - 39 on M5, 27 on M7
   * - north
     - ``axil_*``
     - 106
     - 116.880 to 140.560
     - 61 on M5, 45 on M7
   * - north
     - ``axi_aclk``, ``axi_aresetn``, ``irq``
     - 3
     - 119.184 to 123.852
     - ``axi_aresetn`` on M7, the others on M5
   * - north
     - chains 8 to 15 (rows 2 and 3)
     - 16
     - 113.676 to 114.448
     - M5 and M7
   * - north
     - chains 16 to 23 (rows 4 and 5)
     - 16
     - 140.652 to 141.456
     - M5 and M7
   * - north
     - chains 38 to 44 (spine)
     - 14
     - 114.540 to 140.364
     - M5 and M7

The pin order page gives each DFE and L1 pin's place, and doc/pin_order.csv
gives the same with each port's clock and budget. It is generated from the
top's final DEF, so it moves with the layout.

Routing layers
--------------

The block uses every metal layer over its whole area, so you cannot route
over it. Reach it only at its edge pins and through the bumps on M9.

.. list-table:: Layer use
   :header-rows: 1

   * - layer
     - use inside ``cgra_top``
   * - M1
     - cells and rails
   * - M2 to M6
     - the tiles' cells, wires and power straps, which cover each tile
       entirely, and the spine's wires, with power straps on M5
   * - M7
     - the spine's wires and the top pins, and power straps across every
       tile (0.544 um wide, 8.64 um apart for each rail)
   * - M8
     - power mesh, horizontal straps
   * - M9
     - power mesh, vertical straps, which are also the power pins

On release 2.0's layout the top's signal wires stayed between x = 105.7 and
149.0 um, over the spine and the tiles' inner edges (rec-2.0, final DEF).
Release 3.0.1's routes were not measured for this page. The gaps between the
M8 and M9 straps are not reserved for your wires, and nothing in them has
been checked.

Power
-----

The power pins ``VDD`` and ``VSS`` are the M9 straps of the mesh. They are
1.6 um wide and run from y = 2.151 to 365.319 um, ``VDD`` at
x = 7.16 + 8 k um (31 straps) and ``VSS`` at x = 3.16 + 8 k um
(32 straps). The M8 straps have the same width and pitch across the die,
``VDD`` at y = 7.16 + 8 k um and ``VSS`` at y = 3.16 + 8 k um. Below the
mesh, M7 straps join the tiles' M6 straps, and M5 straps feed the spine's
rows (rec-2.0, final DEF).

Power enters through bumps on M9. Sign-off assumed 216 bumps of 16 um on a
20 um checkerboard, 12 columns by 18 rows centred on the die, so that each
rail has a bump every 40 um. The bump in the south-west corner is centred at
(17.521, 13.735) um and is a ``VDD`` bump, and the rails alternate from
there. Each pad covers two M9 straps of its rail, and the analysis feeds it
at four points on each, 4 um apart. flow/cgra_top/grid.tcl derives these
864 feed points for each rail from the mesh and writes them to
flow/cgra_top/power_sources.toml, which the top's IR analysis reads as its
ideal supplies (run rec-2.0 wrote the same file). Your bumps must sit on
these centres, with the same rails, for the drops below to hold. Each pad
still covers both of its straps if its centre moves no more than 0.8 um
east or 1.5 um west. In MX the rails of the map swap, and the south-west
bump becomes a ``VSS`` bump.

The 3% static drop allowed on each rail is shared as 2.2% at the top and
0.8% inside the tile, because the tile's grid hangs off the top's and the
two drops add. The IR analysis takes a supply of 0.7 V.

The top's analysis takes each tile as a macro of 20.2 mW, the tile's own
power on the locked workload at TT (20.13 mW, rec-3.0.1b). That figure is
an estimate, because the SRAM views are typical only.

.. list-table:: Power on the sustained workload at TT (rec-3.0.1b, sign-off)
   :header-rows: 1

   * - level
     - power
     - rests on
   * - one tile
     - 20.13 mW
     - SRAM power only as their typical views and the stated 3.0 mW for each
       256x64 macro and 1.8 mW for each 128x64 macro give it, and activity
       from a run without cell delays, an estimate
   * - ``cgra_top``
     - 170.01 mW, 161.6 mW of it in the eight tiles and 8.41 mW in the
       spine
     - each tile at 20.2 mW, an estimate

.. list-table:: Static IR drop of release 3.0.1 (run rec-3.0.1b)
   :header-rows: 1

   * - level
     - limit
     - worst rail
     - rests on
   * - ``cgra_row``
     - 0.8%
     - 0.32% (2.26 mV)
     - the tile's M6 pins as ideal supplies, SRAM power as stated, an
       estimate
   * - ``cgra_top``
     - 2.2%
     - 0.59% (4.13 mV)
     - the feed points as ideal supplies and each tile as a 20.2 mW macro,
       an estimate
   * - both, added
     - 3%
     - at most 0.91%
     - the sum of the worst points of the two levels, an estimate

Clocks
------

Drive ``clk`` at 983.04 MHz and ``axi_aclk`` at 491.52 MHz from the same
source, with every rising edge of ``axi_aclk`` on a rising edge of ``clk``.
The block times the two clocks together and has no synchronizer between
them, so the divider must keep that phase relation at every corner. The
block does not need to know which ``clk`` edge carries the ``axi_aclk`` edge.

The clock trees inside the block start at the ports. The ``clk`` root
buffer stands at the ``clk`` pin on the south edge, and the trunk that
carries the clock up the spine is built of BUFx12f. The tree reaches each
tile's ``clk`` pin early by about the tile's own insertion, through one
BUFx2 that holds each tile back, so that the registers on both sides of
every tile port see nearly the same edge. The ``axi_aclk`` tree is delayed
at its root to match ``clk`` at the bridge.

.. list-table:: Clock insertion at SS (rec-3.0.1b's layouts)
   :header-rows: 1

   * - figure
     - value
     - rests on
   * - spine's mean ``clk`` arrival
     - 438.2 ps
     - the flow's clock report after the clock tree stage
       (build/cgra_top/reports/4_cts.clocks.rpt)
   * - ``clk`` at the tiles' pins
     - 207 to 240 ps
     - the top's flow after the clock tree stage
   * - the tile's own mean insertion, pin to registers
     - 214.9 ps
     - the tile's own layout
   * - port registers, largest distance from their clock's mean
     - DFE 10.5 ps, L1 11.9 ps, AXI4-Lite 2.3 ps (limit 30 ps)
     - the targets check (``make check-targets``)

Release 2.0's tree, with its root buffer 15 um from the pin and a
trunk of BUFx8 stages, put the spine's mean ``clk`` arrival at 531.0 ps by
the same report (runs/hold_clock_3_0.rst). The sign-off command's clocks check
gives the mean arrival at the spine's port registers as 401.9, 303.1 and
248.2 ps for ``clk`` and 436.4, 304.9 and 229.8 ps for ``axi_aclk`` at SS,
TT and FF (run rec-3.0.1b, with extracted parasitics).

The port budgets count from the mean clock arrival at the block's
registers, not from the clock port. Balance your clock tree so that the
``clk`` and ``axi_aclk`` pins of ``cgra_top`` act as sinks with these
insertion delays, and the outside delays of the next section hold at your
own registers.

The constraints create both clocks at their ports with no latency and no
offset, and give every path between them the same uncertainty as a path
within one clock, 30 ps for setup and 8 ps for hold (constraints/budgets.tcl).
Sign-off therefore assumed that the two edges reach ``clk`` and ``axi_aclk``
together, and the uncertainty is all that covers their skew and jitter.
Keep the skew between the two ports within 8 ps, jitter included.

Every path between the domains starts and ends in the bridge. Release
2.0's layout had more room on them than the constraints grant, as below.
Release 3.0.1's were not measured for this page.

.. list-table:: Paths between the clocks on release 2.0's layout (run rel-2.0, flat timing, slack)
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``clk`` to ``axi_aclk``
     - +485.1
     - +46.8
     - +45.4
   * - ``axi_aclk`` to ``clk``
     - +258.7
     - +240.3
     - +61.6

A late ``axi_aclk`` takes its skew from the hold of the first row and the
setup of the second, and an early one from the setup of the first and the
hold of the second. So on release 2.0's layout ``axi_aclk`` could arrive
up to 45.4 ps after ``clk`` or 61.6 ps before it before a check failed. No
check holds a layout to this room, so do not plan on it. These paths touch neither the SRAMs nor
the tiles, so these figures are not estimates.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - outside delay, input and output
     - inside the block
   * - DFE AXI4-Stream in and out
     - south, at the spine
     - ``clk``
     - 661 ps
     - one register at the pin
   * - L1 fabric in and out
     - north
     - ``clk``
     - 460 ps
     - one register at the pin
   * - AXI4-Lite and ``irq``
     - north
     - ``axi_aclk``
     - 1,017 ps
     - one register at the pin

The minimum outside delay is 0 ps on every port. The four ready inputs
(``dfe_out_tready``, ``l1_out_ready``, ``axil_bready``, ``axil_rready``)
are not registered at the pin. Each drives the load enable of its output
register, inside the same budget. Every other input is registered at the
pin and every output comes from a register. Drivers are taken as
``BUFx2_ASAP7_75t_R`` and loads as 4 fF.

Timing at sign-off
------------------

.. list-table:: Worst slack, release 3.0.1 (rec-3.0.1b) beside release 2.0 (rec-2.0)
   :header-rows: 1

   * - check
     - release 3.0.1, setup at SS / hold at FF
     - release 2.0, setup at SS / hold at FF
     - rests on
   * - ``cgra_row``, sign-off
     - +28.2 / +7.6 ps
     - +36.9 / +10.4 ps
     - SRAM paths on typical-only views with a 10% derate, an estimate
   * - ``cgra_top``, sign-off
     - +36.2 / +3.0 ps
     - +22.7 / +10.1 ps
     - the tiles' abstract and timing views, an estimate
   * - both levels flat, ``func``
     - +17.5 / +5.7 ps
     - +17.1 / +10.2 ps
     - the extracted parasitics of both levels, SRAM paths on typical-only
       views, an estimate
   * - both levels flat, ``shift``
     - +6,950.5 / +5.7 ps
     - +6,928.8 / +10.2 ps
     - as above

Release 3.0.1's level figures come from the sign-off command's slack check,
and its flat figures from the flat timing check (``make check-flat``). Hold is now repaired only at the ends that miss
the repair's margin, so less hold is kept in hand than in release 2.0
(runs/hold_clock_3_0.rst).

Resets
------

Each domain has its own active-low reset, which you can assert at any time,
alone or with the other. Inside the block each reset passes two
synchronizer flops with an asynchronous clear and two more flops without
one. The constraints bound the path from ``rst_n`` to its synchronizer to
one ``clk`` period and from ``axi_aresetn`` to one ``axi_aclk`` period, and
leave the release to the synchronizer, so you can drive both from any
source, with no timing relation to the clocks.

.. list-table::
   :header-rows: 1

   * - step
     - core domain, ``rst_n`` on ``clk``
     - AXI domain, ``axi_aresetn`` on ``axi_aclk``
   * - hold low
     - at least four ``clk`` cycles
     - at least four ``axi_aclk`` cycles
   * - reset acts
     - at the third rising ``clk`` edge after the fall, and beats that a
       port has taken but not carried out by then are discarded
     - at the third rising ``axi_aclk`` edge after the fall, and an access
       taken before that edge but not yet passed to the bridge is discarded
       without a response
   * - while in reset
     - ``dfe_in_tready``, ``l1_in_ready`` and every core valid output are
       0, the FIFOs are emptied, a running program is abandoned, and the
       tiles are reset one ``clk`` cycle later. The AXI slave answers every
       core-domain access with SLVERR and ``RESET_STATUS`` reads 1.
     - every AXI ready and valid and ``irq`` are 0, and the interrupt
       registers clear. The core keeps running with its configuration.
   * - release
     - four or five ``clk`` edges after the rise
     - four or five ``axi_aclk`` edges after the rise
   * - first transfer
     - in the first cycle in which a ready is 1 again
     - in the first cycle in which a ready is 1 again

At power-up, start both clocks first, since the synchronizers need their
edges, then hold both resets low for four cycles of their own clock and
release them in either order. Wait until ``RESET_STATUS`` reads 0 before
the first access to a core-domain register. The sample banks and context
memories keep their contents through both resets and are undefined at
power-up. Hold ``test_mode`` at 0 in mission mode, since it bypasses the
synchronizers.

Test mode and scan
------------------

To shift, drive both clocks at 100 MHz in phase, with ``scan_en`` and
``test_mode`` at 1 and both resets held at 1. ``test_mode`` bypasses the
first two flops of each reset synchronizer, so that the tester drives the
resets directly, and ``scan_en`` is the test enable of every clock gate.
Every flop is a scan flop except the four synchronizer flops with a clear.
The scan inputs have 2.5 ns of the 10 ns shift period outside the block and
the scan outputs 2.5 ns.

The block has 45 chains, and no chain mixes the two clocks. Chain 4r + c is
chain c of row tile r, passed straight from the top's ports to the tile.
Each level orders its flops by clock gate first and by place second, so a
chain changes clock gate only between the groups of flops below one gate
(doc/plan.rst, Modes).

.. list-table:: Scan chains (rec-3.0.1b's layouts, stitching reports of both levels)
   :header-rows: 1

   * - chains
     - registers
     - clock
     - flops in each
     - inverts the pattern
   * - 4r (r = 0 to 7)
     - chain 0 of tile r
     - ``clk``
     - 846
     - no
   * - 4r + 1, 4r + 2, 4r + 3 (r = 0 to 7)
     - chains 1, 2 and 3 of tile r
     - ``clk``
     - 845
     - yes
   * - 32 to 43
     - the spine's ``clk`` registers
     - ``clk``
     - 842
     - no
   * - 44
     - the spine's ``axi_aclk`` registers
     - ``axi_aclk``
     - 243
     - yes

A full load therefore takes 846 shift cycles. The scan flops have only an
inverting output, so a chain of an odd number of flops inverts the pattern.
``make scan-top`` shifts a pattern through all 45 chains of the final
netlists and checks each chain's polarity. The registers of release 2.1's
change are ordinary scan flops since release 3.0, so each tile's chains hold
3,381 flops against release 2.0's 3,379 and the ``axi_aclk`` chain 243
against 241. The spare flops are on no chain.

Sign-off times two modes, ``func`` and ``shift``. A capture cycle, with
``scan_en`` at 0 and ``test_mode`` at 1, has no mode of its own.

Placing two copies
------------------

The two copies are the same GDS, placed in the same orientation or one in
R0 and one in MX. Along its east and west edges the block leaves 2.16 um
clear on every layer (the tiles start 2.16 um inside the die and the mesh
2.36 um), and those edges carry no pins. Another copy, or any other block,
can therefore abut them with no keep-out. Along the north and south edges
the mesh and the rows stop 2.151 um inside the die, but the pins touch the
edge on M5 and M7 in the stretch given under Pins, so keep that stretch
open for the wires that reach them. The rest of those edges can also abut.

The bumps decide the pitch between the copies. Abutted, the copies stand
one die width apart, which puts the second copy's feed points 15.042 um off
a 40 um bump grid that serves the first. With one uniform bump array, place
the copies about a multiple of 40 um apart, such as 280.128 um (a multiple
of 0.192 um, so that the pins of both copies sit on the same tracks), which
leaves a channel of 25.086 um between them. Otherwise lay out the bump map
for each copy from its own origin. The same holds in y if you stack the
copies.

DFE output
----------

The DFE output is a constant-rate source. Once a program runs, beats leave
at the rate the program emits them, whatever ``dfe_out_tready`` does. The
output FIFO holds 16 beats. Beyond that, beats are dropped and counted in
``DFE_DROP_COUNT``, and ``irq`` can report it. A receiver that waits for
``dfe_out_tvalid`` before it raises ready works.

Programming sequence
--------------------

#. Write the pattern tables over AXI4-Lite.
#. Load the sample banks, context memories and tile registers with L1 LOAD
   commands.
#. Write ``SEQ_START``, ``SEQ_LENGTH``, ``SEQ_REPEAT``, ``SEQ_BANKS`` and
   ``SEQ_IN_MASK0`` to ``SEQ_IN_MASK3``.
#. Write START to ``SEQ_CTRL`` and stream the input on the DFE port.
#. Wait for the DONE interrupt, or poll ``SEQ_STATUS`` until it reads 0.
#. Read the result banks back with L1 READ commands.

L1 requests to banks that the program does not own go ahead while it runs.

Hand-off views
--------------

Run ``make handoff`` to build every view into build/handoff/ from the final
results of both levels' flows. ``HANDOFF_TOP`` names another top layout,
such as an ECO's (``make handoff HANDOFF_TOP=build/cgra_top_NAME
HANDOFF=build/handoff_NAME``). Any flow stage that is out of date is rebuilt
first.
The target fails, and names the file, when a view cannot be made yet or
fails the check that holds it to the layout it came from.
build/handoff/MANIFEST lists each view with its checksum and the commit it
was built from.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/handoff/
     - made from
   * - tile abstract
     - ``lef/cgra_row.lef``
     - ``make tile-views``, from the tile's final database, opened to MX
       and MY and held to the tile's final DEF and GDS
   * - tile timing views
     - ``lib/cgra_row_SS.lib``, ``lib/cgra_row_TT.lib``,
       ``lib/cgra_row_FF.lib``
     - ``make tile-views``, one corner in each session, each held to the
       tile's own port timing within 2 ps
   * - tile GDS
     - ``gds/cgra_row.gds``
     - the tile flow's final GDS
   * - assembled GDS
     - ``gds/cgra_top.gds``
     - the top flow's final GDS, merged with the tile's
   * - flat netlist
     - ``netlist/cgra_top_flat.v``
     - the tile's final netlist followed by the top's
   * - parasitics
     - ``spef/cgra_row.spef``, ``spef/cgra_top.spef``,
       ``spef/instances.txt``
     - extraction in the final stage of each flow, and the instance that
       each file annotates
   * - constraints by mode
     - ``sdc/constraints/``
     - the top's and the tile's constraints with ``budgets.tcl``
   * - port budgets of both levels
     - ``budgets/budgets.csv``
     - scripts/tile_budgets.tcl, from constraints/budgets.tcl and the
       constraints of each mode
   * - pin order of the DFE and L1 fabric ports
     - ``pin_order.rst``, ``pin_order.csv``
     - scripts/pin_order.py, from the top's final DEF

The assembled GDS is handed off only when scripts/check_assembly.py finds
eight instances of ``cgra_row`` whose layout equals the tile's own GDS on
every layer. The SRAMs stay black boxes in both GDS files.

The flat netlist defines ``cgra_row`` once, ahead of ``cgra_top``, which
instantiates it eight times. The SRAMs remain cells that the macros'
Liberty files describe.

Each SPEF comes from OpenROAD's ``extract_parasitics`` with the kit's rules
on that level's final database. The kit has one RC set, so one file serves
every corner. For flat timing, read the top's SPEF and then the tile's once
for each copy with ``read_spef -path``, as flow/cgra_top/flat_timing.tcl
does. The hand-off target reruns that timing from these files alone and
holds it to ``make flat-top``.

The constraints keep their folders, so that ``source
constraints/budgets.tcl`` works when you read them from build/handoff/sdc/.
They also source ``sdc.tcl`` of the sign-off command, whose procedures set
the port delays from the mean clock arrival at the registers. Keep it at
the path that the constraints name.

The pin order is also committed as doc/pin_order.rst and doc/pin_order.csv.
Run ``make pin-order`` after the top's pins move, and commit the new files
with the layout that moved them.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fault found after
tape-out can be fixed in the metal layers alone. Group NN of a level is
made of the spares ``spare_gNN_<kind>_<k>`` and the tie cell
``spare_gNN_tie``, which drives the net ``spare_gNN_tie_lo``. Every input of
the group's spares is on that net, the flops' ``CLK``, ``D``, ``SI`` and
``SE`` included, and every output is open. The spares are on no scan chain
and not on the clock tree. doc/plan.rst, section Spare cells, gives the
reasons for their kinds and places.

Release 3.0.1 places its spares by the plan that release 2.0 followed, and
every spare is free. The covering now pulls its groups towards the farthest
cell before it adds one.

.. list-table:: Spare cells (rec-3.0.1b's layouts, targets check)
   :header-rows: 1

   * - level
     - groups
     - spares
     - share of the other placed standard cells
     - reach to a spare of each kind
   * - ``cgra_row``
     - 18 of 16
     - 288
     - 1.10% of 26,109
     - 17.5 um (limit 20 um)
   * - ``cgra_top``
     - 20 of 16
     - 320
     - 1.17% of 27,425
     - 28.5 um (limit 30 um)

The tables below give every group of rec-3.0.1b's layouts with its place.

.. include:: spares.rst

Release 2.1's use of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is history of the old base. Release 2.1 was a metal-only fix on
release 2.0's routed layouts, and it used 42 of the tile's spares and 27 of
the spine's. Afterwards the free spares reached every logic cell within
39.6 um in the tile and 113.9 um at the spine, and its four new registers
sat on spare flops off the scan chains. doc/spares_2_1.rst lists the spares
that it used and left. None of this applies to release 3.0.1, whose layouts
carry the change in their own logic.

Using the spares in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix leaves every cell where it stands and changes only wires
and vias. For each gate that the fix needs, the nearest group that still
holds a free spare of that kind is taken, from the tables of its level. The
spare's inputs are cut from the group's tie net, and its inputs and its
output are wired to the logic in the metal layers only. The inputs that the
fix does not use stay on the tie net.

The stages in flow/spare_eco and eco/metal.mk run such a fix as ``make
spare-eco-row`` and ``make spare-eco-top``, with the fix's name in
``SPARE_NAME`` and the folder of its changed RTL in ``SPARE_RTL_DIR``.
Release 2.1 was made by them on release 2.0's layouts, as ``make eco-row2``
and ``make eco-top2`` at commit 2395fef. They find the endpoints that the patched RTL changes and write each
one as a select put on a pin of its base logic. That pin is the endpoint's
own or a gate input behind it whose output reaches the endpoint alone, so
the select changes nothing else. Each select is proved equal to the patched
endpoint by decision diagrams before it is taken. Synthesis maps the selects
onto the spare kinds left near each endpoint, and each mapped cell takes the
nearest free spare of its kind. The spares are wired in without moving or
adding any cell, and only the rewired nets are routed again. A new
register goes on a spare flop, with its clock pin joined to the nearest
leaf of the clock tree in its domain, and stays off the scan chains, as
release 2.1's four did.

A 2:1 multiplexer is the group's ``mux2`` (AO22) with the group's ``inv`` on
the select. The select drives ``A1``, its inverse drives ``B1``, and the two
data inputs go to ``A2`` and ``B2``, so the output follows ``A2`` while the
select is 1 and ``B2`` while it is 0.

A register with a synchronous reset is a ``flop`` (SDFH) with an ``and2`` on
its ``D``, which takes the data and the active-low reset. In reset the
register clears to 0 at the next clock edge, and ``QN`` reads 1. ``SE`` and
``SI`` stay on the tie net. The flop then always takes its data input and
stays off every scan chain. Its only output is ``QN``, and the gate that
reads it must take the inversion into account. Its ``CLK`` is cut from the
tie net and joined to a net of the tree's leaves in the register's clock
domain, near the group. That is a metal-only change to the tree's load.
Check the skew and the slew of that leaf again. The new register is not
scanned, and the scan test does not cover its faults.

A fix inside the tile changes the hardened tile, and so all eight copies of
it in the top. Its abstract, timing views and GDS are built and handed off
again, and the top is assembled and timed flat with them. ``make
spare-eco-row`` also builds the fixed tile's abstract and timing views, and
``make spare-eco-top`` reads them and merges the spine's GDS with the fixed
tile's. A fix at the spine changes only the layout of ``cgra_top``.

Open items
----------

The sign-off state of the release, and any open item that tb/pending
lists, are given in the README. The room on the paths between the two
clocks and the extent of the top's signal wires are not given for release
3.0.1 on this page.

These weaknesses of the design still stand:

- The four-state reset check takes the else branch of an RTL ``if`` on an
  unknown value, so a missing reset behind such a branch is caught only in
  the netlist run, not in the RTL run.
- The L1 port's output FIFO is placed in the middle of the spine rather
  than at the north end. Its port registers sit at their pins.
- Three of the top's control mutants survive the bench (runs/mutants.rst,
  Release 2.0, and runs/release_3_0_1.rst). Each has a per-cycle argument
  for the inputs that the specification allows, which the sign-off command
  could not prove.
- The ports keep a minimum outside delay of 0 ps and have no hold budget.
  Most of the spine's 1,000 hold buffers serve functional paths in the L1
  port (288), the DFE input port (284) and the AXI4-Lite slave (171), and
  175 serve the bridge between the clocks (rec-3.0.1b's layouts).

These gaps concern the integration itself:

- No abstract or timing view of ``cgra_top`` itself is built, and the
  top's final DEF is not among the hand-off views. You take the outline,
  pins and obstructions from the assembled GDS or from this page, and the
  timing from the flat netlist, the SPEF files and the constraints.
- No check has run on a mirrored copy of the block. MX rests on the
  mirror symmetry of the layout and of its bump map.
- The drops hold only for the bump map of flow/cgra_top/power_sources.toml.
  For another map, the top's IR check has to be run again with your bump
  centres as its sources.
- The skew room between ``clk`` and ``axi_aclk`` beyond the 8 ps hold
  uncertainty is measured, not checked.
- Capture cycles are not timed in a mode of their own.
- Every figure that rests on the SRAMs' typical-only views or on the tiles'
  abstract and timing views is an estimate, and so are power and drop.
- The sign-off command's DRC runs on a draw of windows of 10 um, so part of
  each die goes unchecked. On release 2.0 three draws of each level covered
  193 of the top's 962 windows and 36 of the tile's 108 each time (runs
  rec-2.0, rel-2.0, row-drc-2.0-seed2, row-drc-2.0-seed3,
  top-drc-2.0-seed2 and top-drc-2.0-seed3), and markers in the rules that
  stock blocks also break (148,118 at the top, 12,464 in the tile in
  rec-2.0) were not judged.
- The kit has no LVS deck, so LVS traces the metal and vias to the cells'
  pins without extracting devices, with the SRAMs as black boxes in the
  tile and the tiles as black boxes at the top.

Hold repair and the clk trunk for release 3.0
=============================================

Release 2.0 repairs hold three times: after the clock tree on placement
parasitics, on the global routes and in the routed repair, with 10 ps kept
in hand at the first two and 5 ps at the third. Release 3.0 repairs hold
on the global routes and in the routed repair alone, with margins taken
from the measured gap between the flow's timing and sign-off's, and
the repair no longer pads ends that already meet its margin. At the top,
the ``clk`` root buffer now stands at its pin and the trunk is built of
BUFx12f. Every figure but those of run hold-clock-3.0 comes from release 2.0's
layouts: the gap from its final layouts, and each trial from its placed
layouts (``3_4_detail.odb`` of both levels, with release 2.0's tile views at
the top), so that the trials measure these changes alone.

Why the repair on global routes added so many buffers
-----------------------------------------------------

The router's hold repair pads, by default, every end whose slack lies a
little above the margin, one whole buffer each. Runs grt-pad-2.0 and
grt-missed-2.0 repeated release 2.0's global routing stage on its own tree
stage database, once as the flow ran it and once with the repair kept to
the ends that miss the margin (``hold_options`` in tools/layout_hooks.tcl).

.. list-table:: Hold repair on release 2.0's global routes at the top
   :header-rows: 1

   * - run
     - ends under 10 ps
     - hold buffers
     - worst hold at FF after
     - ends left between 10 and 12 ps
   * - grt-pad-2.0, as release 2.0
     - 340
     - 2,171
     - +10.1 ps
     - 32
   * - grt-missed-2.0
     - 340
     - 374
     - +10.0 ps
     - 499

Both leave the same worst slack, but the default moved nearly every end
between 10 and 12 ps out of that band, so that 1,797 of the 2,171 buffers
served ends that met the margin before. A BUFx2 gives 11 to 14 ps at FF, which is why the traced examples of
runs/hold_buffers_2_0.rst ended 16 ps and more above the margin. The
routed repair of release 2.0 did the same: it found hold at +5.8 ps against
its 5 ps margin and still added 543 buffers.

The gap between the flow's timing and sign-off's
------------------------------------------------

Run hold-gap-2.0 timed release 2.0's final layouts, as the build of
44da480 makes them, twice: with the sign-off command's timing check alone
(``signoff run ... --only slack -j 4``, one ``--out`` for each level) and
with the flow's own settings and final parasitics (``final.spef``). Hold
at FF was compared end by end. The hold-critical ends are those with less
than 30 ps at sign-off. A positive gap means that the flow reads more slack
than sign-off.

.. list-table:: Hold at FF, the flow's final timing less sign-off's (run hold-gap-2.0)
   :header-rows: 1

   * - level
     - worst, flow and sign-off
     - ends under 30 ps
     - median
     - 95%
     - largest
     - least
   * - ``cgra_row``
     - +10.58 ps, +10.43 ps
     - 2,869
     - +0.51 ps
     - +1.31 ps
     - +2.64 ps
     - -1.88 ps
   * - ``cgra_top``
     - +10.79 ps, +10.15 ps
     - 9,352
     - +0.58 ps
     - +1.29 ps
     - +4.47 ps
     - -4.78 ps

The same run timed each level's global routing stage on its global routes
and its filled layout, which has the same cells, on extracted wires. Over
the ends under 20 ps on the global routes, extraction moved hold at FF as
follows.

.. list-table:: Hold at FF, extracted less global routes, same cells (run hold-gap-2.0)
   :header-rows: 1

   * - level
     - ends
     - least
     - 1%
     - 5%
     - median
     - 95%
   * - ``cgra_row``
     - 607
     - -4.36 ps
     - -1.91 ps
     - -1.04 ps
     - +0.30 ps
     - +4.18 ps
   * - ``cgra_top``
     - 2,938
     - -10.14 ps
     - -4.73 ps
     - -2.54 ps
     - +0.30 ps
     - +3.52 ps

Margins and stages
------------------

The routed repair keeps the largest gap to sign-off: 5 ps at the top, for
4.47 ps, and 8 ps in the tile, for 2.64 ps and the 5 ps that flat timing of
the top loses inside the tile (the figure that the tile's settings already
carried, not measured again here). The repair on global routes keeps that
margin plus what extraction took from the worst 1% of the ends: 5 + 4.73
at the top and 8 + 1.91 in the tile, which round to 10 ps at both levels.
The routed repair now also runs when hold lies under its margin, where it
ran before only on a negative slack, and hold repair on global routes keeps
setup's margin, since it otherwise spent the setup slack of the DFE output
FIFO, whose registers are clocked 70 ps before the budgets' reference
(trunk-3.0-b0 read +0.1 ps of setup after global routing without it and
+12.2 ps with it).

.. list-table:: Hold repair by stage
   :header-rows: 1

   * - stage
     - release 2.0
     - release 3.0
   * - after the tree, placement parasitics
     - to 10 ps, padding ends above it
     - none
   * - after global routing, global routes
     - to 10 ps, padding ends above it
     - to 10 ps at ends under it, keeping setup's 10 ps
   * - routed repair, extracted wires
     - to 5 ps, padding, only if hold failed
     - to 5 ps (top) and 8 ps (tile) at ends under it, whenever hold lies under that

Hold repair inside the setup repair still adds a few buffers at the tree
stage (1 in the tile, 4 to 11 at the top).

The clk trunk
-------------

In release 2.0 the tree builder seated the root buffer 15 um west of the
``clk`` pin, and two BUFx8 stages carried the clock 90 um north each, to
the middle of the spine, before the first branch. The tiles' clock pins
were reached at 300 to 306 ps. Every spine register waits for a tile pin
plus the tile's own insertion, so the spine's mean arrival came to 531 ps.
The tree stage now moves the root to the pin, where detailed placement
seats it, and the tree builder takes BUFx12f for every stage above the
leaves (``CTS_TRUNK_BUFFER``). The tiles' pins are then reached at 216 to
227 ps, after one BUFx2 that holds each tile back to within 17.1 ps of the
tile's mean insertion (228.6 ps), as before.

Each trial ran the tree stage and the global routing stage of the top with
the new hold repair. Insertion is the spine's mean ``clk`` arrival at SS,
port skew the largest distance of a DFE, L1 or AXI4-Lite port register from
its clock's mean (flow/cgra_top/clock_report.tcl, ``4_cts.clocks.rpt``),
and hold buffers are those inserted by the global routing stage.

.. list-table:: Trials of the clk trunk
   :header-rows: 1

   * - run
     - tree
     - insertion
     - port skew
     - hold buffers
   * - rec-2.0
     - release 2.0: root 15 um from the pin, BUFx8 trunk, old repair
     - 531.0 ps
     - 3.0 ps
     - 2,216 (and 2,198 at the tree stage)
   * - trunk-3.0-a
     - as release 2.0
     - 531.0 ps
     - 3.0 ps
     - 2,355
   * - trunk-3.0-b0
     - root at the pin
     - 513.3 ps
     - 3.0 ps
     - 2,327
   * - trunk-3.0-b
     - root at the pin, BUFx12f trunk
     - 443.1 ps
     - 12.0 ps
     - 2,849
   * - trunk-3.0-c
     - root at the pin, BUFx16f root and trunk
     - 472.9 ps
     - 12.0 ps
     - 3,068
   * - trunk-3.0-d
     - trunk-3.0-b with a skew limit of 20 ps
     - 443.1 ps
     - 12.0 ps
     - 2,849

Trial trunk-3.0-b was kept. Its port skew of 12.0 ps comes from the L1 port
registers (437.8 to 455.1 ps), within the specification's 30 ps. The
BUFx16f trunk of trunk-3.0-c was slower, and the tighter skew limit of
trunk-3.0-d gave the same tree. The faster trunk costs hold buffers on scan
hops between registers below different clock gates, whose clock paths now
part lower in a deeper tree below the trunk, and saves some on functional
paths:

.. list-table:: Hold buffers of the final top by kind (scripts/hold_buffers.py)
   :header-rows: 1

   * - run
     - in all
     - scan hops and scan ports
     - functional paths
     - placed cells
   * - rec-2.0
     - 4,957
     - 3,436
     - 1,521
     - 32,240
   * - trunk-3.0-a
     - 2,376
     - 1,300
     - 1,076
     - 29,726
   * - trunk-3.0-b
     - 2,862
     - 1,976
     - 886
     - 30,101

Stitching the chains by clock gate removes most scan hops across gates,
which favours trunk-3.0-b's functional count. Taken alone, the changes
leave the top 601 cells above its 29,500 target, and trunk-3.0-a 226.

Results on release 2.0's layouts
--------------------------------

.. list-table:: Release 2.0 (rec-2.0) against the new repair and trunk (hold-3.0-row-a, trunk-3.0-b), flow figures of the final layouts
   :header-rows: 1

   * - figure
     - tile, 2.0
     - tile, 3.0
     - top, 2.0
     - top, 3.0
   * - hold buffers
     - 1,167
     - 728
     - 4,957
     - 2,862
   * - of these on the sample bank inputs
     - 654
     - 464
     - none
     - none
   * - placed cells
     - 27,528
     - 27,089
     - 32,240
     - 30,101
   * - setup at SS
     - +28.8 ps
     - +27.8 ps
     - +21.7 ps
     - +25.8 ps
   * - hold at FF
     - +10.6 ps
     - +8.7 ps
     - +10.8 ps
     - +5.2 ps
   * - spine's mean clk arrival at SS
     - -
     - -
     - 531.0 ps
     - 443.1 ps

The tile meets its 27,300 target and its 900 hold buffer target. The hold
requirement of the sample banks is unchanged. Its buffers fell with the
padding and the repair on placement parasitics gone. Trial trunk-3.0-a reached only +6.0 ps of setup
at SS, since it ran before the hold repair kept setup's margin.

Run hold-clock-3.0
---------------

Run hold-clock-3.0 built the branch from an empty build folder
(``make gds-row tile-views gds-top PNR_THREADS=4 SYNTH_THREADS=4 EQ_THREADS=4``),
with release 2.1's RTL as the head of main holds it, so its layouts are new
ones and not comparable cell for cell with release 2.0's. A second build
with the committed scripts gave the same final DEFs and parasitics. The
sign-off figures come from ``signoff run ... --only slack,clocks -j 4`` at
each level (``--out build/so/hold-clock-row`` and ``build/so/hold-clock-top``),
which passed.

.. list-table:: Run hold-clock-3.0
   :header-rows: 1

   * - figure
     - ``cgra_row``
     - ``cgra_top``
   * - hold buffers (tree stage, global routes, routed repair)
     - 329 (0, 329, 0)
     - 2,731 (4, 2,721, 6)
   * - of these on scan hops and scan ports
     - 138
     - 1,628
   * - placed cells
     - 25,924
     - 30,090
   * - flow setup at SS, hold at FF
     - +20.7 ps, +8.5 ps
     - +30.2 ps, +6.2 ps
   * - sign-off setup at SS, hold at FF
     - +36.7 ps, +9.3 ps
     - +36.4 ps, +6.1 ps
   * - spine's mean clk arrival at SS (flow), port skew (sign-off)
     - -, 5.5 ps
     - 418.5 ps, 11.7 ps

Flat timing (``make check-flat``) passed with +20.7 ps of setup at SS and
+5.3 ps of hold at FF in ``func``. The targets check (``make
check-targets``) passed every clock, budget, channel and layer item, with
the DFE, L1 and AXI4-Lite port registers at most 6.4 ps off their clock's
mean, and failed one: ``spares/count/cgra_row``, 432 spares or 1.70% of
the tile's placed cells against at most 1.5%. The spare stage put 27
groups into this tile, against 18 in release 2.0, before any stage that
these changes touch, so the miss comes with the new RTL's placement and
was not pursued here. In this layout the sample bank inputs met their hold
requirement without a buffer, which was not traced either. The top's 30,090
cells stay 590 above the 29,500 target, and 1,628 of its hold buffers serve
scan hops.

Not checked
-----------

* On hold-clock-3.0 only the sign-off command's ``slack`` and ``clocks``
  checks, flat timing and the targets check ran. Electrical limits, DRC,
  LVS, IR drop, scan shift and equivalence of the final netlists were not
  run, and the committed pictures and pin files were not rebuilt.
* The 5 ps that flat timing loses inside the tile was not measured again.
  In hold-clock-3.0 flat hold at FF was +5.3 ps, against +8.5 ps in the tile
  alone and +6.2 ps at the top alone, by the flow's timing.
* The trials of the top used release 2.0's tile views, and only
  trunk-3.0-a and trunk-3.0-b went past the global routing stage.
* How the router chooses the ends that it pads is not documented. The
  cause above rests on the counts and slack bands of the two runs.
* The gap was measured on release 2.0's layouts alone, at FF in ``func``
  mode, with the flow's parasitics. The tile's figures on the SRAM pins
  rest on typical-only SRAM views and are estimates.

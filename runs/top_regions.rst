Spine regions by data flow
==========================

The top's placement was judged unit by unit against the data flow, and the
units that the placer had put in the wrong place were fenced during global
placement. Every run went from the floorplan to global route with ``make
grt-top`` on the routed row tile with four threads, on the flow of commit
8dfca40 (the commits since 9e123e7, where the first runs started, change
only pictures and a test). The build folders are named as the runs.
``topfp`` is the placement before this work. Slack is setup at SS at
placement (estimated parasitics, ideal clocks) and after global route
(propagated clocks, global-route parasitics). Internal slack counts
register-to-register paths only and was timed again from each stage's
database. Wire is the router's total, at placement from the stage's trial
route.

What the placer did
-------------------

The table gives where each unit's registers landed, as the 10th, 50th and
90th percentile of y in um, and the middle of the tile pins that they serve.
Permute unit u joins row u and row u+1. Units 0 to 2 sit between rows of the
west column (rows 0 to 3 from the south), unit 3 crosses at the north end,
and units 4 to 6 sit between rows of the east column (rows 4 to 7 from the
north), so two units share each channel of the columns.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - pins, middle (um)
     - ``topfp`` (um)
     - ``top-regions-9`` (um)
   * - ``g_permute[0]``
     - 561
     - 91.5
     - 100 / 209 / 219
     - 84 / 91 / 99
   * - ``g_permute[1]``
     - 561
     - 182.2
     - 192 / 228 / 237
     - 175 / 182 / 190
   * - ``g_permute[2]``
     - 561
     - 272.9
     - 259 / 269 / 284
     - 265 / 273 / 281
   * - ``g_permute[3]``
     - 561
     - 346.0
     - 316 / 326 / 346
     - 338 / 344 / 354
   * - ``g_permute[4]``
     - 561
     - 276.0
     - 281 / 296 / 306
     - 283 / 292 / 299
   * - ``g_permute[5]``
     - 561
     - 185.3
     - 195 / 245 / 254
     - 193 / 202 / 208
   * - ``g_permute[6]``
     - 561
     - 94.6
     - 87 / 98 / 110
     - 102 / 111 / 117
   * - ``u_l1_port.u_out_fifo``
     - 2,123
     - none
     - 119 / 152 / 180
     - 148 / 220 / 253
   * - rest of ``u_l1_port``
     - 517
     - north edge
     - 314 / 353 / 363
     - 312 / 326 / 363
   * - ``u_axil_slave``
     - 154
     - north edge
     - 357 / 364 / 365
     - 358 / 364 / 365
   * - ``u_sequencer``
     - 403
     - south edge, row 0
     - 13 / 24 / 35
     - 13 / 24 / 35
   * - ``u_dfe_in``, ``u_dfe_out``
     - 2,340
     - south edge, row 7
     - 5 to 81
     - 6 to 127

Without guidance the placer filled the lowest channels with the L1 output
FIFO and pushed ``g_permute[0]`` 118 um north of its channel, and
``g_permute[1]`` and ``g_permute[5]`` 45 and 60 um. One row 0 link output
then ran 135 um to its register. The sequencer, the DFE ports, the AXI slave
and the L1 input side already sat at their edges, the sequencer because the
stage seats its registers there.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - place WNS (ps)
     - place internal (ps)
     - place wire (um)
     - global route WNS (ps)
     - global route internal (ps)
     - overflow
     - global route wire (um)
     - cells, placed / routed
   * - ``topfp``
     - none
     - +74.9
     - +75.4
     - 371,521
     - +17.0
     - +54.0
     - 0
     - 404,438
     - 26,248 / 34,692
   * - ``top-regions-1``
     - each permute unit in the half of the spine on its tiles' side
     - +86.8
     - +150.7
     - 393,153
     - +25.6
     - +113.2
     - 0
     - 423,665
     - 26,259 / 37,760
   * - ``top-regions-2``
     - as 1, with the whole L1 port and AXI slave at the north and the
       sequencer and DFE ports at the south
     - +70.9
     - +149.4
     - 405,436
     - +22.1
     - +44.7
     - 0
     - 428,499
     - 26,500 / 36,505
   * - ``top-regions-3``
     - as 2, with the L1 output FIFO left free
     - +69.6
     - -
     - 775,841
     - failed
     - -
     - 67,406 at placement
     - -
     - 28,336 / -
   * - ``top-regions-4``
     - each permute unit across the spine
     - +64.7
     - +154.4
     - 382,190
     - +32.0
     - +115.4
     - 0
     - 410,928
     - 26,248 / 36,127
   * - ``top-regions-5``
     - as 4, with the load and read-back branches beside their tiles
     - +80.1
     - +163.6
     - 407,568
     - failed at the clock tree
     - -
     - -
     - -
     - 26,377 / -
   * - ``top-regions-8``
     - as 9, each fence centred on the pins that it drives
     - +65.6
     - +51.3
     - 382,866
     - +20.5
     - +105.7
     - 0
     - 416,087
     - 26,240 / 37,097
   * - ``top-regions-9``
     - each permute unit across the spine, centred on all its tile pins
     - +91.2
     - +140.9
     - 383,156
     - +17.8
     - +97.9
     - 0
     - 414,293
     - 26,236 / 37,489

``top-regions-9`` is the flow now (``flow/cgra_top/regions.tcl``). Run 6
repeated it to the figure, and run 7 ran on a repair flow that changed
during the run, so neither is listed. The placement figure of each run is
its ``reports/3_place.summary.rpt``, the global route one its
``reports/5_1_grt.summary.rpt``.

On the current repair flow
--------------------------

Commit dd3f906 then changed the top's repairs (spine budgets at the tile
pins, no crosstalk buffers). On commit 4190d11 the fenced flow
(``top-regions-10``) and the same flow with the stage's unfenced placement
(``topfp-2``) gave:

.. list-table::
   :header-rows: 1

   * - run
     - place WNS (ps)
     - place internal (ps)
     - place wire (um)
     - global route WNS (ps)
     - global route internal (ps)
     - overflow
     - global route wire (um)
     - cells, placed / routed
   * - ``topfp-2``
     - +70.0
     - +93.0
     - 375,381
     - +35.6
     - +54.8
     - 0
     - 404,911
     - 25,737 / 31,435
   * - ``top-regions-10``
     - +67.2
     - +102.2
     - 379,485
     - +37.1
     - +107.8
     - 0
     - 401,051
     - 25,509 / 31,934

Unfenced, the placer again put ``g_permute[0]`` at y = 209 um, and the worst
internal paths are the permute units' own: ``g_permute[0].out_data`` at
placement and ``g_permute[6].out_data`` after global route (+54.8 ps). With
the fences the internal slack after global route is 53 ps better, the wire
1.0% shorter, and the routed spine 1.6% larger (6,075.2 against
6,036.7 um2).

What is fenced and why
----------------------

Each lane-permute unit has a region of its own, holding its 561 registers
and the 830 to 880 cells of logic that feed only its registers. The script
finds the units by the first level of the register names, finds the logic
by its cone, and centres each region on the span of the tile pins that the
unit's cells reach, skipping nets of more than 16 pins (configuration bus,
resets). Each region spans the spine and is sized to 70% of its rows, 18 um
high. The two units of a channel stack: the unit taken first keeps the
middle of its pins, and the script moves the other only as far as it must to
clear it.

Global placement treats INCLUSIVE, EXCLUSIVE and SUGGESTED regions alike.
With one region over ``g_permute[0]`` the three kinds gave the same
placement to the last digit (233,277.52 um of HPWL). Each kept all 561 of
the group's cells inside and took the region's 1,435 um2 out of the free
area of the rest of the spine, so only 162 other cells stood in the box, at
its edges. The stage therefore drops the regions once global placement is
done, so that legalization, the clock tree and repair place their buffers,
which join no group, with no fence in the way. Legalization then moved no
cell more than 2.7 um (3.8 um before).

The fences double the internal slack at placement (+75.4 to +140.9 ps) and
raise it by 44 ps after global route (+54.0 to +97.9 ps). Before, the worst
internal path after global route ran from the L1 output FIFO to an
``l1_out_data`` register. The average distance from a register to its
``link_out`` pin falls from 14.8 to 12.6 um, and the longest from 134.7 to
39.5 um. The ``link_in`` registers stand 24.1 um from their pins on average
(17.1 before), since the lower unit of each channel has its next row's pins
above the other unit's region.

The worst path of the whole design stays at a port after global route,
``dfe_in_tdata[9]`` into its port register before (+17.0 ps) and
``dfe_out_tready`` into the output clock gate after (+17.8 ps), where the
port registers are seated the same in both runs. After global route the worst
output path (``dfe_out_tdata[63]``, +97.2 to +25.7 ps) carries two hold
buffers in the new run, so it follows the hold repair, not the fences.

What stays unguided
-------------------

The L1 port holds 1,200 um2 of cells, 22% of the spine, 800 um2 of it in the
32-entry output FIFO. The north end above row 2's channel has about
2,600 um2 of rows, and ``g_permute[2]``, ``[3]`` and ``[4]``, the AXI slave,
its registers and the bridge hold 1,200 um2 of cells there, so with the L1
port that end would be 92% full. With the whole L1 port
fenced at the north (``top-regions-2``), ``g_permute[3]`` had to move
100 um south of its pins and ``g_permute[4]`` 60 um, wire grew by 6%, and the
internal slack after global route fell to +44.7 ps. Fencing the port without
its output FIFO (``top-regions-3``) put the FIFO's read multiplexer, whose
cone ends at the ``l1_out_data`` registers, at the north and the FIFO's
2,048 registers 100 um away, and global route failed with an overflow of
67,406. The placer's choice is right here: the L1 input side and the port
registers stay at the pins, and the output FIFO fills the room between the
channels.

The sequencer, the DFE ports and the AXI slave need no fence. The sequencer
is seated at the south end, and the DFE ports and the AXI slave follow their
seated port registers to the edges (table above). Each port group's
registers stand 10.0 to 12.0 um from their pins on average (``irq`` 16.7 um)
and at most 25.2 um away, the same in both runs, as
``reports/3_place.pins.rpt`` gives them.

The load fan-out and the read-back tree talk to all eight tiles. Each
branch register drives or gathers four tiles over 125 um, and the trunk and
return stages carry the bus between the ends. Fencing the branches beside
their tiles (``top-regions-5``) raised the trial route's wire from 382,190 to
407,568 um, since the trunk must then reach both branches, and the clock
tree stage then stopped with the bridge's clocks 21.4 ps apart. Their paths
have 72% of the period on the spine's side, so the fan-out and the tree are
left to the placer.

Cost
----

The routed cell count grows from 34,692 to 37,489 and the cell area from
6,285.8 to 6,531.2 um2. Most of it is hold buffers (5,578 against 3,422),
and they are on the DFE and L1 port registers and their FIFOs (4,163 against
2,252), not at the permute units (600 against 579). The repair of the short
scan hops and port paths there changes with each placement: run 4, with
nearly the same fences, had 4,426. Global route adds 5,005 buffers to long
nets against 4,694. The wire after global route is 2.4% longer.

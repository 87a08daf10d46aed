Release 3.0.1
=============

Release 3.0.1 mends one fault of release 3.0's AXI4-Lite slave and one
budget of its tile, in one new layout of both levels. Nothing else changes:
the flow, the floorplans, the ports, pin places and pin orders, the outline
and the tile abstract's pins are release 3.0's.

The slave's handshake
---------------------

A master whose valid flops clear at the fall of ``axi_aresetn`` drops
``axil_awvalid`` and ``axil_wvalid`` at once. The locked bench now holds
such a master, and its ``reset_axi`` run sweeps the fall across a write of
0x1234 to ``SEQ_REPEAT`` with it, as a third pass beside the masters that
see the reset at their next edge and two edges late. On release 3.0's RTL
that pass failed at two of its twelve positions::

  ERROR at cycle 3838: SEQ_REPEAT 0000030d after a write that the port never took
  ERROR at cycle 3944: SEQ_REPEAT 0000030f after a write that the port never took

The slave raises its readies from the valids that it registered an edge
before and then moved on to the access whatever the valids were at the edge
at which its readies were high, so a write that no handshake took reached
the bridge. A read had the same cause, though without a visible effect. In
the first EXECUTE cycle the registered valids hold the pins at that edge,
so the slave now takes the access only if they were high, and otherwise
returns to waiting without an answer or a bridge start. EXECUTE cycles
after the first, while the bridge is busy, take a sixth code of the same
three-bit state register, so no register is added. The slave's own answer
one ``axi_aclk`` cycle after the handshake and the bridge's round trip of
18 ``clk`` cycles keep their edges. With the mend, the four-state simulator
(``make bench``) and the sign-off command's bench check passed all twelve
positions of each master:

.. code-block:: text

  reset_axi: master dropping at the fall: 2 writes answered, 6 not taken, 0 taken and discarded, 4 carried out without a response

The bench does not reach the new EXECUTE_HELD code, since none of its
accesses finds the bridge busy. The two lines that enter it are the top's
only uncovered lines, and their branch and one reset synchronizer branch
its only uncovered branches (lines 99.82%, branches 99.57%).

The tile's output hold budget
-----------------------------

A spine register holds for 7 ps at FF after a clock that can trail the
mean by 30 ps, so the tile must hold its outputs for 37 ps after the mean
(doc/plan.rst, Tile port budgets). The minimum output delay of -30 ps asked
for 30 ps plus the 8 ps hold uncertainty, so 7 ps of the uncertainty paid
for the spine register's hold. It is now -37 ps in both modes, in
constraints/budgets.tcl, which both tile SDCs and the hand-off budgets
read, and in the tile's sign-off port budgets (signoff/cgra_row_common.toml).
The tile's repair met it with 36 hold buffers on its outputs (34 on
``rb_data``, 2 on ``scan_out``), and the worst output hold at FF is
+25.1 ps (``u_load.rb_data[30]`` to ``rb_data[30]``).

The runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
   * - base-3.0-rerun
     - b44e66d
     - ``make gds-row tile-views gds-top`` from an empty build folder on
       this machine, which gave release 3.0's figures of rec-3.0b (26,339
       and 27,763 cells, 289 and 909 hold buffers, mean ``clk`` arrival
       after the tree 421.3 ps)
   * - bench-3.0-drop
     - 4778930 with release 3.0's rtl/axil_slave.sv
     - ``make bench``: ``reset_axi`` failed at two positions, the other
       eleven runs passed
   * - bench-3.0.1
     - 4778930
     - ``make bench``: 12 runs passed. ``signoff run`` of ``cgra_top`` with
       ``--only lock,design,bench,coverage``: passed, lines 99.82% and
       branches 99.57%
   * - 3.0.1-0
     - ed47d1d
     - ``make gds-row tile-views gds-top``, ``make equiv-row`` (equivalent)
   * - rec-3.0.1
     - ed47d1d
     - ``make signoff`` (with ``--record``): every check passed at both
       levels but ``rebuilt``, which found release 3.0's pictures in
       doc/images, and every own check passed
   * - rec-3.0.1b
     - 02f9707
     - ``make signoff`` (with ``--record``) with the renewed pictures,
       which renewed runs/signoff.csv
   * - row-drc-3.0.1-seed2, row-drc-3.0.1-seed3, top-drc-3.0.1-seed2
     - ed47d1d's layouts
     - the sign-off command's DRC alone with ``--seed 2`` and ``--seed 3``
       in the tile and ``--seed 2`` at the top
   * - rel-3.0.1
     - d54eeb7
     - ``make signoff RELEASE=1`` and ``make handoff`` from a clean clone
       with an empty build folder and the locked copy beside it
   * - ci-3.0.1
     - ddf5ef9
     - .ci/run on a clean clone with an empty HOME: 16 steps passed in
       827 s

Every layout run is at 8 threads, as ``make signoff`` builds. Runs
rec-3.0.1 and rec-3.0.1b reused 3.0.1-0's layouts, whose stage inputs had
not changed, and the release run rebuilds them from an empty folder. Run
rec-3.0.1b gave SIGNOFF PASS at ``cgra_row`` (30 passed) and ``cgra_top``
(31), every own check passed, and its figures equal rec-3.0.1's. Its check
lines are in runs/release_3_0_1_excerpt.txt. The release run rel-3.0.1 on
d54eeb7 gave SIGNOFF PASS at ``cgra_row`` (31 passed) and ``cgra_top``
(32) in 3,959 s, with ``lock``, ``goals``, ``faults`` (13 of 13 at each
level), ``record`` and ``rebuilt`` passing and every own check passing.
Its final DEFs, netlists and parasitics files are byte-equal to
rec-3.0.1b's, and ``make handoff`` after it passed every view's check.

Figures
-------

.. list-table:: Release 3.0.1 beside release 3.0 (rec-3.0b and rec-3.0.1b)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.0.1
     - target
   * - setup at SS, tile and top
     - +29.4, +36.7 ps
     - +28.2, +36.2 ps
     - slack >= 0
   * - hold at FF, tile, top and flat
     - +7.1, +5.4, +7.7 ps
     - +7.6, +3.0, +5.7 ps
     - slack >= 0
   * - flat setup at SS, func and shift
     - +15.1 ps, +6.96 ns
     - +17.5 ps, +6.95 ns
     - slack >= 0
   * - tile output hold at FF, against the minimum output delay
     - +28.3 ps against -30 ps
     - +25.1 ps against -37 ps
     - slack >= 0
   * - hold buffers, spine and tile
     - 909, 289
     - 1,000, 340
     - at most 2,000 and 900
   * - cells as placed, spine and tile
     - 27,763, 26,339
     - 27,765, 26,415
     - at most 29,500 and 27,300
   * - spine's mean ``clk`` arrival at SS after the tree
     - 421.3 ps
     - 438.2 ps
     - at most 450 ps
   * - power at TT, tile and top (estimates)
     - 20.18, 170.52 mW
     - 20.13, 170.01 mW
     - tile at most 24.40 mW
   * - spine's own power at TT (estimate)
     - 8.92 mW
     - 8.41 mW
     - at most 9.50 mW
   * - static IR drop, tile and top
     - 0.32%, 0.62%
     - 0.32%, 0.59%
     - 0.8% and 2.2%
   * - port registers off their clock's mean
     - 12.0 ps
     - 11.9 ps
     - at most 30 ps
   * - spares, tile and spine
     - 1.11%, 1.17%, within 17.4 and 26.1 um
     - 1.10%, 1.17%, within 17.5 and 28.5 um
     - about 1%, within 20 and 30 um

Hold buffers are counted by scripts/hold_buffers.py on the final DEFs,
cells by the targets check, the mean arrival by the top's tree stage
(build/cgra_top/reports/4_cts.clocks.rpt) and power by the sign-off
command's power check on the locked workload. Release 3.0's hold buffers by
group are those of base-3.0-rerun.

.. list-table:: Hold buffers by group
   :header-rows: 1

   * - group
     - release 3.0
     - release 3.0.1
   * - spine, L1 port input registers and FIFOs
     - 227
     - 288
   * - spine, DFE input port registers
     - 215
     - 284
   * - spine, bridge between the clocks
     - 181
     - 175
   * - spine, AXI4-Lite input registers
     - 158
     - 171
   * - spine, scan hops and scan ports
     - 113
     - 69
   * - spine, permute units, read-back tree, load fan-out and DFE output
     - 15
     - 13
   * - tile, sample bank and context memory inputs
     - 285
     - 289
   * - tile, outputs (``rb_data``, ``scan_out``)
     - 0
     - 36
   * - tile, ``link_in`` input registers
     - 0
     - 10
   * - tile, scan hops
     - 4
     - 5

The tile's 36 buffers on its outputs are the new budget's. The spine took
143 more on its input port registers, which the 0 ps minimum input delay
asks for, with the port registers as near their clock's mean as before
(11.9 ps against 12.0 ps). Which of those ends the new tree left short was
not traced. Its mean arrival after the tree, 438.2 ps, lies inside the
421 to 461 ps that release 3.0's trials gave with the same trunk.

What was not run or not met
---------------------------

* The flow-to-sign-off hold gap was not measured again path by path. The
  top's sign-off hold at FF is +3.0 ps, on a scan hop in a permute unit,
  where the flow's routed repair ended at +6.0 ps, so 3.0 ps of its 5 ps
  margin went to the gap.
* Three of the top's control mutants survive, 91, 100 and 109 (release
  3.0's 108), and in the ``all`` draw 26 survives, which rec-3.0b proved
  equivalent. Their arguments are those of runs/mutants.rst.
* DRC ran on the default draw at both levels, on the ``--seed 2`` and
  ``--seed 3`` draws in the tile and on the ``--seed 2`` draw at the top
  (row-drc-3.0.1-seed2, row-drc-3.0.1-seed3, top-drc-3.0.1-seed2), all
  passed, so part of each die has had no DRC run on this layout.
* The bound of 8 ``clk`` cycles from an event to DFE_OVERFLOW or
  L1_CMD_ERROR (doc/interface.rst, Interrupt flags) is not timed by the
  bench.

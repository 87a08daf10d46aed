Release 3.0
===========

Release 3.0 is the block's new base. Both levels are laid out again from
RTL that carries release 2.1's change (``BUS_ERROR`` in ``IRQ_STATUS`` and
the ``hold`` bit of ``AGU0`` and ``AGU1``, doc/interface.rst), folded into
rtl/, tb/, model/ and tests/cases, so that the locked bench runs on the
sources as they stand. The release recovers what release 2.0's layout
carried and a production base would not: the spine's hold buffers, the
depth of its ``clk`` tree, and power in both levels. The ports, pin places
and pin orders of both levels, the outline and the tile abstract's pins are
release 2.0's, and the spares are placed by release 2.0's plan.

What changed from release 2.1
-----------------------------

* The sources hold release 2.1's change, and ``make signoff`` and CI build
  and sign off ``cgra_row`` and ``cgra_top`` alone. Release 2.1's levels
  (``cgra_row_eco2``, ``cgra_top_eco2``) build only from commit 2395fef.
  The metal-only fix stages (flow/spare_eco, eco/metal.mk) take the fix's
  RTL folder and any routed base (``make spare-eco SPARE_NAME=
  SPARE_RTL_DIR=``).
* Both levels stitch their scan chains by clock gate first and by place
  second (runs/scan_stitch_3_0.rst).
* Hold is repaired where the wires decide it: not on placement parasitics,
  but on the global routes and in the routed repair, at the ends that miss
  the margin, with margins taken from the measured gap between the flow's
  timing and sign-off's (runs/hold_clock_3_0.rst).
* The top's ``clk`` root buffer stands at its pin and its trunk is built of
  BUFx12f (runs/hold_clock_3_0.rst).
* Each SRAM wrapper clocks its macro through a clock gate of its own, opened
  by the registered chip enable. At the spine the configuration bus copies,
  the sequencer's program registers and the load bus fields are clocked only
  when they load (runs/release_3_0_power.rst; doc/design_review.rst, rows
  P-1 to P-4).
* The spare stage pulls its covering groups toward the farthest of all
  logic cells before it adds a group. On the folded RTL the covering had
  fallen 0.5 um short of the farthest cells, and nine groups of one cell's
  reach were added (27 groups, 1.74% of the tile's cells, over the 1.5%
  limit). The tile now has 18 groups and the spine 20, as in release 2.0.
* Each level's configuration holds its power target as a goal, and the top
  takes the new tile's power, 20.2 mW, for its drop.

The runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
   * - 3.0-0
     - 1a9ce6f
     - ``make gds-row tile-views gds-top PNR_THREADS=4``: the folded RTL
       with release 2.0's flow, and ``--only power`` on both levels
       (power-3.0-0-row, power-3.0-0-top)
   * - 3.0-1
     - f8e0a77
     - the same at 8 threads
   * - 3.0-2
     - bc246bb
     - the same, with the chains stitched by clock gate
   * - tile-tree-3.0
     - bc246bb with the tile's tree built of BUFx12f alone (a local edit,
       not committed)
     - the same at 4 threads
   * - 3.0-3
     - 7d8c882
     - the same, with the power cuts; then ``--only`` runs of slack,
       clocks, electrical, power and faults at both levels and the
       project's own checks
   * - rec-3.0
     - a0fa019
     - ``make signoff`` (with ``--record``), failed at the top's goals
       check alone (below)
   * - rec-3.0b
     - 99d22ab
     - ``make signoff`` (with ``--record``), which renewed runs/signoff.csv,
       and ``make handoff``
   * - ci-3.0
     - a0fa019
     - .ci/run on a clean clone
   * - rel-3.0
     - c40f732
     - ``make signoff RELEASE=1`` and ``make handoff`` from a clean clone
       with an empty build folder and the locked copy beside it

The layouts are built at 8 threads, as make signoff builds them. Runs
rec-3.0 and rec-3.0b ran in the build folder of 3.0-3, and their build step
redid no layout stage, since no stage's inputs had changed, so their final
DEFs are 3.0-3's. The release run rebuilds them from an empty folder. The runs of the sub-records (hold-gap-2.0, trunk-3.0-a
to trunk-3.0-d, stitch-0 to stitch-2, power-2.1-row and the others) were
made at 4 threads in clones of their own, each with its change applied
alone to an earlier head, and measure each change alone. The commits that
they name are those changes as they stand on the main line.

The recovery targets
--------------------

Each figure is from release 3.0's final layouts of run rec-3.0b. Hold
buffers are counted by scripts/hold_buffers.py, cells by the targets check
(make check-targets), the mean arrival by the top's tree stage
(build/cgra_top/reports/4_cts.clocks.rpt) and power by the sign-off
command's power check on the locked workload at TT.

.. list-table:: Release 3.0's recovery targets (run rec-3.0b)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
     - target
   * - hold buffers at the spine
     - 4,957
     - 909
     - at most 2,000
   * - hold buffers in the tile
     - 1,167
     - 289
     - at most 900
   * - spine cells as placed
     - 32,240
     - 27,763
     - at most 29,500
   * - tile cells as placed
     - 27,528
     - 26,339
     - at most 27,300
   * - spine's mean ``clk`` arrival at SS after the tree
     - 531.0 ps
     - 421.3 ps
     - at most 450 ps
   * - tile power at TT (estimate)
     - 24.83 mW
     - 20.18 mW
     - at most 24.40 mW
   * - spine's own power at TT (estimate)
     - 10.24 mW
     - 8.92 mW
     - at most 9.50 mW

Every target is met. The power figures rest on the SRAMs' typical-only
Liberty and on the specification's macro power, and the top's on the tile
figure given to it, so they are estimates.

Hold buffers by group
---------------------

.. list-table:: Hold buffers of ``cgra_top`` by group (scripts/hold_buffers.py on the final DEFs of release 2.0 and of rec-3.0)
   :header-rows: 1

   * - group
     - release 2.1
     - release 3.0
   * - scan hops and scan ports
     - 3,436
     - 113
   * - L1 port input registers and FIFOs
     - 574
     - 227
   * - DFE input port registers
     - 291
     - 215
   * - bridge, ``axi_aclk`` to ``clk``
     - 313
     - 181
   * - AXI4-Lite input registers
     - 176
     - 158
   * - permute units, read-back tree, load fan-out and DFE output
     - 167
     - 15
   * - total
     - 4,957
     - 909

.. list-table:: Hold buffers of ``cgra_row`` by group (the same runs)
   :header-rows: 1

   * - group
     - release 2.1
     - release 3.0
   * - sample bank and context memory inputs
     - 654
     - 285
   * - scan hops and the scan output
     - 325
     - 4
   * - context pipeline, load unit and elements
     - 188
     - 0
   * - total
     - 1,167
     - 289

Three causes account for the drop, each traced in its record. The chains
now cross from one clock gate's registers to another's 202 times at the top
and 61 times in the tile, against 6,265 and 1,110, so the scan hops that
took 3,436 buffers at the top need 113. The repair no longer pads
ends that already meet its margin, which release 2.0's repair on global
routes did with 1,797 of its 2,171 buffers, and it no longer repairs on
placement parasitics that the global routes then correct. The margins are
the measured gap to sign-off's timing plus the loss from global routes to
extraction: 10 ps on global routes at both levels, and 8 ps in the tile
and 5 ps at the top in the routed repair. The input port registers keep
their zero minimum input delay and the 8 ps hold uncertainty, and they
still take most of the top's buffers (600 of 909), which is what the
constraints ask of them. The tile's remaining buffers sit on the SRAM
inputs, whose hold rests on the typical-only views, as planned.

The clock tree
--------------

.. list-table:: The ``clk`` tree at SS (tree stage reports and the final layouts' clock paths)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - root buffer
     - 15 um from the pin, BUFx12f
     - at the pin, BUFx12f
   * - trunk stages to a tile's clock pin
     - BUFx12f, BUFx8, BUFx8, BUFx12f, BUFx12f, then one BUFx2
     - five BUFx12f, then one BUFx2
   * - tile clock pin (``g_row[0]``, final layout)
     - 282.3 ps
     - 229.6 ps
   * - a DFE input FIFO register (final layout)
     - 512.8 ps, 13 stages
     - 448.7 ps, 13 stages
   * - tile's own mean insertion (tile view)
     - 228.6 ps
     - 215.1 ps
   * - spine's mean arrival after the tree
     - 531.0 ps
     - 421.3 ps
   * - port registers off the spine's mean, worst (targets check)
     - 4.4 ps
     - 12.0 ps

The spine's registers are balanced against each tile's clock pin plus the
tile's own insertion, so the spine's mean follows the trunk to the tiles.
Seating the root at the pin and building the trunk of BUFx12f took 53 ps
off the tile pins, and the tile's own tree came out 13.5 ps shorter. The
faster trunk spreads the port registers wider (12.0 ps against 4.4 ps,
limit 30 ps), and in trial trunk-3.0-b it cost scan hops buffers that the
stitching by clock gate then took away. Trial tile-tree-3.0 built the
tile's tree of BUFx12f alone: the tile's insertion fell from 226.9 to
210.5 ps, but the spine's mean rose from 456.0 to 460.7 ps, because the
tree balances the spine against the tile's latest registers, so it was not
kept.

Power by unit and kind
----------------------

The sign-off command's power check gives each level's power by kind, and
its per-instance table (power/instances.tsv) each cell's. The tables below
split the instances by the unit of their name and by kind. Synthesis leaves
the logic cells and the clock buffers unnamed, so those stand in one row.
The SRAM column is what the macros' Liberty gives, and the sign-off command
adds the specification's 7.80 mW a tile for the macros on top of it, which
no change can reduce. Release 2.1's figures are from run power-2.1-row and
power-2.1-top on its final layouts (runs/release_3_0_power.rst), release
3.0's from rec-3.0b.

.. list-table:: Tile power by unit and kind at TT, mW (power-2.1-row and rec-3.0b)
   :header-rows: 1

   * - unit
     - clock, 2.1 / 3.0
     - registers, 2.1 / 3.0
     - logic, 2.1 / 3.0
     - hold buffers, 2.1 / 3.0
     - SRAM by Liberty, 2.1 / 3.0
   * - sample banks (``g_bank``)
     - 0.005 / 0.008
     - 0.049 / 0.051
     - -
     - -
     - 5.572 / 1.927
   * - context (``u_context``)
     - 0.018 / 0.020
     - 0.331 / 0.330
     - -
     - -
     - 2.772 / 1.754
   * - elements (``u_pe0``, ``u_pe1``)
     - 0.038 / 0.038
     - 2.043 / 2.021
     - -
     - -
     - -
   * - load unit (``u_load``)
     - 0.000 / 0.000
     - 0.220 / 0.222
     - -
     - -
     - -
   * - unnamed cells
     - 1.380 / 1.435
     - 0.206 / 0.209
     - 4.360 / 4.360
     - 0.040 / 0.002
     - -
   * - total
     - 1.442 / 1.500
     - 2.850 / 2.834
     - 4.360 / 4.360
     - 0.040 / 0.002
     - 8.343 / 3.681

With the specification's macro power the tile comes to 24.83 mW in
release 2.1 and 20.18 mW in release 3.0. The sign-off command's own split
of release 3.0's tile is clock 1.50, sequential 2.83, combinational 4.36
and macros 11.48 mW.

.. list-table:: The spine's own power by unit and kind at TT, mW (power-2.1-top and rec-3.0b)
   :header-rows: 1

   * - unit
     - clock, 2.1 / 3.0
     - registers, 2.1 / 3.0
     - logic, 2.1 / 3.0
     - hold buffers, 2.1 / 3.0
   * - permute units (``g_permute``)
     - 0.040 / 0.042
     - 2.329 / 2.004
     - -
     - -
   * - DFE ports (``u_dfe_in``, ``u_dfe_out``)
     - 0.017 / 0.018
     - 1.040 / 1.050
     - -
     - -
   * - L1 port (``u_l1_port``)
     - 0.015 / 0.015
     - 0.477 / 0.476
     - -
     - -
   * - sequencer (``u_sequencer``)
     - 0.000 / 0.003
     - 0.512 / 0.260
     - -
     - -
   * - load fan-out (``u_load_fanout``)
     - 0.000 / 0.002
     - 0.390 / 0.073
     - -
     - -
   * - read-back tree (``u_readback_tree``)
     - 0.000 / 0.000
     - 0.386 / 0.387
     - -
     - -
   * - registers, bridge and AXI4-Lite slave
     - 0.000 / 0.000
     - 0.475 / 0.429
     - -
     - -
   * - status and reset synchronizers
     - 0.000 / 0.000
     - 0.051 / 0.051
     - -
     - -
   * - unnamed cells, the clock tree among them
     - 2.734 / 2.644
     - 0.006 / 0.005
     - 1.389 / 1.263
     - 0.376 / 0.199
   * - total
     - 2.806 / 2.724
     - 5.668 / 4.734
     - 1.389 / 1.263
     - 0.376 / 0.199

The spine's own power is 10.24 mW in release 2.1 and 8.92 mW in release
3.0 (170.52 mW for the top less 161.6 mW for eight tiles at 20.2 mW). The
largest cut is in the registers (0.93 mW), where the sequencer's program
registers, the load bus fields and the permute units' configuration copies
no longer take every edge. The clock tree saves 0.09 mW and the hold buffers
0.18 mW.

The cut
-------

Release 2.1's tile spends 16.14 of its 24.83 mW in its SRAMs, and 7.93 mW
of that is the macros' clock pins, which the Liberty charges on every edge
whatever the chip enable holds. Bank 1 is never enabled in the workload,
and bank 0 and the context memory are enabled in 61.5% of its cycles. Each
wrapper now gates its macro's clock with the registered chip enable. At the
spine, 8.47 of the 10.24 mW were registers and clock, and 877 registers
loaded on every edge or sat on the ungated clock behind an enable: the
configuration bus copies (398), the sequencer's program registers (175) and
the load bus fields (304). They are clocked only when they load. The
fewer hold buffers and the shorter trunk account for the rest of the
spine's saving. runs/release_3_0_power.rst gives the split by unit before
and after and the runs that decided it.

Sign-off
--------

The first whole run, rec-3.0 on a0fa019, gave SIGNOFF PASS at ``cgra_row``
and failed ``cgra_top`` on its goals check alone: the spine's power goal
gave the formula as the figure's name, which the check reads only as a
goal's ``value``, so it measured no such figure. Every other check of both
levels passed, and so did every check of the project's own. 99d22ab names
the goal ``spine_power_mw`` with the formula as its value, and run
rec-3.0b repeated the whole run on it.

::

  signoff summary, 2714 s, flags --record
  build          passed       3 s  build.log
  handoff        passed       2 s  handoff.log
  cgra_row       passed     891 s  cgra_row.log
  cgra_top       passed    1725 s  cgra_top.log
  scan-row       passed       0 s  scan-row.log
  scan-top       passed       4 s  scan-top.log
  reset          passed       1 s  reset.log
  arming         passed       0 s  arming.log
  flat           passed      21 s  flat.log
  floorplan      passed       5 s  floorplan.log
  targets        passed      62 s  targets.log
  cgra_row: SIGNOFF PASS cgra_row: 30 passed; not applicable: frozen, antenna, levels, record
  cgra_top: SIGNOFF PASS cgra_top: 31 passed; not applicable: frozen, antenna, record

runs/release_3_0_excerpt.txt holds every check line of both levels and of
the project's own checks.

.. list-table:: Sign-off figures (rec-3.0b; setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - tile setup / hold
     - +36.9 / +10.4 ps
     - +29.4 / +7.1 ps
   * - top setup / hold
     - +23.9 / +10.2 ps
     - +36.7 / +5.4 ps
   * - flat ``func`` setup / hold
     - +16.9 / +10.6 ps
     - +15.1 / +7.7 ps
   * - flat ``shift`` setup at SS / hold at FF
     - +6.93 ns / +10.2 ps (release 2.0)
     - +6.96 ns / +7.7 ps
   * - shift hold at FF, tile / top
     - +10.4 / +10.1 ps (release 2.0)
     - +7.1 / +5.4 ps
   * - tile / top power at TT
     - 24.83 / 208.64 mW
     - 20.18 / 170.52 mW
   * - static IR drop, tile / top
     - 0.41% / 1.00%
     - 0.32% / 0.62%
   * - port registers off the spine's mean (targets check)
     - 4.4 ps
     - 12.0 ps
   * - mutants, all / control, tile
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - mutants, all / control, top
     - 29 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - coverage, lines / branches, top
     - 100% / 99.56%
     - 100% / 99.56%

The tile's setup fell by 7.5 ps and its hold by 3.3 ps, and the top's hold
by 4.7 ps, because the repair now keeps only its margin where release 2.0's
kept a whole buffer in hand (runs/hold_clock_3_0.rst): the hold slack at FF
lies 1.9 to 2.4 ps above the routed repair's 5 ps at the top and below the
tile's 8 ps margin by 0.9 ps, inside the gap measured between the flow's
timing and sign-off's. The top's setup rose by 12.8 ps with the shorter
trunk, which brings the spine's registers nearer the port budgets' mean.
The top's surviving control mutants are release 2.0's three, 91, 100 and
108 (release 2.0's 109, renumbered by the changed RTL), with the arguments
of runs/mutants.rst. In the draw of all modules, 6 and 29 were set aside by
rule, and the check proved 26 (the DFE input FIFO's count with an empty
pop, which survived release 2.0's release run) and 27 equivalent to the
design, and the draw of all modules scored 100%.

The release run
---------------

Run rel-3.0 ran ``make signoff RELEASE=1`` and then ``make handoff`` on a
clean clone of c40f732 with an empty build folder, in 3,238 s. It gave
SIGNOFF PASS at ``cgra_row`` (31 passed) and ``cgra_top`` (32 passed), with
``lock``, ``goals``, ``faults`` (13 of 13 at each level), ``record`` (17 and
19 figures) and ``rebuilt`` passing, and every own check passing. Every
final DEF, netlist and SPEF of both levels equals rec-3.0b's byte for byte,
and the hand-off views passed every check.

Not run or open
---------------

* The top's hold at FF is +5.4 ps and the tile's +7.1 ps, less than
  release 2.0 kept, because the repair now stops at its margin. The gap
  between the flow's hold and sign-off's was measured on release 2.0's
  layouts (runs/hold_clock_3_0.rst), not again on release 3.0's.
* 600 of the spine's 909 hold buffers stay on the input port registers,
  whose minimum input delay is 0 ps, and 181 on the bridge between the
  clocks. The constraints were kept as they are, so those buffers are what
  they ask for.
* The tile's remaining 285 hold buffers are on the SRAM inputs, whose hold
  rests on the typical-only views and stays as planned.
* The spine's mean arrival after the tree moved between 421.3 and 460.7 ps
  over the trials with the same trunk, because the tree balances the spine
  against each tile's latest registers. Release 3.0's 421.3 ps is within
  the 450 ps target, but a later base can land above it without a change of
  its own.
* The power figures rest on activity without cell delays, on the SRAMs'
  typical-only Liberty and on the specification's macro power, so they are
  estimates, and glitch power is left out.
* The sign-off command's DRC ran on its default draw of windows, 36 of the
  tile's 108 and 193 of the top's 962, and on the seed 2 and 3 draws in the
  tile and the seed 2 draw at the top (runs row-drc-3.0-seed2,
  row-drc-3.0-seed3, top-drc-3.0-seed2), all passing; the rest of each die
  had no DRC run.
* The sub-records' runs measured each change alone in clones; only the
  3.0-x trials and the whole runs measured them together.
* The metal-only fix stages (eco/metal.mk, flow/spare_eco) were run on
  release 2.0's layouts with release 2.1's change after they were made
  general (run spare-eco-2.1, which rebuilt release 2.1's final DEFs but
  for the new nets' names). They have not run on release 3.0's layouts,
  since no fix for them exists yet.

Release 2.1
===========

Release 2.1 is a metal-only fix on release 2.0's routed layouts. It adds
two functions, ``BUS_ERROR`` in ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit [3] at
the spine, and the ``hold`` bit [25] of ``AGU0`` and ``AGU1`` in the row
tile (doc/interface.rst, doc/plan.rst). Every cell of release 2.0 stays
where it stands with its master, the fill included, and every new gate and
register is a spare cell that release 2.0 placed. At the release commit,
2395fef, rtl/ and tb/ stayed release 2.0's, and the change lived in
eco/rtl.patch, eco/tb.patch and eco/model.patch, which ``make eco2-source``
applied to copies in build/eco2/src. The bench side is recorded in
runs/eco2_bench.rst. The head has since folded the change into rtl/, tb/,
model/ and tests/cases, and no longer builds release 2.1's levels. The make
targets and sign-off configurations that this record names with ``eco2``
in them stand at 2395fef.

How the fix is made
-------------------

The stages are flow/spare_eco and eco/metal.mk (``make eco-row2`` and
``make eco-top2`` at 2395fef), and they work on whichever routed base
``SPARE_ROW_BASE`` and ``SPARE_TOP_BASE`` name. At the head the same stages
run as ``make spare-eco``, with the fix's name in ``SPARE_NAME`` and its RTL
folder in ``SPARE_RTL_DIR``. Run spare-eco-2.1 rebuilt both fixed levels with
them from release 2.0's layouts and the folded RTL, and every line of each
final DEF came out as release 2.1's, the names of the new nets aside.

#. Synthesis builds the patched RTL as the base was built, with the base's
   operator choices (tools/synth.tcl, ``SYNTH_LIKE``), so that the adders
   and compares come out alike.
#. The cut stage (flow/spare_eco/cut.tcl) finds the endpoints whose logic
   changed by random signatures against the base netlist, and the new
   registers. Each changed endpoint is written as a select on one pin of its
   base logic whose output reaches that endpoint alone, with the base net
   on one side and the register's own value or a constant on the other.
   The condition is a new register where one serves, a new register gated
   by one base net, or a net of the new cone. Of the candidates that match
   the signatures, the pin with the most setup slack wins, and decision
   diagrams must prove the select equal to the new endpoint before it is
   taken. Where no select serves, the endpoint's new cone is copied down to
   nets that the base holds.
#. The cones are mapped onto the spare kinds by synthesis
   (tools/spare_synth.py), one unit at a time, the tightest endpoint first,
   each unit from the kinds of the free spares within its reach. A kind
   that a unit needs more often than is left nearby is barred and the unit
   built again, and the reach grows only where nothing fits. Each mapped
   cell takes the nearest free spare of its kind.
#. The spare stage (flow/spare_eco/spares.tcl) takes the spares' inputs off
   their group's tie net, wires them and moves each changed endpoint pin
   onto its new net. Each new register goes on a spare flop and joins the
   leaf of its clock tree nearest to it (``clk`` in the tile, ``axi_aclk``
   at the spine). Gates that the change leaves without loads stay in place
   with their outputs open. A check fails the stage if any cell was added,
   removed, moved or resized.
#. Only the rewired nets lose their wires and are routed again, first
   globally and then in detail (flow/spare_eco/route.tcl). The router may
   move a neighbour's wires where it must, and those nets are counted too.
#. The final stage writes the DEF, netlist and parasitics, and the slack
   through each spare taken.

The four new registers stay off the scan chains. Stitching them in by metal
would cut a chain of release 2.0 at two points, lengthen it, and route
``scan_en`` and two new shift hops across the die with no hold buffer to
give them, since a metal fix may add no cell. The chains, their lengths and
the tester's patterns stay release 2.0's instead. Scan then neither sets
nor reads the four flops, so a stuck-at fault on their ``D``, ``QN`` and
``CLK`` pins, and on the select gates' inputs that they drive (the
conditions of the 18 offset selects in the tile, and of ``axil_rdata[3]``
and ``irq`` at the spine), is found only by a functional test. Their scan
pins stay on the group's tie net, which the targets check holds.

The change
----------

.. list-table:: Changed endpoints and their selects (flow timing at SS, build of rec-2.1)
   :header-rows: 1

   * - level
     - endpoints
     - new registers
     - gates before mapping
     - spares taken
     - nets rewired
     - nets rerouted
   * - ``cgra_row``
     - 19 (18 offset bits, ``rb_data[25]``)
     - ``u_load.agu_hold[1:0]``
     - 15
     - 42
     - 99
     - 159
   * - ``cgra_top``
     - 2 (``axil_rdata[3]``, ``irq``)
     - ``u_axil_slave.irq_status[3]``, ``irq_enable[3]``
     - 20
     - 27
     - 46
     - 63

Every changed endpoint took a select, and every select was proved. Each
spare taken, with its group, kind, the net it drives and its distance from
its fan-in, is listed in doc/spares_2_1.rst, with the spares left by group
and kind. The fix takes 42 of the tile's 288 spares and 27 of the spine's
320. The spares left reach every logic cell within 39.6 um in the tile and
113.9 um at the spine, against 17.5 and 27.1 um before, so a second fix of
this size near the same units would need spares from further away.

Nets and masks
--------------

``make eco2-diff`` (``make spare-eco-diff`` at the head) compares each
level's final DEF with release 2.0's
(scripts/metal_diff.py). Shapes count wires by their centre lines and vias
by their places.

.. list-table:: Shapes changed by layer (added / removed), run rec-2.1
   :header-rows: 1

   * - layer
     - ``cgra_row`` nets
     - ``cgra_row`` shapes
     - ``cgra_top`` nets
     - ``cgra_top`` shapes
   * - M1, V1
     - 112
     - 287 / 245 each
     - 59
     - 159 / 136 each
   * - M2
     - 143
     - 1,524 / 1,081
     - 61
     - 794 / 577
   * - V2
     - 136
     - 608 / 353
     - 59
     - 303 / 176
   * - M3
     - 142
     - 1,681 / 812
     - 61
     - 893 / 375
   * - V3
     - 124
     - 405 / 107
     - 55
     - 249 / 41
   * - M4
     - 133
     - 1,288 / 234
     - 55
     - 664 / 93
   * - V4
     - 103
     - 382 / 27
     - 46
     - 160 / 13
   * - M5
     - 106
     - 1,335 / 82
     - 46
     - 499 / 38
   * - V5
     - 75
     - 296 / 12
     - 35
     - 102 / 7
   * - M6
     - 75
     - 455 / 23
     - 35
     - 232 / 12
   * - V6, M7
     - unchanged
     - unchanged
     - 17
     - 49 / 1 and 76 / 3
   * - V7 to M9
     - unchanged
     - unchanged
     - unchanged
     - unchanged

So the fix changes the masks of M1 to M6 with their vias in the tile and
M1 to M7 at the top, and leaves V6 and above in the tile and V7 to M9 at the
top as release 2.0 drew them. The sign-off command's ``frozen`` check holds
exactly those layers (``layers`` in signoff/cgra_row_eco2.toml and
signoff/cgra_top_eco2.toml), with the base layers, ports, pins, pin order,
outline and clock tree, and counts no cell added, removed, moved or
resized. The supply nets are unchanged at both levels.

Slack through the change
------------------------

The table gives, for each select, the base's worst setup slack through the
chosen pin and the fix's worst setup slack through the spare that now
drives it, both the flow's own timing at SS on extracted parasitics.

.. include:: release_2_1_selects.txt
   :literal:

The closest are the offset bits whose select had to stand at the register's
``D`` pin, since the only pin with a static condition behind them is driven
by an adder's sum output, whose weak drive the cut stage passes over
(50.0 to 87.8 ps left). An earlier build that put those selects on the sum
outputs missed setup by 36.6 ps, because the adder's ``SN`` then drove a
long wire (367.6 ps for 9.7 fF), and one that mapped the cones by cluster
rather than by unit missed by 7.8 ps with a select 45 um from its register.

.. list-table:: Sign-off figures, release 2.0 (rec-2.0) and release 2.1 (rec-2.1)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - tile setup at SS / hold at FF
     - +36.9 / +10.4 ps
     - +36.9 / +10.4 ps
   * - top setup at SS / hold at FF
     - +22.7 / +10.1 ps
     - +23.9 / +10.2 ps
   * - flat func setup at SS / hold at FF
     - +17.1 / +10.2 ps
     - +16.9 / +10.6 ps
   * - tile / top power
     - 24.82 / 208.63 mW
     - 24.83 / 208.64 mW

Run time of each stage
----------------------

.. list-table:: Stage run times of the rec-2.1 build (s)
   :header-rows: 1

   * - stage
     - ``cgra_row``
     - ``cgra_top``
   * - synthesis of the patched RTL
     - 6
     - 4
   * - cut, with the proofs
     - 83
     - 22
   * - spare mapping
     - 16
     - 11
   * - spare wiring
     - 2
     - 1
   * - routing
     - 4
     - 5
   * - final
     - 3
     - 6

DRC windows
-----------

The sign-off command runs the kit's DRC deck on a draw of windows.
``make eco2-windows`` (``make spare-eco-windows`` at the head, with
scripts/drc_windows.py) finds the windows that the
rerouted shapes cross and the draws that checked each, from the windows
that each run wrote.

.. list-table:: DRC windows crossed by rerouted shapes
   :header-rows: 1

   * - level
     - windows on the die
     - windows crossed
     - checked by rec-2.1's draw
     - checked by the further draws
     - left unchecked
   * - ``cgra_row_eco2``
     - 108, 36 a draw
     - 24
     - 12
     - 9 to 14 each, seeds 2 to 7
     - none
   * - ``cgra_top_eco2``
     - 962, 193 a draw
     - 24
     - 22
     - 24, 24 and 22, seeds 2 to 4
     - none

Every draw passed with no violation. The windows are placed on the grid
from the vias and short shapes that each drawn window holds, which is the
script's own reading of the command's windows; a draw whose windows fell
two on one grid cell would stop it. The windows that no rerouted shape
crosses were checked only as far as the draws reached, as for release 2.0.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
   * - eco2-dev
     - 2bcfb21 to c5ff6aa
     - the development builds of the fix, with the sign-off command's
       ``logic``, ``timing``, ``layout`` and ``goals`` groups and a draw of
       DRC on each level
   * - rec-2.1
     - 9bcd54d
     - ``make signoff`` (with ``--record``): SIGNOFF PASS at ``cgra_row``,
       ``cgra_top``, ``cgra_row_eco2`` and ``cgra_top_eco2``, frozen, goals,
       faults and rebuilt passing at the release 2.1 levels, and every own
       check of both releases passing, in 5,877 s; renewed runs/signoff.csv
   * - row-drc-2.1-seed2 to seed7, top-drc-2.1-seed2 to seed4
     - 9bcd54d's layouts
     - ``signoff run ... --only drc --seed N`` on the release 2.1 levels, all
       passed
   * - ci-2.1
     - 4e40fa9
     - ``.ci/run`` in a clean clone with an empty HOME: 17 steps passed in
       728 s
   * - rel-2.1
     - 2395fef
     - ``make signoff RELEASE=1`` and ``make handoff`` from a clean clone
       with the locked copy beside it: SIGNOFF PASS at all four levels in
       6,329 s, every figure and final file equal to rec-2.1's
   * - faults-2.1-row, faults-2.1-top
     - f13687c, on rec-2.1's build
     - ``signoff run ... --only faults`` on ``cgra_row_eco2`` and
       ``cgra_top_eco2`` with the planted faults of release 2.1's own
       checks: 6 of 6 and 5 of 5 caught, the release-only flat timing fault
       left out; that fault's patch then made ``make check-flat-eco2`` fail
       with negative slack, and the check passed again without it
   * - ci-2.1b
     - 8d8860f
     - ``.ci/run`` in a clean clone with an empty HOME: 17 steps passed in
       679 s
   * - rec-2.1b
     - 8d8860f
     - ``make signoff`` (with ``--record``) at the head with the new faults:
       SIGNOFF PASS at all four levels, faults 6 of 6 in the tile and 5 of 5
       at the top of release 2.1 (11 of 11 and 9 of 9 at release 2.0's
       levels, the release-only faults left out), every own check of both
       releases passing, in 5,878 s; runs/signoff.csv came out unchanged
   * - rel-2.1b
     - 44da480
     - ``make signoff RELEASE=1`` from a clean clone with an empty build
       folder and the locked copy beside it: SIGNOFF PASS at all four
       levels with every fault caught, the release-only ones included, in
       6,465 s (see The second release run)
   * - slack-top-2.0, slack-top-2.1
     - 44da480's layouts
     - ``signoff run signoff/cgra_top.toml --only slack`` and the same for
       signoff/cgra_top_eco2.toml, to find why the top's setup slack moved
       (see The top's setup slack)

Release 2.0's levels came out of rec-2.1 with rec-2.0's figures (setup
+36.9 and +22.7 ps, hold +10.4 and +10.1 ps, 24.82 and 208.63 mW).

The release run
---------------

``make signoff RELEASE=1`` ran on a fresh clone of 2395fef, with the
project's locked copy beside it so that ``lock`` had something to compare,
an empty ``build/`` and no environment beyond the path, the kit and the
tools (``env -i PATH HOME=/nonexistent FLOW_HOME PDK_ROOT``), and
``make handoff`` after it. The build step made all four levels from
synthesis to GDS, release 2.1's fix on release 2.0's layouts included, with
the tile views, the flat timing, the pictures, the bench cases and the
spare tables; the sign-off command then ran on each level with
``--release``, each tile ahead of its top, and the project's own checks of
both releases after them. The whole run took 6,329 s::

  build          passed     430 s
  handoff        passed      80 s
  cgra_row       passed     938 s
  cgra_top       passed    1815 s
  cgra_row_eco2  passed    1046 s
  cgra_top_eco2  passed    1800 s
  scan-row       passed       3 s
  scan-top       passed       6 s
  reset          passed       1 s
  arming         passed       5 s
  flat           passed      22 s
  floorplan      passed       5 s
  targets        passed      62 s
  scan-row-eco2  passed       4 s
  scan-top-eco2  passed       6 s
  reset-eco2     passed       1 s
  arming-eco2    passed       6 s
  flat-eco2      passed      26 s
  floorplan-eco2 passed       5 s
  targets-eco2   passed      68 s
  cgra_row: SIGNOFF PASS cgra_row: 31 passed; not applicable: frozen, antenna, levels
  cgra_top: SIGNOFF PASS cgra_top: 32 passed; not applicable: frozen, antenna
  cgra_row_eco2: SIGNOFF PASS cgra_row_eco2: 32 passed; not applicable: antenna, levels
  cgra_top_eco2: SIGNOFF PASS cgra_top_eco2: 33 passed; not applicable: antenna

The check lines of the four reports are in runs/release_2_1_excerpt.txt.
At the release 2.1 levels:

* ``lock`` passed at every level (3 and 3 items at release 2.0's levels, 2
  and 2 at release 2.1's).
* ``frozen`` held 13 items in the tile and 11 at the top against release
  2.0's final DEFs, and the goals of no cell added, removed, moved or
  resized passed (5 and 7 items with the shared ones).
* ``faults`` caught 2 of 2 at each, the release-only hand-off faults
  included; release 2.0's levels caught 11 of 11 each.
* ``record`` held 17 and 18 figures to runs/signoff.csv at each level of
  both releases.
* ``rebuilt`` held doc/spares_2_1.rst in the tile, and at the top
  doc/pin_order.rst and doc/pin_order.csv.
* ``equiv`` proved each fixed netlist against the resynthesized patched
  RTL (6 of 6 items at each level).

Every final DEF, netlist and parasitics file of the four levels is byte for
byte rec-2.1's, and each final GDS differs from rec-2.1's only in the
dates of its library and cell records. The figures of the four reports are
rec-2.1's to the last digit, the bench's run time aside. The DRC draws are
the default seed's, and each window's GDS is the one that rec-2.1 checked,
so the windows table above holds for this run too. Scan shift through all
chains, the four-state reset check, the assertion arming check, flat timing
at SS and FF in both modes, the floorplan check and the targets check
passed on both releases. ``make handoff`` built the 19 views from release
2.1's layouts and passed every view's check; the flat timing rerun from the
hand-off files gave +16.9 ps of setup at SS, within 0.1 ps of the layout's.

The second release run
-----------------------

Run rel-2.1b repeated the release form of ``make signoff`` on 44da480, which
adds the planted faults of release 2.1's own checks to the release commit.
It ran from a clean clone with an empty build folder and the locked copy
beside it, and took 6,465 s. The verdicts and counts below were read from
the run's output.

.. list-table:: Run rel-2.1b, 44da480
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - faults caught
   * - ``cgra_row``
     - SIGNOFF PASS
     - 31
     - 11 of 11
   * - ``cgra_top``
     - SIGNOFF PASS
     - 32
     - 11 of 11
   * - ``cgra_row_eco2``
     - SIGNOFF PASS
     - 32
     - 7 of 7
   * - ``cgra_top_eco2``
     - SIGNOFF PASS
     - 33
     - 6 of 6

The faults of ``cgra_top_eco2`` include the release-only flat timing fault,
``flat_eco2_period_cut``, which the run caught as "flat timing: FAIL".
``lock``, ``frozen``, ``goals`` (0 cells added, removed, moved or resized,
with 159 nets rerouted in the tile and 63 at the top), ``record``,
``rebuilt`` and ``equiv`` passed, and every own check of both releases
passed. The figures equal rec-2.1's as the README gives them: setup at SS
+36.9, +22.7, +36.9 and +23.9 ps and hold at FF +10.4, +10.1, +10.4 and
+10.2 ps for ``cgra_row``, ``cgra_top``, ``cgra_row_eco2`` and
``cgra_top_eco2``, flat func setup at SS +17.1 and +16.9 ps for releases 2.0
and 2.1 with flat hold at FF +10.6 ps for release 2.1, and power 24.82,
208.63, 24.83 and 208.64 mW. The top's mutant draws left 26 in the draw of
all modules and 91, 100 and 109 in the control draw, the survivors that the
README lists.

The top's setup slack
---------------------

The top's setup slack at SS moved from +22.7 ps in release 2.0 to +23.9 ps
in release 2.1, although the fix left every cell of the worst path where it
stood. Runs slack-top-2.0 and slack-top-2.1 timed both final layouts of a
build of 44da480 with the sign-off command's slack check alone. The worst
path is the same in both, a DFE input into its port register::

  pass setup/func/SS: 0.022739 ns (at least 0), dfe_in_tdata[59] to u_dfe_in.port_data[59]$_DFF_P_/D
  pass setup/func/SS: 0.023895 ns (at least 0), dfe_in_tdata[59] to u_dfe_in.port_data[59]$_DFF_P_/D

.. list-table:: Stages of the worst setup path at SS (ps), runs slack-top-2.0 and slack-top-2.1
   :header-rows: 1

   * - stage
     - release 2.0
     - release 2.1
   * - register that the input delay is set against
     - ``u_l1_port.u_out_fifo.g_entry[21].word[30]``
     - ``u_dfe_in.port_data[9]``
   * - late clock arrival at that register
     - 524.6
     - 523.4
   * - input delay
     - 661.0
     - 661.0
   * - input buffer and five hold buffers to ``D``
     - 215.7
     - 215.7
   * - data arrival
     - 1,401.3
     - 1,400.1
   * - capture clock at ``port_data[59]``, less uncertainty and setup
     - 1,424.0
     - 1,424.0
   * - slack
     - +22.7
     - +23.9

Only the launch side differs. The DFE input delay is set against the ``clk``
register whose clock arrival lies nearest the mean arrival of the spine's
10,106 ``clk`` registers (``at_mean_arrival`` in
constraints/cgra_top/func.sdc, from the sign-off command's SDC procedures),
and the path launches from that register's clock. The fix's rerouted wires
changed the extracted capacitance of 109 of the top's 693 clock nets, by at
most 0.27 fF on a ``clk`` net, and ``clknet_leaf_6_axi_aclk``, which took
the two new flops, gained 1.19 fF. That moved the mean, taken midway between
early and late at SS and read with the timer on each run's database and
parasitics, from 488.784 to 488.855 ps, and another register came nearest to
it. ``u_dfe_in.port_data[9]`` has its midpoint 0.07 ps from that of
``word[30]``, but its branch of the tree spreads less between early and
late, so its late arrival is 1.2 ps earlier. The budget's launch edge came
1.2 ps earlier with it, and the slack grew by as much. The path's cells,
wires and capture clock are unchanged, and the move is one of the budget's
reference, not of the path. The top's hold at FF moved from +10.1 to +10.2
ps on its worst path, an AXI4-Lite input (``axil_awaddr[10]`` to
``u_axil_slave.aw_addr[8]``) whose input delay is set the same way against
``axi_aclk``, and that move was not traced further.

What failed or went unchecked
-----------------------------

* The first spine build took a select for ``axil_rdata[3]`` that matched
  512 random patterns but not a rare address decode, and the sign-off
  command's ``equiv`` and ``rtl`` checks refuted it. Since then every
  select is proved by decision diagrams before it is taken.
* The four new flops are not scanned (see above).
* The spares left no longer meet the reach that release 2.0 was held to
  (doc/spares_2_1.rst). The targets check judges the spares as placed, and
  takes the fix's report of the spares it used for the tie, chain and clock
  items.
* At the release commit, 2395fef, the release 2.1 levels carry planted
  faults for the hand-off checks only, so in rec-2.1 and rel-2.1 the own
  checks on release 2.1 had been seen to fail on damaged copies by hand,
  not as sign-off faults. Since f13687c each release 2.1 level plants a
  fault for every own check that reads its files (tests/faults/README.rst),
  and runs faults-2.1-row and faults-2.1-top caught them with
  ``--only faults``, and the whole ``make signoff`` of rec-2.1b caught them
  too. The release run rel-2.1b caught them all, the release-only flat
  timing fault included.

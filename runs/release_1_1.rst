Release 1.1
===========

Release 1.1 answers a write to a read-only register with SLVERR. It is made
as an ECO on release 1.0's routed top (runs/eco1.rst) and is commit
67bc1ec. Its figures come from that commit's ECO on release 1.0's design
(308bffd), which make rebuilds unchanged.

How it was run
--------------

``make signoff RELEASE=1`` ran on a fresh clone of 67bc1ec beside the
project, with an empty ``build/`` and no environment beyond the path, the
kit and the tools (``env -i PATH HOME=/nonexistent FLOW_HOME PDK_ROOT``),
and ``make handoff`` after it. The build step made both levels of release
1.0, then release 1.1's patched sources and its ECO on release 1.0's routed
top, and the flat timing of both releases. The sign-off command then ran
on ``cgra_row``, ``cgra_top`` and ``cgra_top_eco1`` in turn with
``--release``, and the project's own checks ran on both releases. The
whole run took 4,415 s::

  build          passed     288 s
  handoff        passed      67 s
  cgra_row       passed     818 s
  cgra_top       passed    1510 s
  cgra_top_eco1  passed    1576 s
  scan-row       passed       2 s
  scan-top       passed       3 s
  reset          passed       1 s
  arming         passed       5 s
  flat           passed      17 s
  floorplan      passed       4 s
  targets        passed      51 s
  eco1-scan-top  passed       4 s
  eco1-reset     passed       1 s
  eco1-flat      passed      17 s
  eco1-targets   passed      51 s
  cgra_row: SIGNOFF PASS cgra_row: 31 passed; not applicable: frozen, antenna, levels
  cgra_top: SIGNOFF PASS cgra_top: 32 passed; not applicable: frozen, antenna
  cgra_top_eco1: SIGNOFF PASS cgra_top_eco1: 33 passed; not applicable: antenna

The check lines of the three reports are in runs/release_1_1_excerpt.txt.

What it showed
--------------

Release 1.0's two levels were rebuilt byte for byte (both final DEFs equal
those of runs clean-2 and rel-1.0.1) and signed off again, with their
faults caught (8 of 8 and 7 of 7) and every figure held to
runs/signoff.csv. The ECO came out byte for byte as in run eco1-1, with the
same list of changed cells (eco/changed_cells.rpt). At ``cgra_top_eco1``:

* frozen passed on ports, pins, pin order, outline, clock tree and
  placement against release 1.0's final DEF, with 90 cells added, 70
  removed and 3 resized, none moved and 375 nets rerouted;
* the goals passed: 163 cells changed against fewer than 200, none moved,
  setup at SS +43.0 ps against at least +35.2 ps, and hold at FF +8.4 ps
  against at least +3.4 ps;
* equiv and rtl passed against the patched RTL and its synthesis, and the
  bench passed its twelve runs on the patched copies, with the address
  error checks in the ``registers`` run (44,542 cycles at most);
* coverage gave 100% of lines and 99.6% of branches, and the mutants 29 of
  30 and 17 of 20, as at release 1.0's top;
* levels found the tile's own run on the same GDS, faults caught all 5 of
  its hand-off and scan faults, rebuilt held the changed cells and the pin
  order pages, and record held 19 figures to runs/signoff.csv.

Scan shift through all 45 chains, the four-state reset check on the
patched RTL, flat timing at SS and FF in both modes and the targets check
passed on the ECO, as on release 1.0. ``make handoff`` built the 19 views
from the ECO (build/handoff/MANIFEST names the top layout
build/cgra_top_eco1), and every check of the views passed: the abstract
against the tile's layout and the ECO's placement, the tile's Liberty
within 0.730, 0.682 and 0.563 ps at SS, TT and FF, eight exact tile copies
in the assembled GDS, and flat timing from the hand-off files within
0.03 ps of the layout's. The pin order pages equal the committed ones.

Not checked
-----------

Release 1.0's ``registers`` run, unchanged, fails on release 1.1's RTL at
its write to ``ID`` by design (runs/eco1.rst). DRC ran on one draw of
windows of the ECO's layout, 193 of 962. Read from the window files of that
run, every one of the 90 added cells lies inside a drawn window, as do
22,229 of the spine's 23,233 cells, so the changed logic was checked but
part of the tiles' area was not. The LVS limits of release 1.0 stand
(README).

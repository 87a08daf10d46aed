Release 1.0.1
=============

Release 1.0.1 is release 1.0's design (design commit 308bffd) with a planted
fault for every check of the project's own, the committed generated files
held to the build, and the release form of ``make signoff``. It is commit
a62319d.

How it was run
--------------

``make signoff RELEASE=1`` ran on a fresh clone of a62319d beside the
project, so that the lock was compared, with an empty ``build/`` and no
environment beyond the path, the kit and the tools (``env -i PATH
HOME=/nonexistent FLOW_HOME PDK_ROOT``). ``make handoff`` ran after it. The
release form runs the sign-off command on each level with ``--release``
and without ``--record``, so that every figure is held to the committed
runs/signoff.csv, and every fault runs, the release-only ones included.
The whole run took 2,630 s::

  build          passed     184 s
  handoff        passed      68 s
  cgra_row       passed     805 s
  cgra_top       passed    1490 s
  scan-row       passed       2 s
  scan-top       passed       3 s
  reset          passed       1 s
  arming         passed       4 s
  flat           passed      17 s
  floorplan      passed       4 s
  targets        passed      52 s
  cgra_row: SIGNOFF PASS cgra_row: 31 passed; not applicable: frozen, antenna, levels
  cgra_top: SIGNOFF PASS cgra_top: 32 passed; not applicable: frozen, antenna

The check lines of both reports are in runs/release_1_0_1_excerpt.txt.

What it showed
--------------

Both levels passed with ``faults`` and ``record`` passing. The tile's 8
faults and the top's 11 were each caught by the check they aim at, and
every figure of both reports lay within 2% of runs/signoff.csv (17 figures
of the tile, 18 of the top). ``rebuilt`` passed on the tile's picture and
on the top's 13 files (pin order pages, bump feed points, 8 bench cases and
two pictures). The lock check passed at both levels.

The clean build reproduced the release exactly. Both final DEFs are byte
for byte those of release 1.0's run clean-2, so every figure is clean-2's
(README and runs/clean_signoff.rst). The hand-off gave the same results as
at release 1.0: the abstract check and the assembly check with 0 failed,
the largest arc differences of 0.730, 0.682 and 0.563 ps at SS, TT and FF,
and flat timing from the hand-off files within 0.03 ps of the layout's.

What the faults found
---------------------

The faults were first tried on the clean-2 layout (run faults-1). The
four-state reset check then hung on its fault, a slave state register left
without reset. That register stays unknown after reset, but no control
output shows it, because a case statement on an unknown state takes no
branch, so the slave never answers. The check now bounds every handshake
and times its simulations out, and it catches the fault through the missing
AXI responses. It still cannot see an unknown register that no control
output reflects, which the README lists.

Not checked
-----------

The faults run only at the level and on the files named in each entry. The
DRC and LVS limits of release 1.0 stand (README).

Full sign-off from a clean checkout
===================================

``make signoff`` was run on a fresh clone with an empty ``build/`` and no
``HOME`` settings beyond the path to the kit and the tools (``env -i PATH
HOME FLOW_HOME PDK_ROOT``). It builds both levels to GDS, runs the sign-off
command on each level in turn with eight jobs and ``--record``, and then the
project's own checks: scan shift through every chain of both final
netlists, the four-state reset check, flat timing at SS and FF in both
modes, the tile's floorplan check and the targets check. The clone stood
outside the project's parent folder, so the sign-off command had no lock to
compare and gave the lock check N/A; ``signoff lock`` in the project passes.

Run clean-1
-----------

Commit 50950aa, 2,800 s in all. Every step passed::

  build          passed     200 s
  cgra_row       passed     917 s
  cgra_top       passed    1589 s
  scan-row       passed       3 s
  scan-top       passed       7 s
  reset-check    passed       1 s
  flat-timing    passed      25 s
  floorplan      passed       4 s
  targets        passed      54 s
  cgra_row: SIGNOFF PASS cgra_row: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  cgra_top: SIGNOFF PASS cgra_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The record check is N/A in a run with ``--record``, which writes the figures
to runs/signoff.csv instead of comparing them. That file is committed from
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cgra_row``
     - ``cgra_top``
   * - setup WNS at SS, sign-off
     - +32.7 ps
     - +40.2 ps
   * - hold WNS at FF, sign-off
     - +9.9 ps
     - +8.4 ps
   * - flat timing, func setup at SS and hold at FF
     -
     - +24.7 ps and +8.5 ps
   * - flat timing, shift setup at SS and hold at FF
     -
     - +6,916.7 ps and +8.5 ps
   * - cells after routing
     - 26,978
     - 31,934 in the spine
   * - cells synthesized
     - 24,280
     - 23,277 in the spine
   * - router violations, DRC beyond the kit's stock markers
     - 0 and 0
     - 0 and 0
   * - workload power at TT
     - 24.77 mW, 16.14 mW of it SRAM
     - 208.65 mW, 198.4 mW of it in the eight tiles
   * - static drop, worst rail
     - 0.41% (2.9 mV)
     - 0.79% (5.5 mV)
   * - mutants caught, all and control draws
     - 100% and 100%
     - 96.7% and 90%
   * - line and branch coverage
     - 100% and 100%
     - 100% and 99.6%
   * - SLVT share of cells
     - 11.0%
     - 1.4%, 9.7% over the array
   * - spine's share of the load bus (budget 732.4 ps)
     -
     - 609.6 ps
   * - scan chains shifted
     - 4 of 845, 845, 845 and 844 flops
     - 45 of 45, with the spine's 12 of 842 and 1 of 241 flops

Power, drop and every figure on a path through an SRAM rest on the SRAMs'
typical-only views, and the top's figures read the tiles through their
abstract and timing views, so they are estimates. The top's drop counts each
tile with its own signed-off power.

The bench of this run holds the tests that answer the mutant survivors
(runs/mutants.rst). The three mutants of the top that it does not catch
change no output in any cycle, as that record shows.

Run clean-2
-----------

Commit 308bffd, the release's design commit, with the bench that has a test
for every outcome of requests that meet (doc/interface.rst). The clone stood
beside the project, so the lock check ran and passed. ``make signoff`` took
2,244 s and ``make handoff`` 62 s after it::

  build          passed     142 s
  cgra_row       passed     632 s
  cgra_top       passed    1370 s
  scan-row       passed       3 s
  scan-top       passed       8 s
  reset-check    passed       0 s
  flat-timing    passed      29 s
  floorplan      passed       4 s
  targets        passed      56 s
  cgra_row: SIGNOFF PASS cgra_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  cgra_top: SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both final DEFs are byte for byte those of clean-1, and every figure of both
sign-off reports equals clean-1's but the bench's cycle counts and
simulation time, which the new checks changed (longest run 31,480 cycles
against 22,916). The table above holds for clean-2. The figures recorded in
runs/signoff.csv did not move.

The hand-off views of this run passed their checks:

* the tile abstract against the tile's final DEF and GDS and the top's
  placement, 4 copies MY and 4 MX, 0 failed
* the tile's Liberty against the tile's own timing, largest arc difference
  0.730 ps at SS, 0.682 ps at TT and 0.563 ps at FF, bound 2 ps
* the assembled GDS against the tile's GDS, eight exact copies, 0 failed
* the flat netlist links, and flat timing rerun from the hand-off files
  alone gives func SS setup WNS 24.730 ps against flat-top's 24.7 ps and
  hold WNS 28.417 ps against 28.4 ps, bound 0.1 ps
* 19 views listed in build/handoff/MANIFEST with commit 308bffd

Further DRC draws
-----------------

The sign-off command's DRC runs the deck on a draw of windows, 193 of the
top's 962 and 36 of the tile's 108. Two more draws of each final layout of
clean-2 were run with ``signoff run ... --only drc --seed N`` (runs
top-drc-seed2, top-drc-seed3, row-drc-seed2 and row-drc-seed3), and all four
passed with no marker beyond the rules that stock blocks break too. Three
draws of a fifth of the windows each do not cover the whole die.

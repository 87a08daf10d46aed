Final pass of both levels
=========================

This record covers the rebuild of both levels after the tile port budgets
were split by port group and the spine was given twelve ``clk`` scan chains,
and the whole sign-off runs that followed. The tile was built with ``make
final-row`` on 8 threads and the top with ``make gds-top flat-top`` on its
own 4 threads, from commit dc68695.

Tile port budgets
-----------------

The targets check on the routed top of run top-route-1 measured the spine's
side of every tile port against the single budget of 25% on inputs and 20%
on outputs::

  FAIL  budgets/load: spine's share at most 690.2 ps ... budget 254.3 ps
  FAIL  budgets/readback: spine's share at most 639.3 ps ... budget 203.5 ps

The load bus, read-back, reset and scan ports are driven from registers
that serve several tiles over up to 100 um of spine, so one share for every
port could not hold. The budgets were split by group (doc/plan.rst, Tile
port budgets). With the load bus at 75% the placed tile netlist left the
equivalence proof undecided after five minutes, at 4 and at 8 threads,
while three neighbouring budget sets proved in 15 to 18 s. The load bus was
set to 72%, whose placed netlist proves in 15 s and which still covers the
measured 690 ps.

On the final top the spine's load share rose to 774.8 ps, over the 732.4 ps
budget, because the top flow times the tile's pins by the tile's views and
so does not hold the spine to its side of the budget. Flat timing closes on
those paths. This stays open in signoff/pending.

Scan chains
-----------

The seven spine ``clk`` chains of 1,443 flops were 71% longer than the
tile's 845. With 45 scan ports the spine has twelve ``clk`` chains of 842
flops and one ``axi_aclk`` chain of 241, and ``make scan-top`` passes all 45
chains.

Assembled GDS
-------------

The top's GDS merge read the kit's cells and then the tile's GDS, which
carries its own copies of them, so every cell of the tiles was drawn twice
(16.9 million shapes against 9.4 million). The merge now keeps the first
layout of each cell, and the assembly check finds the eight copies equal to
the tile's own GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup WNS at SS, flow
     - +24.7 ps
     - +20.0 ps
   * - hold WNS at FF, flow
     - +10.2 ps
     - +9.6 ps
   * - setup at SS, sign-off
     - +32.7 ps
     - +26.0 ps
   * - hold at FF, sign-off
     - +9.9 ps
     - +9.5 ps
   * - flat timing, func SS setup and FF hold
     -
     - +23.1 ps and +9.6 ps
   * - flat timing, shift SS setup and FF hold
     -
     - +6,849.6 ps and +9.6 ps
   * - cells placed
     - 26,978
     - 34,692
   * - router violations
     - 0
     - 0
   * - workload power at TT
     - 24.77 mW, 16.14 mW of it SRAM
     - 208.6 mW, 198.4 mW of it in the eight tiles
   * - static drop
     - 0.41%
     - 0.65%

The tile's whole sign-off (``signoff run signoff/cgra_row.toml -j 8
--record``) ended::

  SIGNOFF PASS cgra_row: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's whole sign-off (``signoff run signoff/cgra_top.toml -j 8
--record``) ended::

  SIGNOFF FAIL cgra_top (not signed off): 26 passed; failed: levels, goals, record; open: gatesim

The three failures were stale pending rows ("nothing fails under the pending
row"), so those checks passed and the rows were removed. The analysed power
of 208.6 mW is the eight tiles' 8 x 24.8 mW plus the spine's 10.2 mW, as
the review case R-5 asks. Gate-level simulation stays open: from a random
or all-ones start the tile's RTL assertions fire before the tile reset acts.
The same runs pass with assertions off, which points at the assertions'
guard and not at the spine's netlist.

The targets check (``make check-targets``) passed every item but
``budgets/load``. A clean checkout ran ``.ci/run`` in 890 s and failed only
the top's early run, which needs the tile's views; CI now builds them first.

ECO 1: SLVERR for writes to read-only registers
===============================================

Release 1.1 answers a write to ``ID``, ``RESET_STATUS``, ``SEQ_STATUS`` or
``BANK_OWNER`` with SLVERR and changes nothing, as the chip's other
AXI4-Lite slaves do (doc/interface.rst, Error responses). Release 1.0
already answered every unmapped word with SLVERR and read data 0, so that
part of the request needed no change, and the new bench checks test it as
it stands. The change is made as an ECO on release 1.0's routed top. The
released RTL, constraints and flow stay as they are, so ``make`` still
rebuilds release 1.0's databases, and the tile is untouched.

The change
----------

``eco/rtl.patch`` changes only ``rtl/axil_slave.sv``. One compare of the
word address against the four read-only words joins the slave's partial
strobe refusal, so such a write is answered by the slave at once and never
reaches the core. No flop is added or renamed. ``eco/tb.patch`` adds the
address error checks to a copy of the bench. ``make eco-source`` applies
both patches to copies under ``build/cgra_top_eco1/src``.

The released ``registers`` run writes ``ID`` and expects OKAY. Release 1.1
forbids that answer, so the released bench fails on the ECO's RTL at
exactly that write and nowhere else. The patched copy expects SLVERR there,
and its other eleven runs are the released ones, unchanged. The sign-off
command allows twelve bench runs, so the address error checks run at the
end of the ``registers`` run and alone as ``+test=address_errors``.

The address error checks were run on release 1.0's RTL too, which answers
OKAY to the read-only writes, and they failed there as they should::

  address_errors: first and last word of every hole, cycle 1092
  address_errors: 22 registers read back unchanged after writes to unmapped words
  address_errors: writes to read-only registers, cycle 2894
  ERROR at cycle 2908: AXI write 000 <= ffffffff answered 0, expected 2
  ERROR at cycle 2966: AXI write 004 <= ffffffff answered 0, expected 2
  ERROR at cycle 3036: AXI write 104 <= ffffffff answered 0, expected 2
  ERROR at cycle 3150: AXI write 118 <= ffffffff answered 0, expected 2

The holes passed there, since release 1.0 already refused them. The review
of the change (doc/design_review.rst, Review of release 1.1) added checks of
the slave's answer time, and each new check failed on a scratch copy of the
patched RTL with a planted fault, as that section gives.

How the ECO is built
--------------------

``make eco-top1`` runs one script a step on ``build/cgra_top/6_final.odb``
(flow/cgra_top_eco1, tools/README.rst):

1. The patched RTL is synthesized as the top is.
2. The patch step compares the fan-in cone of every register and output
   between the released synthesis and the new one. Synthesis restructures
   logic well beyond a change, so cones that differ in structure are also
   compared by simulation and by decision diagrams, which leaves the 52
   endpoints that really differ: ``axil_bresp``, ``axil_bvalid`` and
   ``state`` of the slave, and the bridge's request, address, data, write
   and waiting registers. Their new cones are copied into the released
   database, joined to the released nets at register outputs, tile pins and
   port buffers, and the gates left dead are removed. A released gate is
   reused only where its net still computes the old netlist's function on
   512 random patterns, because the release's repairs had rebuilt the logic
   behind two gates that kept their synthesized names.
3. The new cells are placed beside their pins and legalized with every
   released cell held.
4. Repair runs only where an end misses release 1.0's setup less 5 ps or the
   hold margin, at both corners and with the tile budgets.
5. The 256 nets whose pins changed lose their wires and are routed again
   incrementally, with slew and capacitance repaired on the routed wires.
6. The rows are filled again, and the final step writes the database, DEF,
   netlist, parasitics, the list of changed cells (eco/changed_cells.rpt)
   and the figures. The GDS is merged with release 1.0's tile GDS.

Each stage reruns on content only. The whole ECO took 83 s on four threads
(synthesis 3 s, patch 53 s, place 2 s, repair 8 s, route 13 s, final 4 s).

Results
-------

Figures from the ECO's sign-off run eco1-1 (``signoff run
signoff/cgra_top_eco1.toml -j 8 --record`` on 84350c6) and, for the flow's
own view, from build/cgra_top_eco1/figures.rpt. Release 1.1's run rel-1.1
rebuilt the ECO byte for byte from a clean checkout and gave the same
figures (runs/release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - goal
   * - cells added, removed and resized
     - -
     - 90, 70 and 3 (163)
     - fewer than 200
   * - released cells moved
     - -
     - 0
     - 0
   * - nets rerouted (sign-off's count, the flow's)
     - -
     - 375, 258
     - -
   * - setup slack at SS (sign-off)
     - +40.2 ps
     - +43.0 ps
     - at least +35.2 ps
   * - hold slack at FF (sign-off)
     - +8.4 ps
     - +8.4 ps
     - at least +3.4 ps
   * - setup and hold in the flow's view
     - +36.3 and +8.5 ps
     - +36.4 and +8.5 ps
     - -
   * - spine cells placed, synthesized
     - 31,934, 23,277
     - 31,954, 23,322
     - -
   * - flat timing, func at SS and hold at FF
     - +24.7 and +8.5 ps
     - +24.7 and +8.5 ps
     - no negative slack
   * - static IR drop, power
     - 0.79%, 208.65 mW
     - 0.79%, 208.65 mW
     - within 2.2%

The sign-off run passed every check but ``levels``: frozen (ports, pins,
pin order, outline, clock tree and placement against release 1.0's final
DEF, with the 70 removed cells excepted), equiv and rtl against the patched
RTL's synthesis, slack, electrical, routing, DRC, LVS, IR, gatesim, bench,
coverage (lines 100%, branches 99.6%), mutants (29 of 30 and 17 of 20, as at release 1.0's top), the
goals and the four hand-off faults it ran. ``levels`` failed only because
that build held no whole run of ``cgra_row`` on the tile's GDS, which
``make signoff`` runs first. Scan shift through all 45 chains, the
four-state reset check on the patched RTL, flat timing and the targets
check passed on the ECO (``make check-eco1-NAME``).

Open and unchecked
------------------

* The patch step stops with an error when a patch adds or removes a
  register, which this change does not.
* One endpoint, ``u_sequencer.consume``, is copied only because its
  equality proof ran out of size. The equivalence check passes, so it
  costs only a few cells.
* Four mutants of the ECO's draw survive, none in the logic that release
  1.1 changes. Mutant 26 (the DFE input FIFO's count on a pop when empty)
  is release 1.0's mutant 26, which runs/mutants.rst argues equivalent.
  In the control draw, 91 (a tile's ``read_done`` reset), 100 (the
  bridge's ``start && idle`` load enable) and 109 (a permute unit's
  ``link_valid`` reset, which the tile's longer reset masks) survive, and
  no input was found that shows them. Only the first two have counterparts
  among release 1.0's survivors, and none has a trace argument of its own.
* The reuse guard of step 2 is a random-pattern test, not a proof. The
  sign-off command's equivalence check is what confirms the copied cones.

The change in the RTL (release 2.0)
-----------------------------------

Release 2.0 lays both levels out again from RTL, so the change that this
ECO patched in is now part of the sources. ``rtl/axil_slave.sv`` carries
the one compare of eco/rtl.patch, and ``tb/cgra_tb.sv`` with
``tb/cgra_tb_address_errors.svh`` is the patched bench, which the lock now
holds. This is the one change to the RTL since its freeze. It is made
because the chip's other AXI4-Lite slaves answer such a write with SLVERR
(doc/interface.rst, Error responses), a software driver written for them
expects that answer here too, and an ECO on every later layout would carry
the same patch again. The patches, the patched copies and the ECO level
with its sign-off configuration are no longer in the tree at release 2.0.
Commit 67bc1ec holds them as they were signed off, and the ECO's stages
stay, under flow/eco, for a later change.

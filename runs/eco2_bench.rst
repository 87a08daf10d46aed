Release 2.1 bench: BUS_ERROR and hold
=====================================

Release 2.1 adds two fields to release 2.0 (doc/interface.rst, Bus error
flag and Tile registers). BUS_ERROR, bit [3] of ``IRQ_STATUS``, is set at
the ``axi_aclk`` edge at which the slave raises a response valid with
SLVERR, and ``IRQ_ENABLE`` bit [3] lets it raise ``irq``. Hold, bit [25] of
``AGU0`` and ``AGU1``, keeps an address generator on its last address where
it would wrap. This record gives the function side of the change: the
patches, the bench checks, what they gave on release 2.0's RTL and on the
patched RTL, and the sign-off command's function checks on both release 2.1
levels. The layout of the metal-only fix is recorded apart.

At the head the change is folded into rtl/, tb/, model/ and tests/cases,
and the make targets that this record names (``make eco2-source``,
``make eco2-bench`` and CI's ``ci-eco2-function`` step) stand only at
commit 2395fef.

The change
----------

The released sources stay as they are. ``make eco2-source`` copies rtl/,
tb/, model/ and tests/cases into build/eco2/src, applies eco/rtl.patch,
eco/tb.patch and eco/model.patch with no fuzz, runs the patched model's
self-test and writes the bench cases from the patched model over the copied
ones. A patch that touches files outside its own folders, or that does not
apply exactly, stops the step. A tb.patch with one changed context line
gave "eco2 source: eco/tb.patch does not apply", and a model.patch aimed at
rtl/ gave "eco2 source: eco/model.patch touches files outside model/".

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - rtl/axil_slave.sv
     - ``irq_status``, ``irq_enable`` and ``clear_mask`` widened to 4 bits.
       Bit 3 of ``irq_status`` takes ``finish && finish_error``, the
       condition under which ``axil_rvalid`` or ``axil_bvalid`` rises with
       SLVERR, beside the three core events, so a set wins over a clear as
       for bits [2:0]. Read-back, clear and enable take bit 3 as well.
   * - rtl/bank_agu.sv
     - input ``hold``. The offset register loads only when
       ``difference[10] || !hold``, so a step that would wrap keeps the
       offset. The adder and compare are release 2.0's.
   * - rtl/row_load.sv
     - output ``agu_hold``, one flop per generator with reset 0, written
       from ``load_data[25]`` with its register and read back at bit 25
   * - rtl/cgra_row.sv
     - ``agu_hold`` wired from ``row_load`` to each ``bank_agu``
   * - model/
     - BUS_ERROR set by every refusal, the hold field of the generators, a
       self-test of each, and the two bench cases that the change alters

Of the eight cases that the patched model writes, ``loads`` and
``registers`` differ from the committed ones in tests/cases, which stay
release 2.0's and which the top's rebuilt check holds to release 2.0's
model. ``loads`` writes all ones to row 4's generator registers, which now
read back bit 25. ``registers`` reads and clears BUS_ERROR after the
refusals that it makes. The patched bench reads its scripts from
build/eco2/src/tests/cases, and includes its own checks by their path from
the project's root, since the sign-off command puts the released tb/ folder
first in the include path.

The checks
----------

The sign-off command allows twelve bench runs, and release 2.0 uses all
twelve. ``bus_error`` therefore runs at the end of the ``registers`` run and
``agu_hold`` at the end of the ``loads`` run, and each also runs alone as
``+test=bus_error`` and ``+test=agu_hold``. The address error checks of the
``registers`` run expect BUS_ERROR after every refusal and read it in every
register read-back.

``bus_error`` records the edge at which each response valid rises and the
edge at which ``irq`` changes. It first measures how many edges ``irq``
takes behind the response of the ``IRQ_ENABLE`` write that enables a set
BUS_ERROR (one edge in every run), and then holds every set and clear of
the flag to the same distance from its response valid, so that a flag set
an edge early or late fails. It checks the slave's refusals on both
channels (unmapped reads and writes, writes of ``ID`` and ``BANK_OWNER``, a
partial strobe), a write that the core refuses while busy, answers OKAY
that leave the flag clear, refused writes of ones to ``IRQ_STATUS``, a
refusal right after a clear, a read of ``IRQ_STATUS`` presented with a
refused write, a refusal during a core reset and the flag kept after it,
``irq`` without bit 3 enabled, the reserved bits and an AXI reset.

``agu_hold`` reads bit 25 back in every row, then gives every generator of
every row a setting, hold 1 in one and hold 0 in the other, with strides
below and above the length and a length of 0. A program of ten steps writes
each input beat into both banks of every row, a second program of four steps
follows without a register write, and a third of three steps after the
registers are written again. After each, every bank word that the steps
touch, each loaded with a background word first, is read back and held to
the plan's rule with hold. A core reset then returns every tile register to
0.

Release 2.0's RTL
-----------------

The patched bench was played on the head's rtl/ in the four-state simulator
(run eco2-r20, ``poppy sim`` with build/eco2/src/tb and rtl/, one run per
plusargs entry). Every new check failed. The first lines of each step::

  bus_error: IRQ_ENABLE bit 3 and reserved bits, cycle 19
  ERROR at cycle 50: AXI read 00c gave 00000007 resp 0, expected 0000000f resp 0
  bus_error: flag set without its enable, then enabled, cycle 88
  ERROR at cycle 128: AXI read 008 gave 00000000 resp 0, expected 00000008 resp 0
  ERROR at cycle 216: irq not raised by BUS_ERROR once IRQ_ENABLE bit 3 was set
  bus_error: refusals of the slave, cycle 254
  ERROR at cycle 284: read of the unmapped word 5C0: irq is 0, last changed -130 axi_aclk edges after the response valid rose, expected 1 after -95
  bus_error: refused writes to IRQ_STATUS, cycle 852
  ERROR at cycle 882: IRQ_STATUS write of ones with wstrb 1, flag clear: irq is 0, last changed -429 axi_aclk edges after the response valid rose, expected 1 after -95
  bus_error: refusal right after a clear, and beside a read of IRQ_STATUS, cycle 996
  ERROR at cycle 1080: read of 134 right after a clear: irq is 0, last changed -529 axi_aclk edges after the response valid rose, expected 1 after -95
  bus_error: refusal by the core while busy, cycle 1224
  ERROR at cycle 1568: SEQ_START write refused by the core while busy: irq is 0, last changed -773 axi_aclk edges after the response valid rose, expected 1 after -95
  bus_error: refusal during a core reset, cycle 1778
  ERROR at cycle 1812: SEQ_STATUS read during a core reset: irq is 0, last changed -895 axi_aclk edges after the response valid rose, expected 1 after -95
  ERROR: build/eco2/src/tb/cgra_tb.sv:2674: bench failed
         Time: 2288973  Scope: cgra_tb.finish_run

  agu_hold: read-back of the hold bit, cycle 19
  ERROR at cycle 47: agu_hold: hold bit written as 1, row 0 tile register 0 reads 0000000000197699, expected 0000000002197699
  agu_hold: generators with and without hold, cycle 243
  ERROR at cycle 1369: agu_hold: after 10 steps, row 0 bank 0 (stride 7, length 40, hold 1) word 45 is eca1720ae556a0fb, expected 9179cfc742ca01b6
  ERROR at cycle 2013: agu_hold: after 4 more steps in a second program, row 0 bank 0 (stride 7, length 40, hold 1) word 45 is eca1720ae556a0fb, expected df28137d228cd9bc
  ERROR at cycle 2655: agu_hold: after 3 steps after the registers were written again, row 0 bank 0 (stride 7, length 40, hold 1) word 45 is eca1720ae556a0fb, expected df28137d228cd9bc
  ERROR: build/eco2/src/tb/cgra_tb.sv:2674: bench failed
         Time: 3009717  Scope: cgra_tb.finish_run

In both runs only the generators and flags with the new function failed.
Banks with hold 0 matched release 2.0's wrap. Three steps passed on release
2.0, as they must: "answers OKAY leave the flag clear", the AXI reset, and
the reset value of hold, since release 2.0 has no flag and no hold bit to
leave set. Release 2.0's ``loads``, ``registers``, ``reset_core`` and
``program_races`` runs failed on the changed expectations, for example
"ERROR l1_out: beat 285 is 0000000001ffffff, expected 0000000003ffffff" in
``loads`` and "the program abandoned by the core reset set a flag, or
BUS_ERROR is clear" in ``reset_core``. The other eight runs passed
unchanged. An earlier Verilator build of the same checks on release 2.0's
RTL failed the same steps, at other cycles and with other random words.

Planted faults
--------------

Each fault below was planted in a scratch copy of the patched RTL and
played in the four-state simulator with the check named. Every fault but
one failed.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failing line
   * - BUS_ERROR set one edge after the SLVERR valid
     - ``bus_error``
     - read of the unmapped word 5C0: irq is 1, last changed 2 axi_aclk
       edges after the response valid rose, expected 1 after 1
   * - BUS_ERROR set at every address handshake
     - ``bus_error``
     - AXI read 008 gave 00000008 resp 0, expected 00000000 resp 0
   * - BUS_ERROR set by every answer, OKAY too
     - ``bus_error``
     - the same line
   * - BUS_ERROR set by the slave's refusals only
     - ``bus_error``
     - SEQ_START write refused by the core while busy: irq is 0
   * - bit 3 of the clear ignored
     - ``bus_error``
     - flag set by a read of 010, then cleared: irq is 1
   * - ``IRQ_ENABLE`` bit 3 not kept
     - ``bus_error``
     - AXI read 00c gave 00000007 resp 0, expected 0000000f resp 0
   * - a clear of BUS_ERROR wins over its set
     - ``bus_error``
     - none, the run passed
   * - hold ignored
     - ``agu_hold``
     - after 10 steps, row 0 bank 0 (stride 7, length 40, hold 1) word 45
   * - hold stops every step, not only a wrap
     - ``agu_hold``
     - after 10 steps, row 0 bank 0 (stride 7, length 40, hold 1) word 10
   * - ``AGU1`` hold written as 1 whatever the data
     - ``agu_hold``
     - after 10 steps, row 0 bank 1 (stride 7, length 40, hold 0) word 132
   * - ``AGU0`` hold missing from the read-back
     - ``agu_hold``
     - hold bit written as 1, row 0 tile register 0 reads 0000000000197699
   * - hold without a reset
     - ``agu_hold``
     - after a core reset, row 0 tile register 0 reads 0000000002000000

The fault that lets a clear win is not seen at the ports, and no check can
see it. The slave serves one access at a time and refuses no write of
whole strobes to ``IRQ_STATUS``, so the flag's set and its clear never fall
on one edge (doc/interface.rst, Bus error flag).

The patched RTL
---------------

The sign-off command's function checks ran on both release 2.1 levels with
the patches of commit 3cdc874, each into its own folder::

  signoff run signoff/cgra_top_eco2.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-eco2-fn/top
  signoff run signoff/cgra_row_eco2.toml -j 2 --only lock,design,bench,mutants,coverage --out build/signoff-eco2-fn/row
  signoff run signoff/cgra_top_eco2.toml -j 4 --only mutants --out build/signoff-eco2-fn/top-mutants

.. list-table::
   :header-rows: 1

   * - level and run
     - bench
     - mutants, all modules
     - mutants, control
     - coverage, lines and branches
   * - ``cgra_top_eco2``, eco2-fn-top
     - 12 runs pass, 16.8 s of simulation
     - 29 of 30, 26 survives, 6 and 29 set aside
     - 17 of 20, 91, 100 and 108 survive
     - 100%, 99.6% (460 of 462)
   * - ``cgra_row_eco2``, eco2-fn-row
     - 12 runs pass, 20.6 s of simulation
     - 30 of 30
     - 20 of 20
     - 100%, 100%
   * - ``cgra_top_eco2``, eco2-fn-top-mutants
     - not run
     - 29 of 30, the same draw and verdicts
     - 17 of 20, the same draw and verdicts
     - not run

The top's survivors are release 2.0's four (runs/mutants.rst), with
release 2.0's mutant 109, the link valid reset of permute unit 0, drawn as
108 here. None lies in the new logic. The one draw in it, the hold
condition of ``bank_agu`` stuck at 1 (top mutant 13), was caught by
``loads``, and the tile's draws in the generators (mutants 5 and 27) by
``cmac16 +gaps`` and ``schedule``. The two branches left
uncovered at the top, the wait for an idle bridge in ``axil_slave`` and the
``test_mode`` arm of ``reset_sync``, are release 2.0's: the same coverage
check on release 2.0 (signoff/cgra_top.toml, ``--only coverage``) leaves
the same two. The lock check passed at both levels, so rtl/ and tb/ at the
head are release 2.0's.

The whole bench also passed in the four-state simulator, ``make eco2-bench``
(12 of 12 in 9 s), which CI runs with both levels' design and bench checks
(``ci-eco2-function``: 9, 216 and 197 s on two threads).

What was not run
----------------

Gate-level simulation, equivalence and every layout check of release 2.1
belong to the metal-only fix and are not in this record. ``make ci`` and
``.ci/run`` were not run whole here, only the command of its
``ci-eco2-function`` step. The ``registers`` run now takes 46,496 cycles in
Verilator and 49,908 in the four-state simulator, against the bench's
watchdog of 60,000. The first top run's mutant draw overlapped a rewrite of
build/eco2/src with identical files, so run eco2-fn-top-mutants repeated the
check alone, with every mutant's verdict the same. The top's check took 957 s
and the repeat 815 s on four threads, and the tile's 731 s on
two.

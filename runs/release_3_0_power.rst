Power of release 3.0
====================

Release 3.0 is to cut the power of both levels at TT on the locked bench's
workload (``test=cmac16``, 1,708.7 ns): the tile to at most 24.40 mW, and
the spine's own power, the top's ``power_mw`` less its ``macro_power_mw``,
to at most 9.50 mW. Release 2.1 spends 24.83 mW in the tile and 10.24 mW in
the spine. This record gives where release 2.1's power goes, what was cut
and why, and the figures of the layouts built with the cut. It is a draft:
the sign-off command has run only the checks listed at the end.

The runs
--------

Each figure names its run. Every run is ``signoff run CONFIG --only power
-j 4 --out build/so/RUN``:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - layouts
   * - power-2.1-row
     - signoff/cgra_row_eco2.toml
     - release 2.1's fixed tile, built from commit 44da480
   * - power-2.1-top
     - signoff/cgra_top_eco2.toml
     - release 2.1's fixed top
   * - power-h1-row
     - signoff/cgra_row.toml
     - first build with the gated SRAM clocks, before the clock tree stage
       was changed
   * - power-h2-row
     - signoff/cgra_row.toml
     - the tile as this change builds it
   * - power-h2-top
     - signoff/cgra_top.toml
     - the top as this change builds it

The split by unit below joins each run's power/instances.tsv with the
level's final netlist. A register, clock gate or macro belongs to the unit
of its name. Logic, clock buffers and hold buffers belong to the unit whose
cells they drive, by majority, so those columns are estimates. The
``macro`` column is what Liberty gives the SRAMs. The sign-off command adds
the specification's 3.0 mW for each 256x64 macro and 1.8 mW for the 128x64
macro on top of that (7.80 mW a tile), which no change can reduce.

Release 2.1
-----------

The tile's macros take 8.34 mW by Liberty, and 7.93 mW of that is their
clock pins. Each pin draws 2.64 mW, because the macro's Liberty charges
every clock edge the same, whatever ``ce_in`` holds. In the workload bank 0
and the context memory are enabled in 61.5% of the cycles and bank 1 in
none, so about 4.7 mW of clock pin power buys no access. Registers, clock
and logic take 8.69 mW between them, 7.04 mW of it in the two elements.

.. list-table:: Tile by unit, run power-2.1-row (mW)
   :header-rows: 1

   * - unit
     - registers
     - clock
     - registers' power
     - logic
     - hold buffers
     - macro
     - total
   * - ``u_pe1``
     - 1,123
     - 0.418
     - 1.011
     - 2.124
     - 0.006
     -
     - 3.559
   * - ``u_pe0``
     - 1,123
     - 0.368
     - 1.032
     - 2.074
     - 0.003
     -
     - 3.476
   * - ``u_context``
     - 472
     - 0.331
     - 0.331
     - 0.010
     - 0.003
     - 2.772
     - 3.447
   * - ``g_bank[0]``
     - 117
     - 0.077
     - 0.031
     - 0.029
     -
     - 2.800
     - 2.938
   * - ``g_bank[1]``
     - 117
     - 0.001
     - 0.021
     - 0.008
     -
     - 2.771
     - 2.802
   * - ``u_load``
     - 235
     - 0.177
     - 0.220
     - 0.063
     - 0.002
     -
     - 0.462
   * - link registers and the rest
     - 228
     - 0.070
     - 0.204
     - 0.052
     - 0.025
     -
     - 0.350
   * - all
     - 3,415
     - 1.442
     - 2.850
     - 4.360
     - 0.040
     - 8.343
     - 17.035

The spine spends 10.24 mW of its own, and its registers and their clock
take 8.47 mW of it. Half of the spine's 10,389 registers already sit behind
clock gates (FIFO entries, pattern tables, output registers), and each of
those costs about 0.01 uW while idle. Every register on the free-running
clock costs about 1.18 uW, whether or not its data moves.

.. list-table:: Spine by unit, run power-2.1-top (mW)
   :header-rows: 1

   * - unit
     - registers
     - clock
     - registers' power
     - logic
     - hold buffers
     - total
   * - ``g_permute`` (7 units)
     - 3,815
     - 1.177
     - 2.329
     - 0.472
     - 0.020
     - 3.998
   * - ``u_l1_port``
     - 2,603
     - 0.348
     - 0.477
     - 0.110
     - 0.181
     - 1.115
   * - ``u_dfe_in``
     - 1,116
     - 0.179
     - 0.490
     - 0.294
     - 0.151
     - 1.114
   * - ``u_dfe_out``
     - 1,192
     - 0.194
     - 0.550
     - 0.134
     - 0.007
     - 0.885
   * - ``u_sequencer``
     - 403
     - 0.223
     - 0.512
     - 0.123
     -
     - 0.860
   * - ``u_readback_tree``
     - 325
     - 0.179
     - 0.386
     - 0.001
     -
     - 0.566
   * - ``u_load_fanout``
     - 322
     - 0.144
     - 0.390
     - 0.006
     -
     - 0.540
   * - ``u_csr``
     - 195
     - 0.112
     - 0.230
     -
     -
     - 0.343
   * - ``u_bridge``
     - 173
     - 0.049
     - 0.154
     - 0.001
     -
     - 0.205
   * - ``u_axil_slave``
     - 156
     - 0.056
     - 0.092
     - 0.001
     -
     - 0.150
   * - ports, tile clock pins, status pipelines, resets
     - 89
     - 0.144
     - 0.056
     - 0.246
     - 0.015
     - 0.462
   * - all
     - 10,389
     - 2.806
     - 5.668
     - 1.389
     - 0.376
     - 10.239

Registers that load rarely on the free-running clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.1 puts 584 registers with a load enable on the
ungated clocks of the spine. The sequencer's program registers are the
largest group, loaded only by a configuration write to their word.

.. list-table:: Registers with a load enable on an ungated clock, run power-2.1-top
   :header-rows: 1

   * - unit
     - registers
     - load enable
     - count
     - power (mW)
   * - ``u_sequencer``
     - ``start_address``, ``length``, ``repeat_count``, ``bank_select``, ``in_mask``
     - configuration write to the word
     - 175
     - 0.207
   * - ``u_sequencer``
     - ``issue_address``, ``step_index``, ``pass_index``, ``bank_owner``, ``consume``, three flags
     - launch, issue, end of program
     - 51
     - 0.064
   * - ``u_bridge``
     - request, access, answer and done fields, both clocks
     - handshake steps
     - 152
     - 0.134
   * - ``u_axil_slave``
     - access fields, response data and codes, ``irq_enable``
     - slave state, response, enable write
     - 83
     - 0.049
   * - ``u_csr``
     - ``issue_write``, ``issue_addr``, ``issue_wdata``, ``hold_count``
     - access, start
     - 47
     - 0.055
   * - ``u_dfe_out``
     - ``drop_count``, ``saturated``, ``dfe_out_tvalid``
     - drop, clear, ready
     - 34
     - 0.040
   * - ``u_l1_port``
     - command fields, ``drain_timer``, ``l1_out_valid``
     - header, issue, ready
     - 27
     - 0.033
   * - four FIFOs
     - ``write_ptr``
     - push
     - 15
     - 0.023

More registers have no enable at all and load every cycle, though only a
beat with its valid set is ever read from them. The configuration bus is
registered in ``u_csr`` and again in nine units on every cycle (398
registers, 0.465 mW), though the workload writes it only while the program is set up. The
load bus fields (304, 0.369 mW) carry a request in about 1% of the cycles.
The read-back data (320, 0.380 mW), the permute units' link registers
(1,015, 1.652 mW) and the configuration read words (288, 0.342 mW) were
left as they are (see Not checked).

The cut
-------

Each SRAM wrapper now clocks its macro through a ``clock_gate`` of its
own, enabled by the registered chip enable (``memory_enable``) and with
``scan_en`` as test enable. The macro thus sees an edge only in a cycle in
which it reads or writes. ``ce_in`` keeps its enable, so the macro does
nothing on a stray edge. The first build (power-h1-row, 24.91 mW) saved
nothing, because the clock tree stage takes every SRAM clock pin off its
net and hangs it on the nearest ungated leaf, which had been put in place
to keep the macros off the far gate of their address registers. The stage
now leaves a macro on a gate of its own, which the placer puts beside the
macro, and treats only an ungated macro as before::

  cts: g_bank\[0\].u_memory.u_macro clocked from its own gate g_bank\[0\].u_memory.u_gate.u_icg
  cts: g_bank\[1\].u_memory.u_macro clocked from its own gate g_bank\[1\].u_memory.u_gate.u_icg
  cts: u_context.u_memory.u_macro clocked from its own gate u_context.u_memory.u_gate.u_icg
  cts: 0 SRAM clock pins held off the tree

At the spine, the configuration bus registers of ``u_csr`` are clocked
only when ``issue_valid`` is set, and those of the seven permute units, the
sequencer and the DFE output port only when ``cfg_valid`` is set. Every
reader of these fields already qualifies them with the registered valid.
The sequencer's program registers sit behind one gate for each word, which
a write to the word or the reset opens, and each loads 0 in reset and the
written word otherwise. The gate is each register's only load enable. The
load bus fields in ``u_load_fanout`` are clocked per stage only when the
stage's valid is set, so a tile sees the last request's fields while its
``ld_valid`` and ``rb_req_valid`` are 0. Each new gate is the ``clock_gate``
wrapper with ``scan_en`` as test enable, 21 at the spine and 3 in the tile.

Results
-------

.. list-table:: Power at TT on ``test=cmac16`` (mW)
   :header-rows: 1

   * - figure
     - release 2.1
     - run
     - release 3.0 draft
     - run
     - target
   * - tile ``power_mw``
     - 24.83
     - power-2.1-row
     - 20.03
     - power-h2-row
     - at most 24.40
   * - tile ``macro_power_mw``
     - 16.14
     - power-2.1-row
     - 11.48
     - power-h2-row
     -
   * - tile clock, registers, logic
     - 1.44, 2.85, 4.40
     - power-2.1-row
     - 1.36, 2.83, 4.36
     - power-h2-row
     -
   * - spine's own power
     - 10.24
     - power-2.1-top
     - 8.81
     - power-h2-top
     - at most 9.50
   * - spine clock, registers, logic and hold buffers
     - 2.81, 5.67, 1.76
     - power-2.1-top
     - 2.50, 4.71, 1.60
     - power-h2-top
     -

In the tile, bank 1 now draws its leakage alone (0.13 mW), and bank 0 and
the context memory 1.80 and 1.75 mW. At the spine ``u_load_fanout`` falls
from 0.54 to 0.10 mW, ``u_sequencer`` from 0.86 to 0.54, the permute units
from 4.00 to 3.52 and ``u_csr`` from 0.34 to 0.27 mW. The top's
``macro_power_mw`` stays 198.40 mW, since signoff/cgra_top_common.toml
counts each tile at 24.8 mW (see Not checked).

The layouts come from ``make gds-row tile-views gds-top`` on this change.
The flow's final summaries (reports/6_final.summary.rpt) read:

.. list-table:: Flow summaries of the final layouts
   :header-rows: 1

   * - figure
     - tile, release 2.1
     - tile, draft
     - top, release 2.1
     - top, draft
   * - cells
     - 27,528
     - 26,729
     - 32,240
     - 31,463
   * - hold buffers
     - 1,167
     - 743
     - 4,957
     - 4,697
   * - clock gates
     - 61
     - 64
     - 181
     - 202
   * - setup WNS at SS
     - +28.8 ps
     - +25.5 ps
     - +21.7 ps
     - +30.5 ps
   * - hold WNS at FF
     - +10.6 ps
     - +11.3 ps
     - +10.7 ps
     - +11.5 ps

Release 2.1's layouts are release 2.0's with a spare cell fix, while the
draft's are laid out afresh from the head's RTL, which also carries release
2.1's change as RTL. Part of the move in cells and hold buffers comes from
the new layout and not from the cut.

Checks run on the draft
-----------------------

The function checks ran as ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4`` on each level's configuration, and
the project's own checks as make targets on the draft's build (run
column).

.. list-table::
   :header-rows: 1

   * - check
     - run
     - result
     - release 2.0
   * - tile bench, 12 runs through the top's bench
     - function-h2-row
     - 15 of 15 items passed
     - passed
   * - tile coverage
     - function-h2-row
     - lines 100% (492 of 492), branches 100% (207 of 207)
     - 100%
   * - tile mutants
     - function-h2-row
     - 30 of 30, control 20 of 20 (1 proved equivalent)
     - 30 of 30, 20 of 20
   * - top lock and bench
     - function-h2-top
     - lock 3 of 3, bench 16 of 16 items passed
     - passed
   * - top coverage
     - function-h2-top
     - lines 100% (1,104 of 1,104), branches 99.56% (457 of 459)
     - 99.57% of branches, the same two left
   * - top mutants
     - function-h2-top
     - 30 of 30 (26 and 27 proved equivalent, 6 and 29 set aside),
       control 17 of 20 with 91, 100 and 108 surviving
     - 29 or 30 of 30, control 17 of 20 with 91, 100 and 109 surviving
   * - equivalence of the tile's placed netlist
     - ``make equiv-row``
     - EQUIVALENT (exit 0)
     - passed
   * - four-state reset check
     - ``make check-reset``
     - tile and top passed
     - passed
   * - scan shift
     - ``make check-scan-row``, ``make check-scan-top``
     - 4 of 4 and 45 of 45 chains passed
     - passed

The lock check of function-h2-row was not applicable, because the clone it
ran in had no lock folder beside it. The top's run, with the folder in
place, compared the locked bench and limits and passed. The control
survivors are release 2.0's three. Mutant 108 is release 2.0's 109, the
permute unit's ``link_valid`` reset, under a number one lower, since the
draw numbers its mutants afresh. Mutant 26, which survived in some of
release 2.0's runs, was proved equivalent in this one.

The tile's final netlist was also run through ``signoff run
signoff/cgra_row.toml --only equiv,rtl,slack,clocks -j 4 --out
build/so/logic-h2-row``, since the macros now hang on gated clocks. Every
check passed, with setup slack +35.2 ps at SS and hold slack +10.9 ps at
FF against release 2.1's +36.9 and +10.4 ps. The ``rtl`` check rests 526 of
10,512 compare points on random cycles, all in the elements.

The top's layout was run through ``--only slack,clocks`` into
build/so/timing-h2-top. Both passed, with setup slack +30.7 ps at SS and
hold slack +10.7 ps at FF against release 2.1's +23.9 and +10.2 ps. The
top is timed through the tile's Liberty views, so neither figure is flat.

Not checked
-----------

* The sign-off command ran only the checks above. Gate-level simulation,
  the top's equivalence checks, electrical, IR drop, DRC, LVS, the levels
  check and the record were not run on either level, nor were flat timing
  (``make flat-top``), the floorplan and targets checks, the hand-off
  views' checks or the planted faults.
* The top's power run counts each tile at 24.8 mW
  (``power.macro_mw.cgra_row`` in signoff/cgra_top_common.toml), not at
  the 20.03 mW of power-h2-row. The spine's own figure does not depend on
  it, but the top's ``power_mw`` and its IR drop do, and the record check
  will see the top's power move when the figure is renewed.
* No build of the head without the cut was measured, so the draft's
  figures mix the cut with the fresh layout. The tile's saving is almost
  all in its macros (4.66 mW), which no layout moves. The spine's units
  that were not changed moved by up to 0.13 mW (``u_l1_port``, with fewer
  hold buffers), so about that much of the spine's 1.43 mW is layout.
* The read-back data, the permute units' link registers and the
  configuration read words still load every cycle, and their registers
  took 2.37 mW together in power-2.1-top. Gating the link registers would need their valids at a clock
  gate's enable pin straight from the tile's outputs, and the read-back
  tree would need its join masked, so both were left for a later change.
* The power figures rest on the SRAMs' Liberty and on the specification's
  fixed figures for them, so they are estimates.

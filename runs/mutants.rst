Mutant survivors
================

The whole sign-off runs of both levels left five survivors in the tile's
draw and five in the top's. This record gives, for each one, what the
mutant changes, the check that now catches it or the reason why no input
can show it, and the runs that show the outcome. The tile's survivors and
two of the top's are caught by sharper tests. The other three of the top's
change no output in any cycle.

.. list-table:: Caught mutants
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - folder
   * - ``cgra_row``
     - all
     - 27 of 30
     - 30 of 30
     - build/mut/row
   * - ``cgra_row``
     - control
     - 18 of 20
     - 20 of 20
     - build/mut/row
   * - ``cgra_top``
     - all
     - 28 of 30
     - 29 of 30
     - build/mut/top
   * - ``cgra_top``
     - control
     - 17 of 20
     - 18 of 20
     - build/mut/top

The mutant runs were ``signoff run signoff/cgra_row.toml --only mutants -j
4 --out build/mut/row`` and the same for the top into build/mut/top. With
no mutant on, ``--only design,bench`` passes every run at both levels
(build/mut/row_bench and build/mut/top_bench). All runs together take
10.6 s of simulation at the tile and 8.9 s at the top, against 9.4 s and
8.9 s before.

Tile
----

Mutant 2, read-out shift bit 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``u_pe1`` the first shift level of bit 0 never shifts (pe_readout.sv
line 58). Only a rounding shift of exactly 1 reaches the output from there,
and it then takes bit 0 of lane 0 from bit 0 of the lane value instead of
bit 1. The cases used shift 1 only on W32 products that saturate, so the
output never showed the bit.

The ``lanes`` case now reads its 32 steps of small products again with
element 0 at shift 3 and element 1 at shift 1, and once more the other way
round. Every row logs the results to bank 1, and the L1 read-back and the
DFE output are compared with the model. Run ``test=accumulate`` fails, for
example ``dfe_out: beat 56 is 110802fe00fe0104, expected
110802fd00fe0104``.

Mutant 28, read-out shift source of bit 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``u_pe1`` the first shift level of bit 2 takes a 1 instead of bit 3 of
the lane value. Bit 2 of the output shows it at a shift of 1 and bit 0 at a
shift of 3, neither of which the cases used on products that fit. The same
two read-outs of the small products catch it in ``test=accumulate``.

Mutant 8, 80-bit saturation value in element 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``u_pe0`` a W32 sum that overflows upward saturates with bits 38 to 20
at 0 instead of 1 (pe_accumulator.sv line 117). The W32 read-out gives
0x7FFFFFFF from either value, and a W32 product adds at most 2^62, so the
bits show only when a later step reads the accumulator as narrower lanes.
Reaching the top of 80 bits by W32 products alone would take 2^17 steps.

The ``lanes`` case now drives W8 lane 3 to 0x7FFFF in 16 CMUL steps while
lane 1 is negative, adds the W32 square of -2^31, which overflows all 80
bits, and then runs a W8 MUL step that adds 0 to lanes 0 to 2. Lane 1 must
read -1 (byte 0xFF), and the mutant gives -2^19 (byte 0x80). Run
``test=accumulate`` fails.

Mutant 90, sign of the upper half of W16 lane 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``u_pe1`` the select of ``segment_negative[1]`` is inverted (line 102).
In W16 an overflow of lane 0 then saturates bits 39 to 20 with the sign of
lane 1, and in W32 an 80-bit overflow fills bits 39 to 20 with the inverse
of bit 39 instead of bit 79. The old saturation steps always had both lanes of one
sign when one overflowed.

The new steps load a W32 product of -65536 and 0x800001, which leaves lane
0 at 2^39 - 2^16 and lane 1 at -1, and add a W16 product of 2^28 to lane 0.
The read-out must be 0x7FFF, and the mutant gives 0x8000. The mirrored pair
(65536 times 0x800001, then -2^28) saturates downward beside a lane 1 of 0.
The 80-bit step of mutant 8 covers the W32 branch, since lane 1 is negative
before it. Run ``test=accumulate`` fails.

Mutant 93, sign of W8 lane 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``u_pe1`` W8 lane 0 saturates with the sign of bit 79, the top of lane 3,
instead of bit 19 (line 99). The new steps load a W16 product of 16 and
32767 beside a product of -1, which leaves W8 lane 0 at 0x7FFF0 and lane 3
at -1, and then add a W8 product of 16129. Lane 0 must read 0x7F, and the
mutant gives 0x80. The mirrored pair saturates downward beside a positive
lane 3. These steps follow the ramps in the ``lanes`` case, and run
``test=accumulate`` fails.

Top
---

Mutant 8, drop count cleared by an idle bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``u_dfe_out`` the registered configuration valid is 1 in every cycle
after reset (dfe_stream_out.sv line 114). The bus keeps its last address, so
after a write of ``DFE_DROP_COUNT`` every following cycle clears the count
again until another core-register access comes. The bench always read
``SEQ_STATUS`` between a clear and the drops it counted.

The ``backpressure`` run now starts a program of 40 consuming steps with
``dfe_out_tready`` low, writes ``DFE_DROP_COUNT`` while the program waits
for input, sends the 40 beats, and polls ``IRQ_STATUS``, which is in the
AXI domain, until DONE. The FIFO keeps 16 beats, so the count must then read
24 (Crosstrees-CGRA interfaces, Requests that meet). The mutant gives ``AXI read 130 gave 00000000 resp 0, expected
00000018``.

Mutant 98, status pipeline kept through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stage of ``u_status_north`` is not cleared by the core reset
(delay_line.sv line 28) but holds its value. In the first cycle after the
release the second stage passes on the status from before the reset: BUSY,
START_PENDING, the bank owner bits and the DONE and DFE_OVERFLOW events.

The ``reset_core`` run now resets the core for 60 cycles while row 7 drops a
beat in every cycle, clears DFE_OVERFLOW during the reset and reads it back
as 0. After the release no beat is dropped, because the FIFOs are emptied
and the program is abandoned, so the flag must stay clear. The mutant sets
it again: ``IRQ_STATUS is 00000002 after the core reset, DFE_OVERFLOW set
again with no beat dropped``.

Mutant 26, input FIFO count with an empty pop (equivalent)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops ``!empty`` from ``count_next`` (dfe_stream_in.sv line 65),
so a pop would count even with the FIFO empty. No reachable state has a pop
while the FIFO is empty. The pop is ``lead_consume[6]`` of the sequencer, a
beat claimed seven cycles earlier. The sequencer claims a beat only while
``in_count != claimed``, and ``claimed`` equals the number of claims in
that pipeline. Nothing but that pop takes a beat out of the FIFO, and both
sides reset on ``core_rst_n`` at the same edge. So ``in_count >= claimed``
holds in every cycle, and ``claimed >= 1`` whenever the pop is 1, which
makes ``!empty`` true in every cycle that it is read. The sign-off proof
needs this invariant over the seven-stage pipeline and was stopped
undecided.

Mutant 92, bank output register enable (equivalent)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``read_done`` held at 1 (cgra_row.sv line 262),
``bank_word`` of row 0's bank 0 loads the macro's read data at every edge
instead of only at the edge after a read. The macro changes its read data
only at a read edge, since a write and an idle cycle leave it as it was
(sim/fakeram_256x64.sv). After an edge, both designs therefore hold the word
of the latest read, once the bank has been read since power-up. Before the
first read, ``bank_word`` is undefined in both, and nothing samples it: a
bank source needs a read in the same step, and the read-back samples the
register one edge after its own read. The proof cuts the macro out, so its
read data is free there and the mutant stays undecided.

Mutant 101, bridge request registers (equivalent)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge's ``request_write``, ``request_addr`` and ``request_wdata`` load
at every ``axi_aclk`` edge instead of only at a start (axi_core_bridge.sv
line 86). The core side copies them only in the cycle in which it accepts a
request. A start needs the bridge idle, which means that the core side was
seen with no access and no acknowledge, so the core accepts at the next
``axi_aclk`` edge after the start, and no edge between reloads the
registers. The slave holds its access registers from the start until the
answer comes back, so the reload at the start edge takes the same values as
the original. A request that an AXI or core reset drops is never accepted
later, because the core needs to see the request low first. The core never
reads the registers at another time.

Port traces of the three
~~~~~~~~~~~~~~~~~~~~~~~~

To back the three arguments, the top's bench was built once more in
build/mut/trace with a trace that writes every output port of ``cgra_top``
at every falling ``clk`` edge. The trace is not part of the bench. All 12
runs were played with no mutant and with each of mutants 26, 92 and 101,
and every trace of a mutant is equal to the one without, valid or not, in
every cycle (1,282 to 22,880 cycles a run). As a check of the method, the
traces of mutant 8 in ``test=backpressure`` and of mutant 98 in
``test=reset_core`` differ from the unmutated ones at cycles 4,305 and
8,087.

Coverage did not drop: ``--only coverage`` gives 100% of lines and branches
at the tile (build/mut/row_cov), and 100% of lines and 99.57% of branches
at the top (build/mut/top_cov), against 99.56% before.

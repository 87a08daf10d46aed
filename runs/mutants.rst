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

Release 2.0
-----------

Release 2.0 is the RTL at the head of main, commit 8dcb2c9, which carries
release 1.1's change to the AXI4-Lite slave. The tile's RTL is the same as
in release 1.0.

.. list-table:: Draws of release 2.0
   :header-rows: 1

   * - level
     - draw
     - caught
     - replaced
     - survivors
     - folder
   * - ``cgra_row``
     - all
     - 30 of 30
     - none
     - none
     - build/mut20/row
   * - ``cgra_row``
     - control
     - 20 of 20
     - 94 proved equivalent
     - none
     - build/mut20/row
   * - ``cgra_top``
     - all
     - 30 of 30
     - 27 proved equivalent, 6, 26 and 29 set aside
     - none
     - build/mut20/top
   * - ``cgra_top``
     - control
     - 17 of 20
     - none
     - 91, 100, 109
     - build/mut20/top
   * - ``cgra_top``, run rel-2.0
     - all
     - 29 of 30
     - 6 and 29 set aside
     - 26
     - not kept
   * - ``cgra_top``, run top-mutants-2.0-2
     - all
     - 29 of 30
     - 27 proved equivalent, 6 and 29 set aside
     - 26
     - a build folder
   * - ``cgra_top``, run top-mutants-2.0-2
     - control
     - 17 of 20
     - none
     - 91, 100, 109
     - a build folder

The runs were ``signoff run signoff/cgra_top.toml --only mutants -j 4 --out
build/mut20/top``, which took 726 s, and the same with signoff/cgra_row.toml
into build/mut20/row, which took 163 s. Both pass their bars, the top with
100% and 85% and the tile with 100% in both draws.

In that run the sign-off command set mutants 6, 26 and 29 of the top's draw
aside by its rule for memories, clock gates and scan, without a proof, and
drew others in their place. The release run did not set 26 aside. Both
rec-2.0 and rel-2.0 passed the mutant check at both levels, and the
committed records keep only the check's line (runs/release_2_0_excerpt.txt
gives rel-2.0's, 2 of 2 items in 637 s at the tile and 1,624 s at the top).
Their reports, which held the draws, are no longer kept, so rec-2.0's draws
are not recorded. In rel-2.0 the top's draw of all modules caught 29 of 30,
with 6 and 29 set aside and 26 left as a survivor. Run top-mutants-2.0-2
repeated the top's check alone (``--only mutants -j 4``, 848 s) on the same
RTL and bench, which have not changed since 9b2fa80. Its draw of all
modules gave the same, 29 of 30 with 26 surviving, and its control draw 17
of 20 with 91, 100 and 109 surviving. Mutant 26 is thus set aside in some
runs and survives in others, and it counts as a survivor of release 2.0.
Both bars still pass, with 97% and 85%.

The top therefore has four survivors. Mutant 26 is release 1.0's mutant 26,
the input FIFO count with an empty pop, and the three of the control draw
are those of release 1.1's draw, under the same numbers. No input was found
that shows any of them, and each rests on the argument below, which is
evidence from the RTL and from port traces, not a machine proof. The
argument for 26 needs no rule. Mutant 100 needs the clock relation of the
specification, mutant 91 schedule rule 3 and mutant 109 the minimum reset
length. Each of those is a rule that the specification sets for every
input, so each argument is complete for the inputs that the specification
allows. Inputs that break the rules have no specified outcome, and for
mutant 109 a port trace shows a difference with them.

In the arguments, a core reset has ``core_rst_n`` low before the ``clk``
edges R1 to Rk (cgra_top.sv line 85). Then ``row_rst_n`` is low before R2 to
Rk+1 (line 86) and each tile's ``tile_rst_n`` before R3 to Rk+2 (cgra_row.sv
line 41). If ``rst_n`` is low at n rising edges, k is n + 2, because the
synchronizer releases two edges after ``rst_n`` rises (reset_sync.sv lines 13
to 21). A reset must be held low for at least four cycles of its own clock
(Crosstrees-CGRA specification, Clocks and resets), which puts ``rst_n`` low
at three rising edges at least, so k is at least 5.

Mutant 26, input FIFO count with an empty pop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops ``!empty`` from ``count_next`` (dfe_stream_in.sv line 65),
so a pop counts even with the FIFO empty. The only reader of ``count_next``
is the next ``dfe_in_tready`` (line 71), so the designs can part only at an
edge before which ``pop`` is 1 and ``empty`` is 1. No reachable cycle has
both, by the following induction over the edges from the first core reset.

``pop`` is the sequencer's ``in_pop``, which is ``lead_consume[6]``
(context_sequencer.sv line 260). At every edge ``lead_consume`` shifts in
``issue && consume`` and drops ``lead_consume[6]`` (line 250), while
``claimed`` gains 1 for ``issue && consume`` and loses 1 for ``in_pop``
(line 236). The FIFO (``u_dfe_in.u_fifo``) and the sequencer both reset on
``core_rst_n`` (cgra_top.sv lines 184 and 226), so at each reset edge
``claimed``, ``lead_consume`` and the FIFO's ``count`` are all cleared.
Hence ``claimed`` equals the number of ones in ``lead_consume`` after every
edge.

The FIFO's ``count`` (sync_fifo.sv lines 37 to 50) is at least ``claimed``
after every edge. It holds after a reset edge, with both 0. At a later edge
``claimed`` changes by c - p, where c is ``issue && consume`` and p is
``pop``, and ``count`` by w - r, where w is ``write_ok`` and r is
``read_ok``. When p is 1, ``lead_consume[6]`` is one of the ones, so
``claimed`` and therefore ``count`` are at least 1, ``empty`` is 0 and r is
1 (sync_fifo.sv lines 26 and 29). When c is 1, ``beat_free`` held ``count``
unequal to ``claimed`` (context_sequencer.sv lines 147 and 148), so
``count`` exceeded ``claimed``. The gap ``count - claimed`` thus changes by
w - c and never falls below 0. Neither counter wraps, since ``claimed``
stays at most ``count`` and ``count`` at most 16.

So in every cycle with ``pop`` at 1, ``empty`` is 0, ``pop && !empty``
equals ``pop``, and ``count_next``, ``dfe_in_tready`` and all other state are
equal in both designs, whatever the inputs. Before the first core reset the
registers are undefined in both, and the specification defines no output
there. The argument rests on no rule of the specification and is
complete. The sign-off command's proof
of it was stopped undecided in both runs in which 26 survived: it needs the
invariant over the seven stages of ``lead_consume`` and the 16 entries of
the FIFO.

Mutant 91, reset value of a bank's read flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In row 0's bank 0, ``read_done`` resets to 1 instead of 0 (cgra_row.sv line
271). Its only reader is the clock gate ``u_word_gate`` (lines 277 to 282),
so the mutant's one effect is that ``bank_word[0]`` also loads the macro's
``read_data`` at R4 to Rk+3 (lines 284 to 286).

The bank's ``memory_enable`` is cleared at R3 (line 217), so the macro can
read at R3 but not at R4 to Rk+3, and a write or an idle edge leaves its
read data as it was (sim/fakeram_256x64.sv lines 35 to 43). The extra loads
therefore all take the word that the macro holds after R3. Without the
mutant, ``bank_word[0]`` keeps its value from after R3, which is the same
word unless the macro read at R3 itself, because a read at an edge E before
R3 is loaded at E+1 in both designs. So the designs differ only after a core
reset that catches a bank 0 read at R3, and only in ``bank_word[0]``, until
the next read at an edge with ``tile_rst_n`` high. Both then load the same
word, and all other state is equal in every cycle.

Two things read ``bank_word[0]``. The read-back loads it into ``rb_data`` at
an edge X at which ``read_valid[3]`` is 1 and the target is bank 0 (row_load.sv
lines 115 to 121 and 162 to 169). Then ``request_valid`` rose after X-4, the
macro read at X-2 with ``read_valid[2]`` and so ``tile_rst_n`` high, and
``bank_word[0]`` loaded that word at X-1 in both designs. The L1 port refuses
a read-back of a bank that a program owns (l1_port.sv lines 138 and 139), so
no array write takes the read's place.

The elements load an operand only at an edge at which the row's
``link_valid`` is 1 (pe.sv lines 89 to 128), and an operand from bank 0
only when the step's source field selects it (row_switchbox.sv lines 30 to
46). Schedule rule 3 lets a step take a bank source only from a bank that
the same step reads (Crosstrees-CGRA specification, Schedule rules). Such a
step with context at edge c reads at c+6, loads ``bank_word[0]`` at c+7 and
its operand at c+8. ``link_valid`` after c+7 is the sequencer's ``row_valid``
after c+6, which is 0 after R1 to Rk+7, since ``lead_valid`` is cleared with
it and needs seven edges after an issue (context_sequencer.sv lines 240 to
253). So c+6 is never a reset edge of the tile, and both designs load the
word of the step's own read.

A program whose first step after such a reset takes bank 0 of row 0
without reading it would get the older word in one design and the newer one
in the other. Such a program breaks schedule rule 3, which the
specification sets for every program, and the reference model rejects it
(Crosstrees-CGRA specification, Schedule rules), so its outcome is not
specified. The argument is therefore complete for every program that the
specification allows, and no test can show the mutant without breaking the
rule. Release 1.0's mutant 92 rests on the same rule.

Mutant 100, bridge request load enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge's ``request_write``, ``request_addr`` and ``request_wdata`` load
at every ``axi_aclk`` edge instead of only at a start (axi_core_bridge.sv
line 86). This is release 1.0's mutant 101 under a new number, and its
argument still holds with release 1.1's slave. Cycle by cycle it runs as
follows.

The only reader of the three registers is the core side's copy into
``access_write``, ``access_addr`` and ``access_wdata`` at a ``clk`` edge t
before which ``request_seen`` and ``request_was_low`` are 1 and
``in_access`` and ``acknowledge`` are 0 (lines 144 to 150). The core
registers read those copies only in the cycle after ``access_valid`` rises
(csr.sv lines 63, 71, 75 to 81, 102, 142 and 143), and ``access_valid``
rises only at such an edge (axi_core_bridge.sv lines 132 to 136).

At such an edge t, ``request`` was 1 after the last ``axi_aclk`` edge A
before t-1 (line 111). ``request`` and ``waiting`` rise together at a start
and fall together at done or an AXI reset (lines 67 to 83), so a start at
an edge S no later than A set ``waiting``, and it stayed 1 through A. The
slave enters ``WAIT_CORE`` at S and leaves it only at the edge after done
(axil_slave.sv lines 179 to 190), so it is in ``EXECUTE`` before S and in
``WAIT_CORE`` before every later ``axi_aclk`` edge up to the one after A.
The slave loads its access registers only at an edge before which it is in
``WAIT_REQUEST`` (lines 200 to 212), so ``bridge_write``, ``bridge_addr``
and ``bridge_wdata`` (lines 150 to 152) keep their values from S up to the
edge after A. Every second ``clk`` edge is an ``axi_aclk`` edge
(Crosstrees-CGRA specification, Clocks and resets), so the last ``axi_aclk``
edge before t is A or the one after it. The mutant's registers therefore
hold at t the values that the unmutated ones loaded at S, and the core
copies the same request.

A start also needs a core-domain address that the slave does not refuse
itself, so release 1.1's refusals of writes to the read-only registers,
which finish in ``EXECUTE`` (axil_slave.sv lines 123 to 125), raise no
request.

Mutant 109, link valid reset of permute unit 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset no longer clears ``link_valid`` in permute unit 0
(lane_permute.sv line 53), so at R1 to Rk it loads ``in_valid``, which is
row 0's ``result_valid`` (row_context.sv line 254). The argument is the same
for ``link_ctx_valid`` beside it, which takes row 0's
``link_out_ctx_valid`` (lines 214 to 220). The unit reads the two flops only
into ``out_valid`` and ``out_ctx_valid`` (lane_permute.sv lines 170 to 178),
which are cleared at R1 to Rk, so only the value loaded at Rk is ever read.

At Rk the mutant loads row 0's values from after Rk-1. Row 0's tile reset
clears ``data_stage_valid`` (row_context.sv lines 228 to 234) and
``link_out_ctx_valid`` at R3 and at each later edge up to Rk+2. For k of 4
or more both are therefore 0 after Rk-1, which is the value that the reset
gives. Before R1 and from Rk on, both designs hold the same state.

For k of 2 or 3 the mutant passes row 0's last results to row 1 after the
reset, and a port trace shows it. That needs ``rst_n`` low at no rising edge
or at one. The specification requires at least four cycles (Crosstrees-CGRA
specification, Clocks and resets), which gives k of at least 5, so the
argument is complete for every reset that the specification allows, and no
test can show the mutant without breaking that rule. Every core reset of the
bench holds ``rst_n`` low for at least four cycles.

Port traces of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

To back the three arguments, the top's bench was built once more in
build/mut20/trace with a trace that writes every output port of
``cgra_top`` at every falling ``clk`` edge. The trace is not part of the
bench. All 12 runs were played with no mutant and with each of mutants 91,
100 and 109. Every trace of a mutant is equal to the one without, valid or
not, at every falling edge (1,678 to 44,420 edges a run, 136,002 in all).
As a check of the method, the trace of mutant 8 in ``test=backpressure``
differs from the unmutated one at falling edge 4,304, and that of mutant
97, the status pipeline kept through a core reset, in ``test=reset_core`` at
8,772.

To look for an input that shows a survivor, the five runs ``reset_core``,
``reset_axi``, ``program_races``, ``backpressure`` and ``registers`` were
also played with seeds 2, 3 and 4, each with and without ``+gaps``. Each of
these 30 runs passes, differs from its seed 1 trace, and gives equal traces
with and without each of the three mutants. No seed or plusarg of the 12
runs can shorten a core reset or break a schedule rule, since the cases are
fixed, so no run change is proposed.

A copy of the bench in build/mut20/trace/short pulls ``rst_n`` low in the
middle of ``test=cmac16`` across 0, 1, 2 or 4 rising edges. Mutant 109's
trace differs from the unmutated one at falling edges 861 and 862 for 0 and
1 edges, and is equal for 2 and 4 edges, as its argument predicts. Mutant
91's trace is equal in all four. The unmutated design fails these runs too,
since the reset abandons the program, and only the comparison counts. You
can repeat any of the runs with build/mut20/trace/play.sh and the mutant's
number.

For mutant 26, run top-mutants-2.0-2 built the bench once more with the
same trace, in a build folder of its own, from the mutated RTL of that run,
and played all 12 runs with no mutant and with mutant 26. Every trace of the
mutant is equal to the one without, at every falling edge (1,679 to 44,421
edges a run). The traces of mutants 91, 100 and 109 were equal again, and
those of mutants 8 and 97 differ at falling edges 4,306 and 8,774 as
before. The runs ``cmac16``, ``cmac8``, ``backpressure``, ``program_races``
and ``reset_core``, which move the input FIFO most, were also played with
seeds 2, 3 and 4, each with and without ``+gaps``. All 30 pass and give
equal traces with and without mutant 26. Each differs from its seed 1 trace
but the six of ``cmac16`` and ``cmac8`` without gaps, whose cases take no
seed.

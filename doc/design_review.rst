Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each fault below was shown with a
failing case, and the plan and this specification were fixed before the
RTL was written. Bench runs are named by their plusargs (``test=NAME``), and
the floorplan and timing runs by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - With a context lead of 2 cycles the decoded controls arrived at edge
       4 while the step's data reached the operand registers at edge 3, so
       every step ran with an earlier step's controls and a bank operand
       arrived 3 cycles late.
     - Lead L = 7, derived in the cycle table of doc/plan.rst. The
       sequencer sends each data beat L cycles after its step.
     - ``test=schedule`` (link, register-file and bank operands in turn,
       back to back), ``test=cmac16 +gaps``
   * - DR-2
     - high
     - The sequencer went idle one cycle after its last issue while row 7
       still had about 64 cycles of work, so a waiting read-back returned
       stale data, a context load overwrote live words and a load just
       before a start reached row 0 late.
     - Busy is counted step by step until the last step has left row 7.
       Owner bits, context writes and waiting host accesses change only
       then. A start waits until every earlier request is carried out.
     - ``test=program_races``, RTL assertion of no host and array access
       to one macro in one cycle
   * - DR-3
     - high
     - A ready registered at the port let a refused beat count as taken,
       so data changed under a high valid and the next beat went out twice.
     - ``dfe_out_tready``, ``l1_out_ready``, ``axil_bready`` and
       ``axil_rready`` drive their output register's load enable directly.
     - ``test=backpressure`` with protocol assertions
   * - DR-4
     - high
     - A gap in the input shifted the step distance between a write and a
       later read, so results depended on gaps.
     - Schedule rules in doc/plan.rst, checked by the reference model.
     - ``test=cmac16`` and ``test=cmac16 +gaps`` give the same outputs
   * - DR-5
     - medium
     - Issue depended on ``dfe_out_tready``, but a receiver that waits for
       valid before ready deadlocked.
     - Issue never depends on ``dfe_out_tready``. Overflow beyond the
       FIFO is dropped, counted and flagged.
     - ``test=backpressure`` (sink waiting for valid, overflow count, flag
       and ``irq``)
   * - DR-6
     - medium
     - The 256x64 macro has no write mask, so a second half-word write lost
       the first.
     - Whole-word writes only, from both elements or through the packing
       register.
     - ``test=loads`` (PACK0 then WRITE_PACK1, then an L1 read)
   * - DR-7
     - medium
     - The platform's 256x64 model ORs writes and the 128x64 model is an
       empty stub.
     - Own behavioural models of both macros in sim/, used by every
       simulation.
     - ``test=loads`` (0x0F then 0xF0 reads 0xF0, zeros read zeros)
   * - DR-8
     - medium
     - A reset just before an edge left a ready high at that edge, and a
       one-cycle core reset during a waiting AXI write gave SLVERR while
       the core still carried the write out.
     - Readies gated by the clocked reset. The bridge takes a request only
       after seeing it low once since reset. Resets held four cycles.
     - ``test=reset_core``
   * - DR-9
     - medium
     - The plan claimed about 950 ps of logic per cycle, against about
       815 ps after clock-to-Q, setup, uncertainty and the 5% derate.
     - Budget restated as 810 ps. The last compression levels move into
       M2.
     - Synthesis of ``pe`` alone at SS with 5% OCV (runs/)
   * - DR-10
     - medium
     - A tile pitch of 90.7 um put tiles off the row grid and mirrored pins
       off the top's tracks.
     - Tile height 86.4 um, pitch 90.72 um, signal pins on M4, east column
       offset (see R-6).
     - Floorplan check of every tile pin against the top's tracks
   * - DR-11
     - none
     - Tile insertion delay was charged to the DFE output budget.
     - No fault: budgets count from the mean clock arrival. Port registers
       sit on one branch near their pins.
     - Top timing at SS after the clock tree, sign-off clocks check
   * - R-1
     - high
     - The register-file rule allowed a read 5 steps after the write. The
       entry changes at edge 5, so without bubbles the read got the old
       value and with one bubble the new one.
     - Minimum distance 6 steps, derived from the stage table, in the
       specification and the model's checker.
     - ``test=schedule`` (reads exactly 6 steps after the write, back to
       back, with a bubble after every step and with random gaps), model
       self-test rejects 5
   * - R-2
     - high
     - A program could start while read-back requests were still on their
       way down the spine, so a bank saw a host and an array access at
       once.
     - A pending start holds new L1 requests, and the first step issues
       only after every earlier request has been carried out at its tile.
     - ``test=program_races`` (START written during a 200-word READ and
       during a 200-word LOAD of an owned bank), RTL collision assertion
   * - R-3
     - medium
     - The synchronizer output fell at any point in the cycle and gated the
       readies directly, so a sender could see ready 1 while the array
       discarded the beat, and the AXI domain sampled a changing signal.
     - Two more flops without clear after each synchronizer. Only that
       clocked reset drives readies, synchronous resets and the status
       seen by the other domain.
     - ``test=reset_core`` (reset asserted 100 ps before an edge)
   * - R-4
     - medium
     - Nothing marked which steps take an input beat or send an output
       beat, so an accumulation of 16 products sent 16 beats.
     - ``emit`` bit in the context word qualifies row 7's push.
       ``SEQ_IN_MASK`` gives the sequencer each step's input consumption.
     - ``test=accumulate`` (16 products emitted once a pass, steps that
       take no input, spare beats kept in the FIFO)
   * - R-5
     - medium
     - The top's IR analysis had no power for the tiles, so the mesh would
       be judged with about an eighth of the real current.
     - Each tile's own sign-off power, SRAMs included, is entered as the
       ``cgra_row`` macro power of the top's analysis.
     - Top sign-off run top-signoff-2: 208.6 mW analysed, the eight tiles'
       8 x 24.8 mW plus the spine's 10.2 mW, drop 0.65%
   * - R-6
     - high
     - An east-column offset of 0.024 um puts the tiles' fins 3 nm off the
       die's 27 nm fin grid.
     - Offset of 0.216 um (8 fin pitches, 4.5 M4 pitches).
     - Floorplan check, fin grid and tracks

Findings on the first full pass
-------------------------------

The first full pass left the tile signed off and the top with gate-level
simulation and one tile budget open. Its reports, pictures and records were
then read for faults of the same kind, and each finding below was mended at
its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - finding
     - fix
     - test or run
   * - F-1
     - high
     - The tile's assertions fired before the tile reset acted, from a
       two-state random or all-ones start, so the top's gate-level runs
       failed on them alone (top-signoff-2, 0 of 24).
     - ``reset_observer`` arms them once the reset has been low for four
       edges, from declared start values that no drawn start overrides.
     - Runs top-gatesim-3 and row-gatesim-3 (24 of 24 each), the
       assertion arming check, run clean-2
   * - F-2
     - high
     - The spine took 774.8 ps of the load bus's 732.4 ps share, since the
       top flow timed the tile pins by the views alone (targets-1).
     - The top's repairs hold every tile input to the spine's share by an
       annotated setup check (flow/cgra_top/tile_budgets.tcl).
     - Targets check, budgets/load 609.6 ps (clean-2)
   * - F-3
     - medium
     - Global routing added 4,694 buffers against crosstalk on nets into
       and over the tiles, which no limit asks for.
     - The top's repair leaves that buffering off and keeps the buffers
       that slew and capacitance need, 48 in run top-repair-1 and 93 in
       run clean-2.
     - Run top-repair-1 (runs/top_repair.rst), sign-off electrical check
       in clean-2
   * - F-4
     - medium
     - The L1 output FIFO filled the channels of rows 0 and 1 and pushed the
       permute units up to 118 um from their pins.
     - Each permute unit is fenced beside its channel during global
       placement. The L1 port, load fan-out and read-back tree stay with
       the placer, for the reasons that the record gives.
     - Runs top-regions-2 to top-regions-10 (runs/top_regions.rst)
   * - F-5
     - medium
     - Ten mutants survived the bench, five in each level's draw.
     - Sharper checks of saturation, the read-out shifter, the drop counter
       and the status stage. The three left change no output.
     - Runs row-mutants-3 and top-mutants-3 (runs/mutants.rst)
   * - F-6
     - low
     - The plan still gave the spine 15,000 cells.
     - Measured figures stand beside the estimate, with the reason.
     - doc/plan.rst, Levels
   * - F-7
     - low
     - The GDS stages rebuilt on file dates while every other stage rebuilt
       on content.
     - Both GDS stages have content stamps.
     - ``make gds-top`` after a touched DEF rebuilds nothing

Review of release 1.1
---------------------

Release 1.1 answers SLVERR to a write to a read-only register, carried as
eco/rtl.patch on the frozen RTL (in commit 67bc1ec). The change was reviewed
as the plan was, from the requirements, the plan, the interface
specification and the patch only. The review found no fault in the patched
slave. The four findings below are faults of the documents, and each fix has
a check in the release 1.1 bench (designs/cgra_top_eco1.json, in commit
67bc1ec), in ``test=address_errors``, which also runs inside
``test=registers``. Each check named below failed on a scratch copy of the
patched RTL with a planted fault, with the lines given.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - finding and failing case
     - fix
     - test or run
   * - E-1
     - medium
     - The plan still listed release 1.0's refusals and had no entry for the
       change since the freeze. A write of ones to ``ID``, or of 0 to
       ``SEQ_STATUS``, while the sequencer is idle read as OKAY in the plan
       and as SLVERR in the interface specification and the patch.
     - The plan's AXI4-Lite slave section lists writes to the four
       read-only registers among the refusals, beside release 1.0's
       answer, and limits the busy refusal to the writable sequencer
       registers. Its RTL freeze section records release 1.1 as
       eco/rtl.patch, with its reason and its run record, runs/eco1.rst.
     - ``test=address_errors``, "writes to read-only registers" (each
       answered SLVERR and read back unchanged), and ``test=registers``
       (the ``ID`` write answered SLVERR). A fault that lets a
       ``BANK_OWNER`` write through to the core, as release 1.0 did, gave
       "AXI write 118 <= ffffffff answered 0, expected 2".
   * - E-2
     - medium
     - The slave's answer was given as "within a few AXI cycles", so the
       order of the checks could not be verified, and the text said that the
       time shows which check refused a write to ``SEQ_STATUS``. During an
       800-cycle core reset that write is answered one edge after its
       handshake by the read-only and the core-reset check alike. While a
       program waits for input it is answered at that time, and the writes
       that the core refuses 6 to 9 edges after their handshake.
     - The interface specification, "Error responses", and the plan,
       "Latencies and depths": the slave raises ``axil_rvalid`` or
       ``axil_bvalid`` at the first ``axi_aclk`` edge after the edge at
       which the address handshake completes. The time tells the slave's
       refusals from the core's, but not one of the slave's checks from
       another.
     - ``test=address_errors``, every SLVERR of the slave timed, in "partial
       strobes answered by the slave", "read-only registers written while
       busy", "errors during a core reset" and the other steps, and every
       refusal of the core later. A fault that answers a read-only write one
       edge late gave "refused write of 000 answered 2 edges after its
       handshake, expected 1".
   * - E-3
     - low
     - The access column gave ``DFE_DROP_COUNT`` "RO, write clears", which
       the new rule makes a refusal. After 24 drops a write of 0 to 0x130
       reads as SLVERR with the count kept, where the design answers OKAY
       and clears it.
     - The access is "R, write clears", so that RO marks exactly the four
       read-only registers. Release 1.0's entry is named beside it.
     - ``test=address_errors``, "DFE_DROP_COUNT written after 24 drops"
       (OKAY through the core, later than the slave's answers, then 0), and
       ``test=backpressure``, "output FIFO overflow". A fault that makes the
       count read-only gave "AXI write 130 <= 00000000 answered 2, expected
       0" and "AXI read 130 gave 00000018".
   * - E-4
     - low
     - Two release 1.0 sentences read against release 1.1. "Only writes to
       0x100 to 0x12C and to the pattern tables are refused while BUSY"
       makes a write to ``ID`` while busy OKAY and a write to
       ``BANK_OWNER`` the core's busy refusal, and the design answers both
       with the slave's SLVERR. The introduction of "Error responses" said
       that release 1.0 answered every such write OKAY.
     - BUSY adds refusals only for the writable sequencer registers and the
       pattern tables, and the refusals of "Error responses" apply at any
       time. Release 1.0's sentence is kept, marked as release 1.0's. The
       introduction names release 1.0's busy and core-reset refusals.
     - ``test=address_errors``, "read-only registers written while busy"
       (each of the four written with ones and zeros, answered one edge
       after its handshake, around a ``SEQ_REPEAT`` write that the core
       refuses later). Faults that move the refusal of ``ID`` or of
       ``BANK_OWNER`` into the core gave "refused write of 000 answered 6
       edges after its handshake, expected 1" and the same for 118 there.

Release 2.1
-----------

Release 2.1 adds two fields as a metal-only fix on release 2.0's layouts,
carried as eco/rtl.patch with its bench and model as eco/tb.patch and
eco/model.patch in commit 2395fef, and since folded into rtl/, tb/ and
model/ (doc/interface.rst, Bus error flag and Tile registers). The
rows give the case that release 2.0 fails, the change that answers it and
the check that shows it. The change has had no review of its own apart from
these checks. Each check failed on release 2.0's RTL and on scratch copies
of the patched RTL with planted faults, and passed on the patched RTL, in
the runs of runs/eco2_bench.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R-1
     - new function
     - A refused access shows only in its SLVERR response. On release 2.0
       a read of the unmapped word 0x5C0 leaves ``IRQ_STATUS`` 0 and
       ``irq`` low, with every enable set.
     - ``IRQ_STATUS`` bit [3] BUS_ERROR, set at the edge at which the
       response valid rises with SLVERR, whether the slave or the core
       refused, cleared by a write of 1 and enabled by ``IRQ_ENABLE`` bit
       [3]. Both reset with ``axi_aresetn``.
     - ``test=bus_error``, also inside ``test=registers``, whose address
       error checks expect BUS_ERROR after every refusal. On release 2.0 it
       gave "AXI read 00c gave 00000007 resp 0, expected 0000000f resp 0"
       and "read of the unmapped word 5C0: irq is 0". Runs eco2-fn-top and
       eco2-r20
   * - R-2
     - new function
     - A generator whose step reaches its length always wraps. On release
       2.0 row 0's ``AGU0`` with base 10, stride 7, length 40 and bit [25]
       set writes its seventh step at word 12, not 45, and reads bit [25]
       back as 0.
     - ``AGU0`` and ``AGU1`` bit [25] hold. With hold 1 a step with
       ``t >= length`` leaves the offset unchanged, until the register is
       written again. Hold reads back and resets to 0.
     - ``test=agu_hold``, also inside ``test=loads``. On release 2.0 it
       gave "after 10 steps, row 0 bank 0 (stride 7, length 40, hold 1)
       word 45 is eca1720ae556a0fb, expected 9179cfc742ca01b6". Runs
       eco2-fn-row and eco2-r20

Release 3.0 power
-----------------

Release 3.0 gates clocks that the function does not need, where the power
runs of release 2.1 show them (runs/release_3_0_power.rst). Each row gives
the case that the change answers and the cases that it could break, with
the tests that cover them. The change has had no review of its own apart
from these checks. The bench runs are those of the sign-off command's bench
check on the RTL and the netlists, and the reset check, the scan shift
through every chain, the coverage and the mutants are those of run
rec-3.0b.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - case
     - change
     - test or run
   * - P-1
     - power
     - Each SRAM macro's clock pin draws power on every edge whether or not
       ``ce_in`` is set. A gated macro clock could miss an access whose
       enable is set one edge ahead, such as a host read-back just after a
       load, a bank read in the first step of a program or an access in
       the first cycle after a core reset, and the clock tree stage could
       move the macro back onto the free-running tree.
     - Each SRAM wrapper clocks its macro through its own ``clock_gate``,
       enabled by the registered chip enable, with ``scan_en`` as test
       enable. ``ce_in`` keeps the chip enable. The clock tree stage
       leaves a macro on a gate of its own.
     - ``test=loads``, ``test=schedule``, ``test=program_races``,
       ``test=reset_core``, ``test=cmac16``, the four-state reset check,
       scan shift through every chain, coverage and mutants (rec-3.0b). The clock tree stage's log names each macro's
       gate, and the tile's power check shows the gated clock pins
       (power-h2-row, rec-3.0b)
   * - P-2
     - power
     - The configuration bus is registered in ``u_csr`` and again in nine
       units on every cycle, though it carries an access only now and then.
       Gated, the fields are unknown from reset to the first access, and a
       reader that looks at them without the valid would see them. A gate
       that scan does not open would stop its registers' shift.
     - ``u_csr`` clocks its bus fields only with ``issue_valid``, and the
       seven permute units, the sequencer and the DFE output port clock
       their copies only with ``cfg_valid``. Every reader qualifies them
       with the registered valid.
     - ``test=registers``, ``test=permute``, ``test=reset_core``, the
       four-state reset check, scan shift through every chain, coverage
       and mutants on the gates' enables (rec-3.0b)
   * - P-3
     - power
     - The sequencer's program registers sit on the free-running clock
       behind an enable that only a configuration write sets. Behind a
       gate they could keep a value through a reset, or miss a write that
       is followed at once by a start.
     - One gate for each program word, opened by a write to the word or by
       the reset. Each register loads 0 in reset and the written word
       otherwise, and the gate is its only load enable.
     - ``test=program_races``, ``test=schedule``, ``test=registers``,
       ``test=reset_core``, the four-state reset check, scan shift through
       every chain, coverage and mutants on the gates' enables (rec-3.0b)
   * - P-4
     - power
     - The load bus fields are registered at every trunk and branch stage
       on every cycle, though they carry a request in about 1% of the
       cycles of the workload. Gated, a tile sees the last request's fields
       while its valids are 0, and back-to-back words must still move one
       stage a cycle.
     - Each trunk stage and the branch stage clock their fields only with
       the valid of the request that enters them.
     - ``test=loads`` (bank loads of 256 words back to back, a read
       right after a load of one word), ``test=permute`` (L1 loads of every
       row), ``test=program_races``, ``test=reset_core``, the four-state
       reset check, scan shift through every chain, coverage and mutants
       on the gates' enables (rec-3.0b)

Release 3.0
-----------

Release 3.0 is a new base of both levels. Besides the clock gates above,
it changes how the layout is built, and each change answers a case that
release 2.0's layouts showed. The rows name the runs that chose each change
and the checks that hold the result.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - L-1
     - area
     - Release 2.0 stitched its chains by place alone. They changed clock
       gate 6,265 times at the top and 1,110 times in the tile, and those
       hops took 2,890 and 295 hold buffers (run holds-2.0,
       runs/hold_buffers_2_0.rst).
     - Chains are stitched by clock gate first and by place second at both
       levels (doc/plan.rst, Modes). In rec-3.0b's layouts a chain changes
       gate 202 times at the spine and 61 times in the tile.
     - Runs base-2.0 and stitch-0 to stitch-2 (runs/scan_stitch_3_0.rst).
       Scan shift through every chain with its polarity, the floorplan
       check of the chains, the targets check of spares off the chains and
       the sign-off command's hold at FF in ``shift`` (rec-3.0b)
   * - L-2
     - area
     - Release 2.0 repaired hold after the tree, on the global routes and
       in the routed repair, and padded every end that met the margin
       narrowly by a whole buffer. On its global routes 1,797 of the
       2,171 buffers served ends that already met the 10 ps margin (runs
       grt-pad-2.0 and grt-missed-2.0).
     - No hold repair on placement parasitics. The repair on global routes
       goes to 10 ps and the routed repair to 8 ps in the tile and 5 ps at
       the top, each at the ends under its margin alone. The margins come
       from the gap measured between the flow's timing and sign-off's. The
       hold buffers fall to 909 at the spine and 289 in the tile
       (rec-3.0b's layouts).
     - Runs hold-gap-2.0, grt-pad-2.0, grt-missed-2.0, hold-3.0-row-a and
       hold-clock-3.0 (runs/hold_clock_3_0.rst). The sign-off command's hold
       at FF in both modes at both levels, and flat timing (rec-3.0b)
   * - L-3
     - timing
     - The tree builder seated release 2.0's ``clk`` root buffer 15 um
       from the pin and built the trunk of BUFx8, so the spine's mean
       ``clk`` arrival at SS came to 531.0 ps. A faster trunk could move
       the port registers away from their clock's mean.
     - The root buffer stands at the pin and every trunk stage is a
       BUFx12f. The spine's mean arrival is 421.3 ps, and the port
       registers lie within 12.0 ps of their clock's mean (rec-3.0b's
       layouts).
     - Runs trunk-3.0-a to trunk-3.0-d and hold-clock-3.0
       (runs/hold_clock_3_0.rst). The targets check of the port registers
       within 30 ps of their clock's mean, the sign-off command's clocks
       check and flat timing (rec-3.0b)
   * - L-4
     - power
     - Release 2.1 spent 24.83 mW in the tile, of which about 4.7 mW was
       macro clock power that bought no access, and 10.24 mW in the spine,
       8.47 mW of it in registers and their clock (runs power-2.1-row and
       power-2.1-top).
     - The clock gates of rows P-1 to P-4. The tile draws 20.18 mW and the
       spine 8.92 mW of its own (rec-3.0b, estimates on typical-only
       SRAM views).
     - Runs power-h1-row, power-h2-row, power-h2-top, function-h2-row and
       function-h2-top (runs/release_3_0_power.rst). The sign-off
       command's power check against each level's goal, at most 24.40 mW
       for the tile and 9.50 mW for the spine's own power (rec-3.0b)

Release 3.0.1
-------------

Release 3.0.1 mends one fault of the AXI4-Lite slave and one budget of the
tile, in one new layout of both levels. The rows give the case that release
3.0 fails or eases, the change and the check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R-1
     - high
     - The slave raised its readies from the valids registered an edge
       before and moved on to the access whatever the valids were at the
       edge at which its readies were high. A master that drops its valids
       at the fall of ``axi_aresetn`` had a write of 0x1234 to
       ``SEQ_REPEAT`` that no handshake took carried out, and a read had
       the same cause.
     - The slave takes an access only if its valids were high at that
       edge, which the registered valids show in the first cycle after it,
       and else waits for the next request without an answer. Its own
       answer and the bridge's round trip keep their cycles.
     - ``test=reset_axi``, "AXI reset around the handshake of a
       core-register write", with the master that drops its valids at the
       fall (failed at two positions on release 3.0's RTL, passes all
       twelve in both simulators), coverage and mutants (rec-3.0.1b)
   * - R-2
     - medium
     - The tile's minimum output delay of -30 ps asked for 30 ps plus the
       8 ps uncertainty after the mean clock, though a spine register
       needs the tile's outputs held for 37 ps (doc/plan.rst, Tile port
       budgets). Timing against the budgets alone was 7 ps optimistic at
       FF.
     - The minimum output delay is -37 ps in both modes, in the
       constraints, the tile's sign-off budgets and the hand-off budgets.
     - The sign-off command's hold at FF at ``cgra_row`` in ``func`` and
       ``shift`` and its port budget check, hold at the top and flat
       timing (rec-3.0.1b)

Review of the speed grade plan
------------------------------

The plan's 1,105.92 MHz grade was reviewed from the requirements, the plan
and the grade's limits, with release 3.0's figures. Its levels
``cgra_row_1106`` and ``cgra_top_1106`` are not built yet, so every test
below is still to run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - SG-1
     - high
     - Tile port budgets kept as shares of the 904.22 ps period fall below
       what the spine's side measured on release 3.0's trials (row link
       226 ps against 239 ps, load bus 651 ps against 690 ps, read-back
       633 ps against 639 ps), and neither of the last two can take a
       register.
     - The faster grade's tile budgets are set in ps from what each side
       measures, one set for all eight tiles, in each grade's own
       configuration.
     - Port budget and slack checks at ``cgra_row_1106`` and
       ``cgra_top_1106``, flat timing at 1,105.92 MHz (open)
   * - SG-2
     - high
     - Chip port delays scaled with the period would leave the DFE's
       neighbour 73 ps short, since its 661 ps is unregistered front-end
       muxing that does not get faster (L1 51 ps, AXI4-Lite 113 ps).
     - The faster grade keeps 661, 460 and 1,017 ps, which leaves about
       213 ps from a DFE pin to its register.
     - Port budget checks and setup at SS on the ``dfe_*``, ``l1_*`` and
       ``axil_*`` ports at ``cgra_top_1106`` (open)
   * - SG-3
     - medium
     - The tile's worst path is SLVT and LVT full adders, and an SLVT swap
       of its slowest stage saves about 30 ps of the 84 ps needed, so
       threshold voltage alone does not close it.
     - The M1 to M2 stage split and a clock that launches 37 ps late are
       the larger levers.
     - The first measurement of the layouts at the faster grade, by path
       class (open)
   * - SG-4
     - medium
     - A grade that misses after three trials leaves items pending, which
       the release form of the sign-off command does not allow.
     - The 983.04 MHz levels take the release form, and the faster grade's
       levels run without it and must end SIGNOFF OPEN with only their
       listed items.
     - The release run (open)

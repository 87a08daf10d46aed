Crosstrees-CGRA specification
=============================

Crosstrees-CGRA is one vector-lane coarse-grained reconfigurable array of a
baseband SoC, built in ASAP7 for a core clock of 983.04 MHz. Eight row tiles
(``cgra_row``) form a pipeline. Samples arrive from the DFE at the south edge,
climb the four tiles of the west column, cross at the north end, come down the
four tiles of the east column and leave to the DFE at the south edge. Between
consecutive rows a lane-permute unit in the spine reorders the eight byte lanes
of each 64-bit beat. The spine (``cgra_top``) also holds the context
sequencer, the stream ports, the L1 load port and the AXI4-Lite slave.

You configure the array over AXI4-Lite, load the sample banks, context
memories and tile registers over the L1 port, and then start a program. The
sequencer issues one step per cycle, and every row executes the context word
of that step when the step's beat reaches it. The array never stalls.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - contents
     - cells (estimate)
     - macros
   * - ``cgra_top``
     - 7 lane-permute units, context sequencer, DFE stream ports, L1 port with
       load fan-out and read-back tree, AXI4-Lite slave, registers and bridge,
       reset synchronizers
     - 15,000 of its own; measured 23,034 synthesized and 27,763 placed
       (run rec-3.0b)
     - 8 ``cgra_row``
   * - ``cgra_row``
     - 2 processing elements, switchbox, 2 sample banks with address
       generators, context memory and decode, load and read-back unit
     - 26,000; measured 24,128 synthesized and 26,339 placed (run rec-3.0b)
     - 2 ``fakeram_256x64``, 1 ``fakeram7_128x64``

The spine came out half again as large as its estimate. In run rec-3.0
synthesis gives it 23,034 cells with 10,351 flops, of which 10,347 are on
the scan chains and 4 in the reset synchronizers. Most of the flops are
storage. In the first full synthesis (run top-signoff-2) the seven
lane-permute units held 3,815 flops in their pattern tables and stages, the
L1 port 2,603 in its input and output FIFOs and the DFE ports 2,308 in
theirs, and only the two ``BUS_ERROR`` flops have been added since. Layout
adds the clock trees, port and hold buffers, electrical repair and the spare
cells. The spine is placed with 27,763 cells: 27,423 logic cells, 909 of
them hold buffers, 320 spares and 20 tie cells. The tile synthesizes to
24,128 cells with 3,381 flops and is placed with 26,339: 26,033 logic cells,
289 of them hold buffers, 288 spares and 18 tie cells. The estimate stands
corrected by these figures, and nothing was added to or cut from the design
to meet it.

Earlier layouts were larger. The first full pass held 4,821 buffers against
crosstalk at the spine, which the top's repair has left out since run
top-repair-1. Release 2.0 placed 32,240 cells at the spine and 27,528 in the
tile, with 4,957 and 1,167 hold buffers. Most of the spine's served scan
hops between the registers of different clock gates, which the stitching
by clock gate removes (Modes), and the hold repair padded many ends that
already met its margin (runs/hold_clock_3_0.rst).

Ports and registers are listed in doc/interface.rst.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - domain
   * - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 10 ns
     - everything except the AXI4-Lite slave
   * - ``axi_aclk``
     - 2034.5 ps (491.52 MHz)
     - 10 ns
     - AXI4-Lite slave, interrupt registers, AXI side of the bridge

``axi_aclk`` is divided by two from the core clock outside the array, and its
rising edges coincide with every second rising edge of ``clk``. Both clocks
are timed together. The block cannot know which ``clk`` edge is an
``axi_aclk`` edge, so every signal between the domains is registered on both
sides and the bridge uses a four-phase handshake.

Each domain has an active-low reset (``rst_n`` for ``clk``, ``axi_aresetn``
for ``axi_aclk``). Each is synchronized by two flops with asynchronous clear
and then passed through two further flops without clear. The output of the
fourth flop is the domain's clocked reset. Every other control register of
the domain resets synchronously on it, and so do the port readies and valids.
Datapath registers have no reset. ``test_mode`` bypasses the two synchronizer
flops, so that the tester controls the reset directly.

Reset assertion therefore takes effect at the third rising edge of the
domain's clock after the reset input falls. Until that edge the ports work
normally, and a transfer accepted there is discarded when the reset acts,
except an AXI4-Lite access already passed to the bridge, which the core
completes without a response. From that edge until the reset ends, every
ready and valid output of the domain is 0. Release takes four or five edges
after the reset input rises. The first transfer can be made in the first
cycle in which a ready is 1 again. A reset must be held low for at least
four cycles of its own clock.

The core's clocked reset is registered once more in the spine and drives the
``rst_n`` input of each tile, which the tile treats as a synchronous reset.

A reset of one domain alone behaves as follows.

* Core domain in reset: ``dfe_in_tready``, ``l1_in_ready`` and every core
  valid output are 0. The FIFOs are emptied, the sequencer and its registers,
  the pattern tables and every tile register return to their reset values,
  and a program in progress is abandoned. The AXI slave answers every access
  to a core-domain address at once with SLVERR (read data 0) and passes
  nothing on, while the AXI-domain registers answer normally. A bridge access
  in flight when the core reset acts is completed with SLVERR.
* AXI domain in reset: every AXI ready and valid and ``irq`` are 0, and the
  interrupt registers return to 0. The core keeps running with its
  configuration.
* The core side of the bridge accepts a request only after it has seen the
  request line low at least once since its own reset ended, so a request that
  was answered with SLVERR during a core reset is never carried out later.
* SRAM contents (sample banks, context memories) survive both resets and are
  undefined at power-up. Register files, accumulators and packing registers
  are datapath state: they are not reset and their contents after a reset
  are undefined.

Clock gates
~~~~~~~~~~~

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate``
wrapper, with ``scan_en`` as test enable. A register that loads only now
and then is clocked through a gate rather than kept on the free-running
clock behind a load enable, because a register on the free-running clock
draws its clock power on every edge whatever its data does.

The same holds for the SRAM macros, whose clock pins draw power on every
edge whatever ``ce_in`` holds. Each SRAM wrapper therefore clocks its macro
through a gate of its own, enabled by the registered chip enable
(``memory_enable``), so the macro sees an edge only in a cycle in which it
reads or writes. ``ce_in`` still carries the chip enable, so a stray edge
does nothing. The clock tree stage leaves each macro on its own gate, which
the placer puts beside the macro.

At the spine these registers are gated:

.. list-table::
   :header-rows: 1

   * - registers
     - units
     - gate opens on
   * - configuration bus fields
     - ``u_csr``
     - ``issue_valid``
   * - copies of the configuration bus
     - the seven permute units, ``u_sequencer``, ``u_dfe_out``
     - ``cfg_valid``
   * - program registers, one gate for each word
     - ``u_sequencer``
     - a write to the word, or the reset
   * - load bus fields, one gate for each stage
     - ``u_load_fanout``
     - the valid of the request that enters the stage

Every reader of the configuration fields qualifies them with the registered
valid. A program register loads 0 in reset and the written word otherwise,
and its gate is its only load enable. A tile sees the last request's load
bus fields while its ``ld_valid`` and ``rb_req_valid`` are 0. The spine
has 21 such gates, and the tile one for each of its three macros.

Clock trees
~~~~~~~~~~~

Each clock tree starts at its port. The ``clk`` root buffer stands at the
``clk`` pin on the south edge, and every stage of the trunk above the
leaves is a BUFx12f, which carries the clock up the spine with the least
delay. The tree reaches each tile's ``clk`` pin early by about the tile's
own insertion, through one BUFx2 that holds the tile back, so that the
registers on both sides of every tile port see nearly the same edge. The
``axi_aclk`` tree is delayed at its root to match ``clk`` at the bridge.
Every port register lies within 30 ps of its clock's mean arrival, from
which the port budgets count.

In run rec-3.0b's layouts the spine's mean ``clk`` arrival at SS after the
clock tree stage is 421.3 ps, the tiles' ``clk`` pins are reached at 222 to
235 ps, the tile's own mean insertion is 215.1 ps and the port registers lie
within 12.0 ps of their clock's mean. Release 2.0's tree, with its root
buffer 15 um from the pin and a trunk of BUFx8 stages, put the spine's mean
at 531.0 ps (runs/hold_clock_3_0.rst).

Modes
-----

In ``func`` both clocks run at their functional periods with ``scan_en`` and
``test_mode`` at 0. In ``shift`` the tester drives both clock ports at
100 MHz in phase, ``scan_en`` and ``test_mode`` are 1 and both resets are
held inactive. Every flop is a scan flop except the four synchronizer flops.
No chain mixes ``clk`` and ``axi_aclk`` registers. Each tile has four chains,
which the spine passes straight to the top's scan ports. The spine adds
twelve ``clk`` chains and one ``axi_aclk`` chain. ``scan_en`` opens every
clock gate, so every gated register shifts.

The chains of both levels are stitched by clock gate first and by place
second. The flops below one gate form a group, and so do the flops of each
clock net that no gate drives. The groups are swept by their centres in a
serpentine over bands 10.8 um wide in the tile and 21.6 um at the spine, and
each group runs in a serpentine over strips of rows, starting from the
corner nearest the end of the group before it. The ungated flops of a clock
run in the middle of its order, with the gated groups split into halves
before and after them, so that each spine chain runs towards its scan
output pin. A chain thus changes gate only between groups. This matters
for hold, because a hop from one gate's registers to another's launches and
captures on clock paths that part high in the tree, and the derates leave
it short of hold at FF where a hop below one gate is not.

The order is then cut into chains of equal length. In run rec-3.0b's layouts
the tile's chains hold 846, 845, 845 and 845 flops, and the spine's twelve
``clk`` chains 842 each and its ``axi_aclk`` chain 243. A chain changes gate
61 times in all in the tile and 202 times at the spine. The spare flops are
inserted after stitching and are on no chain.

Row tile
--------

Data flow
~~~~~~~~~

Each row receives one 64-bit link beat per step from the permute unit before
it (row 0 from the DFE input), executes the step's context word in both
elements, and sends one 64-bit beat to the permute unit after it (row 7 to
the DFE output). A beat consists of a valid bit, 64 data bits, a 3-bit
pattern index for the permute unit after the row (``link_out_perm``) and an
emit bit (``link_out_emit``). The link also carries the step's 7-bit context
address with its own valid bit, ahead of the data by the context lead L.

Element ``e`` (0 or 1) produces a 32-bit result per step. The row's output
beat is ``{result1, result0}``.

Lane modes
~~~~~~~~~~

A 32-bit operand holds lanes as follows. Lanes are signed for arithmetic.

.. list-table::
   :header-rows: 1

   * - mode (code)
     - lanes
     - complex sample
     - accumulator lanes
   * - W32 (0)
     - one 32-bit lane
     - none
     - one of 80 bits, ``acc[79:0]``
   * - W16 (1)
     - bits [15:0] and [31:16]
     - I in [15:0], Q in [31:16]
     - two of 40 bits, lane i at ``acc[40i+39:40i]``
   * - W8 (2)
     - four bytes
     - sample 0 (I byte 0, Q byte 1), sample 1 (I byte 2, Q byte 3)
     - four of 20 bits, lane i at ``acc[20i+19:20i]``

Code 3 is reserved. The reference model rejects a program that uses it.

A bank word holds two complex 16-bit samples: I0 [15:0], Q0 [31:16],
I1 [47:32], Q1 [63:48]. Its low and high halves are W16 operands.

Operations
~~~~~~~~~~

Let ``w`` be the lane width. Arithmetic wraps modulo ``2^w`` unless the
operation saturates. ``sat_n(x)`` limits ``x`` to the signed range of
``n`` bits.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - lane result
   * - 0
     - PASS
     - a
   * - 1
     - ADD
     - a + b
   * - 2
     - SUB
     - a - b
   * - 3
     - ADDS
     - sat_w(a + b)
   * - 4
     - SUBS
     - sat_w(a - b)
   * - 5
     - MIN
     - the smaller of a and b
   * - 6
     - MAX
     - the larger of a and b
   * - 7
     - ABS
     - sat_w(\|a\|), b is not used
   * - 8
     - AND
     - a & b (bitwise over the word)
   * - 9
     - OR
     - a \| b
   * - 10
     - XOR
     - a ^ b
   * - 11
     - SHL
     - a shifted left by (b mod w), zeros in
   * - 12
     - SHRA
     - a shifted right arithmetically by (b mod w)
   * - 13
     - MUL
     - product p = a * b per lane, 2w bits
   * - 14
     - CMUL
     - complex product a * b per complex sample
   * - 15
     - CMULC
     - complex product a * conj(b) per complex sample

For SHL and SHRA the shift count of each lane is the low log2(w) bits of the
same lane of b.

CMUL gives ``re = aI*bI - aQ*bQ`` and ``im = aI*bQ + aQ*bI``. CMULC gives
``re = aI*bI + aQ*bQ`` and ``im = aQ*bI - aI*bQ``. In W16 the products are
accumulator lanes 0 (re) and 1 (im). In W8, sample k gives lanes 2k (re) and
2k+1 (im). CMUL and CMULC in W32 are reserved: the reference model rejects
them.

Multiplier operations (13 to 15) produce one product per accumulator lane in
every mode: one in W32, two in W16 and four in W8. Each product is
sign-extended to the accumulator lane width A (80, 40 or 20 bits).

Accumulator control
~~~~~~~~~~~~~~~~~~~

The 2-bit ``acc`` field acts on multiplier operations only. ALU operations
(0 to 12) leave the accumulator unchanged and ignore the field.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - accumulator lane
     - value v passed to read-out
   * - 0
     - NONE
     - unchanged
     - p
   * - 1
     - LOAD
     - p
     - p
   * - 2
     - ADD
     - sat_A(acc + p)
     - new acc
   * - 3
     - SUB
     - sat_A(acc - p)
     - new acc

The accumulator of a step sees the update of the previous valid step of the
same element, whatever the gap between them.

Read-out
~~~~~~~~

For multiplier operations each lane value v is rounded and saturated. With
rounding shift ``s`` (element register, 0 to 31), the lane becomes
``floor((v + 2^(s-1)) / 2^s)`` for s > 0, or v for s = 0, computed without
overflow, and is then saturated to the output lane width o (32 in W32, 16 in
W16, 8 in W8). Lane i is packed at bits ``[o*i + o-1 : o*i]`` of the 32-bit
word. For ALU operations the word is the ALU result.

The word then passes through the element's byte shuffle (element register,
bytes listed from byte 3 down to byte 0 of the output, in terms of input
bytes b3 b2 b1 b0):

.. list-table::
   :header-rows: 1

   * - code
     - output bytes
   * - 0
     - b3 b2 b1 b0
   * - 1
     - b1 b0 b3 b2
   * - 2
     - b2 b3 b0 b1
   * - 3
     - b0 b1 b2 b3
   * - 4
     - b1 b0 b1 b0
   * - 5
     - b3 b2 b3 b2
   * - 6
     - b0 b0 b0 b0
   * - 7
     - b3 b1 b2 b0

The shuffled word is the element's result. It goes to the link output, to
the element's register-file write port and to the bank write data.

Switchbox sources
~~~~~~~~~~~~~~~~~

Operands A and B of each element are selected by 3-bit source fields.

.. list-table::
   :header-rows: 1

   * - code
     - source
   * - 0
     - link word, bits [31:0]
   * - 1
     - link word, bits [63:32]
   * - 2
     - own register file: operand A reads port A, operand B reads port B
   * - 3
     - other element's register file, same port letter as the operand
   * - 4
     - bank 0 read word, bits [31:0]
   * - 5
     - bank 0 read word, bits [63:32]
   * - 6
     - bank 1 read word, bits [31:0]
   * - 7
     - bank 1 read word, bits [63:32]

Register file ``e`` has two read ports, A and B. Their addresses are the
fields ``rf_ra`` and ``rf_rb`` of element ``e``, whichever element uses the
data. A bank source gives the word that the same step reads from that bank.
There is no source that returns an element's own last result.

Register files
~~~~~~~~~~~~~~

Each element has ``RF_DEPTH`` 32-bit entries (8, see the trial synthesis
record). The context word's address fields are 4 bits wide. An address of
``RF_DEPTH`` or more is rejected by the reference model. When ``rf_we`` is 1
the result is written to entry ``rf_wa``.

Sample banks and address generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row has two banks of 256 words of 64 bits, single-ported and without a
write mask, each with an address generator (``bank_agu``) and a 32-bit
packing register. The generator's address is ``(base + offset) mod 256``.
When a step advances it, ``t = offset + stride`` and the offset becomes
``t - length`` if ``t >= length``, else ``t``. ``t`` is formed and compared
at full width, and the new offset is kept to 9 bits. Writing the
generator's register, and a tile reset, set the offset to 0. Otherwise the
offset carries over from one pass to the next and from one program to the
next, so you write the register before a program that needs a fresh start.

The register also holds a ``hold`` bit. With ``hold`` set, a step for
which ``t >= length`` leaves the offset unchanged, so the generator stays on
its last address until the register is written again. With ``hold`` clear
the generator wraps as above.

.. list-table:: Bank operation field (3 bits per bank)
   :header-rows: 1

   * - code
     - name
     - action
   * - 0
     - NONE
     - no access
   * - 1
     - READ
     - read the word at the generator's address, then advance
   * - 2
     - READ_HOLD
     - read the word, no advance
   * - 3
     - WRITE
     - write ``{result1, result0}``, then advance
   * - 4
     - PACK0
     - packing register takes result0, no access
   * - 5
     - PACK1
     - packing register takes result1, no access
   * - 6
     - WRITE_PACK0
     - write ``{result0, packing register}``, then advance
   * - 7
     - WRITE_PACK1
     - write ``{result1, packing register}``, then advance

Reads happen before the step's operands are taken and writes after its
results are made, so a step can read one bank and write the other.

Context word
~~~~~~~~~~~~

The context memory holds 128 words of 64 bits. Element 0 uses bits [26:0]
and element 1 bits [53:27], with the same layout relative to the element's
first bit.

.. list-table::
   :header-rows: 1

   * - bits (element 0)
     - field
   * - [3:0]
     - ``op``
   * - [5:4]
     - ``lane``
   * - [8:6]
     - ``src_a``
   * - [11:9]
     - ``src_b``
   * - [15:12]
     - ``rf_ra``
   * - [19:16]
     - ``rf_rb``
   * - [20]
     - ``rf_we``
   * - [24:21]
     - ``rf_wa``
   * - [26:25]
     - ``acc``

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [56:54]
     - ``bank0`` operation
   * - [59:57]
     - ``bank1`` operation
   * - [62:60]
     - ``perm``, pattern index of the permute unit after the row
   * - [63]
     - ``emit``, the step's beat leaves row 7 to the DFE output

Only row 7's ``emit`` bit has an effect. Row 7's ``perm`` field is not used.

Tile registers
~~~~~~~~~~~~~~

Written and read over the load bus (target 3).

.. list-table::
   :header-rows: 1

   * - word
     - register
     - fields
   * - 0
     - ``AGU0``
     - base [7:0], stride [15:8], length [24:16], hold [25]
   * - 1
     - ``AGU1``
     - as ``AGU0``
   * - 2
     - ``PE0_CFG``
     - rounding shift [4:0], shuffle [10:8]
   * - 3
     - ``PE1_CFG``
     - as ``PE0_CFG``

Other words, and reserved bits, read as 0 and ignore writes. All tile
registers reset to 0. A read-back of a tile register gives the register
zero-extended to 64 bits.

Schedule rules
~~~~~~~~~~~~~~

Because the array never stalls, a step with valid 0 (a bubble) changes no
state anywhere, and three rules make every result independent of bubbles.
The reference model rejects a program that breaks any of them.

#. A register-file entry is read no sooner than 6 valid steps after the step
   that writes it. The operand register loads at edge 0, the result
   register at edge 4, the entry at edge 5, and the first operand register
   that can see the new value loads at edge 6.
#. Over the whole program, each bank is either read or written by the
   array, never both (packing counts as a write).
#. A step takes a bank source only from a bank that the same step reads.

Reads of a register-file entry that the program has not written return the
entry's value from before the program.

Pipeline and context lead
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Element stages
   :header-rows: 1

   * - stage
     - work
   * - OP
     - switchbox output into operand registers A and B
   * - M1
     - partial products and compression to carry-save form, or the ALU
   * - M2
     - the last compression levels and the carry-propagate add
   * - AC
     - saturating lane accumulate (one-cycle loop), or pass of the ALU result
   * - RS
     - rounding, saturation, packing and byte shuffle into the result register

Every operation takes the same four cycles from the operand registers to the
result register.

The context address reaches the tile input register L cycles before the
step's data. Counting edges from the one at which the address is registered
at the tile's input:

.. list-table:: Context lead cycle table
   :header-rows: 1

   * - edge
     - context path
     - data path
   * - c
     - tile input register
     -
   * - c+1
     - address register beside the context memory
     -
   * - c+2
     - context memory read
     -
   * - c+3
     - word register
     -
   * - c+4
     - decoded control registers
     -
   * - c+5
     - bank address registers
     - (``link_out_ctx`` register loads, see below)
   * - c+6
     - bank read
     -
   * - c+7
     - bank output registers
     - tile input register
   * - c+8
     - operand registers (OP)
     - operand registers (OP)
   * - c+12
     - result register (RS)
     - result register

So L = 7. Each row sends its context address on ``link_out_ctx_*`` from a
register loaded at edge c+5, seven cycles before its result, and the spine
delays address and data alike.

Row-to-row hop
~~~~~~~~~~~~~~

The hop is exactly four cycles: result register to spine link register, spine
link register through the permute network to the permute register, permute
register to the next tile's input register, and input register through the
switchbox to the operand register. A step thus takes 8 cycles a row.

Spine
-----

Lane-permute units
~~~~~~~~~~~~~~~~~~

Unit u (0 to 6) sits between row u and row u+1. Its setting for a beat is
entry ``link_out_perm`` of its 8-entry pattern table. A pattern has 40 bits,
2 bits for each of the 20 switches of a Benes network on the eight byte
lanes of the beat (lane i is bits [8i+7:8i]).

The network has five stages, s = 0 to 4, which pair lanes differing in bit
2, 1, 0, 1 and 2 of the lane index. Switch k of a stage (0 to 3) takes the
k-th lowest lane p whose paired bit is 0 and its partner q. Its setting is
pattern bits ``[2(4s+k)+1 : 2(4s+k)]``:

.. list-table::
   :header-rows: 1

   * - setting
     - output p
     - output q
   * - 0 (straight)
     - input p
     - input q
   * - 1 (cross)
     - input q
     - input p
   * - 2 (broadcast p)
     - input p
     - input p
   * - 3 (broadcast q)
     - input q
     - input q

Pattern 0 is the identity. Tables reset to 0.

Context sequencer
~~~~~~~~~~~~~~~~~

A program is given by a start address S, a length N (1 to 128) and a repeat
count R. It runs R+1 passes over the context addresses S, S+1, ... S+N-1
(modulo 128). A start with N = 0 waits like any other start, runs no step,
never takes the bank owner bits and sets the DONE flag. A length above 128
runs that many steps a pass, with the addresses wrapping. The reference model
accepts lengths up to 128 only.

Each step whose address has its bit set in ``SEQ_IN_MASK`` consumes one beat
from the DFE input. The sequencer issues such a step only when the input FIFO
holds a beat that no earlier issued step has claimed. Otherwise it issues a
bubble and tries again in the next cycle. Steps that consume no input issue
in every cycle. Row 0 receives the claimed beat as its link word, and zero
for a step that consumes none.

The sequencer sends the step's address to row 0 and the step's data beat
L cycles later, and pops the claimed beat then. Row 7's beat is pushed to the
DFE output FIFO when both its valid and its emit bit are 1.

Busy, start and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~

Writing START while idle makes the start pending. While a start is pending,
the L1 port issues no new load or read-back request. The sequencer then
waits until every request issued earlier has been carried out at its tile,
sets the bank owner bits from ``SEQ_BANKS``, becomes busy and issues the
first step.

The sequencer stays busy until the last valid step has left row 7, which is
counted exactly, step by step. While busy, a host load or read-back to an
array-owned bank, and every load or read-back of a context memory or tile
register, waits at the spine. Loads and read-backs to other banks proceed.
When busy ends, the owner bits clear, waiting requests proceed and the DONE
interrupt flag is set.

DFE ports
~~~~~~~~~

The input port takes beats into a 16-entry FIFO. ``dfe_in_tready`` is 1
when the FIFO can take a beat. Beats leave the FIFO only for consuming
steps.

The output port is a constant-rate sink. Issue never depends on
``dfe_out_tready``. ``dfe_out_tvalid`` is 1 whenever the 16-entry output FIFO
holds a beat. A beat pushed while the FIFO is full is dropped and counted in
``DFE_DROP_COUNT``, and the DFE_OVERFLOW interrupt flag is set.

L1 port
~~~~~~~

Beats on ``l1_in`` are commands. A command is a header beat, followed for a
LOAD by its data beats.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - command: 1 LOAD, 2 READ
   * - [42:40]
     - row
   * - [33:32]
     - target: 0 bank 0, 1 bank 1, 2 context memory, 3 tile registers
   * - [23:16]
     - first word address
   * - [8:0]
     - word count (0 to 511)

Other header bits are ignored. A header with another command is consumed,
does nothing and sets the L1_CMD_ERROR interrupt flag. Word addresses step by
one per word and wrap within the target (256 words for banks, 128 for the
context memory, 256 for tile registers), also past the target's end. A LOAD
writes its data beats in order. A READ returns one beat per word on
``l1_out``, in order, at one beat per cycle while ``l1_out_ready`` is 1 and
nothing holds the command back. A LOAD takes one data beat per cycle.
Commands are carried out in order, and a read after a load to the same word
returns the loaded data.

Load bus and read-back
~~~~~~~~~~~~~~~~~~~~~~

The spine broadcasts the load bus (``ld_addr``, ``ld_data``) and read-back
address (``rb_req_addr``) to all tiles through registers about every 100 um,
and gives each tile its own ``ld_valid`` and ``rb_req_valid``. Requests reach
every tile in the order issued. The tile answers a read-back request with
``rb_valid`` and ``rb_data`` a fixed number of cycles later. The read-back
tree brings the answers to the north end with equal latency from every
tile, and the L1 port issues read requests only while its 32-entry output
FIFO has room for every answer in flight.

The load address is 10 bits: target [9:8] and word [7:0].

Latencies and depths
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile read-back, request at the tile pins to answer at the tile pins
     - 5 cycles
   * - L1 READ, header taken at ``l1_in`` to the first answer taken at
       ``l1_out``
     - 18 cycles
   * - load bus stages from the L1 port to a tile
     - 3
   * - read-back return stages to the north end
     - 4
   * - quiet time after the last L1 request leaves the L1 port before a
       pending start launches
     - 8 cycles
   * - last L1 request leaving the L1 port to the first step of a pending
       start, through the launch and issue registers
     - 12 cycles
   * - access that the slave answers itself, from the ``axi_aclk`` edge at
       which the address handshake completes to the edge at which
       ``axil_rvalid`` or ``axil_bvalid`` rises
     - 1 ``axi_aclk`` cycle
   * - core-domain register access over the bridge, from the ``axi_aclk``
       edge at which the address handshake completes to the edge at which
       ``axil_rvalid`` or ``axil_bvalid`` rises
     - 18 ``clk`` cycles (9 ``axi_aclk`` cycles), 12 for a write that the
       core refuses
   * - DFE input FIFO
     - 16 beats
   * - DFE output FIFO, output register included
     - 16 beats
   * - L1 input buffer
     - 4 beats
   * - L1 output FIFO
     - 32 beats

The DFE output FIFO judges fullness at the start of a cycle, so a beat that
arrives while 16 are held is dropped even if one leaves in the same cycle.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave handles one access at a time and takes no new address until the
response of the access before has been taken. When a read and a write are
both waiting, the read is served first, so a read and a write of one
register presented together return the value from before the write. A
write is accepted only with ``axil_awvalid`` and ``axil_wvalid`` both high,
and takes the whole word: a write with ``axil_wstrb`` other than 4'hF is
answered with SLVERR and changes nothing. An unmapped address gives SLVERR,
with read data 0. A write to a read-only register (``ID``,
``RESET_STATUS``, ``SEQ_STATUS`` or ``BANK_OWNER``) is answered with SLVERR
and changes nothing.

The slave answers these refusals itself, as it answers the AXI-domain
registers and every core-domain access while the core is in reset, and
passes nothing to the core. Other core-domain accesses pass through the
bridge and are answered later. Writes to the writable sequencer registers
(0x100 to 0x12C) or to the pattern tables while the sequencer is busy or a
start is pending are refused by the core, with SLVERR, and change nothing.
The interface specification, section "Error responses", gives the order in
which the refusals apply.

``irq`` is 1 while any flag of ``IRQ_STATUS`` is set with its enable.

``IRQ_STATUS`` bit [3] (``BUS_ERROR``) is set at the
``axi_aclk`` edge at which the slave raises ``axil_bvalid`` or
``axil_rvalid`` with SLVERR, whether the slave or the core refused the
access, and ``IRQ_ENABLE`` bit [3] enables it. It is cleared by writing 1,
a set wins over a clear at the same edge, and both bits reset to 0 with
``axi_aresetn`` (doc/interface.rst).

Timing budget
-------------

The clock period is 1017.25 ps at SS (0.63 V, 100 C). From it you take the
30 ps setup uncertainty, about 95 ps of scan-flop clock-to-Q and about 36 ps
of setup, which leaves 856 ps. The 5% late derate then brings the logic
budget of a stage to about 815 ps, and the design is planned at 810 ps.

A sum of two 16x16 products needs about six levels of 3:2 compression
(about 600 ps of full adders at SS) plus 150 to 200 ps of partial-product
selection and lane gating. M1 therefore ends two compression levels early,
and M2 finishes them before its carry-propagate add. The saturating
accumulate is a single stage whose loop closes in one cycle.

SRAM clock-to-Q is about 218 ps, 240 ps with the 10% derate that the
typical-only views carry. Every SRAM output is registered beside the macro
before it meets the switchbox, and every SRAM input comes from a register
beside the macro, with room for the hold buffers that its 50 ps hold
requirement needs at every corner.

The DFE ports have 661 ps of outside delay. That leaves 1017.25 - 661 - 30
= 326 ps between the pin and the port register, so every DFE input except
``dfe_out_tready`` goes straight to a flop and every DFE output comes
straight from one. The L1 ports leave 527 ps and the AXI4-Lite ports, on
the 2034.5 ps clock, 988 ps.

Long spine paths (load fan-out, read-back, configuration) are registered
about every 100 um.

Tile port budgets
-----------------

Every tile input goes straight to a register and every tile output leaves
from one. One set of budgets serves all eight tiles. The budgets count from
the mean clock arrival at the registers, as the top's do, and give the spine
its share of the period by port group. The tile keeps the rest, less the
30 ps uncertainty. The top's flow holds the spine to these shares at the
tile pins while it repairs, since the tile's views alone would let the
spine take more. ``make handoff-budgets`` writes the top's port budgets and
these tile budgets as one set, build/handoff/budgets/budgets.csv, from
constraints/budgets.tcl and the SDCs of both levels, and its tile rows are
the set that all eight copies meet.

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - spine's share
     - spine (ps)
     - tile (ps)
   * - ``link_in_*``
     - input
     - 25%
     - 254
     - 733
   * - ``ld_*``, ``rb_req_*``
     - input
     - 72%
     - 732
     - 255
   * - ``rst_n``
     - input
     - 70%
     - 712
     - 275
   * - ``scan_in``
     - input
     - 65%
     - 661
     - 326
   * - ``link_out_*``
     - output
     - 30%
     - 305
     - 682
   * - ``rb_valid``, ``rb_data``
     - output
     - 70%
     - 712
     - 275
   * - ``scan_out``
     - output
     - 70%
     - 712
     - 275

The links meet spine registers beside the tile pins. A spine register at SS
(SDFHx2, 60 ps clock slew, driving a pin up to 40 um away) has a clock-to-Q of
139 ps, 146 ps derated, and its clock can trail the mean by 30 ps. With about
25 ps of repeater and wire that is 201 ps, so 25% leaves 53 ps of margin on
``link_in``. On ``link_out`` the spine register's derated setup of 39 ps, a
clock up to 30 ps early and about 55 ps of repeater and hold buffers take
124 ps, and 30% leaves room for the detours of the crowded spine.

The load bus, read-back, reset and scan ports are driven from registers
that serve several tiles over up to 100 um of spine, through up to eight
buffers. On the routed top these groups took 550 to 690 ps on the spine's
side (run top-route-1), so the spine keeps 65 to 72% of the period and the
tile registers them at its pins.

The minimum input delay is +30 ps. A spine register's fastest clock-to-Q at
FF is 62 ps derated and its clock can lead the mean by 30 ps, so its data
never changes sooner than 32 ps after the mean. A spine register holds for
7 ps at FF after a clock that can trail the mean by 30 ps, so the tile must
hold its outputs for 37 ps, and the minimum output delay is -37 ps.

In shift mode the maximum delays are 25% of the 10 ns period on inputs and
20% on outputs, and the minimum delays are the same as in functional mode.

Power
-----

The static drop is limited to 3% of the supply on each rail. Because the
tile's grid hangs off the top's grid, the two drops add, so the limit is
shared as 2.2% at the top and 0.8% inside the tile. SRAM power is taken as
3.0 mW for each 256x64 macro and 1.8 mW for each 128x64 macro. The top's
analysis counts each tile with its own signed-off power, SRAMs included.

Floorplan
---------

The two 256x64 banks (16.72 x 42 um each) stand one above the other along
the tile's east edge with their pins facing west, so they set the tile
height: 2 x 42 um plus margins gives 86.4 um, which is 320 rows of 0.27 um
and 1,800 M4 pitches of 0.048 um. The tile width follows from the
synthesized cell area at a starting utilization of 53%.

The tile synthesized to about 3,360 um2 of cells, which with the 1,766 um2
of macros at 53% gives a core of 112.32 x 86.4 um (9,704 um2, 2,080 sites
by 320 rows, 1.3:1).

The top places the tiles on a vertical pitch of 90.72 um (336 rows, a
multiple of 2.16 um), which leaves 4.32 um channels. Four tiles and three
channels take 358.6 um. The spine's own logic (about 23,300 cells and
10,300 flops) filled a 20 um spine to 85% with hot spots of 117%, so the
spine takes 26.082 um. Two tile columns and the spine make a core of
250.722 x 363.150 um (91,050 um2, width to height 0.69, within 5% of 2:3)
inside a die of 255.042 x 367.470 um (93,720 um2). The west column (rows
0 to 3, south to north) is placed MY so that the port edge faces the spine.
The east column (rows 7 to 4, south to north) is placed MX, so its port
edge also faces west and ``link_in`` comes to the north. Under MX a pin on
the tile's track grid lands half an M4 pitch off the top's grid, so the
east column is offset by 0.216 um, which is 4.5 M4 pitches and exactly 8
fin pitches of 27 nm. An offset of 0.024 um would also fix the tracks but
would take the tiles' fins off the die's fin grid. The tile's abstract
carries ``SYMMETRY X Y``, so that both placements are legal to a reader of
the LEF.

The spine's units follow the data flow. The sequencer and the DFE ports sit
at the south end beside their pins, and the AXI-Lite slave and the bridge at
the north end. During global placement each lane-permute unit is fenced
across the spine beside the channel between the two rows that it joins,
about 18 um high. A west and an east channel meet the spine at the same
height, so their two units stack there. The fences
are dropped before legalization, so that clock and repair buffers are
placed freely. The L1 port, the load fan-out and the read-back tree are left
to the placer. The north end cannot hold the whole L1 port beside the
permute unit there, and the load fan-out and the read-back tree serve all
eight tiles. runs/top_regions.rst gives the runs that showed this.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a fault found after
tape-out can be fixed by a change to the metal layers alone. A group holds
16 spares and a tie cell (TIELOx1). The spares are one each of NAND2, NOR2,
AOI21, OAI21, AO32, OA22, XOR2, AO22, INVx4 and BUFx4f, two AND2 and two
scan flops (SDFHx1). The tile adds AO21 and XNOR2, and the spine OAI22 and
AND3. With the group's inverter on its select the AO22 makes a multiplexer,
and each flop has an AND2 for a synchronous reset, the way the registers of
both levels take theirs.

The tile's spares are SLVT, because its worst setup paths run mostly through
SLVT and LVT cells and a fix must not be slower than the gates it bypasses.
The spine's spares are LVT. Its worst setup paths are RVT port paths, so a
fix there needs a gate faster than the ones it bypasses, and LVT gives that
for less leakage than SLVT.

The places come from each level's own global placement, by clustering its
placed logic cells. Covering groups come first, and their centres are moved
until every logic cell lies within 20 um of one in the tile and within
30 um at the spine. The pins of the die and of the macros count among the
places to cover, since repair puts port and hold buffers beside them after
the spares are in. The flow aims at 17 and 24 um, which leaves room for
legalization. The covering settles on a sample of the cells, whose reach
can fall short of every cell's, so the centre nearest the farthest of all
cells is then pulled towards it step by step. A group is added at a cell
only where pulling leaves that cell too far, since a group added for the
sample's shortfall alone would cover almost nothing. Further groups then go among the dense control logic, at the
middles of the cells whose nets reach it. In the tile these are the context
decode, the load unit and the bank address generators, and at the spine the
AXI4-Lite slave with its registers and bridge, the sequencer and the stream
ports. The settings ask for 14 covering and 4 control groups in the tile
and for 10 of each at the spine. Every centre is kept clear of the macro
halos, the tile halos at the spine and the placement blockages, and each
group is built as a stack of four rows about its centre.

In run rec-3.0b's layouts the tile has 18 groups of 16, which makes 288
spares, 1.11% of the 26,033 other placed standard cells, and the spine has
20 groups of 16, 320 spares, 1.17% of its 27,423. Every logic cell lies
within 17.4 um of a spare of each kind in the tile and within 26.1 um at
the spine. Release 2.0 placed as many groups, at 1.06% and 1.00% and within
17.5 and 27.1 um (run rec-2.0). The integration notes, section Spare cells,
list every group with its place.

The spares are inserted after global placement and scan stitching and
before the clock tree, so detailed placement legalizes them with the logic.
Every input of a group, the flops' clock, data, scan input and scan enable
included, is tied low through the group's own tie cell, and every output is
left open. The spares are on no scan chain and never on the clock tree. The
gates and the ties are dont_touch, which keeps repair off them. The flops
are left free, because a held flop stops the tree builder.

The tile's starting utilization stays 53% of the synthesized netlist, which
holds no spares. The tile's 18 groups and their ties take 43.04 um2 (run
rec-2.0, with the same groups as release 3.0), 0.44% of the tile's
9,704 um2 core, out of the room that placement leaves. At the spine the 20
groups take 47.24 um2, 0.54% of the 8,737 um2 that its rows cover.

RTL freeze
----------

The RTL is frozen at commit 4d5bd82, which gave the spine its twelve
``clk`` scan chains and one ``axi_aclk`` chain. A later RTL change needs a
reason from a sign-off report, a review finding or a failing test, and the
run record that gives it.

Changes since the freeze:

* The tile's assertions are armed by ``reset_observer`` once the tile reset
  has been low for four edges, the least reset that the interface allows. A
  two-state random or all-ones start had made them fire before the reset
  reached the tile, so that the top's gate-level runs failed on the
  assertions alone (run top-signoff-2, check gatesim, 0 of 24). The declared
  start values of the observer are set after any drawn start state, so a
  random start cannot arm it, and once armed each assertion is as strict as
  before. The top's 24 gate-level runs pass with the change (run
  top-gatesim-3). Synthesis removes the observer, since only assertions read
  it, and the tile netlist is unchanged.

* Release 1.1 answers SLVERR to a write to ``ID``, ``RESET_STATUS``,
  ``SEQ_STATUS`` or ``BANK_OWNER``, where release 1.0 answered OKAY, so that
  software sees such a write refused as the chip's other AXI4-Lite slaves
  show it. The change is one address compare in the decode of
  ``axil_slave`` and adds no flop. Release 1.1 carried it as a patch on the
  frozen RTL and took it into release 1.0's database by an ECO (run record
  runs/eco1.rst). From release 2.0 it is in ``rtl/axil_slave.sv``, and the
  bench that checks it is the locked bench, since both levels are laid out
  again from the RTL. runs/eco1.rst, section The change in the RTL, gives
  the reason.

* Release 2.1 added ``BUS_ERROR``, bit [3] of ``IRQ_STATUS`` and
  ``IRQ_ENABLE``, so that a refused access can raise ``irq``, and the
  ``hold`` bit [25] of ``AGU0`` and ``AGU1``, so that a generator can stop on
  its last address instead of wrapping (doc/design_review.rst, Release 2.1).
  It carried them as patches and built them from release 2.0's spare cells
  in a metal-only fix (runs/release_2_1.rst). From release 3.0 they are in
  ``rtl/axil_slave.sv``, ``rtl/bank_agu.sv``, ``rtl/row_load.sv`` and
  ``rtl/cgra_row.sv``, and the bench that checks them is the locked bench,
  since both levels are laid out again from the RTL.

* Release 3.0 clocks the SRAM macros and the spine registers that load
  rarely through clock gates (Clock gates), to meet each level's power
  goal on the locked workload: at most 24.40 mW for the tile and 9.50 mW for
  the spine's own power. runs/release_3_0_power.rst gives release 2.1's
  power by unit, which chose the registers, and doc/design_review.rst,
  Release 3.0 power, the cases that the gates could break and the tests
  that cover them.

Crosstrees-CGRA interfaces
==========================

Top-level ports (``cgra_top``)
------------------------------

Every output is driven from a flop. Every input is registered at the port
except the four ready inputs (``dfe_out_tready``, ``l1_out_ready``,
``axil_bready``, ``axil_rready``), each of which drives the load enable of its
output register directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asynchronous assertion
   * - ``axi_aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, edge-aligned
   * - ``axi_aresetn``
     - in
     - 1
     - ``axi_aclk``
     - AXI reset, active low
   * - ``dfe_in_tdata``
     - in
     - 64
     - ``clk``
     - input beat, two complex 16-bit samples
   * - ``dfe_in_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``dfe_in_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``dfe_out_tdata``
     - out
     - 64
     - ``clk``
     - output beat
   * - ``dfe_out_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``dfe_out_tready``
     - in
     - 1
     - ``clk``
     - not registered at the port
   * - ``l1_in_data``
     - in
     - 64
     - ``clk``
     - command and load beats
   * - ``l1_in_valid``
     - in
     - 1
     - ``clk``
     -
   * - ``l1_in_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``l1_out_data``
     - out
     - 64
     - ``clk``
     - read-back beats
   * - ``l1_out_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``l1_out_ready``
     - in
     - 1
     - ``clk``
     - not registered at the port
   * - ``axil_awaddr``
     - in
     - 12
     - ``axi_aclk``
     -
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - ``axi_aclk``
     -
   * - ``axil_wdata``
     - in
     - 32
     - ``axi_aclk``
     -
   * - ``axil_wstrb``
     - in
     - 4
     - ``axi_aclk``
     - must be 4'hF
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - ``axi_aclk``
     -
   * - ``axil_bresp``
     - out
     - 2
     - ``axi_aclk``
     - OKAY (0) or SLVERR (2)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - ``axi_aclk``
     - ``axil_bready`` not registered at the port
   * - ``axil_araddr``
     - in
     - 12
     - ``axi_aclk``
     -
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - ``axi_aclk``
     -
   * - ``axil_rdata``
     - out
     - 32
     - ``axi_aclk``
     -
   * - ``axil_rresp``
     - out
     - 2
     - ``axi_aclk``
     -
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - ``axi_aclk``
     - ``axil_rready`` not registered at the port
   * - ``irq``
     - out
     - 1
     - ``axi_aclk``
     - level interrupt
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 45
     -
     - bits 31:0 tile chains (row r, chain c at 4r+c), 43:32 spine chains on clk, 44 the spine chain on axi_aclk
   * - ``scan_out``
     - out
     - 45
     -
     - as ``scan_in``

The AXI4-Lite ports have no ``prot`` signals.

Tile ports (``cgra_row``)
-------------------------

Every tile output comes from a flop and every tile input goes to one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``link_in_valid``
     - in
     - 1
     - step valid of the incoming data beat
   * - ``link_in_data``
     - in
     - 64
     - incoming link word
   * - ``link_in_ctx_valid``
     - in
     - 1
     - step valid, L cycles ahead of the data
   * - ``link_in_ctx_addr``
     - in
     - 7
     - context address of the step
   * - ``link_out_valid``
     - out
     - 1
     -
   * - ``link_out_data``
     - out
     - 64
     - ``{result1, result0}``
   * - ``link_out_perm``
     - out
     - 3
     - pattern index for the permute unit after the row
   * - ``link_out_emit``
     - out
     - 1
     - the step's ``emit`` bit
   * - ``link_out_ctx_valid``
     - out
     - 1
     - L cycles ahead of ``link_out_valid``
   * - ``link_out_ctx_addr``
     - out
     - 7
     -
   * - ``ld_valid``
     - in
     - 1
     - load for this tile
   * - ``ld_addr``
     - in
     - 10
     - target [9:8], word [7:0]
   * - ``ld_data``
     - in
     - 64
     -
   * - ``rb_req_valid``
     - in
     - 1
     - read-back request for this tile
   * - ``rb_req_addr``
     - in
     - 10
     - as ``ld_addr``
   * - ``rb_valid``
     - out
     - 1
     - read-back answer, a fixed latency after the request
   * - ``rb_data``
     - out
     - 64
     -
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 4
     -
   * - ``scan_out``
     - out
     - 4
     -

Registers
---------

AXI4-Lite addresses are byte addresses of 32-bit words. Registers at 0x000 to
0x00C are in the AXI domain and answer while the core is in reset. All others
are in the core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43475241
   * - 0x004
     - ``RESET_STATUS``
     - RO
     - [0] core domain in reset
   * - 0x008
     - ``IRQ_STATUS``
     - R/W1C
     - [0] DONE, [1] DFE_OVERFLOW, [2] L1_CMD_ERROR, [3] BUS_ERROR
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - [3:0], as ``IRQ_STATUS``
   * - 0x100
     - ``SEQ_CTRL``
     - WO (reads 0)
     - [0] START
   * - 0x104
     - ``SEQ_STATUS``
     - RO
     - [0] BUSY, [1] START_PENDING, [2] LOAD_ACTIVE
   * - 0x108
     - ``SEQ_START``
     - RW
     - [6:0] first context address
   * - 0x10C
     - ``SEQ_LENGTH``
     - RW
     - [7:0] steps per pass, 0 to 128
   * - 0x110
     - ``SEQ_REPEAT``
     - RW
     - [15:0] passes minus one
   * - 0x114
     - ``SEQ_BANKS``
     - RW
     - [15:0] banks owned by the array while busy, bit 2r+k for bank k of
       row r
   * - 0x118
     - ``BANK_OWNER``
     - RO
     - [15:0] current owner bits
   * - 0x120 to 0x12C
     - ``SEQ_IN_MASK0`` to ``SEQ_IN_MASK3``
     - RW
     - bit i of mask j: address 32j+i consumes a DFE input beat
   * - 0x130
     - ``DFE_DROP_COUNT``
     - R, write clears
     - [31:0] dropped output beats, saturating
   * - 0x400 + 0x40u + 8e
     - ``PERM_PAT_LO``
     - RW
     - unit u (0 to 6), entry e (0 to 7), pattern bits [31:0]
   * - 0x404 + 0x40u + 8e
     - ``PERM_PAT_HI``
     - RW
     - pattern bits [39:32] in [7:0]

Reserved bits read 0 and ignore writes. Core-domain registers reset to 0.
Address bits [1:0] are ignored. RO marks exactly the four read-only
registers, ``ID``, ``RESET_STATUS``, ``SEQ_STATUS`` and ``BANK_OWNER``.
``DFE_DROP_COUNT`` is not one of them, since a write clears it.

Every word of the 4 KB window that the table does not list holds no
register. These words are 0x010 to 0x0FC, 0x11C, 0x134 to 0x3FC and 0x5C0 to
0xFFC, which lies above the last pattern entry (0x5BC, unit 6, entry 7).

Error responses
~~~~~~~~~~~~~~~

An access that is refused is answered SLVERR, a refused read returns data 0,
and a refused access changes no register but BUS_ERROR (see "Bus error
flag" below). The table gives the answer to each kind of access that can be
refused. The last row gives ``DFE_DROP_COUNT``, which takes a write although
it is not RW, and which the slave does not refuse. The test column names the
bench's checks.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - access
     - answer
     - test
   * - read or write of a word that holds no register
     - SLVERR
     - ``address_errors``, "first and last word of every hole" (both ends of
       each hole, read and written, also with address bits [1:0] set, and
       six random words of each) and "one word in four across the window"
   * - write to ``ID`` or ``RESET_STATUS``
     - SLVERR
     - ``address_errors``, "writes to read-only registers" (all ones and all
       zeros, each read back unchanged)
   * - write to ``SEQ_STATUS`` or ``BANK_OWNER``
     - SLVERR
     - ``address_errors``, the same check, and "read-only registers written
       while busy"
   * - write with ``axil_wstrb`` other than 4'hF
     - SLVERR
     - ``registers``, "write strobes", and ``address_errors``, "partial
       strobes answered by the slave" (every strobe below 4'hF, on AXI-domain,
       core-domain and read-only registers and on each hole)
   * - write to a writable sequencer register (0x100 to 0x12C) or to a
       pattern table while BUSY or START_PENDING
     - SLVERR
     - ``registers``, "writes while busy", and ``address_errors``, "writes
       refused while busy beside unmapped ones"
   * - core-domain access while the core is in reset
     - SLVERR
     - ``reset_core``, "core reset mid-cycle with traffic running", and
       ``address_errors``, "errors during a core reset"
   * - write to ``DFE_DROP_COUNT``
     - OKAY, the count clears
     - ``backpressure``, "output FIFO overflow" (a count of 24 cleared), and
       ``address_errors``, "DFE_DROP_COUNT written after 24 drops" (answered
       through the core, later than the slave's own answers, and read back 0)

When more than one of these cases applies to an access, the answer is
SLVERR whichever applies, and nothing changes. The slave judges an access in
this order: the write strobes, a write to a read-only register, a word that
holds no register, a core-domain access while the core is in reset, and last
the refusal of writes while BUSY or START_PENDING, which the core makes.

The first four are answered by the slave itself and pass nothing to the
core. The slave raises ``axil_rvalid`` or ``axil_bvalid`` at the first
``axi_aclk`` edge after the edge at which the address handshake completes
(for a write, the edge at which the slave takes the address and the data
together), so you can take the response at the second edge at the earliest.
It answers the AXI-domain registers at the same time. An access that passes
to the core is answered later, after the bridge's round trip (the plan,
section "Latencies and depths"). A write to ``SEQ_STATUS`` or ``BANK_OWNER``
is therefore always answered at the slave's time and never reaches the core,
whether the sequencer is busy, the core is in reset or neither. The time of
an answer shows whether the slave or the core refused an access, but not
which of the slave's four checks did. Every SLVERR that the slave gives in
``address_errors`` is held to this time, and every refusal that the core
makes there to a later one.

Bus error flag
~~~~~~~~~~~~~~

BUS_ERROR, bit [3] of ``IRQ_STATUS``, lets a refused access raise ``irq`` as
well as its SLVERR response. The flag is set at the ``axi_aclk`` edge at
which the slave raises ``axil_bvalid`` or ``axil_rvalid`` with SLVERR, for
every refusal of the table above, whether the slave or the core made it. An
answer OKAY leaves the flag as it is. You clear it by writing 1 to bit [3],
as the other flags. A set and a clear at the same edge leave it set, as they
leave bits [2:0].

``IRQ_ENABLE`` bit [3] enables the flag, and ``irq`` follows it as it follows
bits [2:0]. Both bits reset to 0 with ``axi_aresetn``. A core reset leaves
them, so an access refused during a core reset sets BUS_ERROR, and the flag
stays set after the core reset ends.

The slave serves one access at a time and never refuses a write to
``IRQ_STATUS`` with ``axil_wstrb`` 4'hF, so a set and a clear of BUS_ERROR
never fall on one edge at the ports. A write of ones to ``IRQ_STATUS`` with
any other strobe is refused, so it sets BUS_ERROR and clears nothing.

The checks of BUS_ERROR are the bench's ``bus_error`` checks. They run alone
as ``+test=bus_error`` and inside the ``registers`` run, and the address
error checks there expect BUS_ERROR after every refusal.

Tile registers
~~~~~~~~~~~~~~

The four tile registers of each row are written and read over the L1 port,
at target 3 (the plan, section "Tile registers").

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

When a step advances a generator, ``t = offset + stride`` (the plan, section
"Sample banks and address generators"). ``t`` is formed and compared at full
width, and the new offset is kept to 9 bits. With hold 0 the offset becomes
``t - length`` if ``t >= length``, else ``t``. With hold 1 a step with ``t >=
length`` leaves the offset unchanged, so the generator stays on its last
address until its register is written again. A length of 0 with hold 1
therefore keeps the generator on its base. Writing the register sets the
offset to 0 whatever hold is, and a tile reset sets the offset and every
field, hold included, to 0. Hold reads back at bit [25].

The checks of hold are the bench's ``agu_hold`` checks. They run alone as
``+test=agu_hold`` and inside the ``loads`` run: every generator of every
row with hold 1 and with hold 0, strides below and above the length and a
length of 0 ("10 steps"), a second program that starts where the first left
each generator ("4 more steps in a second program"), the registers written
again ("3 steps after the registers were written again"), the read-back of
bit [25] ("hold bit written as 1") and the reset value ("after a core
reset"). The ``loads`` run also reads bit [25] back in "the four tile
registers of each row".

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address
or resource, or says that their order is free. The test column names the
bench run (``+test=NAME`` in the run list, designs/cgra_top.json) and the
check inside it, by the progress line that the run prints or, for a script
from tests/cases, by its comment line. Every outcome has a test but one
that the specification leaves undefined, which the tile's assertions reject.
The error responses are tested by ``address_errors``, which runs alone as
``+test=address_errors`` and inside the ``registers`` run.

The AXI4-Lite port and the L1 port reach disjoint addresses. AXI4-Lite
reaches the registers of the table above, the pattern tables included, and
the L1 port reaches the sample banks, context memories and tile registers.
The two ports therefore never meet on one address. Their order is free,
except where START and bank ownership couple them, as the tables below give.

AXI4-Lite accesses
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - AXI read and write presented in the same cycle, any addresses
     - the read is served first
     - ``registers``, "read and write in one cycle" (IRQ_ENABLE and
       SEQ_START, the read returns the value from before the write)
   * - write to a writable sequencer register or pattern table while BUSY
       or START_PENDING
     - SLVERR from the core, no change
     - ``registers``, "writes while busy", and script step "a program that
       waits for its input beat keeps the sequencer busy"
   * - START while BUSY or START_PENDING
     - SLVERR, no change
     - ``registers``, "writes while busy", and the same script step
   * - AXI4-Lite write and L1 LOAD aimed at one register, bank, context
       memory, tile register or pattern entry
     - cannot happen, since no address is reachable from both ports. Each
       write takes effect on its own, in either order.
     - ``permute``, script step "write all 56 pattern entries over AXI while
       L1 loads every row's tile registers, bank words and context words",
       and the read-back step after it
   * - AXI read presented while a write waits for the core, or a write
       while a read waits
     - served after the waiting access, which completes first. The slave
       holds one access at a time and takes no new address until the
       response of the access before has been taken.
     - ``registers``, "a read presented while a write waits for the core"
       (a read of ID 1 to 11 AXI cycles behind a SEQ_LENGTH write)
   * - AXI read of an RW register after the response of a write to it
     - returns the written value. A write to a core-domain register has
       taken effect in the core before its response is sent.
     - ``registers``, "field widths", and script step "write and read back,
       reserved bits read 0"
   * - write to ``DFE_DROP_COUNT``, ``IRQ_STATUS`` or ``IRQ_ENABLE`` while
       BUSY
     - carried out and answered OKAY. BUSY adds refusals only for writes
       to the writable sequencer registers and the pattern tables. The
       refusals in "Error responses" apply at any time.
     - ``backpressure``, "drop count cleared while a program waits for
       input", and ``registers``, script step "a program that waits for its
       input beat keeps the sequencer busy" (``IRQ_ENABLE``)
   * - access to a word that holds no register, or write to a read-only
       register, presented together with a legal access or right before or
       after one
     - Each is answered on its own, the read first, the refused access with
       SLVERR (read data 0) and the legal one as if alone.
     - ``address_errors``, "errors back to back with legal accesses" (120
       accesses in random order, a quarter of them a read and a write
       presented in one cycle)
   * - write to a word that holds no register or to a read-only register
       while BUSY or START_PENDING
     - SLVERR from the slave at its own time, no change. Writes that the
       core refuses while busy, next to it, keep their SLVERR and the
       core's later answer.
     - ``address_errors``, "writes refused while busy beside unmapped ones"
       (sequencer and pattern writes refused while busy, between writes to
       0x11C, 0x134, 0x5C0, ``SEQ_STATUS`` and ``BANK_OWNER`` and in pairs
       with hole reads, then every register read back) and "read-only
       registers written while busy" (``ID``, ``RESET_STATUS``,
       ``SEQ_STATUS`` and ``BANK_OWNER`` each written with ones and zeros
       around a ``SEQ_REPEAT`` write that the core refuses, each answer
       timed)
   * - read of a sequencer register or pattern entry while BUSY
     - OKAY, with the value that the program runs with
     - ``registers``, "writes while busy" (the reads after the refused
       writes)
   * - START that meets the end of the previous program
     - A START answered OKAY starts exactly one program and a START
       answered SLVERR starts none. A START written after a read has shown
       BUSY 0 or DONE 1 for the previous program is accepted.
     - ``program_races``, each START after the wait for ``SEQ_STATUS`` 0,
       and "START that meets the end of a program" (a START 25 to 75 cycles
       after the last input beat of a four-step program, each SLVERR
       followed by no output, BUSY 0 and no second DONE, each OKAY by
       exactly one more program, and both answers occur)

Status and counters
~~~~~~~~~~~~~~~~~~~

The core changes ``SEQ_STATUS``, ``BANK_OWNER`` and ``DFE_DROP_COUNT`` by
itself. A read of one of them returns its value in one cycle between the
request and the answer, never a mix of two cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - ``SEQ_STATUS`` or ``BANK_OWNER`` read while a program starts or ends
     - From the response of a START answered OKAY on, ``SEQ_STATUS`` shows
       BUSY until the program has ended (at once for a ``SEQ_LENGTH`` of 0),
       and ``BANK_OWNER`` reads ``SEQ_BANKS`` until then and 0 after. By the
       time that a read shows BUSY 0 at the end of a program, DONE is
       already set in ``IRQ_STATUS``.
     - ``registers``, "writes while busy" (BUSY polled, ``BANK_OWNER`` 0x3
       while busy and 0 after), and every script that reads DONE once
       ``SEQ_STATUS`` reads 0 (``cmac16``, ``loads``, ``accumulate``)
   * - ``SEQ_STATUS`` read right after START
     - START_PENDING lasts at most 8 cycles in the sequencer, less than the
       next AXI4-Lite access takes to reach the core, so a read returns it
       as 0. It still matters for writes, which the register block refuses
       from the cycle in which it takes the START.
     - ``program_races``, "SEQ_STATUS after START" in each START during a
       READ or LOAD of 200 words held at the port (six reads back to back
       from the START response, START_PENDING 0 in every one)
   * - ``SEQ_STATUS`` read while L1 commands run
     - LOAD_ACTIVE is 1 while the L1 port holds a command with words left
       to issue, whether they wait for data beats, for room in the L1 output
       FIFO or for a bank or BUSY to be released, and for 8 cycles after each
       request, until it has been carried out at its tile. A read presented
       after the last beat of a command was taken at ``l1_in`` shows
       LOAD_ACTIVE until then. Read-back answers on their way to ``l1_out``,
       or waiting there, are not covered, so you count the answers to know
       that a READ is complete.
     - ``backpressure``, "LOAD_ACTIVE while a READ waits for room at
       l1_out, and the commands behind it" (0x4 while a READ of 200 words
       is held, 0 once every answer is taken) and "LOAD_ACTIVE while a LOAD
       waits for its data beats"
   * - ``DFE_DROP_COUNT`` read while beats are dropped
     - the count of one cycle during the access. Successive reads never
       decrease until a write clears the count.
     - ``backpressure``, "drop count read while beats are dropped" (reads
       back to back during a 400-step program against a low ready, none
       lower than the one before, 384 at the end)
   * - ``DFE_DROP_COUNT`` written in a cycle in which a beat is dropped
     - The count restarts at 1, because the clear takes effect and the drop
       of that cycle is counted.
     - ``backpressure``, "drop count and DFE_OVERFLOW cleared while beats
       are dropped" (a drop in every cycle, and the final count within the
       bounds that the cycles of the read before the clear and of the
       clearing write give)

L1 commands
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - two L1 commands back to back to one bank, context memory or tile
       register
     - carried out in order. A later LOAD of a word overwrites an earlier
       one.
     - ``loads``, script step "read after load of one word, across rows"
       (row 5's bank 0 word 7 loaded three times, row 6's bank 1 word 1
       loaded again between two READs)
   * - LOAD followed at once by a READ of the same word
     - the READ returns the loaded data
     - ``loads``, script steps "full bank load and read-back, count 256",
       "read after load of one word, across rows", "context memory load
       with wrap, and read-back" and "tile registers, reserved bits and
       unused words read 0", and "four words in each of the 16 banks"
   * - READ followed at once by a LOAD of the same word
     - the READ returns the data from before the LOAD
     - ``loads``, script step "read after load of one word, across rows"
       (row 6's bank 1 words 0 to 2 read, then word 1 loaded)
   * - READ while the L1 output FIFO is full or ``l1_out_ready`` is low
     - The port issues a read request only while the output FIFO has room
       for every answer in flight, so the READ pauses and no answer is lost
       or reordered.
     - ``backpressure``, "single-cycle and long ready drops" (two 256-word
       READs against random ``l1_out_ready``), and ``program_races``,
       "START during a READ of 200 words, held at the port"
   * - command behind one that waits for an owned bank, for BUSY to end or
       for room in the output FIFO
     - waits too, even when its own target is free, because commands are
       carried out in order. Up to 4 beats wait in the L1 input buffer, and
       then ``l1_in_ready`` is 0.
     - ``backpressure``, "LOAD_ACTIVE while a READ waits for room at
       l1_out, and the commands behind it" (loads of a free bank behind a
       held READ, 4 beats taken and then ``l1_in_ready`` 0), and
       ``program_races``, "a free-bank READ behind a context load that
       waits for BUSY" (answered only after the program's last output beat)

Program start and bank ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - L1 load or read-back of an array-owned bank while BUSY
     - waits at the spine until BUSY ends, then is carried out
     - ``program_races``, "read-back and context load queued during the
       program" (the READ of row 7's bank 0 returns the 128 words that the
       program wrote there)
   * - L1 load or read-back of a context memory or tile register while
       BUSY or START_PENDING
     - waits at the spine until BUSY ends
     - ``program_races``, the same check, for the context memory (the
       program runs row 7's old word and the next program the loaded one),
       and "tile registers loaded during the program read back after it"
       (row 7's new write address and shuffle change none of the program's
       beats or bank words)
   * - L1 request still in flight when START is written
     - carried out before the first step issues
     - ``program_races``, "START during a READ of 200 words" and "START
       during a LOAD of 200 words", with and without a hold at the port,
       under the tile's ``bank_host_exclusive`` assertion
   * - L1 command issued while START_PENDING
     - waits until the program is busy (other banks) or has ended
     - ``program_races``, the same checks, for the owned bank (the rest of
       the transfer follows the program), and "START during a LOAD of 200
       words to a free bank" (the loaded words read back while the program
       still runs)
   * - L1 load or read-back of a bank that the program does not own, while
       BUSY
     - carried out while the program runs
     - ``program_races``, "free-bank read-back done" (row 3's bank 1 read
       back before the program's last output beat)
   * - START written right after the last beat of an L1 command was taken
       at ``l1_in``
     - The command is carried out before the first step, provided that no
       earlier command still waits in the port. The bridge takes longer to
       bring the START to the core than the port takes to issue a command
       from its input buffer.
     - ``program_races``, "START right after the last load beat" (the
       context word loaded into row 0 runs in every step)
   * - L1 request held until a program ends
     - proceeds only once the last step has left row 7, when BUSY falls and
       the owner bits clear, so it never meets a step at a bank or context
       memory
     - ``program_races``, "busy ends only after the last of 200
       back-to-back steps"
   * - host request and array access at one bank in one cycle, when the
       program uses a bank missing from ``SEQ_BANKS``
     - undefined. You list in ``SEQ_BANKS`` every bank that the program
       reads or writes.
     - undefined, no test (the tile's ``bank_host_exclusive`` assertion
       fails any run in which it happens)

DFE streams
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - row 7 emits while the DFE output FIFO is full
     - beat dropped, ``DFE_DROP_COUNT`` incremented, DFE_OVERFLOW set
     - ``backpressure``, "output FIFO overflow" (40 beats against a low
       ready leave 16 beats, a count of 24, the flag and ``irq``)
   * - DFE input beats while no program runs
     - taken until the input FIFO holds 16, and then ``dfe_in_tready`` is
       0. The beats wait, in order, for the consuming steps of the next
       program.
     - ``backpressure``, "input FIFO depth" (16 of 20 beats taken and no
       output, then a 20-step program passes all 20), and ``accumulate``,
       the script steps with "16 beats queued before the start"
   * - DFE input beats faster than the program consumes them
     - The input FIFO fills and ``dfe_in_tready`` falls, so no input beat
       is lost. Consuming steps take the beats in arrival order, and beats
       left at the end of a program stay for the next one.
     - ``accumulate``, script steps "W16: 4 passes of 16 steps" (4 of 16
       steps take no input) and "the 6 spare beats wait in the input FIFO
       for a pass-through program"
   * - DFE input beats slower than the program consumes them
     - The sequencer issues bubbles, and the results are those of a run
       without gaps.
     - ``cmac16 +gaps`` against ``cmac16``, and ``schedule``,
       "register-file read 6 steps after its write, a bubble after every
       step"
   * - row 7 emits into a full output FIFO in the cycle in which a beat
       leaves it
     - dropped and counted, because fullness is judged at the start of the
       cycle
     - ``backpressure``, "full output FIFO while a beat leaves" (one beat
       let out of the full FIFO while row 7 emits in every cycle, 47 of 64
       beats dropped and counted, the 16 held and one later beat kept, at
       three successive cycles)

Interrupt flags
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - two interrupt events in one cycle, or an event while software clears
       its flag
     - the flag is set
     - ``backpressure``, "drop count and DFE_OVERFLOW cleared while beats
       are dropped" (DFE_OVERFLOW reads set after its clear) and "drop
       count read while beats are dropped" (a program that ends into a full
       output FIFO leaves DONE and DFE_OVERFLOW set)
   * - time from an event to its flag
     - DFE_OVERFLOW and L1_CMD_ERROR are set within 8 ``clk`` cycles of
       their event: the dropped beat, or the bad header taken at
       ``l1_in``, or, behind a waiting command, the end of that command.
     - ``backpressure``, "drop count and DFE_OVERFLOW cleared while beats
       are dropped", and ``registers``, "interrupt flags", show each flag
       set after its event. Neither times the 8 cycles.
   * - ``IRQ_STATUS`` read in the cycle in which a flag is set
     - returns the flag either set or clear. Every later read shows it set
       until software clears it.
     - ``registers``, "interrupt flags" (``IRQ_STATUS`` polled until DONE
       and L1_CMD_ERROR show)
   * - interrupt event while the AXI domain is in reset
     - lost. ``IRQ_STATUS`` reads 0 after the release.
     - ``reset_axi``, "interrupt events and L1 traffic during an AXI reset"
       (DONE, DFE_OVERFLOW and L1_CMD_ERROR raised during the reset)
   * - program abandoned by a core reset
     - sets no DONE
     - ``reset_core``, "core reset mid-cycle with traffic running" and
       "core reset 100 ps before an edge with traffic running"
       (``IRQ_STATUS`` holds BUS_ERROR alone after the release, set by the
       refusals during the reset)
   * - refused access, by the slave or by the core
     - BUS_ERROR is set at the edge at which the response valid rises with
       SLVERR, and ``irq`` rises from it after as many edges as it takes
       behind an ``IRQ_ENABLE`` write
     - ``bus_error``, "refusals of the slave" (reads and writes of unmapped
       words, writes of ``ID`` and ``BANK_OWNER``, a partial strobe) and
       "refusal by the core while busy", and "answers OKAY leave the flag
       clear"
   * - ``IRQ_STATUS`` read presented in the same cycle as a refused write
     - The read is served first and shows BUS_ERROR as it was before the
       write.
     - ``bus_error``, "refusal right after a clear, and beside a read of
       IRQ_STATUS"
   * - refused access right after BUS_ERROR was cleared
     - the flag is set again
     - ``bus_error``, the same check
   * - write of ones to ``IRQ_STATUS`` with a partial strobe
     - refused, so BUS_ERROR is set, or stays set, and no flag is cleared
     - ``bus_error``, "refused writes to IRQ_STATUS"
   * - access refused during a core reset
     - BUS_ERROR is set and stays set after the core reset
     - ``bus_error``, "refusal during a core reset"
   * - AXI reset with BUS_ERROR set and enabled
     - ``irq`` falls, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0 after the
       release
     - ``bus_error``, "AXI reset with BUS_ERROR set and enabled"

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - core-domain access while the core is in reset
     - SLVERR from the slave at its own time, read data 0, nothing passed
       on
     - ``reset_core``, "core reset mid-cycle with traffic running" and
       "core reset 100 ps before an edge with traffic running" (SEQ_STATUS
       and PERM_PAT reads and a SEQ_START write during the reset answer
       SLVERR), and ``address_errors``, "errors during a core reset" (a
       ``SEQ_REPEAT`` write and ``SEQ_STATUS`` and ``BANK_OWNER`` reads,
       each answer timed)
   * - core reset while a bridge access is in flight
     - SLVERR with read data 0. The core never carries the access out after
       the reset, and whatever it did of the access before the reset acted
       is undone by the reset.
     - ``reset_core``, "four-cycle core reset against a waiting AXI write"
       (36 positions, SEQ_REPEAT reads 0 after every one), and the
       SEQ_LENGTH read across each mid-traffic reset
   * - core reset while the answer of a bridge access crosses to the AXI
       side
     - answered OKAY with the core's read data, since the core had
       completed the access. A write is then undone by the reset.
     - ``reset_core``, "four-cycle core reset against a waiting AXI write"
       (both answers occur), and the SEQ_LENGTH read across each
       mid-traffic reset (OKAY with the old value or SLVERR with 0)
   * - AXI reset while a bridge access is in flight
     - the access completes in the core, the response is dropped
     - ``reset_axi``, "AXI reset against waiting core-register writes"
       (SEQ_REPEAT holds each value written 0 to 5 cycles before the reset)
   * - AXI-domain register access during a core reset
     - answered normally, so a write to ``ID`` or ``RESET_STATUS`` is
       answered SLVERR, as at any time
     - ``reset_core``, "core reset mid-cycle with traffic running" (ID,
       ``RESET_STATUS`` 1, ``IRQ_ENABLE`` written and read), and
       ``address_errors``, "errors during a core reset"
   * - access to a word that holds no register, or write to a read-only
       register, during a core reset or in the first cycles after it
     - SLVERR from the slave at its own time, read data 0, no change,
       whether the core is still seen in reset or not. ``IRQ_ENABLE``
       beside it is written normally.
     - ``address_errors``, "errors during a core reset" (every kind in an
       800-cycle reset) and "errors across a short core reset and the first
       cycles after it" (each kind at 16 offsets from the fall of a
       four-cycle reset, with ``RESET_STATUS`` showing both states)
   * - core-domain access in the first cycles after a core reset ends
     - SLVERR without effect while ``RESET_STATUS`` still reads 1, and
       carried out normally after. Which of the two an access meets is
       free.
     - ``reset_core``, the SEQ_LENGTH write at the release (read back as
       written after OKAY, and as 0 after SLVERR)
   * - AXI4-Lite access taken at the port before an AXI reset acts, but not
       yet passed to the bridge
     - discarded, without a response
     - ``reset_axi``, "AXI reset around the handshake of a core-register
       write" (a master that drops its request at its first edge in reset,
       one that sees the reset two edges late and one that drops its valids
       at the fall of ``axi_aresetn``. A write not taken leaves SEQ_REPEAT
       old, some writes taken in the edges before the reset acts leave it
       old too, and no response comes after the release.)
   * - core reset during L1 traffic
     - Beats that the port has taken but not carried out when the reset
       acts are discarded, read-back answers not yet taken at ``l1_out``
       are lost and ``l1_out_valid`` falls. The first beat taken after the
       release is decoded as a header.
     - ``reset_core``, "core reset mid-cycle with traffic running" and
       "core reset 100 ps before an edge with traffic running" (a 64-word
       read-back held at ``l1_out`` and one-word READs streaming into
       ``l1_in``, of which nothing taken before the reset acted comes out)
   * - core reset during an L1 LOAD
     - The words written before the reset acted keep their new value and
       the others their old one, so the new words form a prefix in word
       order. Which word is the last written is not defined.
     - ``reset_core``, "core reset during an L1 LOAD" (64 words, with the
       data beats paused and streaming, the new words a prefix no longer
       than the data beats taken)
   * - core reset during a program and DFE traffic
     - The program is abandoned and both DFE FIFOs are emptied. Bank words
       that steps wrote before the reset acted keep their value, and the
       sample banks and context memories are otherwise unchanged.
     - ``reset_core``, "core reset mid-cycle with traffic running" and
       "core reset 100 ps before an edge with traffic running" (a 400-step
       program cut, then row 2's bank 0 read back and the context run
       again)
   * - core reset while the DFE output FIFO drops beats
     - No beat is dropped once the reset acts. A drop before the reset acts
       can still set DFE_OVERFLOW up to 8 ``clk`` cycles later. Cleared after
       that, the flag stays clear, and ``DFE_DROP_COUNT`` reads 0.
     - ``reset_core``, "core reset while the output FIFO drops beats"
   * - AXI reset during a program, DFE or L1 traffic
     - The core is not affected. The program runs to its end, and DFE and
       L1 transfers go on.
     - ``reset_axi``, "read across the reset", for the program and DFE
       traffic (a 300-beat program runs through a 10-cycle AXI reset, every
       beat comes out and DONE is set), and "interrupt events and L1
       traffic during an AXI reset" for L1 traffic (a READ, a LOAD and a
       READ of 64 words, every answer and word correct)

Hold buffers of release 2.0
===========================

Release 2.0's top holds 4,957 hold buffers (3,748 BUFx2 and 1,209 BUFx4,
all RVT), 15.4% of the spine's 32,240 placed standard cells, and the tile
holds 1,167, 4.2% of its 27,528. Repair names each one ``hold`` and a number
that grows in the order of insertion. This record traces every one of them
to the endpoints that it serves and to what launches its path, and gives
the probable cause of each group. It is meant for the next base, since a
metal-only ECO on release 2.0 keeps them all.

The run
-------

Run holds-2.0 read release 2.0's final DEFs, build/cgra_top/final.def and
build/cgra_row/final.def, as the build makes them from commit 9b2fa80 (their
spare tables and cell counts are those of rec-2.0), with the kit's cell
LEFs, the tile's abstract (build/cgra_row/views/cgra_row.lef) and the SRAM
LEFs::

  python3 scripts/hold_buffers.py --def build/cgra_top/final.def \
    --lef CELL_LEFS build/cgra_row/views/cgra_row.lef --out FILE.csv

The script follows each hold buffer's output through buffers and logic to
the registers, block pins and ports that capture it, and classes it by the
unit of that endpoint, the pin (``D`` for a functional path, ``SI`` for a
scan shift hop) and the endpoint's clock. It walks back from the first
buffer of each chain to the registers and ports that launch it, a register
of the other clock first. For each scan hop it tells whether the clocks of
the two registers part below different clock gates. It stops on a DEF whose
sections do not hold the counts that their headers give, on a cell that no
LEF describes and on a level without hold buffers. It was seen to stop on
a DEF cut short, on the tile without the SRAM LEFs and on the top's placed
DEF, which has no hold buffers yet. Its output for the top begins::

  hold buffers: cgra_top: 4,957 hold buffers (3,748 BUFx2_ASAP7_75t_R, 1,209 BUFx4_ASAP7_75t_R), 15.4% of 32,240 placed standard cells
  hold buffers: cgra_top: 6,265 scan hops between registers below different clock gates, 2,890 with hold buffers
  hold buffers: cgra_top: 3,343 scan hops between registers on one clock net, 0 with hold buffers
  hold buffers: cgra_top: 690 scan hops between registers on different ungated clock nets, 71 with hold buffers
  hold buffers: cgra_top: 34 scan hops between registers below one clock gate, 0 with hold buffers
  hold buffers: cgra_top: 3,386 chains of hold buffers

Two more parts of holds-2.0 used the router on the stage databases. The
hold buffers of the tree stage (4_cts.odb), of the stage after global
routing (5_1_grt.odb) and of the routed repair (6_1_eco.odb) were listed by
name, which gives the stage in which each buffer came. The hold slack at
every endpoint behind a hold buffer (3,373 of them) was timed at both
corners with the flow's settings and constraints: in the tree stage's
database with placement parasitics, in the global routing stage's database
with its global routes made again (hold at FF +9.7 ps against the flow's
+10.1 ps) and in the final layout with build/cgra_top/final.spef. The fast
corner binds at every one of those endpoints.

The top by group
----------------

The groups below join the script's groups by kind. Slack is the median hold
slack at FF in the final layout of the endpoints that the group's buffers
serve. The flow repairs hold to a margin of 10 ps (``HOLD_MARGIN``).

.. list-table:: Hold buffers of ``cgra_top`` (run holds-2.0)
   :header-rows: 1

   * - group
     - buffers
     - share
     - endpoints
     - slack at FF
     - example endpoint
     - probable cause
   * - scan hops in the L1 output FIFO
     - 1,591
     - 32.1%
     - 1,417
     - 25.4 ps
     - ``u_l1_port.u_out_fifo.g_entry[23].word[60]`` ``SI``, 4 buffers
     - chain hops between entries on different clock gates
   * - scan hops in the permute pattern tables
     - 655
     - 13.2%
     - 523
     - 28.1 ps
     - ``g_permute[2].u_permute.g_entry[3].low_bits[22]`` ``SI``, 6 buffers
     - the same
   * - scan hops in the DFE input and output FIFOs
     - 666
     - 13.4%
     - 662
     - 25.2 ps
     - ``u_dfe_in.u_fifo.g_entry[0].word[28]`` ``SI``, 3 buffers
     - the same
   * - other scan hops, scan inputs and scan outputs
     - 524
     - 10.6%
     - 385
     - 25.3 ps
     - ``u_readback_tree.lower_data[12]`` ``SI``, 5 buffers
     - the same, and the zero minimum delay at the scan ports
   * - L1 input port registers
     - 492
     - 9.9%
     - 66
     - 59.9 ps
     - ``u_l1_port.port_data[50]`` ``D``, 9 buffers
     - zero minimum input delay, then repair on global routes
   * - DFE input port registers
     - 291
     - 5.9%
     - 65
     - 27.6 ps
     - ``u_dfe_in.port_data[1]`` ``D``, 6 buffers
     - zero minimum input delay
   * - AXI4-Lite input registers (``axi_aclk``)
     - 176
     - 3.6%
     - 61
     - 17.0 ps
     - ``u_axil_slave.w_strb[2]`` ``D``, 3 buffers
     - zero minimum input delay
   * - bridge, ``axi_aclk`` request registers to ``clk`` access registers
     - 313
     - 6.3%
     - 47
     - 96.6 ps
     - ``u_bridge.access_addr[4]`` ``D``, 9 buffers
     - two trees with no common path, then repair on global routes
   * - tile ``link_out`` and the permute units' own stages into their registers
     - 101
     - 2.0%
     - 54
     - 35.7 ps
     - ``g_permute[1].u_permute.link_data[46]`` ``D``, 3 buffers
     - repair on global routes
   * - read-back tree into the L1 output FIFO, and other spine paths
     - 116
     - 2.3%
     - 65
     - 60.3 ps
     - ``u_l1_port.u_out_fifo.g_entry[17].word[19]`` ``D``
     - repair on global routes
   * - DFE output port ``dfe_out_tdata``
     - 32
     - 0.6%
     - 32
     - 51.5 ps
     - ``dfe_out_tdata[39]``, 1 buffer
     - not found

No hold buffer of the top serves a tile input other than ``scan_in`` (22
buffers, in the fourth group), so the tile port budgets cost the top no
hold buffers. The top has no SRAM pins of its own.

Scan hops
~~~~~~~~~

The scan hops take 3,436 buffers, 69% of the top's. The top's chains are
stitched in a serpentine over strips of rows (flow/cgra_top/scan_stitch.tcl),
which crosses from one clock gate's registers to another's 6,265 times in
the 12 chains of ``clk``, as the stitch log counts them too. No hop between
registers on one clock net or below one clock gate needed a buffer (0 of
3,377), while 2,890 of the 6,265 hops across gates did. Where two clock
paths part high in the tree, the timing removes little of the 5% early and
late derate. In the L1 output FIFO example, the launching register
(``u_status_north.stage[1][0]``) is clocked at 268.3 ps and the capturing
one at 311.0 ps at FF, with only 10.7 ps of common path credit. Against
8 ps of uncertainty and 7.5 ps of hold, its 43.2 ps of clock-to-Q would miss
the margin by about 14 ps. One buffer from the tree stage left it at
21.2 ps, and three more from the repair after global routing leave it at
57.8 ps in the final layout. Hold does not depend on the period, so shift
mode needs the buffers that the hop itself needs.

Port registers
~~~~~~~~~~~~~~

The input port registers take 959 buffers, 19%, about 3 for each AXI4-Lite
input, 4.5 for each DFE input and 7.5 for each L1 input. The minimum input
delay at the top's ports is 0 ps (``port_min_delay`` in
constraints/budgets.tcl) from the clock of a reference register near the
spine's mean arrival. At FF the reference comes at 264.3 ps early, while
``u_l1_port.port_data[50]`` captures at 308.9 ps late, so that path needs
about 55 ps of buffers beyond its input buffer to keep the margin. The DFE
and L1 port registers are at most 2.2 ps off the mean at SS, as the tree
stage reports them (4_cts.clocks.rpt), so the gap is the derate and the
reference, not the placement of the registers. Five buffers from the tree
stage left that path at 12.1 ps, and four from the repair after global
routing leave it at 62.1 ps. Over all L1 port registers the median is
20.9 ps in the tree stage's database and 59.9 ps in the final layout, after
176 buffers from the repair after global routing.

Bridge and repair on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge's access registers on ``clk`` load the request registers on
``axi_aclk``. The two trees start at different ports and share no path, so
no derate is removed, and the request path took 144 buffers at the tree
stage. The repair after global routing added 163 more, and in the final
layout the median slack of those endpoints is 96.6 ps at FF. The tile's
``link_out`` paths (97 of 101) and the read-back tree's paths into the L1
output FIFO (94 of 116) took their buffers after global routing too.

.. list-table:: Hold buffers and the median hold slack at FF of the 3,373 endpoints behind them, by stage (run holds-2.0)
   :header-rows: 1

   * - stage
     - inserted
     - in the layout
     - median slack
     - worst slack
   * - tree stage, placement parasitics
     - 2,198
     - 2,198
     - 14.9 ps
     - +10.0 ps
   * - after global routing, global routes
     - 2,216
     - 4,414
     - 24.1 ps
     - +9.7 ps
   * - routed repair, final extraction
     - 543
     - 4,957
     - 26.0 ps
     - +10.8 ps

The tree stage left every endpoint at its margin or above on placement
parasitics. The repair after global routing then added 2,216 buffers, 1,684
of them on scan hops, and the routed repair 543, 532 of them on scan hops.
At the end the median endpoint has 16 ps beyond the margin, more than one
BUFx2 at FF (11 to 14 ps). Why the repair after global routing gave the
examples above three or four buffers each, where the re-timed global routes
show them well above the margin, was not found. The flow's own global routes
may differ from those made again here, and the repair may keep more than
its margin.

The DFE output buffers came at the tree stage, one for each of 32 bits, and
their paths have 45.4 to 58.4 ps of slack at FF in the final layout and
45.1 to 55.9 ps in the tree stage's database as re-timed here. This trace found
no cause for them.

The tile
--------

.. list-table:: Hold buffers of ``cgra_row`` (run holds-2.0)
   :header-rows: 1

   * - group
     - buffers
     - share
     - example endpoint
   * - sample bank inputs (``wd_in`` 587, ``addr_in`` 59, ``we_in`` and ``ce_in`` 8)
     - 654
     - 56.0%
     - ``g_bank[1].u_memory.u_macro/wd_in[33]``
   * - scan hops and a scan output
     - 326
     - 27.9%
     - ``u_context.g_result_stage[10].row[4]`` ``SI``
   * - context pipeline (``u_context``)
     - 73
     - 6.3%
     - ``u_context.step_address[2]`` ``D``
   * - ``link_in_data`` into the link registers, and ``rst_n``
     - 65
     - 5.6%
     - ``link_word[32]`` ``D``
   * - load bus and read-back requests into ``u_load``
     - 48
     - 4.1%
     - ``u_load.load_data[10]`` ``D``
   * - read-back data output
     - 1
     - 0.1%
     - ``rb_data[8]``

The sample banks' 50 ps hold requirement at every corner (doc/plan.rst,
Timing budget) takes over half, as planned. Their views are typical only,
so these counts rest on an estimate. Of the tile's 1,110 scan hops across
clock gates, 295 have buffers, and none of the 2,061 hops on one clock net.

Before and after
----------------

The records give these counts for the top. Release 1.1's top is release
1.0's layout with an ECO, and no record counts its hold buffers.

.. list-table:: Hold buffers of the top by run
   :header-rows: 1

   * - run
     - tree stage
     - after global routing
     - routed repair
     - in all
   * - top-repair-1 (runs/top_repair.rst)
     - 1,935
     - 2,412
     - not recorded
     - not recorded
   * - nospare-2.0 (runs/release_2_0.rst)
     - not recorded
     - not recorded
     - not recorded
     - 4,424
   * - trunk-2.0 (runs/release_2_0.rst)
     - 2,550 in its hold repair
     - not recorded
     - 534
     - not recorded
   * - rec-2.0, traced by holds-2.0
     - 2,198, 2,187 of them in its hold repair
     - 2,216
     - 543
     - 4,957

What it suggests
----------------

* Stitch the spine's chains by clock gate first and by place second. Of the
  2,961 scan hops with buffers, 2,890 cross clock gates and the other 71 join
  ungated registers on different clock nets. The scan hops and scan ports
  took 3,436 buffers. A chain that stays on one gate's registers until they run
  out changes gate about once per gate (the top has 181), at the cost of
  longer scan wires inside the FIFOs, whose entries are interleaved bit by
  bit. A trial layout would show how many of the 3,436 remain.
* Agree a minimum input delay with the DFE, L1 and AXI4-Lite owners. The
  0 ps that the top now assumes costs 959 buffers and about 60 ps of the
  L1 port paths, and on the DFE inputs it takes from the 326 ps between pin
  and register that the setup budget leaves.
* Repair hold once, on the wires that decide it. The repair after global
  routing added 2,216 buffers, and the endpoints of the L1 port, the bridge
  and the read-back paths end with 60 to 97 ps of slack at FF, far beyond
  the 10 ps margin. A trial with hold repaired only after global routing,
  or with a smaller margin before it, would show how many the layout
  needs.
* The tree choices move hold buffers too. The faster trunk of trunk-2.0 gave
  363 more in the tree stage's hold repair, so a change of the trunk is to be
  judged with its hold buffers counted.

Not checked
-----------

* Shift mode was not timed. The flow repairs hold in functional mode, and
  the scan hops need the same delay in shift mode.
* No buffer was removed to test a cause, so the causes above are the
  probable ones. The cause of the 32 DFE output buffers was not found.
* The timing after global routing rests on global routes made again in
  this run, not on the flow's own.
* Sign-off's hold check, with its own extraction, was not run again here.
* The tile's figures on the sample bank pins rest on the typical-only SRAM
  views, so they are estimates.

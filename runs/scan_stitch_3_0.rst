Scan chains stitched by clock gate
==================================

Release 2.0 stitched each level's scan chains in a serpentine over strips of
rows. Its top changed from one clock gate's registers to another's 6,265
times along the chains and its tile 1,110 times, and those hops took 2,890
and 295 of the hold buffers (runs/hold_buffers_2_0.rst). A hop across gates
launches and captures on clock paths that part high in the tree, so the
derates leave it short of hold at FF where a hop below one gate is not.

The method
----------

Both levels now order their flops by clock gate first and by place second
(flow/common/scan_order.tcl, called from flow/common/scan_stitch.tcl and
flow/cgra_top/scan_stitch.tcl). The flops of each clock gate form a group,
and so do the flops of each clock that no gate drives. The groups are swept
by their centres in a serpentine over bands of the level
(``SCAN_GROUP_BAND``), and each group runs in a serpentine over strips of
rows from the corner nearest the end of the group before it. A sparse group
gets taller strips, so that its run does not cross its box for every flop.

The ungated registers of a clock spread over the whole level, so they run
in the middle of the order, from the start of the sweep to its end. The
gated groups are cut into two halves of equal flop count, and each half
runs against the sweep, the first ending where the ungated run starts and
the second starting where it ends. At the top this keeps the chains of
ports 32 to 37 in the south half of the spine and those of 38 to 43 in the
north half. Each spine chain now runs towards its scan output pin.

The chain count, the ports, the cut into chains of equal length and the
reports are as before, and the tiles' chains still pass straight through
the top. The spares are inserted after stitching and stay off the chains.
A chain changes gate only between groups, 61 times in the tile and 181
times at the spine, one less than the groups of each clock. The stitch log
of stitch-2 gives::

  scan stitch: 3381 flops below 62 clock gates and clock nets
  scan stitch: 10104 flops on clk below 182 clock gates and clock nets
  scan stitch: 243 flops on axi_aclk below 1 clock gates and clock nets

The runs
--------

Base-2.0 is release 2.0's layouts as the build makes them from commit
44da480. Its hold buffers match those of run holds-2.0. The head since then
carries release 2.1's RTL, with two more flops in the tile and two more on
``axi_aclk``, and its synthesis and placement differ. Run stitch-0 therefore
builds the head (91fb544) unchanged, so that the change can be judged
alone. Stitch-1 builds commit 521b80a, with bands of 21.6 um in the tile and
10.8 um at the spine. Stitch-2 builds b85e456, which swaps the two bands.
Each run is ``make gds-row tile-views gds-top`` from an empty build folder
with four threads.

Hold buffers come from scripts/hold_buffers.py on each final DEF, as in
holds-2.0. Shift hold at FF comes from ``signoff run signoff/NAME.toml
--only slack -j 4 --out build/so/RUN``, with the slack check's own
extraction. For base-2.0, copies of the two configurations pointed
``[files]`` and the tile views at release 2.0's build. The worst and median
over the scan inputs alone are read from that check's endpoint table
(timing/shift/FF/sta.tsv).

Results
-------

.. list-table:: Row tile ``cgra_row``
   :header-rows: 1

   * - figure
     - base-2.0
     - stitch-0
     - stitch-1
     - stitch-2
   * - chains, shortest and longest
     - 844, 845
     - 845, 846
     - 845, 846
     - 845, 846
   * - scan hops across clock gates, with hold buffers
     - 1,110, 295
     - 1,036, 275
     - 61, 7
     - 61, 8
   * - scan hops between ungated leaves, with hold buffers
     - 66, 3
     - 58, 7
     - 107, 19
     - 107, 5
   * - hold buffers after the tree and after global routing
     - 854, 1,167
     - 305, 584
     - 177, 357
     - 415, 506
   * - hold buffers on scan hops and scan ports
     - 325
     - 297
     - 32
     - 20
   * - hold buffers on sample bank pins
     - 654
     - 37
     - 0
     - 202
   * - other hold buffers
     - 188
     - 250
     - 325
     - 284
   * - shift hold at FF, worst (sign-off)
     - +10.4 ps
     - +10.0 ps
     - +10.3 ps
     - +10.6 ps
   * - shift hold at FF on scan inputs, median
     - 25.4 ps
     - 26.9 ps
     - 29.1 ps
     - 29.1 ps
   * - setup at SS (sign-off)
     - +36.9 ps
     - +35.4 ps
     - +33.8 ps
     - +29.8 ps
   * - placed standard cells
     - 27,528
     - 26,179
     - 26,157
     - 26,225
   * - global route wire length
     - 209,539 um
     - 205,529 um
     - 204,915 um
     - 205,378 um

.. list-table:: Top ``cgra_top``
   :header-rows: 1

   * - figure
     - base-2.0
     - stitch-0
     - stitch-1
     - stitch-2
   * - spine chains on ``clk``, and on ``axi_aclk``
     - 12 of 842, 241
     - 12 of 842, 243
     - 12 of 842, 243
     - 12 of 842, 243
   * - scan hops across clock gates, with hold buffers
     - 6,265, 2,890
     - 6,295, 2,724
     - 181, 54
     - 181, 34
   * - scan hops between ungated leaves, with hold buffers
     - 690, 71
     - 654, 83
     - 893, 95
     - 836, 57
   * - hold buffers after the tree and after global routing
     - 2,198, 4,414
     - 2,667, 5,681
     - 1,001, 2,096
     - 863, 1,782
   * - hold buffers in the final layout
     - 4,957
     - 5,681
     - 2,096
     - 1,782
   * - on scan hops and scan ports
     - 3,436
     - 4,150
     - 211
     - 171
   * - on input port registers
     - 942
     - 703
     - 836
     - 779
   * - on the bridge between the clocks
     - 313
     - 217
     - 257
     - 287
   * - other hold buffers
     - 266
     - 611
     - 792
     - 545
   * - shift hold at FF, worst (sign-off)
     - +10.1 ps
     - +8.8 ps
     - +11.0 ps
     - +10.9 ps
   * - shift hold at FF on scan inputs, worst and median
     - +11.7 ps, 23.6 ps
     - +8.8 ps, 23.3 ps
     - +11.2 ps, 25.8 ps
     - +13.7 ps, 25.7 ps
   * - setup at SS (sign-off)
     - +22.7 ps
     - +19.5 ps
     - +16.4 ps
     - +23.8 ps
   * - placed standard cells of the spine
     - 32,240
     - 32,742
     - 29,181
     - 28,717
   * - global route wire length
     - 399,205 um
     - 405,971 um
     - 407,835 um
     - 406,078 um

In stitch-2 the scan hops and ports keep 171 of the 4,150 hold buffers
that they take in stitch-0 at the top, and 20 of 297 in the tile. The
spine has 4,025 fewer cells, 12%. The other groups move by a few hundred
from run to run with the layout, as the sample bank pins of the tile do,
and the head's builds added no buffer in the routed repair, where
base-2.0's added 543. Every final layout had no overflow and no router
violation.

Of the 181 hops that are left across gates at the spine, 34 have hold
buffers in stitch-2 and 54 in stitch-1. The hops between leaves of the
ungated trees grew from 654 to 836, since the ungated run is now one long
serpentine, and 57 of them have buffers. Shift hold at FF stays near the
10 ps that repair keeps. At the top its worst endpoint is now an
AXI4-Lite input register, and the worst scan hop has 13.7 ps.

The cost is scan wire. The entries of the spine's FIFOs and pattern tables
are interleaved bit by bit, so a gate's 64 registers span up to 100 um of
the spine. The scan hops of stitch-2 add up to 29.5 mm at the spine and
7.9 mm in the tile, against 13.0 mm and 5.4 mm in stitch-0, summed from
the stitch databases by a query that the project does not keep. Global
routing took 0.03% more wire at the top and 0.1% less in the tile.

The checks
----------

``make check-scan-row check-scan-top check-floorplan check-targets`` on
stitch-2 shifted 4 of 4 and 45 of 45 chains, the floorplan check found no
fault, and the targets check failed one item, which stitch-0 fails too::

  PASS  spares/chain/cgra_row: 27 spare nets reach no other cell, 4 chains hold 3381 flops, 3381 scan flops outside the spares and 54 spare flops
  PASS  spares/chain/cgra_top: 20 spare nets reach no other cell, 13 chains hold 10347 flops, 10347 scan flops outside the spares and 40 spare flops
  FAIL  spares/count/cgra_row: 432 spares, 1.68% of 25766 placed cells, 16 to 16 a group, limits 0.8% to 1.5% and 10 to 20
  PASS  budgets/link_in: spine's share at most 239.0 ps over 8 tile copies (g_row[5].u_row/link_in_data[7]), budget 254.3 ps

The head's tile places 27 spare groups where release 2.0 placed 18, and
that fault comes with the head's RTL, not with the stitching. The sign-off
command's electrical check (``--only electrical``) passed 13 of 13 items at
each level of stitch-2, so the longer scan wires break no slew,
capacitance or fanout limit. The command's equivalence check (``--only equiv``)
passed 6 of 6 items at each level, and ``make check-flat`` timed both
levels flat with no negative slack, with shift hold at FF at +10.5 ps::

  shift FF: setup WNS 7214.9 ps, TNS 0.0 ps; hold WNS 10.5 ps, TNS 0.0 ps
  worst hold into a tile 26.9 ps, scan_in[12] to g_row[3].u_row/u_pe0.u_regfile.g_entry[0].g_used.entry[26]$_DFF_P_/SI

Stitch-1 also missed the ``link_in`` budget::

  FAIL  budgets/link_in: spine's share at most 254.4 ps over 8 tile copies (g_row[5].u_row/link_in_ctx_addr[0]), budget 254.3 ps

That path runs from ``g_permute[4].u_permute.out_ctx_addr[0]`` through one
INVx1 to the tile pin, with 14.4 fF of wire and a 223 ps slew at SS. In
stitch-0 the repair after global routing buffered it. In stitch-1 that
repair left it alone, and the final extraction put it 0.1 ps over. The
path holds no scan hop beyond the flop's own.

Not checked
-----------

* The reset check and the whole sign-off were not run on these layouts.
  The sign-off command ran its slack check on every run, and its
  electrical and equivalence checks on stitch-2 alone. Flat timing was run
  on stitch-2 alone.
* The chains were stitched and timed once for each setting of the bands.
  Which of the moves outside the scan groups come from the stitching and
  which from the layout's own spread was not separated.
* The scan wire was measured at stitching, not on the routed layouts.
* Figures on the sample bank pins rest on typical-only SRAM views and are
  estimates.
* The chain table in the integration notes still gives release 2.0's
  lengths.

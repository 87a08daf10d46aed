Top level from stitching to GDS
===============================

The top was taken from global placement to a merged GDS with ``make
gds-top`` and timed flat with ``make flat-top``, on the routed row tile of
the same day, with the default of four threads. Slack is at SS with 5% OCV
and 30 ps of setup uncertainty, hold also at FF, and the stage figures use
the tile's views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - other
   * - global placement
     - +71.8
     - -
     - -
     - 26,101
     - overflow estimate 0, spine rows 62.4% full
   * - legal placement
     - +40.6
     - +20.7
     - +5.5
     - 26,445
     - scan_en tree of 532 buffers
   * - clock tree
     - +40.8
     - +28.5
     - +10.0
     - 28,574
     - skew 39.3 ps, latency 437.5 to 498.2 ps
   * - global route
     - +33.1
     - +32.4
     - +10.5
     - 35,169
     - overflow 0
   * - detailed route
     - -
     - -
     - -
     - 35,169
     - no router violations
   * - final, after the ECO
     - +39.0
     - +22.1
     - +9.1
     - 35,169
     - no slew or capacitance fault, so the ECO copied the layout through

Scan
----

The spine's 10,345 scan flops form seven chains of 1,443 or 1,444 clk
flops and one chain of 241 axi_aclk flops, so no chain mixes the clocks.
The tile's chains hold 844 or 845 flops, so the spine's clk chains are 71%
longer. With eight spine ports no split can do better, because the AXI
chain cannot take clk flops. Twelve spine chains (ports 32 to 43) would
bring the clk chains to about 920 flops, within 10% of the tile's.
``make scan-top`` shifts a pattern through all forty chains of both final
netlists, and every chain passes. Given one flop too few for chain 35, the
run fails with 750 wrong bits on that chain.

Clock trees
-----------

The tree builder aligns each tile's latest register with the spine, so it
led the tiles' clock pins by 255 to 278 ps, against a mean insertion of
236.1 ps that the tile's views now carry. One BUFx2 at each tile pin brings
the leads to 219 to 246 ps. The spine's registers arrive at 485.0 ps on
average (474.8 to 494.1), the port registers of every interface lie within
2.8 ps of their clock's mean, and twelve buffers at the axi_aclk root bring
the bridge's two sides within 0.2 ps. Before that the AXI tree arrived
390 ps early, and hold at the bridge missed by 270 ps.

Findings that changed the flow
------------------------------

The tile views had been written after an extraction that never reached the
timer, so they held no wire delay, and the tile's insertion read 175 ps
against 236 ps. Flat timing then showed the tiles' registers 42 ps behind
the spine's and setup at -7.7 ps on the DFE inputs. The views now use the
extracted wires.

With true views and no hold-back, flat timing missed hold at FF by 4.2 ps
on ``dfe_out_tready``, because the tiles' registers then came 19.5 ps
ahead of the spine's and pulled down the mean that the port budgets count
from. A BUFx4 at each tile pin overshot instead (-5.7 ps of setup on the DFE
inputs). The BUFx2 that the stage now adds only where it brings the lead
nearer the insertion leaves the tiles 15.5 ps behind the spine in flat
timing, and both checks pass.

The rows of the end strips ran the full core width. Legalization left about
1,200 cells up to 100 um from the spine, global routing 2,200, and after the
ECO two nets to them broke the 320 ps slew limit. The end rows now stop
10.8 um beside the spine.

The first sign-off run of the routed top found 35,000 V6 spacing markers and
580 M6 width markers in the spine's stacked vias from M5 to M8. A cut pitch
of 0.08 um and at most four rows of cuts clear both on a clip of the grid.

Global routing still adds about 4,600 buffers to nets that run into or over
the tiles, for sharper edges against crosstalk, which no limit asks for.
They cost about 540 um2 and no overflow.

Flat timing
-----------

Both final netlists were read with each tile copy's parasitics under its
instance, at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - +20.2
     - +25.7
   * - func FF
     - +161.8
     - +9.1
   * - shift SS
     - +6835.6
     - +25.7
   * - shift FF
     - +7171.2
     - +9.1

The worst setup paths are the DFE inputs into their port registers, where
the hold buffers that the zero minimum input delay needs at FF take about
200 ps of the 326 ps at SS. The worst hold path at FF runs inside the L1
output FIFO. Across the tile boundary the worst setup at SS is +98.5 ps (a tile's
last scan flop to its scan-out port) and the worst hold +38.9 ps (a scan
input into a tile), +12.1 ps at FF.

Top-level placement on the routed tile
======================================

The top was placed again (``make place-top``) on the RTL after commit
a7deb3c, with the views of the routed and stitched row tile. The tile had
grown to 112.32 um, so the 2:3 outline left a spine of only 17.4 um, whose
rows came out 90% full. The floorplan now keeps the spine at its least
width of 26.082 um, which makes the core 250.722 x 363.150 um (0.690 width
to height, within 5% of 2:3) and leaves the spine's rows 59% full.

Without guidance the placer met timing (+99.9 ps) but did not follow the
floorplan. The sequencer sat in the middle of the spine and its issue logic
spanned 99 to 256 um in y. The L1 output registers stood 30 to 105 um from
their pins, and the DFE input ready register 78 um from its pin, because
their paths have slack to spare and the placer pulls them toward the FIFOs
they serve. Seating only the port registers beside their pins moved the
sequencer further apart and gave -73.2 ps on this path:

::

    u_sequencer.issuing$_SDFFE_PP0P_/QN (SDFHx1)   29.1 fF, slew 464.6 ps, 247.5 ps
    ...
    u_sequencer.consume$_SDFFE_PP0P_/D             984.8 arrival, -73.2 slack

Inclusive regions for the units' registers were tried once more and failed
as before (-287.6 ps, an overflow of 183,079): the placer keeps every other
cell out of a region, so the rest of the spine ran at 83%.

The stage now seats the 358 port registers in the spine's end rows nearest
their pins and the sequencer's 403 registers at the south end, beside row
0's link inputs and the DFE input FIFO, holds them during global placement
and frees them for legalization. The rest of the logic follows by its
wires. The permute units are left to the placer, which spreads them by
area, since their hop paths have over 230 ps of slack.

.. list-table::
   :header-rows: 1

   * - run
     - guidance
     - WNS (ps)
     - TNS (ps)
     - overflow estimate
   * - no guidance
     - none
     - +99.9
     - 0
     - 17
   * - port registers
     - seated at their pins
     - -73.2
     - -73.2
     - 27
   * - inclusive regions
     - port registers, unit registers in regions
     - -287.6
     - -2203.1
     - 183,079
   * - top-place-3
     - port registers and sequencer seated
     - +90.8
     - 0
     - 19

In top-place-3 the worst paths are ``dfe_out_tready`` to the output FIFO's
count (+90.8 ps), ``u_l1_port.u_in_fifo.read_select[2]`` to the L1 port's
state (+131.8 ps) and ``dfe_in_tready`` to its pin (+190.1 ps). SLVT is
0.6% of the 26,216 spine cells. About 108 cells still stand over the tiles'
edges after global placement, most of them at the crowded north end, and
legalization moves them into the spine. Hold, the clock tree and routing
were not run here.

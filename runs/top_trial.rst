Top-level trial placement
=========================

The top was placed with the eight tiles as abstracts and their SS timing
views (``make place-top``), with the spine synthesized around them as black
boxes.

With the planned 20 um spine (top-place-1) the spine rows were 84.5% full
after global placement, with hot spots of 117%. The spine's own logic came
to about 23,300 cells and 10,300 flops, about half again the plan's 15,000,
because of the seven pattern tables and the FIFOs. The spine was therefore
widened to the 26.082 um that the 2:3 outline leaves, and the die became
246.402 x 367.470 um.

The next run (top-place-2) missed setup by 131.8 ps. The worst path ran from
the DFE input FIFO count at the south end to the sequencer's claimed-beat
count, because the placer put the sequencer in the middle of the spine and
the path crossed about 100 um on x1 drivers. The issue path was shortened
in the RTL (commit a7deb3c) and the placement of the spine's units is the
next fix.

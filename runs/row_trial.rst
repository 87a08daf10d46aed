Row tile trial synthesis and placement
======================================

The first synthesis of ``cgra_row`` at SS (``make synth-row``, commit
8520837) gave 22,772 cells and 3,089 registers with ``RF_DEPTH`` = 8. The
register files cost about 72 cells an entry an element, so 16 entries would
add about 1,150 cells. After the multiplier was recoded (commit fefe789) the
tile synthesized to 24,620 cells and placed at 25,791 cells with taps and
buffers.

Eight placed tiles come to about 206,000 cells and the spine to about
23,500, so the whole is close to the planned 223,000 with 8 entries. A
deeper register file would move the total away from the plan, so
``RF_DEPTH`` stays at 8.

The floorplan sizes the core from the synthesized area at 53%. With the
recoded element the tile is 112.32 x 86.4 um (2,080 sites by 320 rows).

.. list-table::
   :header-rows: 1

   * - figure
     - row-place-1
     - row-place-2
   * - cells placed
     - 24,083
     - 25,791
   * - utilization
     - 56.0%
     - 56.7%
   * - setup WNS at SS
     - +41.0 ps
     - +52.2 ps
   * - SLVT share
     - 10.3%
     - 9.4%

The worst path of row-place-1 runs through 24 cells of M2 compression::

  u_pe1.m1_tile[180]$_DFF_P_/QN -> u_pe1.m2_product[36]$_DFF_P_/D      40.98   (clk)

Both runs leave the clock ideal and the parasitics estimated.

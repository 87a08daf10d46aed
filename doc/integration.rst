Integration notes
=================

This page is for the team that places ``cgra_top`` in the baseband SoC. The
ports and registers are in doc/interface.rst and the behaviour in
doc/plan.rst.

Clocks
------

Drive ``clk`` at 983.04 MHz and ``axi_aclk`` at 491.52 MHz from the same
source, with every rising edge of ``axi_aclk`` on a rising edge of ``clk``.
The block times the two clocks together and has no synchronizer between
them, so the divider must keep that phase relation at every corner. The
block does not need to know which ``clk`` edge carries the ``axi_aclk`` edge.

Resets
------

``rst_n`` and ``axi_aresetn`` can be asserted at any time, each alone or
both, and must be held low for at least four cycles of their own clock.
Each is synchronized inside the block. Hold ``test_mode`` at 0 in mission
mode, since it bypasses the synchronizers.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - outside delay, input and output
     - inside the block
   * - DFE AXI4-Stream in and out
     - south, at the spine
     - ``clk``
     - 661 ps
     - one register at the pin
   * - L1 fabric in and out
     - north
     - ``clk``
     - 460 ps
     - one register at the pin
   * - AXI4-Lite and ``irq``
     - north
     - ``axi_aclk``
     - 1,017 ps
     - one register at the pin

The budgets count from the mean clock arrival at the block's registers. The
four ready inputs (``dfe_out_tready``, ``l1_out_ready``, ``axil_bready``,
``axil_rready``) are not registered at the pin. Each drives the load enable
of its output register, inside the same budget. Every other input is
registered at the pin and every output comes from a register. Drivers are
taken as ``BUFx2_ASAP7_75t_R`` and loads as 4 fF.

DFE output
----------

The DFE output is a constant-rate source. Once a program runs, beats leave
at the rate the program emits them, whatever ``dfe_out_tready`` does. The
output FIFO holds 16 beats. Beyond that, beats are dropped and counted in
``DFE_DROP_COUNT``, and ``irq`` can report it. A receiver that waits for
``dfe_out_tvalid`` before it raises ready works.

Programming sequence
--------------------

#. Write the pattern tables over AXI4-Lite.
#. Load the sample banks, context memories and tile registers with L1 LOAD
   commands.
#. Write ``SEQ_START``, ``SEQ_LENGTH``, ``SEQ_REPEAT``, ``SEQ_BANKS`` and
   ``SEQ_IN_MASK0`` to ``SEQ_IN_MASK3``.
#. Write START to ``SEQ_CTRL`` and stream the input on the DFE port.
#. Wait for the DONE interrupt, or poll ``SEQ_STATUS`` until it reads 0.
#. Read the result banks back with L1 READ commands.

L1 requests to banks that the program does not own go ahead while it runs.

Power
-----

The top's grid is a mesh on M8 and M9, fed from bumps on M9 on a 40 um
pitch for each rail, VDD and VSS interleaved. The bump locations are listed
in flow/cgra_top/power_sources.toml. The static drop is limited to 2.2% of
the supply at the top and 0.8% inside each tile.

Scan
----

Drive both clocks at 100 MHz in phase, with ``scan_en`` and ``test_mode`` at
1 and both resets inactive. ``scan_in[4r+c]`` and ``scan_out[4r+c]`` are
chain c of row tile r. Chains 32 to 39 are the spine's own. No chain mixes
the two clock domains. The scan flops have an inverting output, so a chain
can invert the pattern. The scan test bench shows the polarity of every
chain.

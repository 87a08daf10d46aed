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
chain c of row tile r. Chains 32 to 43 are the spine's ``clk`` chains and
chain 44 holds the spine's ``axi_aclk`` registers. No chain mixes
the two clock domains. The scan flops have an inverting output, so a chain
can invert the pattern. The scan test bench shows the polarity of every
chain.

Hand-off views
--------------

Run ``make handoff`` to build every view into build/handoff/ from the final
results of both flows. Any flow stage that is out of date is rebuilt first.
The target fails, and names the file, when a view cannot be made yet.
build/handoff/MANIFEST lists each view with its checksum and the commit it
was built from.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/handoff/
     - made from
   * - tile abstract
     - ``lef/cgra_row.lef``
     - ``make tile-views``, from the tile's final database
   * - tile timing views
     - ``lib/cgra_row_SS.lib``, ``lib/cgra_row_TT.lib``,
       ``lib/cgra_row_FF.lib``
     - ``make tile-views``, one corner in each session
   * - tile GDS
     - ``gds/cgra_row.gds``
     - the tile flow's final GDS
   * - assembled GDS
     - ``gds/cgra_top.gds``
     - the top flow's final GDS, merged with the tile's
   * - flat netlist
     - ``netlist/cgra_top_flat.v``
     - the tile's final netlist followed by the top's
   * - parasitics
     - ``spef/cgra_row.spef``, ``spef/cgra_top.spef``
     - extraction in the final stage of each flow
   * - constraints by mode
     - ``sdc/constraints/``
     - the top's and the tile's constraints with ``budgets.tcl``
   * - tile port budgets
     - ``budgets/tile_ports.rst``
     - scripts/tile_budgets.tcl, from constraints/budgets.tcl
   * - pin order of the DFE and L1 fabric ports
     - ``pin_order.rst``
     - scripts/pin_order.py, from the top's final DEF

The assembled GDS is handed off only when scripts/check_assembly.py finds
eight instances of ``cgra_row`` whose layout equals the tile's own GDS on
every layer. The SRAMs stay black boxes in both GDS files.

The flat netlist defines ``cgra_row`` once, ahead of ``cgra_top``, which
instantiates it eight times. The SRAMs remain cells that the macros'
Liberty files describe.

Each SPEF comes from OpenROAD's ``extract_parasitics`` with the kit's rules
on that level's final database. The kit has one RC set, so one file serves
every corner. For flat timing, read the top's SPEF and then the tile's once
for each copy with ``read_spef -path``, as flow/cgra_top/flat_timing.tcl
does.

The constraints keep their folders, so that ``source
constraints/budgets.tcl`` works when you read them from build/handoff/sdc/.
They also source ``sdc.tcl`` of the sign-off command, whose procedures set
the port delays from the mean clock arrival at the registers. Keep it at
the path that the constraints name.

The pin order is also committed as doc/pin_order.rst. Run ``make
pin-order`` after the top's pins move, and commit the new page with the
layout that moved them.

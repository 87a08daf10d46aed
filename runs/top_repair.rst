Top repair against the tile budgets and without crosstalk buffers
=================================================================

Two changes to the top's repair steps were judged on one placement. Run
top-signoff-2 is the layout that the top's whole sign-off read (built from
commit dc68695). Run top-repair-1 took the same global placement through
stitching, legal placement, the tree, global and detailed routing, the ECO
and the GDS on commit dd3f906, with four threads (``make grt-top`` and ``make
gds-top`` in a build folder of its own, the global placement held).

Crosstalk buffers
-----------------

The router's electrical repair (``repair_design``) also buffers nets that run
into or over hardened blocks, to sharpen their edges against crosstalk. At
top-signoff-2 it found 61 such nets at legal placement and 4,668 after global
routing, and inserted 4,694 buffers there, 13% of the spine's cells. No check
of the project asks for them: the slew, capacitance and timing limits are
met without them. The top's settings now turn that buffering off
(``CROSSTALK_BUFFERS``, through the layout hook in tools/), and the repair
keeps only the buffers that the slew and capacitance limits need: 46 at legal
placement and 2 after global routing. The ECO found no slew or capacitance
violation on the routed top. The tile keeps its own repair, which added 61
such buffers at legal placement and none after global routing, so that it
stays as it was signed off.

Tile budgets
------------

The top flow times each tile pin by the tile's views, which give the tile's
own delay behind the pin. The spine could therefore use more than its share
of a tile input and still meet the view, and the targets check found the
load bus at 774.8 ps against the 732.4 ps budget (run targets-1). The repair
steps after the tree now read flow/cgra_top/tile_budgets.tcl, which annotates
the setup check of every tile input so that its required time falls where
the spine's share ends, counted from the mean clock arrival of the spine's
registers, as the targets check counts it. Sign-off reads the views as they
are.

Figures
-------

The power column is the spine alone, from ``report_power`` at TT with a
uniform activity of 0.1 on the final DEF and SPEF, so it compares the two
layouts and is no workload figure. Slack is the flow's, at SS and FF, from
6_final.summary.rpt. The budget figure is the targets check's.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-2
     - top-repair-1
   * - spine cells after routing
     - 34,692
     - 31,574
   * - spine cell area (um2)
     - 6,285.8
     - 6,039.3
   * - buffers for crosstalk
     - 127 at legal placement, 4,694 after global routing
     - none
   * - hold buffers, tree and global routing
     - 1,939 and 1,484
     - 1,935 and 2,412
   * - setup WNS at SS, flow
     - +20.0 ps
     - +20.0 ps, with the tile budgets held
   * - hold WNS at FF, flow
     - +9.6 ps
     - +9.5 ps
   * - spine power at activity 0.1
     - 24.8 mW, 21.7 uW of it leakage
     - 25.2 mW, 10.2 uW of it leakage
   * - spine's share of the load bus
     - 774.8 ps (budget 732.4 ps)
     - 625.2 ps
   * - targets check
     - 1 failed (budgets/load)
     - 0 failed

Without the crosstalk buffers the load bus reaches the tiles through fewer
stages. After global routing the old worst path, from
``u_load_fanout.lower_data[34]`` to ``g_row[0]``'s ``ld_data[34]``, passed
nine buffers and arrived at 1,199.9 ps; it now passes five and arrives at
910.8 ps, a share of 463 ps. Hold repair after
global routing added 928 more buffers, since the paths that the crosstalk
buffers had slowed are now short. The clock network drew 0.8 mW more, from a
tree that the repair sized differently, so the spine's power at this activity
rose by 0.4 mW while its leakage halved.

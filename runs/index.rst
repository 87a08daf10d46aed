Runs
====

Releases
--------

Each release names the commit that it is, the design commit whose RTL,
constraints and flow its figures come from, and its sign-off run.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - design commit
     - sign-off run
   * - 1.0
     - 81cb71e
     - 308bffd
     - clean-2 (clean_signoff.rst)
   * - 1.0.1
     - a62319d
     - 308bffd
     - rel-1.0.1 (release_1_0_1.rst)
   * - 1.1
     - 67bc1ec
     - 67bc1ec, ECO on 308bffd
     - rel-1.1 (release_1_1.rst)
   * - 2.0
     - 9b2fa80
     - 9b2fa80
     - rel-2.0 (release_2_0.rst)
   * - 2.1
     - 2395fef
     - 9bcd54d, metal fix on 9b2fa80
     - rel-2.1 (release_2_1.rst)
   * - 3.0
     - c40f732
     - 99d22ab
     - rel-3.0 (release_3_0.rst)
   * - 3.0.1
     - d54eeb7
     - 02f9707
     - rel-3.0.1 (release_3_0_1.rst)

Runs table
----------

Each row is one run of a make target on the commit named. Slack is setup at
SS with 5% OCV and 30 ps uncertainty unless the column says otherwise, hold
at FF. Placement figures use estimated parasitics and ideal clocks. A dash
means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - pe-syn-1
     - before 8b6cd78
     - synthesis of ``pe`` alone
     - -66
     - -
     - -
     - -
     - -
     - -
     - pe_synthesis.rst
   * - pe-syn-2
     - fefe789
     - synthesis and trial placement of ``pe`` alone
     - +11.6 (placed)
     - 0
     - -
     - -
     - -
     - 1333.5
     - pe_synthesis.rst
   * - row-place-1
     - 8520837
     - global placement of ``cgra_row``
     - +41.0
     - 0
     - +24.5 (SS)
     - -
     - -
     - 5223.0
     - row_trial.rst
   * - row-place-2
     - fefe789
     - global placement of ``cgra_row``
     - +52.2
     - 0
     - -
     - -
     - -
     - 5502.0
     - row_trial.rst
   * - top-place-1
     - 8520837
     - global placement of ``cgra_top``, spine at 20 um
     - +65.8
     - 0
     - -
     - 10 cells of congestion, 116% peak
     - -
     - -
     - top_trial.rst
   * - top-place-2
     - a7deb3c
     - global placement of ``cgra_top``, spine at 26.082 um
     - -131.8
     - -224.8
     - -
     - 29, 0.2% of the die above 100%
     - -
     - -
     - top_trial.rst
   * - top-place-3
     - b4db72c and the port and sequencer seating
     - global placement of ``cgra_top``, spine at 26.082 um beside 112.32 um tiles
     - +90.8
     - 0
     - -
     - 19
     - -
     - 5448.6 (spine cells)
     - top_place.rst
   * - row-route-1
     - 469f7e6
     - detailed route, GDS and whole sign-off of ``cgra_row`` (SIGNOFF OPEN)
     - +34.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 5582.5
     - cgra_row_layout.rst
   * - top-route-1
     - e8f0cac
     - final database and GDS of ``cgra_top``, ECO copied through
     - +39.0 (flat +20.2)
     - 0
     - +9.1 (flat +9.1)
     - 0
     - 0 (router)
     - 6323.0 (spine cells)
     - top_route.rst
   * - eq-budgets
     - 2f9210d
     - equivalence of the placed tile with the load bus at 75%
     - -
     - -
     - -
     - -
     - -
     - -
     - final_pass.rst (undecided after 5 minutes)
   * - row-route-2
     - dc68695
     - detailed route, GDS and ECO of ``cgra_row`` with port budgets by group
     - +24.7 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - 5615.0
     - final_pass.rst
   * - row-signoff-2
     - dc68695
     - whole sign-off of ``cgra_row`` (SIGNOFF PASS)
     - +32.7
     - 0
     - +9.9
     - 0
     - 0
     - 5615.0
     - final_pass.rst
   * - top-route-2
     - dc68695
     - final database and GDS of ``cgra_top`` with 45 scan ports
     - +20.0 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - 0 (router)
     - 6285.8 (spine cells)
     - final_pass.rst
   * - top-signoff-2
     - dc68695
     - whole sign-off of ``cgra_top`` (26 passed, gatesim open)
     - +26.0
     - 0
     - +9.5
     - 0
     - 0
     - 6207.2 (spine cells)
     - final_pass.rst
   * - top-flat-2
     - dc68695
     - flat timing of both levels with extracted parasitics
     - +23.1 (func SS)
     - 0
     - +9.6 (func FF)
     - -
     - -
     - -
     - final_pass.rst
   * - targets-1
     - dc68695
     - targets check of both final layouts
     - -
     - -
     - -
     - -
     - -
     - -
     - final_pass.rst (all but budgets/load pass)
   * - ci-1
     - f711d9c
     - ``.ci/run`` from a clean checkout, 890 s
     - -
     - -
     - -
     - -
     - -
     - -
     - final_pass.rst (top early run failed on missing tile views, fixed)
   * - top-regions-10
     - 4190d11
     - global route of ``cgra_top`` with each lane-permute unit fenced beside its channel
     - +37.1 (internal +107.8)
     - 0
     - +11.2
     - 0
     - -
     - 6075.2
     - top_regions.rst
   * - top-gatesim-3
     - 137a7ac
     - gate-level runs of ``cgra_top`` (``--only gatesim``), 24 of 24 pass
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/plan.rst, RTL freeze
   * - row-gatesim-3
     - 137a7ac
     - gate-level runs and coverage of ``cgra_row`` (``--only gatesim,coverage``), 24 of 24 and 3 of 3 pass
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/plan.rst, RTL freeze
   * - top-repair-1
     - dd3f906
     - ``cgra_top`` to GDS on the top-signoff-2 placement, with the tile budgets held and no crosstalk buffers
     - +20.0 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0
     - 6039.3 (spine cells)
     - top_repair.rst
   * - row-mutants-3
     - b104f90
     - mutant check of ``cgra_row`` (build/mut/row), 30 of 30 and 20 of 20 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - top-mutants-3
     - b104f90
     - mutant check of ``cgra_top`` (build/mut/top), 29 of 30 and 18 of 20 caught, the other three equivalent
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - clean-1
     - 50950aa
     - ``make signoff`` from a clean checkout: both levels SIGNOFF PASS and every project check passed, 2,800 s
     - +40.2 (top), +32.7 (tile)
     - 0
     - +8.4 (top), +9.9 (tile)
     - 0
     - 0
     - 5996.5 (spine cells)
     - clean_signoff.rst
   * - clean-2
     - 308bffd
     - ``make signoff`` and ``make handoff`` from a clean checkout, the release run: both levels SIGNOFF PASS, every project check and every hand-off check passed, 2,244 s
     - +40.2 (top), +32.7 (tile)
     - 0
     - +8.4 (top), +9.9 (tile)
     - 0
     - 0
     - 5996.5 (spine cells)
     - clean_signoff.rst
   * - top-drc-seed2
     - 308bffd
     - DRC of ``cgra_top``'s clean-2 layout on another draw of 193 of 962 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - clean_signoff.rst
   * - top-drc-seed3
     - 308bffd
     - DRC of ``cgra_top``'s clean-2 layout on another draw of 193 of 962 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - clean_signoff.rst
   * - row-drc-seed2
     - 308bffd
     - DRC of ``cgra_row``'s clean-2 layout on another draw of 36 of 108 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - clean_signoff.rst
   * - row-drc-seed3
     - 308bffd
     - DRC of ``cgra_row``'s clean-2 layout on another draw of 36 of 108 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - clean_signoff.rst
   * - faults-1
     - a75c32d
     - every planted fault of both levels on the clean-2 layout, with the release-only ones included (``--only faults``): tile 8 of 8 caught, top 11 of 11 once the netlist fault's message was corrected; the reset check hung on its fault until its handshakes were bounded
     - -
     - -
     - -
     - -
     - -
     - -
     - tests/faults/README.rst
   * - rel-1.0.1
     - a62319d
     - ``make signoff RELEASE=1`` and ``make handoff`` on a clean clone: SIGNOFF PASS at both levels with faults 8 of 8 and 11 of 11 and record passing, every own check passed
     - +32.7 tile, +40.2 top
     - 0
     - +9.9 tile, +8.4 top
     - 0
     - 0
     - -
     - release_1_0_1.rst
   * - eco1-1
     - 84350c6
     - whole sign-off of the ECO with ``--record``: every check passed but levels, which found no whole tile run in that build; 90 cells added, 70 removed, 3 resized, none moved, 375 nets rerouted
     - +43.0
     - 0
     - +8.4
     - 0
     - 0
     - -
     - eco1.rst
   * - rel-1.1
     - 67bc1ec
     - ``make signoff RELEASE=1`` and ``make handoff`` on a clean clone: SIGNOFF PASS at ``cgra_row``, ``cgra_top`` and ``cgra_top_eco1``, every own check passed on both releases, hand-off from the ECO
     - +32.7 tile, +40.2 top, +43.0 ECO
     - 0
     - +9.9 tile, +8.4 top and ECO
     - 0
     - 0
     - -
     - release_1_1.rst
   * - rec-2.0
     - f92fa08
     - whole ``make signoff`` with ``--record`` of release 2.0: SIGNOFF PASS at both levels, faults 12 of 12 and 11 of 11, every own check passed; renewed runs/signoff.csv
     - +36.9 tile, +22.7 top
     - 0
     - +10.4 tile, +10.1 top
     - 0
     - 0
     - 3912.6 tile, 6107.2 spine
     - release_2_0.rst
   * - nospare-2.0
     - f92fa08 with the spare stage passing its input through
     - both levels to GDS without spares, sign-off's routing, slack, IR and power on each: the tile repeats release 1.1's figures to the last digit
     - +32.7 tile, +40.2 top
     - 0
     - +9.9 tile, +9.1 top
     - 0
     - 0
     - -
     - release_2_0.rst
   * - trunk-2.0
     - f92fa08 with BUFx12f alone on the top's clock trunk
     - the top to GDS, the flow's own figures: spine insertion 443.7 ps against 531.0 ps, 33,235 cells against 32,240; not taken
     - +35.2 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - 6272.1 spine (flow)
     - release_2_0.rst
   * - rel-2.0
     - 9b2fa80
     - ``make signoff RELEASE=1`` and ``make handoff`` on a clean clone: SIGNOFF PASS at both levels with faults 13 of 13 each, record and rebuilt passing, both final DEFs equal to rec-2.0's, every own check and hand-off check passed
     - +36.9 tile, +22.7 top
     - 0
     - +10.4 tile, +10.1 top
     - 0
     - 0
     - 3912.6 tile, 6107.2 spine
     - release_2_0.rst
   * - row-drc-2.0-seed2
     - f92fa08
     - ``--only drc --seed 2`` on rec-2.0's layout of ``cgra_row``: 36 of 108 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_2_0.rst
   * - row-drc-2.0-seed3
     - f92fa08
     - ``--only drc --seed 3`` on rec-2.0's layout of ``cgra_row``: 36 of 108 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_2_0.rst
   * - top-drc-2.0-seed2
     - f92fa08
     - ``--only drc --seed 2`` on rec-2.0's layout of ``cgra_top``: 193 of 962 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_2_0.rst
   * - top-drc-2.0-seed3
     - f92fa08
     - ``--only drc --seed 3`` on rec-2.0's layout of ``cgra_top``: 193 of 962 windows, passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_2_0.rst
   * - eco2-dev
     - 2bcfb21 to c5ff6aa
     - development builds of release 2.1's metal fix: selects at the offset registers' D pins with a cone of conditions missed setup by 96.7 ps, selects on the adders' sum outputs by 36.6 ps, mapping by cluster by 7.8 ps, and a signature-only select for axil_rdata[3] failed equiv and rtl; mapping by unit with proved selects met the base's 28.8 and 21.7 ps
     - +28.8 tile, +21.7 top (flow)
     - 0
     - +10.6 tile, +10.7 top (flow)
     - 0
     - 0
     - -
     - release_2_1.rst
   * - rec-2.1
     - 9bcd54d
     - whole ``make signoff`` with ``--record`` of releases 2.0 and 2.1: SIGNOFF PASS at cgra_row, cgra_top, cgra_row_eco2 and cgra_top_eco2, frozen and goals passing with no cell added, removed, moved or resized, 159 and 63 nets rerouted, every own check of both releases passed; renewed runs/signoff.csv
     - +36.9 tile, +22.7 top, +36.9 tile 2.1, +23.9 top 2.1
     - 0
     - +10.4 tile, +10.1 top, +10.4 tile 2.1, +10.2 top 2.1
     - 0
     - 0
     - 3912.6 tile, 6107.2 spine, both releases
     - release_2_1.rst
   * - row-drc-2.1-seed2 to seed7
     - 9bcd54d's layouts
     - ``--only drc --seed N`` on release 2.1's ``cgra_row_eco2``, N from 2 to 7: 36 of 108 windows each, passed; with rec-2.1's draw every window that a rerouted shape crosses was checked
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_2_1.rst
   * - top-drc-2.1-seed2 to seed4
     - 9bcd54d's layouts
     - ``--only drc --seed N`` on release 2.1's ``cgra_top_eco2``, N from 2 to 4: 193 of 962 windows each, passed; every window that a rerouted shape crosses was checked
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_2_1.rst
   * - ci-2.1
     - 4e40fa9
     - ``.ci/run`` in a clean clone with an empty HOME, release 2.1's function checks included: 17 steps passed in 728 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_1.rst
   * - rel-2.1
     - 2395fef
     - ``make signoff RELEASE=1`` and ``make handoff`` on a clean clone with the locked copy beside it: SIGNOFF PASS at cgra_row, cgra_top, cgra_row_eco2 and cgra_top_eco2 with lock, frozen, goals, faults, record and rebuilt passing at the release 2.1 levels, every final DEF, netlist and SPEF equal to rec-2.1's, every own check and hand-off check passed, 6,329 s
     - +36.9 tile, +22.7 top, +36.9 tile 2.1, +23.9 top 2.1
     - 0
     - +10.4 tile, +10.1 top, +10.4 tile 2.1, +10.2 top 2.1
     - 0
     - 0
     - 3912.6 tile, 6107.2 spine, both releases
     - release_2_1.rst
   * - faults-2.1-row, faults-2.1-top
     - f13687c, on rec-2.1's build
     - ``--only faults`` on cgra_row_eco2 and cgra_top_eco2 with the planted faults of release 2.1's own checks: 6 of 6 and 5 of 5 caught; the release-only flat fault made ``make check-flat-eco2`` fail by hand
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_1.rst
   * - ci-2.1b
     - 8d8860f
     - ``.ci/run`` in a clean clone with an empty HOME: 17 steps passed in 679 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_1.rst
   * - rec-2.1b
     - 8d8860f
     - whole ``make signoff`` with ``--record`` at the head with the planted faults of release 2.1's own checks: SIGNOFF PASS at all four levels, faults 6 of 6 and 5 of 5 at the release 2.1 levels, every own check passed, runs/signoff.csv unchanged, 5,878 s
     - +36.9 tile, +22.7 top, +36.9 tile 2.1, +23.9 top 2.1
     - 0
     - +10.4 tile, +10.1 top, +10.4 tile 2.1, +10.2 top 2.1
     - 0
     - 0
     - 3912.6 tile, 6107.2 spine, both releases
     - release_2_1.rst
   * - rel-2.1b
     - 44da480
     - ``make signoff RELEASE=1`` on a clean clone with an empty build folder and the locked copy beside it: SIGNOFF PASS at cgra_row (31 passed), cgra_top (32), cgra_row_eco2 (32) and cgra_top_eco2 (33), faults 11 of 11, 11 of 11, 7 of 7 and 6 of 6 with the release-only flat_eco2_period_cut caught as "flat timing: FAIL", lock, frozen, goals (0 cells added, removed, moved or resized, 159 and 63 nets rerouted), record, rebuilt and equiv passing, every own check of both releases passed, the top's mutant survivors 26, 91, 100 and 109, 6,465 s
     - +36.9 tile, +22.7 top, +36.9 tile 2.1, +23.9 top 2.1
     - 0
     - +10.4 tile, +10.1 top, +10.4 tile 2.1, +10.2 top 2.1
     - 0
     - 0
     - -
     - release_2_1.rst
   * - slack-top-2.0, slack-top-2.1
     - 44da480's layouts
     - ``--only slack`` on ``cgra_top`` and ``cgra_top_eco2``: the same worst setup path at SS, dfe_in_tdata[59] to u_dfe_in.port_data[59], whose input delay is set against another register nearest the mean clk arrival after the fix's rerouted wires moved the mean by 0.07 ps, with a launch edge 1.2 ps earlier
     - +22.7 top, +23.9 top 2.1
     - 0
     - +10.1 top, +10.2 top 2.1
     - -
     - -
     - -
     - release_2_1.rst
   * - spare-eco-2.1
     - 1a9ce6f with the metal fix's make include made general, on 44da480's layouts of release 2.0
     - ``make spare-eco spare-eco-diff spare-eco-table`` with ``SPARE_NAME=probe``, ``SPARE_RTL_DIR=rtl`` and the bases in another build folder: 42 and 27 spares taken, 159 and 63 nets rerouted, every final DEF line equal to release 2.1's but the new nets' names, 208 s on four threads
     - +28.8 tile, +21.7 top (flow)
     - 0
     - +10.6 tile, +10.7 top (flow)
     - -
     - 0 (router)
     - -
     - release_2_1.rst
   * - holds-2.0
     - 9b2fa80's layouts, read by scripts/hold_buffers.py
     - every hold buffer of both final layouts traced to its endpoints: top 4,957 (69% on scan hops across clock gates, 19% on input port registers), tile 1,167 (56% on the sample bank inputs); hold at FF of the 3,373 endpoints behind them re-timed at three stages
     - -
     - -
     - +10.8 (top, final, re-timed)
     - -
     - -
     - -
     - hold_buffers_2_0.rst
   * - top-mutants-2.0-2
     - 36af632, with the RTL and bench of 9b2fa80
     - mutant check of ``cgra_top`` alone (``--only mutants``): 29 of 30 and 17 of 20 caught, survivors 26, 91, 100 and 109, each with a per-cycle argument and equal port traces in all 12 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - hold-gap-2.0
     - release 2.0's layouts, built from 44da480
     - sign-off's timing check alone (``--only slack``) at both levels, and the flow's own timing of the final layouts, of the global routing stage and of the filled layout, compared end by end at FF
     - +36.9 tile, +22.7 top (sign-off)
     - 0
     - +10.4 tile, +10.1 top (sign-off), +10.6 and +10.8 (flow)
     - -
     - -
     - -
     - hold_clock_3_0.rst
   * - grt-pad-2.0, grt-missed-2.0
     - release 2.0's global routing stage, run again on its tree stage database of the top
     - global routing with its repair, the hold repair as release 2.0 ran it and with ``hold_options``: 2,171 and 374 hold buffers for the same 340 ends
     - -
     - -
     - +10.1, +10.0 (global routes)
     - 0
     - -
     - -
     - hold_clock_3_0.rst
   * - hold-3.0-row-a
     - c7cc722's tree stage onward on release 2.0's placed tile
     - final layout of the tile, 728 hold buffers, 27,089 cells
     - +27.8 (flow)
     - 0
     - +8.7 (flow)
     - 0
     - 0
     - 3911.9 (flow)
     - hold_clock_3_0.rst
   * - trunk-3.0-a
     - the hold repair of c7cc722 without setup's margin, on release 2.0's placed top
     - final layout of the top with release 2.0's tree, 2,376 hold buffers, 29,726 cells
     - +6.0 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - 0
     - 5983.5 (flow)
     - hold_clock_3_0.rst
   * - trunk-3.0-b0, trunk-3.0-c, trunk-3.0-d
     - trials of the top's tree on release 2.0's placed top
     - global routing: spine's mean clk arrival 513.3, 472.9 and 443.1 ps, hold buffers 2,327, 3,068 and 2,849
     - +12.2, +14.5, +18.9 (global routes)
     - 0
     - +9.6, +10.0, +10.0 (global routes)
     - 0
     - -
     - -
     - hold_clock_3_0.rst
   * - trunk-3.0-b
     - 3f43392's tree stage onward on release 2.0's placed top
     - final layout of the top, spine's mean clk arrival 443.1 ps, port registers within 12.0 ps, 2,862 hold buffers, 30,101 cells
     - +25.8 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 0
     - 6022.2 (flow)
     - hold_clock_3_0.rst
   * - hold-clock-3.0
     - 3f43392, with release 2.1's RTL
     - ``make gds-row tile-views gds-top`` from an empty build folder, sign-off ``--only slack,clocks`` at both levels (passed), ``make check-flat`` (passed) and ``make check-targets`` (failed ``spares/count/cgra_row`` only); hold buffers 329 tile and 2,731 top, spine's mean clk arrival 418.5 ps
     - +36.7 tile, +36.4 top (sign-off), +20.7 flat
     - 0
     - +9.3 tile, +6.1 top (sign-off), +5.3 flat
     - 0
     - 0
     - 3820.7 tile, 5938.6 top (flow)
     - hold_clock_3_0.rst
   * - base-2.0
     - 44da480, release 2.0's layouts
     - ``make gds-row tile-views gds-top``, read by scripts/hold_buffers.py (4,957 top and 1,167 tile hold buffers, as holds-2.0) and by the sign-off command's slack check alone; shift hold at FF +10.1 top, +10.4 tile
     - +36.9 tile, +22.7 top (slack check)
     - 0
     - +10.4 tile, +10.1 top (slack check)
     - 0
     - 0
     - 3949.3 tile, 6185.8 spine, flow
     - scan_stitch_3_0.rst
   * - stitch-0
     - 91fb544
     - as base-2.0 on the head with release 2.1's RTL, chains by place: 6,295 top and 1,036 tile scan hops across clock gates, 5,681 and 584 hold buffers; shift hold at FF +8.8 top, +10.0 tile; targets check fails spares/count/cgra_row
     - +35.4 tile, +19.5 top (slack check)
     - 0
     - +10.0 tile, +8.8 top (slack check)
     - 0
     - 0
     - 3844.4 tile, 6218.0 spine, flow
     - scan_stitch_3_0.rst
   * - stitch-1
     - 521b80a
     - as stitch-0 with the chains by clock gate, bands 21.6 um tile and 10.8 um top: 181 and 61 hops across gates, 2,096 and 357 hold buffers; scan shift 45 and 4 chains passed; targets check fails spares/count/cgra_row and budgets/link_in (254.4 ps against 254.3 ps)
     - +33.8 tile, +16.4 top (slack check)
     - 0
     - +10.3 tile, +11.0 top (slack check)
     - 0
     - 0
     - 3847.9 tile, 5883.5 spine, flow
     - scan_stitch_3_0.rst
   * - stitch-2
     - b85e456
     - as stitch-1 with bands 10.8 um tile and 21.6 um top: 181 and 61 hops across gates, 1,782 and 506 hold buffers, 171 and 20 of them on scan hops and ports; scan shift 45 and 4 chains passed, floorplan check, flat timing (shift hold at FF +10.5) and the equiv and electrical checks passed; targets check fails spares/count/cgra_row alone
     - +29.8 tile, +23.8 top (slack check)
     - 0
     - +10.6 tile, +10.9 top (slack check)
     - 0
     - 0
     - 3849.7 tile, 5825.0 spine, flow
     - scan_stitch_3_0.rst
   * - 3.0-0
     - 1a9ce6f
     - ``make gds-row tile-views gds-top PNR_THREADS=4``, the folded RTL with release 2.0's flow: 584 tile and 5,681 top hold buffers, 26,179 and 32,742 cells; targets check fails spares/count/cgra_row (27 groups, 1.74%); power 24.61 mW tile, spine's own 10.17 mW (``--only power``)
     - +23.6 tile, +4.1 top (flow)
     - 0
     - +10.1 tile, +7.8 top (flow)
     - 0
     - 0 (router)
     - 3844.4 tile, 6218.0 spine (flow)
     - release_3_0.rst
   * - 3.0-1
     - f8e0a77
     - as 3.0-0 at 8 threads, with the spare covering pulled to every cell, the hold repair and the clk trunk: 212 tile and 3,048 top hold buffers, 25,746 and 30,069 cells, spine's mean clk arrival after the tree 444.3 ps; targets check passed
     - +26.6 tile, +20.7 top (flow)
     - 0
     - +8.2 tile, +5.2 top (flow)
     - 0
     - 0 (router)
     - 3805.7 tile, 5918.2 spine (flow)
     - release_3_0.rst
   * - 3.0-2
     - bc246bb
     - as 3.0-1 with the chains stitched by clock gate: 190 tile and 1,276 top hold buffers, 25,897 and 28,651 cells, spine's mean clk arrival after the tree 456.0 ps; targets check passed
     - +26.8 tile, +28.4 top (flow)
     - 0
     - +8.6 tile, +6.1 top (flow)
     - 0
     - 0 (router)
     - 3812.0 tile, 5878.7 spine (flow)
     - release_3_0.rst
   * - tile-tree-3.0
     - bc246bb with the tile's tree of BUFx12f alone (not committed)
     - as 3.0-2 at 4 threads: tile insertion 210.5 ps against 226.9 ps, spine's mean clk arrival after the tree 460.7 ps against 456.0 ps, so not kept
     - +22.1 tile, +27.3 top (flow)
     - 0
     - +8.1 tile, +6.1 top (flow)
     - 0
     - 0 (router)
     - 3795.9 tile, 5772.3 spine (flow)
     - release_3_0.rst
   * - 3.0-3
     - 7d8c882
     - as 3.0-2 with the power cuts: 289 tile and 909 top hold buffers, 26,339 and 27,763 cells, spine's mean clk arrival after the tree 421.3 ps; sign-off ``--only`` slack, clocks, electrical, power and faults at both levels passed but the tile's spare-in-halo fault (moved in a0fa019), power 20.18 mW tile and 170.52 mW top (spine's own 8.92 mW); scan shift, reset, flat, floorplan and targets checks and make handoff passed
     - +29.4 tile, +36.7 top (sign-off)
     - 0
     - +7.1 tile, +5.4 top (sign-off)
     - 0
     - 0 (router)
     - 3865.0 tile, 5778.7 spine (flow)
     - release_3_0.rst
   * - ci-3.0
     - a0fa019
     - ``.ci/run`` in a clean clone with an empty HOME: 16 steps passed in 727 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release_3_0.rst
   * - rec-3.0
     - a0fa019
     - ``make signoff`` with ``--record``: SIGNOFF PASS at cgra_row, cgra_top failed its goals check alone (the spine's power goal named a formula as its figure); every own check passed
     - +29.4 tile, +36.7 top (sign-off)
     - 0
     - +7.1 tile, +5.4 top (sign-off)
     - 0
     - 0
     - 3828.3 tile, 5700.1 spine
     - release_3_0.rst
   * - rec-3.0b
     - 99d22ab
     - ``make signoff`` with ``--record``: SIGNOFF PASS at cgra_row (30 passed) and cgra_top (31), every own check passed, runs/signoff.csv renewed, 2,714 s; power 20.18 mW tile, 170.52 mW top, spine's own 8.92 mW; flat func +15.1 setup, +7.7 hold
     - +29.4 tile, +36.7 top (sign-off)
     - 0
     - +7.1 tile, +5.4 top (sign-off)
     - 0
     - 0
     - 3828.3 tile, 5700.1 spine
     - release_3_0.rst
   * - rel-3.0
     - c40f732
     - ``make signoff RELEASE=1`` and ``make handoff`` on a clean clone with the locked copy beside it: SIGNOFF PASS at cgra_row (31) and cgra_top (32), lock, goals, faults, record and rebuilt passed, every own check passed, final DEFs, netlists and SPEF equal to rec-3.0b's, 3,238 s
     - +29.4 tile, +36.7 top (sign-off)
     - 0
     - +7.1 tile, +5.4 top (sign-off)
     - 0
     - 0
     - 3828.3 tile, 5700.1 spine
     - release_3_0.rst
   * - row-drc-3.0-seed2, row-drc-3.0-seed3, top-drc-3.0-seed2
     - c40f732
     - the sign-off command's DRC alone with ``--seed 2`` and ``--seed 3`` (tile) and ``--seed 2`` (top) on release 3.0's layouts: passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_3_0.rst
   * - base-3.0-rerun
     - b44e66d
     - ``make gds-row tile-views gds-top`` from an empty build folder: 26,339 tile and 27,763 spine cells, 289 and 909 hold buffers, spine's mean clk arrival after the tree 421.3 ps, as rec-3.0b
     - +15.1 tile, +29.8 top (flow)
     - 0
     - +8.5 tile, +7.7 top (flow)
     - 0
     - 0 (router)
     - 3865.0 tile, 5778.7 spine (flow)
     - release_3_0_1.rst
   * - bench-3.0-drop
     - 4778930 with release 3.0's rtl/axil_slave.sv
     - ``make bench``: reset_axi failed at two positions of the master dropping its valids at the fall ("SEQ_REPEAT ... after a write that the port never took"), 11 runs passed
     - -
     - -
     - -
     - -
     - -
     - -
     - release_3_0_1.rst
   * - bench-3.0.1
     - 4778930
     - ``make bench``: 12 runs passed; ``--only lock,design,bench,coverage`` on cgra_top passed, lines 99.82%, branches 99.57%
     - -
     - -
     - -
     - -
     - -
     - -
     - release_3_0_1.rst
   * - 3.0.1-0
     - ed47d1d
     - ``make gds-row tile-views gds-top``: 26,415 tile and 27,765 spine cells, 340 and 1,000 hold buffers, spine's mean clk arrival after the tree 438.2 ps; ``make equiv-row`` equivalent
     - +17.5 tile, +34.9 top (flow)
     - 0
     - +8.4 tile, +6.0 top (flow)
     - 0
     - 0 (router)
     - 3867.4 tile, 5732.8 spine (flow)
     - release_3_0_1.rst
   * - rec-3.0.1
     - ed47d1d
     - ``make signoff`` with ``--record``: every check passed at both levels but rebuilt (release 3.0's pictures in doc/images), every own check passed, 3,629 s; power 20.13 mW tile, 170.01 mW top, spine's own 8.41 mW; flat func +17.5 setup, +5.7 hold
     - +28.2 tile, +36.2 top (sign-off)
     - 0
     - +7.6 tile, +3.0 top (sign-off)
     - 0
     - 0
     - 3830.7 tile, 5654.1 spine
     - release_3_0_1.rst
   * - rec-3.0.1b
     - 02f9707
     - ``make signoff`` with ``--record``: SIGNOFF PASS at cgra_row (30 passed) and cgra_top (31), every own check passed, runs/signoff.csv renewed with the same figures, 3,414 s; the top's mutant survivors 26, 91, 100 and 109
     - +28.2 tile, +36.2 top (sign-off)
     - 0
     - +7.6 tile, +3.0 top (sign-off)
     - 0
     - 0
     - 3830.7 tile, 5654.1 spine
     - release_3_0_1.rst
   * - row-drc-3.0.1-seed2, row-drc-3.0.1-seed3, top-drc-3.0.1-seed2
     - ed47d1d's layouts
     - the sign-off command's DRC alone with ``--seed 2`` and ``--seed 3`` (tile) and ``--seed 2`` (top): passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_3_0_1.rst
   * - rel-3.0.1
     - d54eeb7
     - ``make signoff RELEASE=1`` and ``make handoff`` on a clean clone with the locked copy beside it: SIGNOFF PASS at cgra_row (31) and cgra_top (32), lock, goals, faults (13 of 13 each), record and rebuilt passed, every own check passed, final DEFs, netlists and SPEF equal to rec-3.0.1b's, the top's mutant survivors 26, 91, 100 and 109, 3,959 s
     - +28.2 tile, +36.2 top (sign-off)
     - 0
     - +7.6 tile, +3.0 top (sign-off)
     - 0
     - 0
     - 3830.7 tile, 5654.1 spine
     - release_3_0_1.rst
   * - ci-3.0.1
     - ddf5ef9
     - ``.ci/run`` in a clean clone with an empty HOME: 16 steps passed in 827 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release_3_0_1.rst

# Top-level settings

# Design
set DESIGN_NAME cgra_top
set TILE_MASTER cgra_row

# Floorplan
set PLACE_SITE asap7sc7p5t
set TILE_PITCH 90.72
set CORE_MARGIN 2.16
set END_STRIP 2.16
set END_STRIP_REACH 10.8

# The spine takes all the width that a 2:3 core leaves beside the tiles, and at least its least width.
# At 20 um the spine's rows were 84.5% full after global placement and at 17.4 um 90%, against 60% at 26.1 um.
set CORE_ASPECT [expr {2.0 / 3.0}]
set CORE_ASPECT_TOLERANCE 0.05
set SPINE_LEAST_WIDTH 26.082
set FIN_PITCH 0.027
set WEST_ORIENTATION MY
set EAST_ORIENTATION MX
set TILE_HALO_X 1.08
set TILE_HALO_Y 1.08
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Tiles by row, west column from the south, then east column from the south
set WEST_ROWS {0 1 2 3}
set EAST_ROWS {7 6 5 4}

# Scan, leaving out the reset synchronizer flops, whose asynchronous clear no scan flop has
set SCAN_ENABLE_PORT scan_en
set SCAN_PLAIN_CELLS {DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}
set SCAN_TIE_CELL TIELOx1_ASAP7_75t_R
set SCAN_TIE_FANOUT 64

# The spine's chains, by clock port, since no chain may mix clk and axi_aclk registers
# Chains 32 to 37 have their ports at the south end and 38 to 44 at the north end, beside the AXI slave.
# Twelve clk chains keep the spine's chains within 10% of the tile's, and the axi_aclk chain holds that domain alone.
set SCAN_SPINE_CHAINS {clk {32 33 34 35 36 37 38 39 40 41 42 43} axi_aclk {44}}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_STRIP_HEIGHT 2.7
set SCAN_GROUP_BAND 21.6
set SCAN_OUT_BUFFER BUFx4_ASAP7_75t_R

# Pins, at release 1.1's places
# Streams, clocks, resets and the spine's scan ports lie on the spine's span at the south
# and north edges, and each tile pair's scan ports beside the spine over its tiles.
set PIN_PLACES flow/cgra_top/pin_places.tcl

# Power grid
set RAIL_WIDTH 0.018
set SPINE_STRAP_WIDTH 0.12
set SPINE_STRAP_PITCH 4.32
set SPINE_STRAP_OFFSET 1.08
set SPINE_STACK_CUT_PITCH 0.08
set SPINE_STACK_ROWS 4
set TILE_STRAP_WIDTH 0.544
set TILE_STRAP_PITCH 8.64
set TILE_STRAP_OFFSET 2.16
set MESH_STRAP_WIDTH 1.6
set MESH_PAIR_PITCH 8.0
set MESH_OFFSET 1.0
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3
set BUMP_PITCH 40.0
set BUMP_PAD 16.0
set BUMP_FEED_STEP 4.0

# Placement
set SIGNAL_LAYERS M2-M7
set CLOCK_LAYERS M4-M7
set PLACE_DENSITY 0.6
set PORT_REGISTER_ROWS 24
set SEQUENCER_REGISTERS {u_sequencer.*}
set SEQUENCER_SEAT_LOW 8.0
set SEQUENCER_SEAT_HIGH 40.0
set SLVT_SHARE_LIMIT 28
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set PORT_BUFFER BUFx2_ASAP7_75t_R
set SETUP_MARGIN 10.0

# Hold is repaired on the global routes and again on the extracted wires. The routed repair keeps 5 ps,
# for the 4.5 ps by which sign-off read hold at FF below the flow's extraction at the spine's hold-critical
# ends. The global routes keep 5 ps more, for what extraction took from the worst 1% of those ends (4.7 ps).
set HOLD_MARGIN 10.0
set ECO_HOLD_MARGIN 5.0

# Repair
# The tile views time each tile pin by the tile's own delay, so the repairs hold the spine
# to its share of the tile port budgets by a script of their own. Crosstalk buffers on nets
# into and over the tiles stay off, since no check asks for them.
set BUDGET_SCRIPT flow/cgra_top/tile_budgets.tcl
set CROSSTALK_BUFFERS 0

# Clock tree
set CLOCK_PORT clk
set CLOCK_WIRE_LAYER M5
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_BUFFERS {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set CTS_MAX_SKEW 30.0

# The trunk's stages are BUFx12f, since every spine register waits for the tile pins plus the tiles' own
# insertion, and BUFx8 stages driving 90 um each set the spine's mean arrival at 531 ps.
set CTS_TRUNK_BUFFER BUFx12f_ASAP7_75t_L

# AXI tree and the tiles' clock pins
set AXI_CLOCK_PORT axi_aclk
set AXI_DELAY_BUFFER BUFx4_ASAP7_75t_R
# One delay buffer at the AXI root moves the bridge by about 32.7 ps at SS, so the balance
# stops within half of that and fails only beyond one whole step.
set AXI_DELAY_STEP 32.0
set AXI_DELAY_LIMIT 40
set BRIDGE_REGISTERS u_bridge.*
set TILE_DELAY_BUFFER BUFx2_ASAP7_75t_R
set TILE_DELAY_LIMIT 4
set CLOCK_PORT_GROUPS {dfe {dfe_in_* dfe_out_*} l1 {l1_in_* l1_out_*} axil {axil_* irq}}

# Routed repair, with test_mode free for the slew and capacitance checks and 10% kept in hand,
# since sign-off read 8.5% more slew on its tree than the flow's extraction
set REPAIR_CONSTANT_PORTS {test_mode 0}
set REPAIR_SLEW_MARGIN 10

# Routing, signals on M2 to M7 under the grid's M8 and M9
set ROUTE_BOTTOM_LAYER M2
set ROUTE_TOP_LAYER M7
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells, in groups spread by weighted clustering of the placed spine logic
# Logic and flops are LVT: the spine's worst setup paths are RVT port paths with about 36 ps
# in hand, so a fix there needs a faster gate than the ones it bypasses, and LVT gives that
# for less leakage than SLVT. Each flop has an AND2 for its synchronous reset, the way the
# spine's registers take theirs.
set SPARE_PREFIX spare_g
set SPARE_GROUPS 10
set SPARE_CONTROL_GROUPS 10
set SPARE_KINDS {
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao32 AO32x1_ASAP7_75t_L 1
  oa22 OA22x2_ASAP7_75t_L 1
  and3 AND3x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  mux2 AO22x1_ASAP7_75t_L 1
  inv INVx4_ASAP7_75t_L 1
  buf BUFx4f_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 2
  flop SDFHx1_ASAP7_75t_L 2
}
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_L
set SPARE_CONTROL_UNITS {u_axil_slave.* u_bridge.* u_csr.* u_sequencer.* u_dfe_in.* u_dfe_out.* u_l1_port.*}
set SPARE_CONTROL_WEIGHT 4.0
set SPARE_RADIUS 30.0
set SPARE_PLACE_RADIUS 24.0
set SPARE_HALO $TILE_HALO_X
set SPARE_KEEP_OUT_MARGIN 3.0
set SPARE_ROUNDS 40
set SPARE_PULLS 400
set SPARE_EDGE_PULLS 60
set SPARE_SAMPLE_BIN 1.0
set SPARE_ROWS 4

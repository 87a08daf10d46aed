# Row tile settings

# Design
set DESIGN_NAME cgra_row
set BANK_MACRO fakeram_256x64
set CONTEXT_MACRO fakeram7_128x64

# Floorplan
set CORE_UTILIZATION 53
set TILE_HEIGHT 86.4
set TILE_WIDTH_STEP 2.16
set PLACE_SITE asap7sc7p5t
set MACRO_GRID 0.048
set MACRO_HALO 1.08
set BANK_PIN_CHANNEL 16.2
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Pins, south to north along the west edge
set PIN_LAYER M4
set PIN_TRACK_OFFSET 0.012
set PIN_TRACK_PITCH 0.048
set PIN_GROUP_GAP 8
set PIN_ORDER {
  link_in_valid link_in_data link_in_ctx_valid link_in_ctx_addr
  clk rst_n
  ld_valid ld_addr ld_data
  rb_req_valid rb_req_addr rb_valid rb_data
  scan_en scan_in scan_out
  link_out_ctx_valid link_out_ctx_addr link_out_valid link_out_data link_out_perm link_out_emit
}

# Scan
set SCAN_ENABLE_PORT scan_en
set SCAN_PLAIN_CELLS {}
set SCAN_TIE_CELL TIELOx1_ASAP7_75t_R
set SCAN_TIE_FANOUT 64
set SCAN_CHAINS 4
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_STRIP_HEIGHT 2.7
set SCAN_GROUP_BAND 10.8
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R

# Spare cells, in groups spread by weighted clustering of the placed logic
# Logic and flops are SLVT, since the tile's worst setup paths are mostly SLVT and LVT cells
# and a fix on them must not be slower than the gates it bypasses. Each flop has an AND2 for
# its synchronous reset, the way the tile's registers take theirs.
set SPARE_PREFIX spare_g
set SPARE_GROUPS 14
set SPARE_CONTROL_GROUPS 4
set SPARE_KINDS {
  nand2 NAND2x1_ASAP7_75t_SL 1
  nor2 NOR2x1_ASAP7_75t_SL 1
  aoi21 AOI21x1_ASAP7_75t_SL 1
  oai21 OAI21x1_ASAP7_75t_SL 1
  ao21 AO21x1_ASAP7_75t_SL 1
  ao32 AO32x1_ASAP7_75t_SL 1
  oa22 OA22x2_ASAP7_75t_SL 1
  xor2 XOR2x1_ASAP7_75t_SL 1
  xnor2 XNOR2x1_ASAP7_75t_SL 1
  mux2 AO22x1_ASAP7_75t_SL 1
  inv INVx4_ASAP7_75t_SL 1
  buf BUFx4f_ASAP7_75t_SL 1
  and2 AND2x2_ASAP7_75t_SL 2
  flop SDFHx1_ASAP7_75t_SL 2
}
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_SL
set SPARE_CONTROL_UNITS {u_context.* u_load.* g_bank*}
set SPARE_CONTROL_WEIGHT 4.0
set SPARE_RADIUS 20.0
set SPARE_PLACE_RADIUS 17.0
set SPARE_HALO $MACRO_HALO
set SPARE_KEEP_OUT_MARGIN 3.0
set SPARE_ROUNDS 40
set SPARE_PULLS 800
set SPARE_EDGE_PULLS 60
set SPARE_SAMPLE_BIN 1.0
set SPARE_ROWS 4

# Power grid
set SUPPLY_PIN_LAYER M6
set RAIL_WIDTH 0.018
set RAIL_PITCH 0.54
set STRAP_M5_WIDTH 0.12
set STRAP_M5_SPACING 0.072
set STRAP_M5_PITCH 5.4
set STRAP_M5_OFFSET 0.3
set STRAP_M6_WIDTH 0.288
set STRAP_M6_SPACING 0.096
set STRAP_M6_PITCH 5.4
set STRAP_M6_OFFSET 0.513

# Placement
set SIGNAL_LAYERS M2-M6
set CLOCK_LAYERS M4-M6
set PLACE_DENSITY 0.65
set PORT_BUFFER BUFx2_ASAP7_75t_R
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Clock tree
set SRAM_CLOCK_PIN clk
set CLOCK_WIRE_LAYER M5
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_BUFFERS {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set CTS_MAX_SKEW 25.0

# Timing repair, in ps
# Hold is repaired on the global routes and again on the extracted wires. The routed repair keeps 8 ps,
# for the 2.6 ps by which sign-off read hold at FF below the flow's extraction at the tile's hold-critical
# ends and the 5 ps that flat timing of the top loses inside the tile. The global routes keep 2 ps more,
# for what extraction took from the worst 1% of those ends (1.9 ps).
set SETUP_MARGIN 10.0
set HOLD_MARGIN 10.0
set ECO_HOLD_MARGIN 8.0

# Routed repair, which checks slew and capacitance against their limits
set REPAIR_CONSTANT_PORTS {}
set REPAIR_SLEW_MARGIN 0

# Routing and fill
set ROUTE_BOTTOM_LAYER M2
set ROUTE_TOP_LAYER M6
set FILL_CELLS {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Timing budgets of both levels

# Clocks
set core_period 1017.25
set axi_period 2034.5
set shift_period 10000.0
set setup_uncertainty 30.0
set hold_uncertainty 8.0

# Derates
set cell_derate 0.05
set net_derate 0.05
set sram_derate 0.10

# Drivers and loads
set port_driver BUFx2_ASAP7_75t_R
set port_driver_pin Y
set port_load 4.0

# Top ports
set dfe_delay 661.0
set l1_delay 460.0
set axil_delay 1017.0
set port_min_delay 0.0

# Reset bounds
set core_reset_bound 1017.25
set axi_reset_bound 2034.5

# Scan ports
set scan_input_share 0.25
set scan_output_share 0.25

# Tile ports in shift mode
set tile_input_share 0.25
set tile_output_share 0.20
set tile_input_min 30.0
set tile_output_min -37.0

# Tile ports in functional mode, the spine's share of the period by group
# The load bus, read-back, reset and scan ports cross the spine from shared
# registers, so the spine keeps most of the period and the tile registers them
# at the pin. The link ports meet spine registers beside the tile.
set tile_link_in_share 0.25
set tile_load_share 0.72
set tile_reset_share 0.70
set tile_scan_in_share 0.65
set tile_link_out_share 0.30
set tile_readback_share 0.70
set tile_scan_out_share 0.70

# Flow settings of the stencil tile

fdtd_tile.STAGES := synth scan floorplan pins pdn gplace stitch place
fdtd_tile.SCRIPTS := tile
fdtd_tile.TOP := fdtd_tile
fdtd_tile.CLOCK_PERIOD_PS := 941
fdtd_tile.SDC_FILES := constraints/fdtd_tile_flow.sdc
fdtd_tile.MIN_ROUTING_LAYER := M2
fdtd_tile.MAX_ROUTING_LAYER := M6

# Synthesis
fdtd_tile.synth.RTL_FILES := rtl/fdtd_pkg.sv $(sort rtl/stream_buffer.sv rtl/clock_gate.sv rtl/window_rf.sv \
  rtl/lane.sv rtl/damping.sv rtl/tile_ctrl.sv $(wildcard rtl/tile_*.sv rtl/lane_*.sv) rtl/fdtd_tile.sv)
fdtd_tile.synth.KEEP_MODULES := window_rf
fdtd_tile.synth.FLOP_VT := L

# Floorplan
fdtd_tile.CORE_UTILIZATION := 54
fdtd_tile.floorplan.CORE_WIDTH_UM := 78.3
fdtd_tile.floorplan.CORE_MARGIN_UM := 1.08
fdtd_tile.floorplan.TAP_DISTANCE_UM := 25

# Pins, each edge listed west to east or south to north in the port table's order
fdtd_tile.PINS_NORTH := clk
fdtd_tile.PINS_SOUTH := rst_n cfg_valid cfg_addr cfg_data in_valid in_ready in_data scan_en scan_in
fdtd_tile.PINS_EAST := out_valid out_ready out_data trc_valid trc_ready trc_data scan_out
fdtd_tile.pins.PIN_LAYER_NORTH_SOUTH := M5
fdtd_tile.pins.PIN_LAYER_EAST_WEST := M4

# Power grid
fdtd_tile.MAX_SUPPLY_LAYER := M6
fdtd_tile.SUPPLY_PIN_LAYER := M6
fdtd_tile.pdn.STRAP_PITCH_UM := 5.4

# Global placement
fdtd_tile.gplace.PLACE_DENSITY := 0.62

# Timing views
fdtd_tile.views.CORNERS := SS TT FF
fdtd_tile.views.VIEW_SDC_FILES := constraints/fdtd_tile_views.sdc

# Checks on the placed tile
fdtd_tile.check.UTILIZATION_TOLERANCE := 2
fdtd_tile.check.MODE_SDC_FILES := constraints/fdtd_tile_func.sdc constraints/fdtd_tile_shift.sdc

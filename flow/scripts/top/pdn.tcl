# Power grid of the top, an M8 and M9 mesh dropped to the rows, the memories and the tiles
source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(INPUT)
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, M5 straps and the mesh, which carries the supply pins
set mesh_width $::env(TOP_STRAP_WIDTH_UM)
set mesh_spacing $::env(TOP_STRAP_SPACING_UM)
set mesh_pitch $::env(TOP_STRAP_PITCH_UM)
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH_UM) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH_UM) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH_UM) -offset 1.5

# One M8 pair runs along the middle of the north strip, so the strip's straps reach the mesh.
set strip_pair_y [expr {$core_y1 - ($::env(STRIP_HEIGHT_UM) + 2 * $mesh_width + $mesh_spacing) / 2.0}]
set m8_offset [expr {fmod($strip_pair_y - $core_y0, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
set m9_offset [expr {$::env(M9_PAIR_CENTRE_UM) - $mesh_width - $mesh_spacing / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 to M8 need cuts 78 nm apart, as V6's spacing is 45 nm, and no more than five rows
# under an M8 strap: the whole strap's width made M6 landings 1.6 um tall, over M6's 640 nm limit.
# Seen in the deck on windows of the grid with and without these limits (runs/top-grid-vias.rst).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 5

# Cuts of 114 nm pitch keep V8 within the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core straps stop a row short of the blocks' placement halo. With the full halo they stopped
# just past the first rail beside each block, and that row drew its current along the rails.
set row_height [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set halo [expr {$::env(MACRO_HALO_UM) - $row_height}]

# Memories, M5 straps across their M4 supply pins
set rams [list $::env(WORD_RAM_MASTER) $::env(OLD_WORD_RAM_MASTER)]
define_pdn_grid -name rams -macro -cells $rams -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(RAM_STRAP_PITCH_UM) -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch 0.078 -max_rows 5

# The trace queue's memory draws 6.7 mW at sign-off (5.9 from the workload and the 0.8 that the specification
# adds) on 8.4 um of width, where the memories' pitch left two straps of each net and the drop reached 4.7%
# at it (2.1% elsewhere). Its own grid puts a strap pair every QUEUE_STRAP_PITCH_UM, so that each M8 strap
# across it lands on about four times as many stacks.
define_pdn_grid -name queue -macro -cells [list $::env(QUEUE_MASTER)] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(QUEUE_STRAP_PITCH_UM) -offset 0.5
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M8} -cut_pitch 0.078 -max_rows 5

# Tiles, M7 straps across their M6 supply pins
define_pdn_grid -name tiles -macro -cells [list $::env(TILE_MASTER)] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(TILE_STRAP_PITCH_UM) -offset 2.0

# Cuts of 78 nm pitch keep V6 within the deck's spacing.
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

save_checkpoint

# Static drop of the top's grid, fed at the bump points
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and via resistance from the platform's wire estimates, which give ohms a micron at each
# layer's minimum width. The kit gives M8 and M9 none, so they take M7's sheet resistance.
set kohm_per_um {M1 7.04175e-02 M2 4.62311e-02 M3 3.63251e-02 M4 2.03083e-02 M5 1.93005e-02
  M6 1.18619e-02 M7 1.25311e-02}
set via_kohm {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02 V6 8.2e-03 V7 8.2e-03
  V8 6.3e-03 V9 6.3e-03}
set units [$tech getDbUnitsPerMicron]
dict for {name value} $kohm_per_um {
  set layer [$tech findLayer $name]
  set sheet [expr {$value * 1000.0 * [$layer getWidth] / $units}]
  $layer setResistance $sheet
  if {$name eq "M7"} {
    set top_sheet $sheet
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $top_sheet
}
dict for {name value} $via_kohm {
  [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
}

# Instance power from a power table of the workload (instance and total watts by column name).
# Each memory adds the figure that the plan counts for it, and each tile its own sign-off power.
# An instance that the table lacks, such as a clock buffer added since, takes its cell's mean.
set watts [dict create]
set cell_sum [dict create]
set cell_count [dict create]
set table [open $::env(POWER_TABLE)]
set header [split [gets $table] \t]
set name_column [lsearch $header instance]
set cell_column [lsearch $header cell]
set total_column [lsearch $header total_w]
if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
  error "$::env(POWER_TABLE) has no instance, cell or total_w column"
}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set cell [lindex $fields $cell_column]
  set power [lindex $fields $total_column]
  dict set watts [lindex $fields $name_column] $power
  if {![dict exists $cell_sum $cell]} {
    dict set cell_sum $cell 0.0
  }
  dict set cell_sum $cell [expr {[dict get $cell_sum $cell] + $power}]
  dict incr cell_count $cell
}
close $table

set macro_watts [dict create {*}$::env(MACRO_EXTRA_W)]
dict set macro_watts $::env(TILE_MASTER) $::env(TILE_POWER_W)
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } elseif {[dict exists $cell_count $master]} {
    set power [expr {[dict get $cell_sum $master] / [dict get $cell_count $master]}]
    incr missing
  } elseif {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    error "no power figure for $name, and none for its cell $master"
  }
  if {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts [format "POWER %.4f W on %d instances, %d without a figure of their own" $total [llength [$block getInsts]] $missing]

# Bump points, each a square of the strap's width on M9
set points {}
set bumps [open $::env(BUMPS)]
set inside 0
while {[gets $bumps line] >= 0} {
  if {[regexp "^sources\\.$::env(NET) = \\\[" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\]} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
    lappend points [list $layer $x $y]
  }
}
close $bumps
if {[llength $points] == 0} {
  error "no bump points of $::env(NET) in $::env(BUMPS)"
}

# The solver feeds a net at its pins, so the net's pins become wires and the bump points its only pin.
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $term]
set half [expr {round($::env(BUMP_POINT_UM) * $units / 2.0)}]
foreach point $points {
  lassign $point layer x y
  set cx [expr {round($x * $units)}]
  set cy [expr {round($y * $units)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
    [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM
puts "SOURCES [llength $points] points on $::env(NET)"

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(SUPPLY_V)
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
file mkdir $::env(OUTPUT)
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUTPUT)/$::env(NET).voltage.csv

# Drop maps by layer, when run with the GUI
if {[info exists ::env(DROP_MAP_LAYERS)] && [info commands gui::dump_heatmap] ne ""} {
  foreach layer $::env(DROP_MAP_LAYERS) {
    gui::set_heatmap IRDrop Net $::env(NET)
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $::env(OUTPUT)/$::env(NET).$layer.csv
  }
}

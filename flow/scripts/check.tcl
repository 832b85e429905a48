# Checks of a placed level against its constraints and floorplan targets
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pin_lists.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

# STA warnings while reading constraints, which catch names that match nothing
proc read_sdc_strictly {files} {
  utl::teeStringBegin
  foreach sdc $files {
    read_sdc $sdc
  }
  set log [utl::teeStringEnd]
  set warnings {}
  foreach line [split $log \n] {
    if {[string match {*WARNING STA-*} $line]} {
      lappend warnings $line
    }
  }
  return $warnings
}

# Sign-off mode constraints are each read in a session of their own
if {[info exists ::env(SDC_PROBE)]} {
  read_db $::env(INPUT)
  read_libraries SS
  set warnings [read_sdc_strictly $::env(SDC_PROBE)]
  puts "probe warnings: [llength $warnings]"

  # Unconstrained endpoints of the mode
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [string trim [utl::teeStringEnd]]
  set endpoints [lsearch -all -inline -regexp [split $log \n] {^\s+\S}]
  if {$log ne ""} {
    puts "PROBE FAIL [lindex [split $log \n] 0] ([llength $endpoints] listed, first [string trim [lindex $endpoints 0]])"
  }
  exit [expr {[llength $warnings] > 0 || $log ne ""}]
}

read_db $::env(INPUT)
read_libraries SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Constraints that match nothing
set warnings [read_sdc_strictly $::env(SDC_FILES)]
if {[llength $warnings]} {
  fail "flow constraints: [join $warnings {; }]"
} else {
  pass "flow constraints read without warnings"
}
foreach sdc [env_or MODE_SDC_FILES {}] {
  set probe [list env INPUT=$::env(INPUT) SDC_PROBE=$sdc openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) [info script]]
  if {[catch {exec {*}$probe 2>@1} log]} {
    set problems [lsearch -all -inline -regexp [split $log \n] {WARNING STA-|^PROBE FAIL}]
    if {![llength $problems]} {
      set problems [lrange [split $log \n] end-2 end]
    }
    fail "$sdc: [join $problems {; }]"
  } else {
    pass "$sdc read without warnings, every endpoint constrained"
  }
}
set_wire_estimates
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} {
  fail "timing setup: [lindex [split $log \n] 0] ([llength [split $log \n]] lines)"
} else {
  pass "every endpoint constrained and every register clocked"
}

# Legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
} else {
  pass "placement legal"
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Macros inside the core, on the grid, apart and in their orientation
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set grid [$tech getManufacturingGrid]
set orientations [env_or MACRO_ORIENTATIONS {}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[um [$box xMin]] < $core_x0 || [um [$box yMin]] < $core_y0 || [um [$box xMax]] > $core_x1 || [um [$box yMax]] > $core_y1} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set master [[$inst getMaster] getName]
  foreach {pattern orientation} $orientations {
    if {[string match $pattern $master] && [$inst getOrient] ne $orientation} {
      fail "macro $name ($master) is [$inst getOrient], not $orientation"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
pass "[llength $macros] macros checked for place, grid, overlap and orientation"

# Keep-outs around macros stay free of cells
set keepout [env_or MACRO_KEEPOUT_UM 0]
if {$keepout > 0} {
  set margin [expr {round($keepout * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
      set c [$cell getBBox]
      if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
        if {[[$cell getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$cell getName] inside the keep-out of [$inst getName]"
        }
      }
    }
  }
  if {!$intruders} {
    pass "macro keep-outs of $keepout um free"
  }
}

# Channels between hardened blocks, west to east
set channel_max [env_or BLOCK_CHANNEL_MAX_UM ""]
if {$channel_max ne ""} {
  set blocks {}
  foreach inst $macros {
    if {[$inst findITerm scan_in] ne "NULL"} {
      lappend blocks [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set blocks [lsort -real -index 0 $blocks]
  for {set i 1} {$i < [llength $blocks]} {incr i} {
    set west [lindex $blocks [expr {$i - 1}] 1]
    set east [lindex $blocks $i 1]
    set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    if {$gap > $channel_max} {
      fail [format "channel of %.2f um between %s and %s, over %s um" $gap [$west getName] [$east getName] $channel_max]
    }
  }
  pass "channels between [llength $blocks] blocks checked against $channel_max um"
}

# Supply pins of every instance on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {!$floating} {
  pass "every supply pin connected"
}

# Utilization of the synthesized cells with scan flops
set target [env_or CORE_UTILIZATION ""]
if {$target ne ""} {
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
  set utilization [expr {100.0 * $area / ($core_area - $macro_area)}]
  set tolerance [env_or UTILIZATION_TOLERANCE 2]
  if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.1f%% is off the target of %s%% by more than %s points" $utilization $target $tolerance]
  } else {
    pass [format "utilization %.1f%% (target %s%%)" $utilization $target]
  }
}

# Ports on their edges in the listed order
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set misplaced 0
set along [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected [edge_of_port $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set edge ""
  if {abs($y1 - $die_y1) < 0.001} { set edge north }
  if {abs($y0 - $die_y0) < 0.001} { set edge south }
  if {abs($x1 - $die_x1) < 0.001} { set edge east }
  if {abs($x0 - $die_x0) < 0.001} { set edge west }
  if {$edge ne $expected} {
    fail "port $name is on the [expr {$edge eq {} ? {inside} : $edge}] edge, not $expected"
    incr misplaced
  } else {
    dict set along $name [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  }
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    fail "port $name is on $layer, above $::env(MAX_ROUTING_LAYER)"
  }
}
foreach edge {north south east west} {
  set last -1e9
  set previous ""
  foreach pin [edge_pins $edge] {
    if {![dict exists $along $pin]} continue
    set position [dict get $along $pin]
    if {$position <= $last} {
      fail "port $pin comes before $previous on the $edge edge"
      incr misplaced
    }
    set last $position
    set previous $pin
  }
}
if {!$misplaced} {
  pass "every port on its edge in order"
}

# Routing layers of the flow's settings
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set top_supply [[$tech findLayer $::env(MAX_SUPPLY_LAYER)] getRoutingLevel]
set over 0
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        # A generated via belongs to the block, a fixed one (one M4-M5 cut of the trace queue's grid) to the technology
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        incr over
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    fail "net [$net getName] is routed at placement"
  }
}
set stray_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
        incr stray_pins
      }
    }
  }
}
if {$over} {
  fail "$over supply shapes above $::env(MAX_SUPPLY_LAYER)"
}
if {$stray_pins} {
  fail "$stray_pins supply pin shapes off $::env(SUPPLY_PIN_LAYER)"
}
if {!$over && !$stray_pins} {
  pass "signal pins up to $::env(MAX_ROUTING_LAYER), supply up to $::env(MAX_SUPPLY_LAYER), supply pins on $::env(SUPPLY_PIN_LAYER)"
}

if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] problems on $::env(INPUT)"
  exit 1
}
puts "CHECK PASSED on $::env(INPUT)"

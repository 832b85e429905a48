# Shared setup of the OpenROAD stages
set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_libraries {corner} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  foreach lib [env_or EXTRA_LIB_FILES {}] {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) [env_or EXTRA_LEF_FILES {}]] {
    read_lef $lef
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

# The platform gives clock wires 51 ohm/um, so we estimate them with the RC of M5, which the tree routes on.
proc set_wire_estimates {} {
  source $::env(SET_RC)
  set_wire_rc -clock -layer M5
}

proc load_checkpoint {{corner SS}} {
  read_db $::env(INPUT)
  read_libraries $corner
  set_dont_use $::env(DONT_USE)
  read_constraints
  set_wire_estimates
}

proc save_checkpoint {} {
  write_db $::env(OUTPUT)
}

proc report_to {name args} {
  set file [file join $::env(REPORTS) $name]
  sta::redirect_string_begin
  {*}$args
  set text [sta::redirect_string_end]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance area in square microns, taps and macros left out
proc cell_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Abstract LEF of a finished level
source [file join [file dirname [info script]] .. scripts common.tcl]

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply shapes above the signal layers, and which of them are pins
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set upper {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
    lappend upper [$layer getName]
  }
}
set straps {}
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
}

# Signal wires and vias above the signal layers, read from the DEF as the tile's views do
set words [dict create]
foreach layer $upper {
  dict set words $layer $layer
}
foreach via [concat [$tech getVias] [$block getVias]] {
  if {[[$via getTopLayer] getName] in $upper} {
    dict set words [$via getName] [[$via getTopLayer] getName]
  }
}
set def [file rootname $::env(OUTPUT)].def
write_def $def
set found [exec sh -c "sed -n '/^NETS /,/^END NETS/p' $def | grep -owF -e [join [dict keys $words] { -e }] | sort -u || true"]
file delete $def
set signal_layers {}
foreach word $found {
  lappend signal_layers [dict get $words $word]
}
set signal_layers [lsort -unique $signal_layers]

# The writer covers every layer that holds a shape. A layer above the signal layers loses its cover
# only when it holds no signal wire and every supply shape on it is a pin; the top's M8 grid is no pin,
# so its cover stays and the chip routes no signal over it.
set bare {}
foreach layer $upper {
  if {![dict exists $straps $layer] || $layer in $signal_layers} continue
  set covered 1
  foreach rect [dict get $straps $layer] {
    if {![dict exists $pins $layer $rect]} {
      set covered 0
      break
    }
  }
  if {$covered} {
    lappend bare $layer
  }
}
puts "layers above $::env(MAX_ROUTING_LAYER): $upper; with signal wires: [join $signal_layers { }]; cover dropped on: $bare"

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
set channel [open $::env(OUTPUT)]
set lef [read $channel]
close $channel

# Every supply pin keeps a shape in the abstract
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    if {![regexp -line "^  PIN [$bterm getName]\n.*\n.*\n *PORT\n *LAYER" $lef]} {
      file delete $::env(OUTPUT)
      error "supply pin [$bterm getName] has no shape in the abstract"
    }
  }
}

set obs [string first "\n  OBS\n" $lef]
if {$obs < 0} {
  file delete $::env(OUTPUT)
  error "the abstract has no obstruction section"
}
set cover [string range $lef $obs end]
foreach layer $bare {
  regsub -all "\n *LAYER $layer ;\n( *RECT \[^\n\]*\n)+" $cover "\n" cover
}
set lef [string replace $lef $obs end $cover]
set channel [open $::env(OUTPUT) w]
puts -nonewline $channel $lef
close $channel

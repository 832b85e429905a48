# Scan flop swap on the linked netlist
source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries SS
read_verilog $::env(INPUT)
link_design $::env(TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en port on $::env(TOP)"
}

# Flops to scan flops of the same drive and Vt. The scan flop has two more pins, so we rebuild each instance under its name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Clock gates take scan_en as their test enable
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || [$net getName] ne [$scan_en getName]} {
    puts "clock gate [$inst getName] test enable moved to scan_en"
    $test_enable disconnect
    $test_enable connect $scan_en
  }
}

# Flops that no scan flop replaces would break the chains
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
}

# Synthesized area with scan flops, which sizes the floorplan
set area [cell_area [$block getInsts]]
odb::dbDoubleProperty_create $block synth_cell_area $area
puts [format "cell area with scan flops %.1f um2" $area]

save_checkpoint

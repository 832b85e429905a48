# Gate netlist of a level and the pin directions of every master it uses
read_db $::env(DB)
write_verilog $::env(NETLIST)

set pin_file [open $::env(PINS) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      puts $pin_file "[$master getName] [$mterm getName] [$mterm getIoType]"
    }
  }
}
close $pin_file

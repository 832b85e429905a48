# Instances of a database's top cell, counted by master
read_db $::env(INPUT)

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

set channel [open $::env(OUTPUT) w]
foreach name [lsort [dict keys $counts]] {
  puts $channel "$name [dict get $counts $name]"
}
close $channel

# Boxes of the cells that an ECO changed

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write one line a cell: kind, name, box in um
set out [open $::env(MARKS) w]
set count 0
foreach {kind file} [list used $::env(USED) changed $::env(CHANGED)] {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if { $name eq "" } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      puts "eco marks: no instance $name"
      exit 2
    }
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr count
  }
  close $stream
}
close $out
puts "eco marks: $count cells written to $::env(MARKS)"

# Loads of each input port: one line a load pin, "port master pin", for the Liberty check
# (scripts/check_lib_spef.py). A port with no load gets the line "port - -".

foreach name {DB LOADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "port loads: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts stderr "port loads: missing $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "port loads: $::env(DB) holds no block"
  exit 1
}

set lines {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set net [$bterm getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend lines "[$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
        incr loads
      }
    }
  }
  if {$loads == 0} {
    lappend lines "[$bterm getName] - -"
  }
}
if {$ports == 0} {
  puts stderr "port loads: the block has no input port"
  exit 1
}
set stream [open $::env(LOADS) w]
puts $stream [join $lines "\n"]
close $stream
puts "port loads: $ports input ports, [llength $lines] lines in $::env(LOADS)"

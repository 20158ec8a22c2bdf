# Unclocked register case

# Tie the clock pin of one ordinary register low, as a spare flop's is, and write a copy
foreach name {DB OUT REGISTER} {
  if {![info exists ::env($name)]} {
    puts "unclocked case: $name is not set"
    exit 2
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(REGISTER)]
if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
  puts "unclocked case: no register $::env(REGISTER)"
  exit 2
}
set tie [$block findNet spare_g00_lo]
if {$tie eq "NULL"} {
  puts "unclocked case: no spare tie net spare_g00_lo"
  exit 2
}
set clock [$inst findITerm CLK]
puts "unclocked case: $::env(REGISTER)/CLK moved from [[$clock getNet] getName] to spare_g00_lo"
$clock disconnect
$tie setDoNotTouch 0
$clock connect $tie
$tie setDoNotTouch 1
write_db $::env(OUT)

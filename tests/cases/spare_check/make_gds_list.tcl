# Spare list of ordinary cells

# Lists placed cells of each orientation of a final database in the spare check's list
# format, so that the GDS part can be tried on a design without spares. MOVED gets the same list
# with its first R0 cell shifted east by one site.
foreach name {DB OUT MOVED} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "make gds list: $name is not set"
    exit 2
  }
}
if { ![file isfile $::env(DB)] } {
  puts "make gds list: missing $::env(DB)"
  exit 2
}
puts "make gds list: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Pick one cell of each spare master in R0 and in MX, and three well taps in each of MY and R180,
# since only the taps take those two
set masters {TIELOx1 INVx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx2 SDFHx1}
set picked [dict create]
foreach entry [lsort -index 0 [lmap inst [$block getInsts] { list [$inst getName] $inst }]] {
  set inst [lindex $entry 1]
  set orient [$inst getOrient]
  set master_name [[$inst getMaster] getName]
  if { $orient in {R0 MX} && [regsub {_ASAP7_75t_L$} $master_name {} kind] && $kind in $masters } {
    set key "$orient $kind"
  } elseif { $orient in {MY R180} && [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set key $orient
  } else {
    continue
  }
  if { ![dict exists $picked $key] || ($key in {MY R180} && [llength [dict get $picked $key]] < 3) } {
    dict lappend picked $key $inst
  }
}
set cells [concat {*}[dict values $picked]]
set moved ""
foreach inst $cells {
  if { [$inst getOrient] eq "R0" } {
    set moved $inst
    break
  }
}
puts "make gds list: picked [llength $cells] cells, moving [$moved getName] in $::env(MOVED)"

# Write both lists
foreach path [list $::env(OUT) $::env(MOVED)] shift [list 0 $site_width] {
  set stream [open $path w]
  puts $stream "# Ordinary cells of [file tail $::env(DB)]: name, master, location x y and size in dbu, orientation"
  puts $stream "dbu $dbu"
  puts $stream [format "keepout %.3f %.3f %.3f %.3f" [expr { [$die xMax] / double($dbu) - 30 }] \
    [expr { [$die yMax] / double($dbu) - 30 }] [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if { $inst eq $moved } {
      incr x $shift
    }
    set master [$inst getMaster]
    puts $stream [format "%s %s %d %d %s %d %d" [$inst getName] [$master getName] $x $y \
      [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  close $stream
  puts "make gds list: wrote $path"
}

# Names the cell under each failing gate of the strict antenna check, and for an SRAM the nets of its input pins
# nearest the gate: openroad -exit -no_init LOCATE_ODB=... LOCATE_LOG=... tests/antenna/locate.tcl, where
# LOCATE_LOG is the check's output.
read_db $::env(LOCATE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(LOCATE_LOG)]
set points {}
while {[gets $stream line] >= 0} {
  if {[regexp {^antenna: gate at \((\S+), (\S+)\) um: (.*)$} $line -> x y rest]} {
    lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $rest]
  }
}
close $stream
puts "locate: [llength $points] failing gates"
foreach point $points {
  lassign $point x y rest
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_fill* [$master getName]]
        || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set found 1
    set line [format "locate: (%.3f, %.3f) %s %s: %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [$inst getName] [$master getName] $rest]
    if {[$master getType] eq "BLOCK"} {
      # the three input pins nearest the gate along the pin edge
      set pins {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        lappend pins [list [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x)}] [[$iterm getMTerm] getName] \
          [[$iterm getNet] getName]]
      }
      set near [lrange [lsort -integer -index 0 $pins] 0 2]
      append line "; nearest inputs: [join [lmap pin $near {format {%s (net %s)} [lindex $pin 1] [lindex $pin 2]}] {, }]"
    }
    puts $line
  }
  if {!$found} {
    puts [format "locate: (%.3f, %.3f) no cell: %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $rest]
  }
}

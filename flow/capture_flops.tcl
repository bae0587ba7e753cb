# Each B_DOUT bit leaves the SRAM 5.4 ns after the clock at the slow corner, so its capture flop stands in the
# channel right at the pin: one flop a pin, on the first row clear of the SRAM's keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set clearance [expr {3 * $dbu}]
set moved 0

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set box [$sram getBBox]
  set pins_up [expr {[$sram getOrient] eq "MX"}]
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set flop ""
    foreach load [[$iterm getNet] getITerms] {
      if {[string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        set flop [$load getInst]
      }
    }
    if {$flop eq ""} {
      error "capture_flops: no flop on [$sram getName]/[[$iterm getMTerm] getName]"
    }
    set pin [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
    if {$pins_up} {
      set y [expr {[$box yMax] + $clearance}]
      set y [expr {[$core yMin] + $row_height * int(ceil(double($y - [$core yMin]) / $row_height))}]
    } else {
      set y [expr {[$box yMin] - $clearance - $row_height}]
      set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr moved
  }
}
puts "capture_flops: $moved flops placed at their B_DOUT pins"

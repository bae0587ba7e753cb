set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Spreads pins evenly over part of one edge, in list order (west to east, south to north), on the
# layer's tracks: Metal2 (0.48 um) on the north and south edges, Metal3 (0.42 um) on the others.
proc place_edge {edge names from to} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$edge eq "north" || $edge eq "south"} {
      set x [expr {0.48 * round($position / 0.48)}]
      set y [microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    } else {
      set x [microns [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]]
      set y [expr {0.42 * round($position / 0.42)}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# srams by track, as placed
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    regexp {g_track\\?\[(\d+)\\?\]} [$inst getName] -> track
    dict set srams $track [$inst getBBox]
  }
}

# adc bytes level with their pair's channel, the clock in the channel nearest mid-height
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set nearest 0
for {set pair 0} {$pair < 4} {incr pair} {
  set bottom($pair) [[dict get $srams [expr {2 * $pair}]] yMax]
  set top($pair) [[dict get $srams [expr {2 * $pair + 1}]] yMin]
  set center [expr {($bottom($pair) + $top($pair)) / 2.0}]
  set nearest_center [expr {($bottom($nearest) + $top($nearest)) / 2.0}]
  if {abs($center - $middle) < abs($nearest_center - $middle)} {
    set nearest $pair
  }
}
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_track [expr {2 * $pair}]
  set upper_track [expr {2 * $pair + 1}]
  set names [bits adc_data [expr {8 * $lower_track}] [expr {8 * $lower_track + 7}]]
  if {$pair == $nearest} {
    lappend names adc_valid ck_data retune_req
  }
  lappend names {*}[bits adc_data [expr {8 * $upper_track}] [expr {8 * $upper_track + 7}]]
  place_edge west $names [microns $bottom($pair)] [microns $top($pair)]
}

# servo above the column
set column_top [microns [[dict get $srams 7] yMax]]
set names [concat [bits servo_data 0 7] servo_strobe ck_servo [bits servo_data 8 15]]
place_edge west $names [expr {$column_top + 20}] [expr {[microns [$core yMax]] - 20}]

# detector bytes level with their track's SRAM
for {set track 0} {$track < 8} {incr track} {
  set box [dict get $srams $track]
  set names [concat [bits det_data [expr {8 * $track}] [expr {8 * $track + 7}]] "det_valid\[$track\]"]
  place_edge east $names [microns [$box yMin]] [microns [$box yMax]]
}

# positioner, reset and apb on the north edge
set names [concat [bits pos_data 0 31] pos_valid por_n [bits paddr 0 11] psel penable pwrite pclk \
  [bits pwdata 0 31] [bits prdata 0 31] pready pslverr]
place_edge north $names [expr {[microns [$core xMin]] + 20}] [expr {[microns [$core xMax]] - 20}]

# test ports east of the column
set names {test_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set column_east [microns [[dict get $srams 0] xMax]]
place_edge south $names [expr {$column_east + 20}] [expr {[microns [$core xMax]] - 20}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: not placed: $unplaced"
}

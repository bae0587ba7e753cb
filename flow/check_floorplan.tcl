foreach database [list 2_floorplan.odb $::env(CHECK_DB)] {
  if {![file exists [file join $::env(RESULTS_DIR) $database]]} {
    error "check_floorplan: [file join $::env(RESULTS_DIR) $database] is missing"
  }
}
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_DB)]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb

set failures {}
proc miss {message} {
  lappend ::failures $message
  puts "miss: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# utilization of cells and SRAMs over the core at floorplan, and the outline
set floorplan [[$floorplan_db getChip] getBlock]
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {$area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
if {$utilization < 0.50 || $utilization > 0.54} {
  miss [format "utilization %.3f outside 0.50 to 0.54" $utilization]
}
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dy]) / [$box dx]}]
  if {abs($aspect - 1.5) > 0.02} {
    miss [format "%s aspect %.3f, not 1.5" $name $aspect]
  }
}

# srams
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    if {[regexp {g_track\\?\[(\d+)\\?\]} [$inst getName] -> track]} {
      dict set srams $track $inst
    }
  }
}
if {[dict size $srams] != 8} {
  miss "[dict size $srams] SRAMs named by track, not 8"
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
dict for {track inst} $srams {
  set box [$inst getBBox]
  set want [expr {$track % 2 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} {
    miss "SRAM of track $track is [$inst getOrient], not $want"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "SRAM of track $track off the manufacturing grid"
  }
  set strip [microns [expr {[$box xMin] - [$core xMin]}]]
  if {abs($strip - 40) > 1} {
    miss [format "SRAM of track %d is %.2f um from the west core edge, not 40" $track $strip]
  }
}
if {[dict size $srams] == 8} {
  set bottom [microns [expr {[[[dict get $srams 0] getBBox] yMin] - [$core yMin]}]]
  if {$bottom > 1} {
    miss [format "SRAM column starts %.2f um above the south core edge" $bottom]
  }
  for {set track 0} {$track < 7} {incr track} {
    set space [microns [expr {[[[dict get $srams [expr {$track + 1}]] getBBox] yMin] - [[[dict get $srams $track] getBBox] yMax]}]]
    if {$track % 2 == 0 && ($space < 76 || $space > 84)} {
      miss [format "channel above track %d is %.2f um, not about 80" $track $space]
    }
    if {$track % 2 == 1 && abs($space - 10) > 1} {
      miss [format "gap above track %d is %.2f um, not 10" $track $space]
    }
  }
}

# keep-outs: a halo on every SRAM, the gaps closed, the channels at partial density
proc covered {box blockages want_density} {
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $box 0] && [$area yMin] <= [lindex $box 1]
        && [$area xMax] >= [lindex $box 2] && [$area yMax] >= [lindex $box 3]} {
      set density [$blockage getMaxDensity]
      if {($want_density == 0 && $density == 0) || ($want_density > 0 && $density > 0 && $density <= $want_density)} {
        return 1
      }
    }
  }
  return 0
}
set blockages [$block getBlockages]
dict for {track inst} $srams {
  set box [$inst getBBox]
  if {![covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $blockages 0]} {
    miss "SRAM of track $track has no keep-out"
  }
  if {$track == 7} {
    continue
  }
  set above [[dict get $srams [expr {$track + 1}]] getBBox]
  set space [list [$box xMin] [$box yMax] [$box xMax] [$above yMin]]
  if {$track % 2 == 1 && ![covered $space $blockages 0]} {
    miss "gap above track $track is open to cells"
  }
  set margin [expr {5 * $dbu}]
  set middle [list [$box xMin] [expr {[$box yMax] + $margin}] [$box xMax] [expr {[$above yMin] - $margin}]]
  if {$track % 2 == 0 && ![covered $middle $blockages 60]} {
    miss "channel above track $track has no partial blockage"
  }
}

# pin sides by interface
set sides {
  west {adc_data* adc_valid servo_data* servo_strobe ck_data ck_servo retune_req}
  east {det_data* det_valid*}
  north {paddr* psel penable pwrite pwdata* prdata* pready pslverr pos_data* pos_valid pclk por_n}
  south {test_mode scan_en scan_in* scan_out*}
}
set column_top [expr {[dict size $srams] == 8 ? [[[dict get $srams 7] getBBox] yMax] : [$core yMax]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    miss "$name has no pin"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    miss "$name on $layer"
  }
  set side none
  if {[$box xMin] == [$die xMin]} {set side west}
  if {[$box xMax] == [$die xMax]} {set side east}
  if {[$box yMax] == [$die yMax]} {set side north}
  if {[$box yMin] == [$die yMin]} {set side south}
  set want ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {set want $edge}
    }
  }
  if {$side ne $want} {
    miss "$name on the $side edge, not $want"
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(adc_data|det_data)\[(\d+)\]$} $name -> bus bit] || [regexp {^(det_valid)\[(\d+)\]$} $name -> bus track]} {
    if {$bus ne "det_valid"} {
      set track [expr {$bit / 8}]
    }
    if {![dict exists $srams $track]} {
      continue
    }
    set box [[dict get $srams $track] getBBox]
    if {$bus eq "adc_data"} {
      set pair [expr {$track / 2}]
      set low [[[dict get $srams [expr {2 * $pair}]] getBBox] yMax]
      set high [[[dict get $srams [expr {2 * $pair + 1}]] getBBox] yMin]
    } else {
      set low [$box yMin]
      set high [$box yMax]
    }
    if {$y < $low || $y > $high} {
      miss "$name not level with track $track"
    }
  }
  if {[string match servo_* $name] || $name eq "ck_servo"} {
    if {$y < $column_top} {
      miss "$name below the top of the SRAM column"
    }
  }
  if {$name eq "ck_data" && abs($y - ([$die yMin] + [$die yMax]) / 2) > [$die dy] / 6} {
    miss "ck_data not in the middle third of the west edge"
  }
}

# routing layers, supply pins and TopMetal2
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
foreach {setting layers} [list flow "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)" database "$lowest $highest"] {
  if {$layers ne "Metal2 Metal5"} {
    miss "$setting routes signals on [join $layers { to }], not Metal2 to Metal5"
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    miss "no $net pins"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        miss "$net pin on [[$box getTechLayer] getName]"
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        miss "$net uses TopMetal2"
        break
      }
    }
  }
}
foreach cell $::env(FILL_CELLS) {
  if {[string match *decap* $cell]} {
    miss "fill cell $cell is a decap"
  }
}

proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend loads {*}[through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan chains
set domains {ck_data ck_data ck_data ck_data ck_data ck_data ck_servo pclk}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set scan_en_net [[$block findBTerm scan_en] getNet]
set enabled {}
foreach load [through_buffers $scan_en_net] {
  dict set enabled $load 1
}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length($chain) 0
  set last ""
  while {1} {
    set next ""
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set next end
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next $load
      }
    }
    if {$next eq "" || $next eq "end" || $length($chain) > $scan_flops} {
      break
    }
    set inst [$next getInst]
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ne [lindex $domains $chain]} {
      miss "chain $chain: [$inst getName] on $domain, not [lindex $domains $chain]"
    }
    if {![dict exists $enabled [$inst findITerm SCE]]} {
      miss "chain $chain: [$inst getName] SCE not on scan_en"
    }
    set last [$inst getName]
    incr length($chain)
    set net [[$inst findITerm Q] getNet]
  }
  if {$next ne "end"} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match *meta_q* $last]} {
    miss "chain $chain ends on synchronizer stage $last"
  }
  incr chained $length($chain)
  puts "chain $chain: $length($chain) flops on [lindex $domains $chain]"
}
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops in chains"
}
set shortest [tcl::mathfunc::min $length(0) $length(1) $length(2) $length(3) $length(4) $length(5)]
set longest [tcl::mathfunc::max $length(0) $length(1) $length(2) $length(3) $length(4) $length(5)]
if {$longest - $shortest > 1} {
  miss "ck_data chains from $shortest to $longest flops"
}

# spares by kind and band, free ones with their inputs tied
# An ECO takes spares into use, and CHECK_SPARES_IN_USE gives how many it took.
set spare_kinds {inv 1 nand2 1 nor2 1 buf 1 dff 0}
set bands {north channel0 channel1 channel2 channel3}
for {set track 0} {$track < 8} {incr track} {
  lappend bands track$track
}
set spares_by_kind {}
set spares_by_band {}
set free_by_kind {}
set in_use {}
foreach kind [dict keys $spare_kinds] {
  dict set spares_by_kind $kind 0
  dict set free_by_kind $kind 0
}
foreach band $bands {
  dict set spares_by_band $band 0
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    continue
  }
  if {[string match tie* $kind]} {
    if {![$inst isDoNotTouch]} {
      miss "spare [$inst getName] is not dont_touch"
    }
    continue
  }
  if {![dict exists $spare_kinds $kind]} {
    miss "spare [$inst getName] of unknown kind"
    continue
  }
  dict incr spares_by_kind $kind
  if {[dict get $spare_kinds $kind] && ![$inst isDoNotTouch]} {
    miss "spare [$inst getName] is not dont_touch"
  }
  if {![dict get $spare_kinds $kind] && [$inst isDoNotTouch]} {
    miss "spare flop [$inst getName] is dont_touch"
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set tied 0
    if {[$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      set free 0
    }
  }
  if {$free} {
    dict incr free_by_kind $kind
  } else {
    lappend in_use [$inst getName]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band none
  if {$y > $column_top} {
    set band north
  } elseif {[dict size $srams] == 8} {
    set column [[dict get $srams 0] getBBox]
    set nearest ""
    dict for {track sram} $srams {
      set sram_box [$sram getBBox]
      set distance [expr {abs(([$sram_box yMin] + [$sram_box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set closest $track
      }
    }
    if {$x > [$column xMax]} {
      set band track$closest
    } elseif {$x > [$column xMin]} {
      set pair [expr {$closest / 2}]
      if {$y > [[[dict get $srams [expr {2 * $pair}]] getBBox] yMax]
          && $y < [[[dict get $srams [expr {2 * $pair + 1}]] getBBox] yMin]} {
        set band channel$pair
      }
    }
  }
  if {$band eq "none"} {
    miss "spare [$inst getName] outside the bands"
    continue
  }
  dict incr spares_by_band $band
}
puts "spares by kind: $spares_by_kind"
puts "spares by band: $spares_by_band"
puts "spares free by kind: $free_by_kind"
puts "spares in use: [llength $in_use] ([lsort -dictionary $in_use])"
set expected_in_use [expr {[info exists ::env(CHECK_SPARES_IN_USE)] ? $::env(CHECK_SPARES_IN_USE) : 0}]
if {[llength $in_use] != $expected_in_use} {
  miss "[llength $in_use] spares in use, $expected_in_use expected"
}
dict for {kind count} $spares_by_kind {
  if {$count == 0} {
    miss "no spare $kind"
  }
}
dict for {band count} $spares_by_band {
  if {$count == 0} {
    miss "no spares in $band"
  }
}

puts [format "check_floorplan: utilization %.3f, core %.1f x %.1f um" $utilization [microns [$core dx]] [microns [$core dy]]]
if {[llength $failures] > 0} {
  error "check_floorplan: missed [llength $failures]"
}
puts "check_floorplan: all targets met"

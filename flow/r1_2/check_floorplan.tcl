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

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# outline in sites and rows
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach {name box} [list core $core die $die] {
  set sites [expr {double([$box dx]) / $site_width}]
  set rows [expr {double([$box dy]) / $row_height}]
  set aspect [expr {double([$box dy]) / [$box dx]}]
  puts [format "outline: %s %.2f sites x %.2f rows = %.2f x %.2f um, ratio %.4f" $name $sites $rows \
    [microns [$box dx]] [microns [$box dy]] $aspect]
  if {$sites != round($sites) || $rows != round($rows)} {
    miss "$name is not whole sites and rows"
  }
  if {abs($aspect - 1.5) > 0.02} {
    miss [format "%s aspect %.3f, not 1.5" $name $aspect]
  }
}
foreach {edge margin} [list west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
    south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
  set want [expr {$edge in {west east} ? 16 * $site_width : 2 * $row_height}]
  if {$margin != $want} {
    miss [format "%s margin %.2f um, not %.2f" $edge [microns $margin] [microns $want]]
  }
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
puts [format "outline: die area %.0f um2, limit %.0f" $die_area $::env(R12_DIE_LIMIT_UM2)]
if {$die_area > $::env(R12_DIE_LIMIT_UM2)} {
  miss [format "die area %.0f um2 above %.0f" $die_area $::env(R12_DIE_LIMIT_UM2)]
}

# utilization of cells and SRAMs over the core at floorplan
set floorplan [[$floorplan_db getChip] getBlock]
set cell_area 0
set sram_area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {($cell_area + $sram_area) / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
set um2 [expr {double($dbu) * $dbu}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, utilization %.3f at floorplan (%s to %s)" \
  [expr {$cell_area / $um2}] [expr {$sram_area / $um2}] $utilization $::env(R12_UTILIZATION_MIN) \
  $::env(R12_UTILIZATION_MAX)]
if {$utilization < $::env(R12_UTILIZATION_MIN) || $utilization > $::env(R12_UTILIZATION_MAX)} {
  miss [format "utilization %.3f outside %s to %s" $utilization $::env(R12_UTILIZATION_MIN) \
    $::env(R12_UTILIZATION_MAX)]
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

# Channel and gap are rounded up as the macro script does, so each SRAM edge stays on the row grid.
set sram_height [[[ord::get_db] findMaster $::env(SRAM_NAME)] getHeight]
foreach {name width} [list channel $::env(R12_CHANNEL_UM) gap $::env(R12_GAP_UM)] {
  set rounded($name) [expr {$row_height * int(ceil((double($width) * $dbu + $sram_height) / $row_height)) - $sram_height}]
}
set column_top [$core yMax]
if {[dict size $srams] == 8} {
  set column [[dict get $srams 0] getBBox]
  set column_west [$column xMin]
  set column_east [$column xMax]
  set column_top [[[dict get $srams 7] getBBox] yMax]
  set bottom [microns [expr {[$column yMin] - [$core yMin]}]]
  if {$bottom > 1} {
    miss [format "SRAM column starts %.2f um above the south core edge" $bottom]
  }
  set spaces {}
  for {set track 0} {$track < 7} {incr track} {
    set space [microns [expr {[[[dict get $srams [expr {$track + 1}]] getBBox] yMin] - [[[dict get $srams $track] getBBox] yMax]}]]
    set kind [expr {$track % 2 ? "gap" : "channel"}]
    lappend spaces [format %.2f $space]
    if {abs($space - [microns $rounded($kind)]) > 0.01} {
      miss [format "%s above track %d is %.2f um, not %.2f" $kind $track $space [microns $rounded($kind)]]
    }
  }
  puts [format "srams: column at x %.2f um, %.2f um from the west core edge, %.2f um above the south edge, top at %.2f um" \
    [microns $column_west] [microns [expr {$column_west - [$core xMin]}]] $bottom [microns $column_top]]
  puts [format "srams: channel %.2f um, gap %.2f um expected, spaces above tracks 0 to 6: %s" \
    [microns $rounded(channel)] [microns $rounded(gap)] $spaces]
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
  if {$track == 7 || ![dict exists $srams [expr {$track + 1}]]} {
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
foreach {source layers} [list flow "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)" database "$lowest $highest"] {
  if {$layers ne "Metal2 Metal5"} {
    miss "$source routes signals on [join $layers { to }], not Metal2 to Metal5"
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

# Regions: the strip west of the column, each pair's channel over it, each track's band east of it reaching
# halfway to the next SRAM's middle, and the north band above the column across the core.
set regions {strip channel0 channel1 channel2 channel3}
for {set track 0} {$track < 8} {incr track} {
  lappend regions track$track
}
lappend regions north
proc middle {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[dict size $srams] == 8} {
  set band_tops {}
  for {set track 0} {$track < 7} {incr track} {
    lappend band_tops [expr {([middle [dict get $srams $track]] + [middle [dict get $srams [expr {$track + 1}]]]) / 2}]
  }
  lappend band_tops $column_top
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend channels [[[dict get $srams [expr {2 * $pair}]] getBBox] yMax] \
      [[[dict get $srams [expr {2 * $pair + 1}]] getBBox] yMin]
  }
}
proc region {x y} {
  if {![info exists ::band_tops]} {
    return ""
  }
  if {$y >= $::column_top} {
    return north
  }
  if {$x < $::column_west} {
    return strip
  }
  if {$x <= $::column_east} {
    foreach pair {0 1 2 3} {
      if {$y > [lindex $::channels [expr {2 * $pair}]] && $y < [lindex $::channels [expr {2 * $pair + 1}]]} {
        return channel$pair
      }
    }
    return ""
  }
  for {set track 0} {$track < 8} {incr track} {
    if {$y < [lindex $::band_tops $track]} {
      return track$track
    }
  }
  return ""
}

# spares by kind and band, free ones with their inputs tied
# An ECO takes spares into use, and CHECK_SPARES_IN_USE gives how many it took.
set spare_kinds {inv {80 1} nand2 {80 1} nor2 {40 1} buf {40 1} dff {20 0}}
set bands [lrange $regions 1 end]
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
  set untouched [lindex [dict get $spare_kinds $kind] 1]
  if {$untouched && ![$inst isDoNotTouch]} {
    miss "spare [$inst getName] is not dont_touch"
  }
  if {!$untouched && [$inst isDoNotTouch]} {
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
  set band [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$band ni $bands} {
    miss "spare [$inst getName] outside the bands"
    continue
  }
  dict incr spares_by_band $band
}
set spares 0
dict for {kind count} $spares_by_kind {
  incr spares $count
}
puts "spares: $spares, by kind: $spares_by_kind"
puts "spares by band: $spares_by_band"
puts "spares free by kind: $free_by_kind"
puts "spares in use: [llength $in_use] ([lsort -dictionary $in_use])"
set expected_in_use [setting CHECK_SPARES_IN_USE 0]
if {[llength $in_use] != $expected_in_use} {
  miss "[llength $in_use] spares in use, $expected_in_use expected"
}
dict for {kind count} $spares_by_kind {
  set want [lindex [dict get $spare_kinds $kind] 0]
  if {$count != $want} {
    miss "$count spare $kind, not $want"
  }
}
dict for {band count} $spares_by_band {
  if {$count == 0} {
    miss "no spares in $band"
  }
}

# Placed density by region. A cell counts where its centre is. Free area is the row area left by the SRAMs and
# hard blockages, widened to whole sites as the detailed placer blocks any site a blockage touches.
set limits [dict create \
  strip [setting R12_DENSITY_MAX_STRIP 0.40] \
  channel [setting R12_DENSITY_MAX_CHANNEL 0.55] \
  band [setting R12_DENSITY_MAX_BAND 0.75]]
proc limit {region} {
  if {$region eq "strip"} {
    return [dict get $::limits strip]
  }
  if {[string match channel* $region]} {
    return [dict get $::limits channel]
  }
  return [dict get $::limits band]
}

proc open_length {from to intervals} {
  if {$to <= $from} {
    return 0
  }
  set open 0
  set x $from
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start > $x} {
      set open [expr {$open + min($start, $to) - $x}]
    }
    set x [expr {max($x, min($end, $to))}]
    if {$x >= $to} {
      break
    }
  }
  return [expr {$open + $to - $x}]
}

# Global placement leaves some cells over the SRAM edges. They count in the channel of the nearest pair.
proc nearest_track {y} {
  set nearest ""
  dict for {track inst} $::srams {
    set distance [expr {abs([middle $inst] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set closest $track
    }
  }
  return $closest
}

if {[dict size $srams] == 8} {
  foreach region $regions {
    dict set cells_by_region $region 0.0
    dict set free_by_region $region 0.0
  }
  set unplaced 0
  set spilled 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [$master getName] in $::env(FILL_CELLS)} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region [region [expr {([$box xMin] + [$box xMax]) / 2}] $y]
    if {$region eq ""} {
      set region channel[expr {[nearest_track $y] / 2}]
      incr spilled
    }
    dict set cells_by_region $region [expr {[dict get $cells_by_region $region] + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$unplaced > 0} {
    miss "$unplaced cells not placed"
  }
  if {$spilled > 0} {
    puts "density: $spilled cells over the SRAMs or gaps, counted in the channel of their pair"
  }

  set obstructions {}
  foreach blockage $blockages {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {track inst} $srams {
    set box [$inst getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set step [[$row getSite] getWidth]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set intervals {}
    foreach obstruction $obstructions {
      lassign $obstruction x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend intervals [list [expr {$origin + $step * int(floor(double($x0 - $origin) / $step))}] \
          [expr {$origin + $step * int(ceil(double($x1 - $origin) / $step))}]]
      }
    }
    set edges [expr {$y >= $column_top ? [list [$core xMin] [$core xMax]] : [list [$core xMin] $column_west $column_east [$core xMax]]}]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
      set from [expr {max([$box xMin], [lindex $edges $index])}]
      set to [expr {min([$box xMax], [lindex $edges [expr {$index + 1}]])}]
      set region [region [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}] $y]
      if {$region ne ""} {
        dict set free_by_region $region [expr {[dict get $free_by_region $region] \
          + double([open_length $from $to $intervals]) * [$box dy]}]
      }
    }
  }

  set total_cells 0.0
  set total_free 0.0
  puts [format "%-9s %12s %12s %8s %6s" region "cells um2" "free um2" density limit]
  foreach region $regions {
    set cells [expr {[dict get $cells_by_region $region] / $um2}]
    set free [expr {[dict get $free_by_region $region] / $um2}]
    set total_cells [expr {$total_cells + $cells}]
    set total_free [expr {$total_free + $free}]
    set density($region) ""
    set shown -
    if {$free > 0} {
      set density($region) [expr {$cells / $free}]
      set shown [format %.3f $density($region)]
    }
    puts [format "%-9s %12.0f %12.0f %8s %6.2f" $region $cells $free $shown [limit $region]]
  }
  set total_density [expr {$total_free > 0 ? $total_cells / $total_free : 0}]
  puts [format "%-9s %12.0f %12.0f %8.3f" total $total_cells $total_free $total_density]
  foreach region $regions {
    if {$density($region) eq ""} {
      miss "no free rows in $region"
    } elseif {$density($region) > [limit $region]} {
      miss [format "%s density %.3f above %.2f" $region $density($region) [limit $region]]
    }
  }
} else {
  miss "no density by region without the eight SRAMs"
}

puts [format "check_floorplan: utilization %.3f, core %.1f x %.1f um, die area %.0f um2" $utilization \
  [microns [$core dx]] [microns [$core dy]] $die_area]
if {[llength $failures] > 0} {
  error "check_floorplan: missed [llength $failures]"
}
puts "check_floorplan: all targets met"

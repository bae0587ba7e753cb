proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc open_block {path} {
  if {![file exists $path]} {
    error "region areas: $path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

set regions {strip channel0 channel1 channel2 channel3}
for {set track 0} {$track < 8} {incr track} {
  lappend regions track$track
}
lappend regions north

# srams by track
proc placed_srams {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]
        && [regexp {^g_track\\?\[(\d+)\\?\]} [$inst getName] -> track]} {
      dict set srams $track $inst
    }
  }
  return $srams
}

# Cells are counted as in the die area script: ABC's buffers left out and every flop at the area of the scan
# flop. A cell that drives SRAMs of more than one pair (the root clock gate) stays with its own hierarchy.
proc synthesized {path} {
  set block [open_block $path]
  set srams [placed_srams $block]
  if {[dict size $srams] != 8} {
    error "region areas: [dict size $srams] of 8 SRAMs placed by track in $path"
  }
  set scan_flop [[[$block getChip] getDb] findMaster sg13g2_sdfrbpq_1]
  set scan_area [expr {double([$scan_flop getWidth]) * [$scan_flop getHeight]}]

  set strip {}
  foreach bterm [$block getBTerms] {
    if {![string match adc_data* [$bterm getName]] && [$bterm getName] ne "adc_valid"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        dict set strip [$iterm getInst] 1
      }
    }
  }

  set pairs {}
  dict for {track sram} $srams {
    foreach input [$sram getITerms] {
      set mterm [$input getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getInst] ne $sram} {
          dict set pairs [$iterm getInst] [expr {$track / 2}] 1
        }
      }
    }
  }

  foreach region $::regions {
    dict set result $region {0.0 0}
  }
  set shared 0
  set both 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_buf_* $name]} {
      continue
    }
    set area [expr {[string match sg13g2_dfrbp* $name] ? $scan_area : double([$master getWidth]) * [$master getHeight]}]
    set flop [regexp {^sg13g2_s?dfrbp} $name]

    set channel ""
    if {[dict exists $pairs $inst]} {
      if {[dict size [dict get $pairs $inst]] == 1} {
        set channel channel[dict keys [dict get $pairs $inst]]
      } else {
        incr shared
      }
    }
    if {[dict exists $strip $inst]} {
      set region strip
      if {$channel ne ""} {
        incr both
      }
    } elseif {$channel ne ""} {
      set region $channel
    } elseif {[regexp {^g_track\\?\[(\d+)\\?\]} [$inst getName] -> track]} {
      set region track$track
    } else {
      set region north
    }
    lassign [dict get $result $region] sum flops
    dict set result $region [list [expr {$sum + $area}] [expr {$flops + $flop}]]
  }
  puts "region areas: $path: ADC input registers that also drive an SRAM (counted in the strip): $both"
  puts "region areas: $path: cells that drive SRAMs of several pairs (counted by hierarchy): $shared"
  return [list $block $result]
}

proc total_area {areas} {
  set total 0.0
  dict for {region entry} $areas {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return $total
}

set database_path [setting REGION_DB ""]
if {$database_path eq ""} {
  error "region areas: REGION_DB is not set"
}
lassign [synthesized $database_path] block areas
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# growth from synthesis to the routed layout of release 1.0
# Every cell of the routed layout counts except fill: buffers, clock tree, hold cells, spares and antenna cells.
if {[info exists ::env(REGION_GROWTH)]} {
  set growth $::env(REGION_GROWTH)
  if {![string is double -strict $growth] || $growth <= 0} {
    error "region areas: REGION_GROWTH '$growth' is not a positive number"
  }
  puts [format "growth: %.4f from REGION_GROWTH" $growth]
} else {
  set release [setting REGION_RELEASE build/flow/results/ihp-sg13g2/dtp/base]
  foreach stage {2_floorplan.odb 7_eco.odb} {
    if {![file exists [file join $release $stage]]} {
      error "region areas: [file join $release $stage] is missing and REGION_GROWTH is not set"
    }
  }
  set release_synthesized [expr {[total_area [lindex [synthesized [file join $release 2_floorplan.odb]] 1]] / $um2}]
  set routed 0.0
  foreach inst [[open_block [file join $release 7_eco.odb]] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
      set routed [expr {$routed + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set routed [expr {$routed / $um2}]
  set growth [expr {$routed / $release_synthesized}]
  puts [format "growth: release 1.0 routed %.0f um2 / synthesized %.0f um2 = %.4f (%s)" $routed \
    $release_synthesized $growth $release]
}

# Regions as in the floorplan check: the strip west of the column, each pair's channel over it, each track's
# band east of it reaching halfway to the next SRAM's middle, and the north band above the column across the core.
set srams [placed_srams $block]
set core [$block getCoreArea]
set column [[dict get $srams 0] getBBox]
set column_west [$column xMin]
set column_east [$column xMax]
set column_top [[[dict get $srams 7] getBBox] yMax]
proc middle {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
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
proc region {x y} {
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

# free row area
# Rows lose the SRAMs and hard blockages, widened to whole sites as the detailed placer blocks any site a
# blockage touches. Soft blockages leave the rows free.
foreach region $regions {
  dict set free_by_region $region 0.0
}
set obstructions {}
foreach blockage [$block getBlockages] {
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

# table
puts [format "region areas: %s, core %.2f x %.2f um, growth %.4f" $database_path \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $growth]
puts [format "%-9s %15s %6s %12s %12s %8s" region synthesized_um2 flops expected_um2 free_um2 density]
set total_synthesized 0.0
set total_flops 0
set total_free 0.0
foreach region $regions {
  lassign [dict get $areas $region] synthesized flops
  set synthesized [expr {$synthesized / $um2}]
  set free [expr {[dict get $free_by_region $region] / $um2}]
  if {$free <= 0} {
    error "region areas: no free rows in $region"
  }
  puts [format "%-9s %15.0f %6d %12.0f %12.0f %8.3f" $region $synthesized $flops [expr {$synthesized * $growth}] \
    $free [expr {$synthesized * $growth / $free}]]
  set total_synthesized [expr {$total_synthesized + $synthesized}]
  incr total_flops $flops
  set total_free [expr {$total_free + $free}]
}
puts [format "%-9s %15.0f %6d %12.0f %12.0f %8.3f" total $total_synthesized $total_flops \
  [expr {$total_synthesized * $growth}] $total_free [expr {$total_synthesized * $growth / $total_free}]]

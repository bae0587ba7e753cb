source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_DB)

# the mode as sign-off reads it, scan_en held by case analysis
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(CI_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}

# constraints
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
  -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup"
}

# The spare flops' clocks are tied low, which OpenSTA reports as unclocked even under case analysis. They are
# the only unclocked registers allowed.
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_report [sta::redirect_string_end]
set tied_clocks 0
foreach line [split $clock_report "\n"] {
  if {[string trim $line] eq "" || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    continue
  }
  set tied 0
  if {[regexp {^\s+(spare_dff_\d+)/CLK$} $line -> name]} {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr tied_clocks
  } else {
    puts $line
    lappend failures "unclocked: [string trim $line]"
  }
}
puts "ci: $tied_clocks spare flops with the clock tied low"
sta::redirect_string_begin
report_checks -unconstrained -format end -path_delay max
set unconstrained [sta::redirect_string_end]
if {[regexp {\(unconstrained\)|unconstrained} $unconstrained]} {
  puts $unconstrained
  lappend failures "unconstrained paths"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# macros legal
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "$name not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "no macros"
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}

# Supplies reach every pin. The grid is checked on a legalized copy, since global placement leaves cells
# off their rows.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures] > 0} {
  error "ci: [join $failures {; }]"
}
puts "ci: constraints, macros and supplies clean"

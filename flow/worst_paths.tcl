set corners {
  slow {slow_1p08V_125C slow_1p08V_125C max setup}
  fast {fast_1p32V_m40C fast_1p32V_m55C min hold}
}
set corner $::env(REPORT_CORNER)
if {![dict exists $corners $corner]} {
  error "worst paths: no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_corner sram_corner side check

# inputs
set database $::env(REPORT_DB)
if {![file exists $database]} {
  set database [file join $::env(RESULTS_DIR) $database]
}
set sdc $::env(REPORT_SDC)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
foreach file [list $database $sdc $spef] {
  if {![file isfile $file] || ![file readable $file]} {
    error "worst paths: can't read '$file'"
  }
}
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
puts "worst paths: [file tail $database], [file tail $sdc], $corner corner ($check), spef [file tail $spef]"

# design, one corner
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_NAME)_$sram_corner.lib
read_db $database
read_spef $spef

# Drivers whose net has no load (clock tree dummy loads, spare cells, unused SRAM outputs) have nothing to
# annotate and are listed as unannotated all the same, so only a driver with a load counts as missed.
close [file tempfile listing .txt]
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set annotation [read $stream]
close $stream
file delete $listing
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "worst paths: can't read report_parasitic_annotation"
}
set block [ord::get_db_block]
set missed {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set split [string last / $name]
  if {$split < 0} {
    set term [$block findBTerm $name]
  } else {
    set instance [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set term [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm [string range $name [expr {$split + 1}] end]]}]
  }
  if {$term eq "NULL"} {
    error "worst paths: report_parasitic_annotation lists $name, which is not in the database"
  }
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
  } else {
    lappend missed $name
  }
}
if {$partial > 0 || [llength $missed]} {
  foreach name [lrange $missed 0 19] {
    puts "unannotated: $name"
  }
  error "worst paths: [file tail $spef] leaves [llength $missed] loaded drivers unannotated and $partial partially"
}
puts "worst paths: every loaded net annotated, $unloaded drivers without a load"

# constraints, as in sign-off
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sign-off also times recovery and removal at the register clears and the inferred clock gating checks, so
# these are turned on for its groups and worst slack to be the same here.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst path of each group
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups asynchronous {path delay} {gated clock}
set summary {}
set slacks {}
foreach group $groups {
  set label [string map {" " _} $group]
  set path [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -sort_by_slack]

  # An unknown group name is dropped with a warning and every group is searched.
  if {[llength $path] > 1} {
    error "worst paths: path group '$group' not taken"
  }
  puts ""
  if {![llength $path]} {
    puts "$group: no $check path in $mode at $corner"
    lappend summary [format "worst: %s %s %s %s none" $mode $corner $check $label]
    continue
  }
  set slack [get_property $path slack]
  lappend slacks $slack
  lappend summary [format "worst: %s %s %s %s %.3f %s %s" $mode $corner $check $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $side -path_group [list $group] -group_path_count 1 -format full_clock_expanded -digits 3
}

# The groups' worst must be the design's, or a group was left out. A path's slack property is held in single
# precision (about 2e-6 ns apart at a slack of 20 ns), so the two agree to within 1e-5 ns.
set worst [sta::worst_slack -$side]
if {![llength $slacks] || abs([tcl::mathfunc::min {*}$slacks] - $worst) > 1e-5} {
  error "worst paths: worst $check slack $worst is in none of the groups $groups"
}

puts ""
puts [join $summary "\n"]
puts [format "overall: %s %s %s %.3f" $mode $corner $check $worst]

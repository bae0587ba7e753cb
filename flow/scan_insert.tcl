# Every flop becomes sg13g2_sdfrbpq_1 here, before the power grid exists. swapMaster refuses masters with
# more pins, so each flop is rebuilt under its own name with its connections.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
}

set remaining 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|dlh|dll|sdfbbp|sdfrbp_)} $master_name]} {
    puts "scan: [$inst getName] ($master_name) is not a scan flop"
    incr remaining
  }
}
if {$remaining > 0} {
  error "scan: $remaining flops left without scan"
}
puts "scan: [llength $flops] flops now sg13g2_sdfrbpq_1"

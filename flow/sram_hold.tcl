source [file join [file dirname [info script]] report_design.tcl]

# worst hold slack over each SRAM's address, data and enable inputs
set worst 1e30
set count 0
foreach pin [get_pins -hierarchical */u_macro/*] {
  if {[get_property $pin direction] ne "input" || [string match *CLK [get_full_name $pin]]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack >= 1e20} {
    continue
  }
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  error "sram hold: no SRAM input is timed"
}
puts [format "sram hold: %s %s, %d inputs timed, worst %.3f ns at %s" $::env(REPORT_CORNER) \
  [file tail $::env(REPORT_SDC)] $count $worst $worst_pin]
if {$worst < 0} {
  error "sram hold: negative slack"
}

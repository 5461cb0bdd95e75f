# usage: tclsh checks/design.tcl designs/LEVEL.json files|clocks|clock_ports|resets
# Prints one field of a level's design description on one line.

package require json

lassign $argv path field
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel

switch $field {
  files {
    puts [join [dict get $design files] { }]
  }
  clocks {
    set clocks {}
    foreach clock [dict get $design clocks] {
      lappend clocks [dict get $clock port] [dict get $clock period_ns]
    }
    puts [join $clocks { }]
  }
  clock_ports {
    puts [join [lmap clock [dict get $design clocks] {dict get $clock port}] { }]
  }
  resets {
    set resets [list [dict get $design reset]]
    if {[dict exists $design more_resets]} {
      lappend resets {*}[dict get $design more_resets]
    }
    set ports {}
    foreach reset $resets {
      if {[dict get $reset active] ne "low"} {
        error "design: [dict get $reset port] is active high, and the checks hold resets low"
      }
      lappend ports [dict get $reset port]
    }
    puts [join $ports { }]
  }
  default {
    error "design: no field $field"
  }
}

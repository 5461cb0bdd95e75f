# Path classes, worst paths and port registers of one level at one corner

set checks_dir [file dirname [file normalize [info script]]]
foreach name {PLATFORM_DIR LAYOUTS LEVEL CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_classes: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set layouts $::env(LAYOUTS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set rules_file [expr {[info exists ::env(RULES)] ? $::env(RULES) : "$checks_dir/path_classes.rules"}]
set worst_count [expr {[info exists ::env(WORST_PATHS)] ? $::env(WORST_PATHS) : 20}]
set residue_limit 0.5
set partitions {tmu_bank tmu_wild}
set srams {fakeram_256x128 fakeram7_64x28}

if {$corner ni {slow fast}} {
  error "path_classes: CORNER must be slow or fast, not '$corner'"
}
set process [dict get {slow SS fast FF} $corner]
# setup at the slow corner, hold at the fast one
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set top [expr {$level eq "flat" ? "tmu" : $level}]
if {$top ni [list {*}$partitions tmu]} {
  error "path_classes: LEVEL must be one of $partitions tmu flat, not '$level'"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$checks_dir/../constraints/${top}_func.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set openroad [expr {[info commands ::ord::get_db] ne ""}]
if {$openroad} {
  set_thread_count $threads
} else {
  sta::set_thread_count $threads
}

# rules: LEVEL CLASS FROM TO, two regular expressions on "kind:name"
proc need_file {file} {
  if {![file readable $file]} {
    error "path_classes: $file is missing"
  }
}
need_file $rules_file
set channel [open $rules_file]
set number 0
set rules {}
set classes {}
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[catch {llength $line} words] || $words != 4} {
    close $channel
    error "path_classes: $rules_file line $number: a rule is LEVEL CLASS FROM TO: $line"
  }
  lassign $line rule_level class from to
  if {$rule_level ni [list {*}$partitions tmu flat]} {
    close $channel
    error "path_classes: $rules_file line $number: no level '$rule_level'"
  }
  if {$class eq "other"} {
    close $channel
    error "path_classes: $rules_file line $number: 'other' is the class of unmatched endpoints"
  }
  foreach expression [list $from $to] {
    if {[catch {regexp -about -- $expression} message]} {
      close $channel
      error "path_classes: $rules_file line $number: bad expression '$expression': $message"
    }
  }
  if {$rule_level eq $level} {
    lappend rules [list $class $from $to]
    if {$class ni $classes} {
      lappend classes $class
    }
  }
}
close $channel
if {[llength $rules] == 0} {
  error "path_classes: $rules_file has no rule for $level"
}
lappend classes other

# every input before the session starts
set levels [expr {$level eq "flat" ? [list {*}$partitions tmu] : [list $top]}]
foreach name $levels {
  need_file $layouts/$name/layout/final.v
  need_file $layouts/$name/parasitics/$process.spef
}
set partition_libs {}
set partition_lefs {}
if {$level eq "tmu"} {
  if {![info exists ::env(PARTITION_VIEWS)]} {
    error "path_classes: PARTITION_VIEWS is not set, and the top alone needs its partitions' timing views"
  }
  foreach name $partitions {
    lappend partition_libs $::env(PARTITION_VIEWS)/$name/${name}_$corner.lib
    lappend partition_lefs $::env(PARTITION_VIEWS)/$name/$name.lef
    need_file [lindex $partition_libs end]
  }
}
need_file $sdc
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "path_classes: no single $family $vt $process library in $platform/lib/NLDM"
    }
    lappend cell_libs [lindex $found 0]
  }
}
foreach sram $srams {
  lappend cell_libs $platform/lib/NLDM/$sram.lib
  need_file [lindex $cell_libs end]
}

# Under openroad the LEFs are read first, so that the port budgets' mean clock
# arrival leaves out the macros (SRAMs, partitions). Under sta it counts their
# clock pins too, which moves the top's reference register by 1.3 ps.
set lefs {}
if {$openroad} {
  lappend lefs $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    lappend lefs $platform/lef/$sram.lef
  }
  lappend lefs {*}$partition_lefs
  foreach lef $lefs {
    need_file $lef
  }
}

# LEFs, libraries, netlists and parasitics
foreach lef $lefs {
  read_lef $lef
}
foreach lib [list {*}$cell_libs {*}$partition_libs] {
  read_liberty $lib
}
foreach name $levels {
  read_verilog $layouts/$name/layout/final.v
}
if {$openroad} {
  link_design -hier $top
} else {
  link_design $top
}

# partition instances, as the top's netlist names them
if {$level eq "flat"} {
  set instances 0
  set channel [open $layouts/tmu/layout/final.v]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> master name] && $master in $partitions} {
      read_spef -path $name $layouts/$master/parasitics/$process.spef
      incr instances
    }
  }
  close $channel
  if {$instances == 0} {
    error "path_classes: the top's netlist places none of $partitions"
  }
}
read_spef $layouts/$top/parasitics/$process.spef

# The layouts are routed, so the port budgets count from the mean arrival of
# the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partitions' constraints are not read in a flat run, so their derate of
# the typical-only SRAM views is repeated here.
if {$level eq "flat"} {
  set sram_cells [get_lib_cells -quiet [lmap sram $srams {string cat */ $sram}]]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
}
proc picoseconds {value} {
  sta::time_sta_ui $value
}

say "path classes: $level, $check at the $corner corner ($process)"
foreach name $levels {
  say "  $name: $layouts/$name/layout/final.v, $layouts/$name/parasitics/$process.spef"
}
foreach lib $partition_libs {
  say "  partition view: $lib"
}
if {$openroad} {
  say "  LEFs: [join $lefs {, }]"
}
say "  constraints: $sdc, grade [expr {[info exists ::env(TMU_GRADE)] && $::env(TMU_GRADE) ne {} ? $::env(TMU_GRADE) : {base}}]"
say "  rules: $rules_file"
foreach clock [all_clocks] {
  say [format "  clock %s: period %.1f ps" [get_name $clock] [picoseconds [$clock period]]]
}

# Every register must see a clock, or its paths would silently drop out.
set registers [llength [all_registers]]
set clocked [llength [all_registers -clock [all_clocks]]]
if {$clocked != $registers} {
  error "path_classes: [expr {$registers - $clocked}] of $registers registers see no clock"
}

# pin names for the rules
proc cell_kind {instance} {
  set cell [get_property $instance ref_name]
  if {$cell in $::srams} {
    return sram
  }
  if {$cell in $::partitions} {
    return part
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  return reg
}
proc pin_label {pin side} {
  if {[$pin is_top_level_port]} {
    return "[expr {$side eq {from} ? {in} : {out}}]:[get_full_name $pin]"
  }
  return "[cell_kind [$pin instance]]:[get_full_name $pin]"
}
proc classify {from to} {
  foreach rule $::rules {
    lassign $rule class from_expression to_expression
    if {[regexp -- $from_expression $from] && [regexp -- $to_expression $to]} {
      return $class
    }
  }
  return other
}

# worst path of every timed endpoint
set path_ends [find_timing_paths -path_delay $delay -group_path_count 1000000000 -endpoint_path_count 1 -slack_max 1e30]
set worst {}
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [picoseconds [$path_end slack]]
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    dict set worst $endpoint [list $slack $path_end]
  }
}
set class_paths {}
foreach class $classes {
  dict set tally $class [list 1e30 0.0 0 0]
}
set endpoint_classes {}
dict for {endpoint entry} $worst {
  lassign $entry slack path_end
  set from [pin_label [get_property $path_end startpoint] from]
  set to [pin_label [get_property $path_end endpoint] to]
  set class [classify $from $to]
  dict set endpoint_classes $endpoint [list $class $slack $from $to]
  lassign [dict get $tally $class] class_worst class_total failing count
  if {$slack < $class_worst} {
    dict set class_paths $class [get_property $path_end endpoint]
  }
  dict set tally $class [list [expr {min($class_worst, $slack)}] [expr {$class_total + min(0.0, $slack)}] \
    [expr {$failing + ($slack < 0.0)}] [expr {$count + 1}]]
}

if {[info exists ::env(ENDPOINTS)]} {
  set listing [open $::env(ENDPOINTS) w]
  foreach entry [lsort -real -index 1 [dict values $endpoint_classes]] {
    lassign $entry class slack from to
    puts $listing [format "%.1f %s %s %s" $slack $class $from $to]
  }
  close $listing
}

set timed [dict size $worst]
set all_endpoints [sta::endpoint_count]
say ""
say "endpoints: $all_endpoints, timed $timed, not timed [expr {$all_endpoints - $timed}] (constant or unconstrained)"
say ""
say [format "%-28s %12s %12s %8s %10s" class "worst (ps)" "TNS (ps)" failing endpoints]
set total_negative 0.0
set worst_slack 1e30
foreach class $classes {
  lassign [dict get $tally $class] class_worst class_total failing count
  set total_negative [expr {$total_negative + $class_total}]
  set worst_slack [expr {min($worst_slack, $class_worst)}]
  say [format "%-28s %12s %12.1f %8d %10d" $class \
    [expr {$count ? [format %.1f $class_worst] : "none"}] $class_total $failing $count]
}

# The classes must add up to the timer's own figures.
set timer_worst [picoseconds [sta::worst_slack_cmd $delay]]
set timer_total [picoseconds [sta::total_negative_slack_cmd $delay]]
set failures 0
say [format "%-28s %12.1f %12.1f" "timer, all endpoints" $timer_worst $timer_total]
if {abs($timer_worst - $worst_slack) > $residue_limit || abs($timer_total - $total_negative) > $residue_limit} {
  say "FAIL classes: the classes' worst slack or TNS differs from the timer's"
  incr failures
}

# Stage by stage: each line of the path's report goes to one part, and the
# parts must give the timer's slack. A data pin is matched with the path's
# own point, so that drivers (cell delay) and loads (wire delay) are told apart.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4
sta::set_report_path_fields 1 0 0 0 0 0 0 0
sta::set_report_path_no_split 1

set parts {period launch capture uncert crpr library in_ext out_ext RVT LVT SLVT sram part wire}
proc breakdown {path_end} {
  set text [with_output_to_variable output [list sta::report_path_ends [list $path_end]]]
  if {$text ne ""} {
    error $text
  }
  set points [lmap point [get_property $path_end points] {get_property $point pin}]
  foreach part $::parts {
    dict set sum $part 0.0
  }
  set stages 0
  set side arrival
  set data_index -1
  set edges {}
  set delay_limits {}
  set unknown {}
  foreach line [split $output "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+data arrival time} $line]} {
      if {$data_index != [llength $points]} {
        lappend unknown "data pins [expr {max(0, $data_index)}] of [llength $points]"
      }
      set side required
      continue
    }
    if {[regexp {^\s*-?[0-9.]+\s+data required time} $line]} {
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]?)\s*(.*\S)\s*$} $line -> step time edge text]} {
      continue
    }
    if {$side eq "arrival" && $data_index < 0 && [llength $points] > 0 && [regexp {^(\S+) \(} $text -> name]
        && $name eq [get_full_name [lindex $points 0]]} {
      set data_index 0
    }
    if {$side eq "arrival" && $data_index >= 0} {
      set pin [lindex $points $data_index]
      if {![regexp {^(\S+) \((\S+)\)$} $text -> name cell] || $name ne [get_full_name $pin]} {
        lappend unknown $text
        continue
      }
      incr data_index
      if {[$pin is_top_level_port]} {
        set part [expr {$data_index == 1 ? "in_ext" : "wire"}]
      } elseif {$data_index > 1 && ![$pin is_driver]} {
        set part wire
      } elseif {$cell in $::srams} {
        set part sram
      } elseif {$cell in $::partitions} {
        set part part
      } elseif {[regexp {_(R|L|SL)$} $cell -> flavour]} {
        set part [dict get {R RVT L LVT SL SLVT} $flavour]
        incr stages
      } else {
        lappend unknown $text
        continue
      }
      dict set sum $part [expr {[dict get $sum $part] + $step}]
      continue
    }
    set clock_side [expr {$side eq "arrival" ? "launch" : "capture"}]
    switch -regexp -- $text {
      {^clock \S+ \((rise|fall) edge\)$} {
        lappend edges $step
        continue
      }
      {^clock source latency$} -
      {^clock network delay} -
      {^\S+ \(\S+\)$} {
        set part $clock_side
      }
      {^input external delay$} {
        set part in_ext
      }
      {^output external delay$} {
        set part out_ext
      }
      {^clock uncertainty$} {
        set part uncert
      }
      {^clock reconvergence pessimism$} {
        set part crpr
      }
      {^library (setup|hold|recovery|removal) time$} -
      {^clock gating (setup|hold) time$} {
        set part library
      }
      {^(max|min)_delay$} {
        lappend delay_limits $step
        continue
      }
      default {
        lappend unknown $text
        continue
      }
    }
    dict set sum $part [expr {[dict get $sum $part] + $step}]
  }
  # A set_max_delay or set_min_delay path has its limit where the capture
  # edge would be.
  if {[llength $edges] == 2 && [llength $delay_limits] == 0} {
    dict set sum period [expr {[lindex $edges 1] - [lindex $edges 0]}]
  } elseif {[llength $edges] == 0 && [llength $delay_limits] == 1} {
    dict set sum period [lindex $delay_limits 0]
  } else {
    lappend unknown "clock edges {$edges}, path delay limits {$delay_limits}"
  }
  # arrival: launch, input delay and the data path; required: the rest
  set arrival 0.0
  foreach part {launch in_ext RVT LVT SLVT sram part wire} {
    set arrival [expr {$arrival + [dict get $sum $part]}]
  }
  set required 0.0
  foreach part {period capture uncert crpr library out_ext} {
    set required [expr {$required + [dict get $sum $part]}]
  }
  set parts_slack [expr {$::check eq "setup" ? $required - $arrival : $arrival - $required}]
  set slack [picoseconds [$path_end slack]]
  dict set sum stages $stages
  dict set sum slack $slack
  dict set sum residue [expr {$slack - $parts_slack}]
  dict set sum unknown $unknown
  return $sum
}

set worst_ends [lrange [find_timing_paths -path_delay $delay -group_path_count $worst_count -sort_by_slack] 0 [expr {$worst_count - 1}]]
say ""
say "worst $check paths, ps: setup slack = period + capture + uncert + crpr + library + out_ext"
say "  - (launch + in_ext + RVT + LVT + SLVT + sram + part + wire), hold slack the arrival less the required,"
say "  each part with the sign of its lines in the path report; stages counts the standard cells"
set columns [list rank slack {*}$parts stages residue]
set details {}
proc path_row {rank path_end} {
  global parts endpoint_classes details failures residue_limit
  set sum [breakdown $path_end]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set class [lindex [dict get $endpoint_classes $endpoint] 0]
  set row [list [format %8d $rank] [format %8.1f [dict get $sum slack]]]
  foreach part $parts {
    lappend row [format %8.1f [dict get $sum $part]]
  }
  lappend row [format %8d [dict get $sum stages]] [format %8.3f [dict get $sum residue]]
  say "[join $row {}]  $class"
  lappend details "$rank $class: [pin_label [get_property $path_end startpoint] from] -> [pin_label [get_property $path_end endpoint] to]"
  if {abs([dict get $sum residue]) > $residue_limit || [llength [dict get $sum unknown]] > 0} {
    lappend details "FAIL path $rank: residue [format %.3f [dict get $sum residue]] ps, unread lines: [dict get $sum unknown]"
    incr failures
  }
}
say "[join [lmap column $columns {format %8s $column}] {}]  class"
set rank 0
foreach path_end $worst_ends {
  path_row [incr rank] $path_end
}
say ""
foreach line $details {
  say $line
}

# The worst path of each class, searched again: a new search frees the path
# ends of the one before.
say ""
say "worst $check path of each class, ps"
say "[join [lmap column $columns {format %8s $column}] {}]  class"
set details {}
set rank 0
foreach class $classes {
  if {![dict exists $class_paths $class]} {
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay $delay -to [dict get $class_paths $class] -sort_by_slack] 0]
  path_row [incr rank] $path_end
  if {abs([picoseconds [$path_end slack]] - [lindex [dict get $tally $class] 0]) > 0.01} {
    lappend details "FAIL class $class: its worst path searched again has another slack"
    incr failures
  }
}
say ""
foreach line $details {
  say $line
}

# Port registers: a register whose D is reached from a data input, or whose
# output reaches an output port, with no register between. Arrival is the
# clock pin's rising edge, early and late, at this corner.
set period [picoseconds [[lindex [get_clocks clk] 0] period]]
set window [expr {max(0.05 * $period, 30.0)}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} {
    lappend inputs $port
  }
}
set port_sides {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D"} {
    dict set port_sides [get_full_name [$pin instance]] input 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![$pin is_top_level_port] && [cell_kind [$pin instance]] eq "reg"} {
    dict set port_sides [get_full_name [$pin instance]] output 1
  }
}

# arrival of every register's rising clock: clock, early, late, midway
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[cell_kind [$pin instance]] ne "reg"} {
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals [get_full_name [$pin instance]] [list $clock $early $late [expr {($early + $late) / 2.0}]]
}
say ""
say [format "port registers' clock arrival at %s, ps: window %.1f ps on the midway arrival" $corner $window]
say [format "%-8s %-8s %9s %9s %9s %9s %9s %9s %9s  %s" side clock registers early late mid_min mid_max spread "all, mean" verdict]
foreach side {input output any} {
  set by_clock {}
  dict for {name sides} $port_sides {
    if {$side eq "any" || [dict exists $sides $side]} {
      if {![dict exists $arrivals $name]} {
        error "path_classes: port register $name has no clock arrival"
      }
      dict lappend by_clock [lindex [dict get $arrivals $name] 0] [dict get $arrivals $name]
    }
  }
  dict for {clock rows} $by_clock {
    set middles [lmap row $rows {lindex $row 3}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set all_middles {}
    dict for {name row} $arrivals {
      if {[lindex $row 0] eq $clock} {
        lappend all_middles [lindex $row 3]
      }
    }
    say [format "%-8s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $side $clock [llength $rows] \
      [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] \
      [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $spread \
      [expr {[tcl::mathop::+ {*}$all_middles] / [llength $all_middles]}] \
      [expr {$spread <= $window ? "within" : [format "over by %.1f" [expr {$spread - $window}]]}]]
  }
}
say ""
say "port registers by midway arrival: side, clock, early, late, midway"
set listing {}
dict for {name sides} $port_sides {
  lappend listing [list $name [join [dict keys $sides] +] {*}[dict get $arrivals $name]]
}
foreach row [lsort -real -index 5 $listing] {
  lassign $row name side clock early late middle
  say [format "  %-12s %-8s %9.1f %9.1f %9.1f  %s" $side $clock $early $late $middle $name]
}

close $report
foreach line [split [read [set channel [open $::env(REPORT)]]] "\n"] {
  if {[string match FAIL* $line]} {
    puts $line
  }
}
close $channel
set summary [format "path_classes %s %s %s: worst %.1f ps, TNS %.1f ps, %d failing of %d endpoints, %d breakdown failures" \
  $level $corner $check $timer_worst $timer_total [sta::endpoint_violation_count $delay] $timed $failures]
puts $summary
if {$failures > 0} {
  exit 1
}

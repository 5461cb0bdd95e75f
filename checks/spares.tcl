# usage: tclsh checks/spares.tcl LIMIT_PCT LEF... -- LEVEL=DEF...
# Share of each level's standard-cell area that its spare groups hold.

set split [lsearch -exact $argv --]
lassign $argv limit
set lefs [lrange $argv 1 [expr {$split - 1}]]
set inputs [lrange $argv [expr {$split + 1}] end]
set failures 0

proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] spares $text"
  if {!$ok} {
    incr failures
  }
}

# cell sizes from the LEFs
set sizes [dict create]
foreach lef $lefs {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $macro [expr {$width * $height}]
      set macro ""
    }
  }
  close $channel
}

# Taps, fill and decap carry no logic, and partitions and SRAMs are not
# standard cells, so none of them counts.
foreach {level path} [split [join $inputs =] =] {
  set channel [open $path]
  set inside 0
  set ended 0
  set total 0.0
  set spare 0.0
  set groups [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set ended 1
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
        continue
      }
      if {![dict exists $sizes $master]} {
        close $channel
        error "spares: no size for $master in the LEFs"
      }
      set area [dict get $sizes $master]
      set total [expr {$total + $area}]
      if {[regexp {^spare_(\d+)_} $name -> group]} {
        set spare [expr {$spare + $area}]
        dict set groups $group 1
      }
    }
  }
  close $channel
  if {!$ended} {
    error "$path has no complete COMPONENTS section"
  }
  set share [expr {$total > 0 ? 100.0 * $spare / $total : 0.0}]
  verdict [expr {$share >= $limit}] [format "%s: %d groups, %.1f of %.1f um2 of standard cells (%.2f%%), limit %s%%" \
    $level [dict size $groups] $spare $total $share $limit]
}
exit [expr {$failures > 0}]

# Plain flops become scan flops of the same drive and threshold, under the
# same name and on the same nets. SE joins scan_en now, SI waits for stitching.
# The scan flop has more pins, so the database cannot swap the master in place:
# each flop is rebuilt.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential]} {
      lappend left [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "${name}_scan" [$inst getModule]]
  if {[$inst isDoNotTouch]} {
    $scan_flop setDoNotTouch 1
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $left] sequential cells kept: [lrange $left 0 9]"

# Match bank respin: sts_ecc_corr becomes a sticky flag, set by a corrected read of a live way

source [file dirname [info script]]/start.tcl

# registers that the flag reads, and its own
set flag [the_register sts_ecc_corr_q*]
set reset [the_register rst_n_q*]
set ways [register_bits way_corrected_q]
if {[llength $ways] != 5} {
  error "respin: [llength $ways] way_corrected_q flops, five ways were expected"
}

# Every flop gives its value inverted on QN, so each way offers a clean flag,
# the reset register its assertion and the sticky flag its complement.
set clean [lmap way $ways {pin_net $way QN}]
set flag_clear [pin_net $flag QN]
set in_reset [pin_net $reset QN]

# next = !in_reset & (any corrected way | flag)
# The gate that closes the loop sits by the flag, because its QN also drives
# the status port and has little time to spare on the way out.
set near_ways [centre $ways]
set near_flag [centre [list $flag]]
set ways_01 [spare_gate NAND2x1 $near_ways [list A [lindex $clean 0] B [lindex $clean 1]] ecc_sticky_ways01]
set ways_23 [spare_gate NAND2x1 $near_ways [list A [lindex $clean 2] B [lindex $clean 3]] ecc_sticky_ways23]
set clean_03 [spare_gate NOR2x1 $near_ways [list A $ways_01 B $ways_23] ecc_sticky_clean03]
set clean_04 [spare_gate AO22x1 $near_ways [list A1 $clean_03 A2 [lindex $clean 4]] ecc_sticky_clean04]
set next [spare_gate AOI21x1 $near_flag [list A1 $clean_04 A2 $flag_clear B $in_reset] ecc_sticky_next]

# The flag's D loses its tie cell, which stays in place with nothing to drive.
rewire $flag D $next

source [file dirname [info script]]/route.tcl

# Top-level respin: a post that has lost its bank to a lookup in eight cycles in a row wins the next one

source [file dirname [info script]]/start.tcl

# the turn register that the base holds low, and the conflict that the count reads
set turn [the_register u_arbiter.post_turn*]
set conflict [$block findNet u_arbiter.bank_conflict]
if {$conflict eq "NULL"} {
  error "respin: no net u_arbiter.bank_conflict in the base"
}
set conflict_driver ""
foreach iterm [$conflict getITerms] {
  if {[$iterm isOutputSignal]} {
    set conflict_driver [$iterm getInst]
  }
}
if {$conflict_driver eq ""} {
  error "respin: nothing drives u_arbiter.bank_conflict"
}

# Three spare flops hold the low bits of the count and the turn register is
# its top bit. Every flop gives its value inverted on QN.
set point [centre [list $turn $conflict_driver]]
set losses [lmap bit {0 1 2} {spare_cell SDFHx1 $point}]
lassign [lmap flop $losses {pin_net $flop QN}] losses_0_n losses_1_n losses_2_n
set turn_n [pin_net $turn QN]

# The count goes up while the post loses a conflict before its turn, and
# clears in every other cycle.
set increment_n [spare_gate NAND2x1 $point [list A $conflict B $turn_n] post_turn_increment_n]
set losses_0 [spare_gate INVx1 $point [list A $losses_0_n] post_turn_losses0]
set losses_1 [spare_gate INVx1 $point [list A $losses_1_n] post_turn_losses1]
set losses_2 [spare_gate INVx1 $point [list A $losses_2_n] post_turn_losses2]

# bit 0
set next_0 [spare_gate NOR2x1 $point [list A $increment_n B $losses_0] post_turn_next0]

# bit 1, with its old value compared to bit 0
set same_01 [spare_gate AOI22x1 $point [list A1 $losses_0 A2 $losses_1_n B1 $losses_0_n B2 $losses_1] post_turn_same01]
set next_1 [spare_gate NOR2x1 $point [list A $increment_n B $same_01] post_turn_next1]

# bit 2, with its old value compared to the carry of bits 0 and 1
set carry_2 [spare_gate NOR2x1 $point [list A $losses_0_n B $losses_1_n] post_turn_carry2]
set carry_2_n [spare_gate NAND2x1 $point [list A $losses_0 B $losses_1] post_turn_carry2_n]
set same_2 [spare_gate AOI22x1 $point [list A1 $losses_2 A2 $carry_2_n B1 $losses_2_n B2 $carry_2] post_turn_same2]
set next_2 [spare_gate NOR2x1 $point [list A $increment_n B $same_2] post_turn_next2]

# the turn, after the eighth loss
set carry_3_n [spare_gate NAND2x1 $point [list A $carry_2 B $losses_2] post_turn_carry3_n]
set next_3 [spare_gate NOR2x1 $point [list A $increment_n B $carry_3_n] post_turn_next3]

# The turn register's D loses its tie cell, which stays in place with nothing to drive.
foreach flop [concat $losses [list $turn]] next [list $next_0 $next_1 $next_2 $next_3] {
  rewire $flop D $next
}

source [file dirname [info script]]/route.tcl

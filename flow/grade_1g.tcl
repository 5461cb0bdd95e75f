# 1 GHz speed grade: settings over each level's own

# hold repair
# Hold repair, after the tree, on the global routes and on the routed wires,
# mends only the ends below its margin. Padding the others as well put seven
# buffers, 240 ps at the slow corner, on res_data[2], which had 70 ps of hold
# slack, and left the top's output 0.8 ps short flat.
set hold_missed_only 1

# routing
# The grade's repair leaves more cells at the south-east corner of the last
# way's SRAM, where two gcells of M3 read one track over at 0.25. With 0.2 the
# global router counts about one track more in each.
if {$level eq "tmu_bank"} {
  set routing_adjustment 0.2
}

# In the wildcard partition the repair adds cells where the east pins pass
# from the bank slice to the operation bus, just south of the spine. Three
# gcells of M5 and one of M3 there read one track over with 0.15, and one of
# each with 0.10 above M3, so every layer keeps 0.10 in hand. Without the
# hold padding none overflows.
if {$level eq "tmu_wild"} {
  set routing_adjustment 0.10
  set upper_routing_adjustment 0.10
}

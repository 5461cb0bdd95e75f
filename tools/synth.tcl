# usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC BLACK_BOXES RTL_FILES...

lassign $argv level out_dir sdc black_boxes
set rtl_files [lrange $argv 4 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# slow corner cells, SRAMs last
# Flops and clock gates come from LVT and RVT only; SLVT is left to logic.
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach vt {LVT RVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# cells the scan and layout flows cannot take
# Flops without a scan twin, latches and the scan flops themselves stay out, and so do
# the fractional-drive cells that the platform bars in layout. DFFASRHQNx1 stays for
# the reset synchronizers, which the scan flow leaves off the chains.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx1_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*
}

# wires as laid out
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x28.lef
flow_source $platform/setRC.tcl

# margin for layout
# Synthesis times paths 5% longer than sign-off, as placement and the clock tree take
# back about that much.
set_layout_estimate -figures {derate 0.05}

# registers as written
# The RTL check pairs every register of the RTL with a flop, so constant and equal
# registers (the respin's spare status flops among them) must not be merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# design
foreach box $black_boxes {
    read_rtl -blackbox $box
}
read_rtl -top $level -language 1800-2017 $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# ideal clocks
# Port budgets count from the registers' mean clock arrival, so the estimated depth of
# the clock tree must not shift paths at the ports.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.txt

# results
file mkdir $out_dir/reports
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/reports/paths.txt
report_cell_usage > $out_dir/reports/cells.txt
write_register_record $out_dir/reports/registers.tsv
write_netlist $out_dir/synth.v

# threshold mix
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set total 0
dict for {vt count} $counts {
    incr total $count
}
set mix [open $out_dir/reports/threshold.txt w]
dict for {vt count} $counts {
    puts $mix [format "%-6s %7d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $mix [format "%-6s %7d" total $total]
close $mix

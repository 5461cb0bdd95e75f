# Parasitics of a level for the hand-off, extracted from its final DEF by the
# open extractor with the kit's rules, as sign-off extracts them. The router's
# own extraction times a few paths up to 5 ps apart from sign-off's.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# The technology LEF gives the cuts no resistance: take the platform's RC
# settings, in kilohms.
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "handoff_spef: no cut resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT)

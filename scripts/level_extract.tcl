# one level's parasitics from its routed DEF, by the open extractor as the
# sign-off timing extracts them: the cut resistances come from the RC settings
# (given there in kilohms), since the kit's technology LEF has none
source $::env(LEVEL_SETUP)
set kit_dir $platform_dir
if {[info exists ::env(KIT_DIR)]} {
  set kit_dir $::env(KIT_DIR)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)

set settings [open $kit_dir/setRC.tcl]
set cuts 0
while {[gets $settings line] >= 0} {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {!$cuts} {
  error "$kit_dir/setRC.tcl gives no cut resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(LEVEL_OUT).spef

# the writer stamps the time, which would make every rebuild's file differ
exec sed -i {1,10s/^\*DATE ".*"$/*DATE ""/} $::env(LEVEL_OUT).spef
puts "level: [file tail $::env(LEVEL_DEF)] extracted with $kit_dir/rcx_patterns.rules and $cuts cut resistances"

# updated kit
# a new implementation on the kit update takes its Liberty and wire models
# from synthesis on, with the banned cells barred everywhere
set kit_dir build/kit_update
set slow_libs [lmap lib $slow_libs {file join $kit_dir lib NLDM [file tail $lib]}]
set macro_libs [lmap lib $macro_libs {file join $kit_dir lib NLDM [file tail $lib]}]
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set channel [open $kit_dir/banned_cells.txt]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel
set dont_use [concat $dont_use $banned]
set synth_dont_use [concat $synth_dont_use $banned]

source $::env(LEVEL_SETUP)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set stem $::env(LEVEL_OUT)
file mkdir [file dirname $stem]

# taps, fill and decap have no timing view
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stem.v

# a placed layout is estimated here; a routed one is extracted from its DEF by
# the open extractor, as sign-off extracts it
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
file delete $stem.spef
if {!$routed} {
  estimate_parasitics -placement -spef_file $stem.spef
}
puts "level: [file tail $::env(LEVEL_DB)] [expr {$routed ? {routed, extracted apart} : {estimated from the placement}}]"

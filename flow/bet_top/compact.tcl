set build_dir build/${design}_compact

source flow/bet_top/kit_update.tcl

# partition views
# the compact partition, by the views written from its routed layout
set view_dir build/${partition}_compact/views
set macro_lefs [list $view_dir/$partition.lef]
set macro_libs [list $view_dir/$partition.slow.lib]
set macro_typical_libs [list $view_dir/$partition.typical.lib]
set macro_fast_libs [list $view_dir/$partition.fast.lib]
set partition_gds build/${partition}_compact/6_final.gds

# own views
# from the sign-off extraction of the routed layout
set views_spef $build_dir/levels/$design.spef

# floorplan
# the registers that drive the dump pins and those that take dump_tready stay
# in the west strip beside the pins, with their port buffers
set strip_ports {dump_tvalid dump_tready dump_tdata* dump_tlast}

# power grid
# the compact die has its own bump map, with three M9 straps of each rail
# under every bump column
set bump_pitch 35.0
# the pitch study places the top at other pitches, each in a folder of its own
if {[info exists ::env(BUMP_PITCH)]} {
  set bump_pitch $::env(BUMP_PITCH)
  set build_dir ${build_dir}_pitch$bump_pitch
}
set m9_strap_pitch $bump_pitch
set m9_bump_offsets {-6.0 0.0 6.0}

# routing
# the router reaches cell pins by vias from M2 and draws no M1, since an M1
# jog of its own across a pin can widen the metal over the cell's V0, which
# the layout deck flags and the technology LEF does not describe
set route_bottom_layer M2

# reset route
# the report port gates sit in the spine, each with a chain of buffers up to
# its pin, and through them the reset path from rst_n missed its budget by
# some 60 ps in the reset ECO's own timing, so the ECO moves the gates beside
# the pins
set reset_gates_to_pins 1

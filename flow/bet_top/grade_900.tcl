set build_dir build/${design}_900

source flow/bet_top/kit_update.tcl

# partition views
# the grade's partition, by the views written from its routed layout
set view_dir build/${partition}_900/views
set macro_lefs [list $view_dir/$partition.lef]
set macro_libs [list $view_dir/$partition.slow.lib]
set macro_typical_libs [list $view_dir/$partition.typical.lib]
set macro_fast_libs [list $view_dir/$partition.fast.lib]
set partition_gds build/${partition}_900/6_final.gds

# constraints
set flow_sdc constraints/${design}_900.flow.sdc
set func_sdc constraints/${design}_900.func.sdc
set views_sdc constraints/${design}_900.views.sdc

# own views
# from the sign-off extraction of the routed layout
set views_spef $build_dir/levels/$design.spef

# floorplan
# the registers that drive the dump pins and those that take dump_tready stay
# in the west strip beside the pins, with their port buffers
set strip_ports {dump_tvalid dump_tready dump_tdata* dump_tlast}

# power grid analysis
set sram_mw 2.25

# power grid
# three M9 straps of each rail under every bump, for the drop of the faster
# register files; the grid generator leaves out straps 1 um apart
set m9_bump_offsets {-6.0 0.0 6.0}

# timing repair
# the global routes read some 10 ps better than the extracted wires on the
# long chain-end and report paths across the die
set setup_repair {-setup_margin 20}

# clock tree
# the top's latest leaves stood 36 ps after the partitions' mean and 18 ps
# short of the insertion cap, so they are aimed earlier
set leaf_advance 15

# routing
# the router ran an M1 wire along the A1 pin of _45448_ (AO21x1), and the
# layout deck flagged the V0 under it (V0.M1.AUX.3 at 160.79 156.74)
set reroute_nets {_21675_}

# reset route
# synthesis placed the report port gates in the spine, each with a chain of
# buffers up to its pin, and through them the reset path from rst_n missed
# its budget by some 220 ps, so the reset ECO moves the gates beside the pins
set reset_gates_to_pins 1

source flow/bet_part/kit_update.tcl

# constraints
set flow_sdc constraints/${design}_900.flow.sdc
set func_sdc constraints/${design}_900.func.sdc
set views_sdc constraints/${design}_900.views.sdc

# floorplan
# the outline is release 1.0's, since the grade drops into the same top
set core_size {88.128 132.300}

# views
# from the sign-off extraction of the routed layout
set views_spef $build_dir/6_final.signoff.spef

source flow/bet_part/kit_update.tcl

# floorplan
# 70% of cells and register files over the core, with the outline at 1:1.5
# margins included; the banks then leave about 2.4 um for each pin channel
set core_utilization 0.70
set ratio_of outline
set core_size {77.058 116.640}
set channel_width 2.44
set channel_straps 1

# views
# from the sign-off extraction of the routed layout
set views_spef $build_dir/6_final.signoff.spef

# routing
# the router reaches cell pins by vias from M2 and draws no M1, since an M1
# jog of its own across a pin can widen the metal over the cell's V0, which
# the layout deck flags and the technology LEF does not describe
set route_bottom_layer M2

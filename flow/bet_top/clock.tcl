# the top's clock tree, still to be written
# it will place the trunk from the corner pin up the west strip and along the
# spine to its centre, branch a balanced H-tree of large buffers on M6 and M7
# to the eight partition clock pins, hang the spine registers on leaves whose
# latency matches the routed partitions' views, and then read the mode
# constraints again with clock_tree_built set, so the port budgets follow the tree
error "clock.tcl: the top's clock tree step is not written yet"

# the top's kit-update ECO, still to be written
# it will read the routed top with the updated kit, replace every banned
# instance by its allowed equivalent, repair timing, and route only the changed
# nets again, leaving the partitions, the outline and the pins where they are
error "eco.tcl: the top's ECO step is not written yet"

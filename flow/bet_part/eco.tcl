# The kit update ECO will start from the frozen routed database and hold:
# - the updated kit from the build folder, with the banned cells dont-use and
#   the scaled wire capacitance;
# - a swap of every banned instance for its nearest allowed twin, then timing
#   repair that leaves macros, pins and the outline in place;
# - a count of changed instances against the 5% allowance;
# - incremental routing of the changed nets.
# None of it is written yet, so this file builds nothing.
error "the ECO stage is not written yet"

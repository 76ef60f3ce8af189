# The clock tree stage will start from 3_place.odb and hold:
# - the fast corner beside the slow one, with the macro's typical view in both;
# - the bank clock pins taken off the tree builder's macro tree and given one
#   leaf driver each at their channel mouth, balanced against the bank registers;
# - the tree built on M4 to M6 with its wire values from M5, and -max_skew set
#   to the 30 ps that the partition may spend;
# - the constraints read again after the tree, so that the port budgets follow
#   the mean clock arrival, then setup and hold repair at both corners;
# - 4_cts.odb and .def.
# None of it is written yet, so this file builds nothing.
error "the clock tree stage is not written yet"

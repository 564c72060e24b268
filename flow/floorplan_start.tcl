# Before the floorplan's first repair: the cells kept out of the flow are kept out here too.
# The stock floorplan step repairs and swaps Vt before any other step sets the list, and so would
# bring in RVT cells and the fractional drives that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)

# The compact outline of release 4.0: the RTL of release 3.1 on a 4:3 die of at most 90% of the
# base die's area (the locked goal of 42,386 um2). The specification's section "Compact floorplan"
# derives each figure here.

# results, reports and views of this outline
OUTLINE_BUILD = build/flow/compact

# die: the tallest core of whole eight-row groups whose 4:3 die on the site grid stays within the
# area goal, the group count rounded down
export OUTLINE_UTILIZATION =
export OUTLINE_AREA_GOAL = 42386
OUTLINE_DIE = 236.196 177.120

# channels that the memories' pin edges face, in um (flow/floorplan.tcl)
export NORTH_CHANNEL = 12.0
export SHARED_CHANNEL = 16.0
export EDGE_CHANNEL = 16.0
export FFT_CHANNEL = 10.0

# signal pins on the edges and in the order of release 1.1, with pitches derived for this die
# (flow/pins_outline.py writes them into the outline's build folder)
export OUTLINE_PINS = $(PROJECT)/$(OUTLINE_BUILD)/pins.tcl

# the global route's adjustments at the east corners of symbol buffer bank B (flow/global_route.tcl)
export BANK_B_ADJUSTMENTS = 0

# global placement's target density: at the base outline's 0.65 the compact layout routed 0.5% more
# wire than release 3.1, most of it on the combiner's nets (compact layout runs 16a and 16b); 0.67
# brings it under release 3.1's wire with hold kept, while 0.68 and 0.70 left a hold miss after
# routing (runs 16d to 16f)
OUTLINE_PLACE_DENSITY = 0.67

# register tree root-delay buffers ahead of the register tree (flow/cts_done.tcl)
export ROOT_DELAY_BUFFERS = 5

# scan chain lengths: each clock's functional flops plus this outline's spare flops, the core
# chains balanced within one flop. The island rule gives 39 open-row and 7 channel islands here
# too (doc/spare_islands_compact.rst), 85 spare flops, so the lengths equal the base outline's.
CHAIN_LENGTHS_OUTLINE = 1816 1817 1817 1817 1816 1816 1816 1816 1816 1816 1094 77

# sign-off configurations, layout picture and the tables of the integration notes
SIGNOFF_1200 = demod_compact_1200
SIGNOFF_1060 = demod_compact
LAYOUT_PICTURE = doc/layout_compact.png
SCAN_TABLE_OUTLINE = doc/scan_chains_compact.rst
SPARE_TABLE_OUTLINE = doc/spare_islands_compact.rst
PIN_TABLE_OUTLINE = doc/pins_compact.rst

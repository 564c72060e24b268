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

# register tree root-delay buffers ahead of the register tree (flow/cts_done.tcl)
export ROOT_DELAY_BUFFERS = 5

# scan chain lengths: each clock's functional flops plus this outline's spare flops, the core
# chains balanced within one flop; set from the spare table of the first compact placement
CHAIN_LENGTHS_OUTLINE =

# sign-off configurations, layout picture and the tables of the integration notes
SIGNOFF_1200 = demod_compact_1200
SIGNOFF_1060 = demod_compact
LAYOUT_PICTURE = doc/layout_compact.png
SCAN_TABLE_OUTLINE = doc/scan_chains_compact.rst
SPARE_TABLE_OUTLINE = doc/spare_islands_compact.rst

# The base outline of releases 1.0 to 3.1: a 4:3 die sized at RTL freeze for 56% starting
# utilization of the synthesis at WORD_BITS 14, 250.614 x 187.920 um.

# results, reports and views of this outline
OUTLINE_BUILD = build/flow

# die: the frozen area at this starting utilization, rows rounded to the nearest eight-row group
export OUTLINE_UTILIZATION = 0.56
export OUTLINE_AREA_GOAL =
# the die that the rule gives, which the floorplan checks hold
OUTLINE_DIE = 250.614 187.920

# channels that the memories' pin edges face, in um (flow/floorplan.tcl)
export NORTH_CHANNEL = 12.0
export SHARED_CHANNEL = 16.0
export EDGE_CHANNEL = 16.0
export FFT_CHANNEL = 10.0

# signal pins where release 1.1 placed them
export OUTLINE_PINS = $(PROJECT)/flow/pins.tcl

# the global route's adjustments at the east corners of symbol buffer bank B (flow/global_route.tcl):
# the corner columns alone
export BANK_B_ADJUSTMENTS = 2

# global placement's target density
OUTLINE_PLACE_DENSITY = 0.65

# register tree root-delay buffers ahead of the register tree (flow/cts_done.tcl)
export ROOT_DELAY_BUFFERS = 5

# scan chain lengths: each clock's functional flops plus this outline's 85 spare flops, the core
# chains balanced within one flop
CHAIN_LENGTHS_OUTLINE = 1816 1817 1817 1817 1816 1816 1816 1816 1816 1816 1094 77

# sign-off configurations, layout picture and the tables of the integration notes
SIGNOFF_1200 = demod_1200
SIGNOFF_1060 = demod
LAYOUT_PICTURE = doc/layout.png
SCAN_TABLE_OUTLINE = doc/scan_chains.rst
SPARE_TABLE_OUTLINE = doc/spare_islands.rst
# the base outline's pins are release 1.1's, whose drop-in table stands for a pin table
PIN_TABLE_OUTLINE =

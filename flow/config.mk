PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(PROJECT)/tools/tools.mk

export DESIGN_NAME = demod
export DESIGN_NICKNAME = demod
export OPENROAD_EXE = $(ROUTER)

# platform: the run-time copy with the stack cut at M7
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT)/build/kit/asap7
# LVT is the base Vt and SLVT serves where LVT can't close. RVT is read only for the clock gates
# that the RTL instantiates and for the spare cells; DONT_USE_CELLS keeps it out of every repair.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# memories
MEMORIES = fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export GDS_ALLOW_EMPTY = fakeram.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, so repair must not size a flop into them.
# The platform bars every fractional-drive cell. The hold cells HB1xp67 to HB4xp67 are let in,
# because one of them gives the delay of two to four BUFx2 where a memory output or a scan link
# needs it.
# The platform sets this list too, and override keeps its own assignment from replacing this one.
WEAK_CELLS = A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1I*xp* OAI*xp* \
  XNOR2xp* XOR2xp*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach cell,$(WEAK_CELLS),$(cell)_ASAP7*) SDF* ICG* DFFHQx4* \
  DFFLQx4* DHL* DLL* *_ASAP7_75t_R

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT)/build/flow/synth/demod.v
export SDC_FILE = $(PROJECT)/constraints/demod.sdc

# floorplan
# the outline (flow/outline_NAME.mk) and its die
OUTLINE ?= base
include $(PROJECT)/flow/outline_$(OUTLINE).mk
include $(PROJECT)/$(OUTLINE_BUILD)/die.mk
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan_start.tcl
export FOOTPRINT_TCL = $(PROJECT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_replace.tcl
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/floorplan_done.tcl
# Rows, the placer and the memories' grids keep this far from each memory.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/global_place_done.tcl
export SPARES_TCL = $(PROJECT)/flow/spares.tcl
export SPARE_MIX = $(PROJECT)/flow/spare_mix.tsv
export SPARE_PITCH = 28
export POST_RESIZE_TCL = $(PROJECT)/flow/resize_done.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_done.tcl
export PLACE_DENSITY = $(OUTLINE_PLACE_DENSITY)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# Leaf clusters of up to 64 sinks over at most 30 um. Left to itself the tree builder made clusters
# of 11 sinks over 9.5 um on one placement and 37 over 16 um on another of the same RTL, which moved
# the clock tree's power by 0.55 mW (layout runs 17d and 17e).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 64 -sink_clustering_max_diameter 30
export PRE_CTS_TCL = $(PROJECT)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops SDC_FILE before the tree, and the hook reads the constraints again by this name.
export PROJECT_SDC_FILE = $(PROJECT)/constraints/demod.sdc
export HOLD_SLACK_MARGIN = 5

# global route
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route_done.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/route_done.tcl
# hold repaired again on the extracted routed wires, at the ends under this margin (flow/route_hold.tcl)
export ROUTED_HOLD_MARGIN = 5
export ROUTED_HOLD_BUFFER = HB1xp67_ASAP7_75t_R
export POST_FILLCELL_TCL = $(PROJECT)/flow/fill_done.tcl

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/final_done.tcl

# usage: gatesyn tools/synth.tcl KIT OUT SDC THREADS SOURCES..
lassign $argv kit out sdc threads
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# slow corner, LVT first for the units, the memories last
set library $kit/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells kept out
# LVT is the base Vt and SLVT serves where LVT can't close; RVT is read only for the clock gates that
# the RTL instantiates.
# Flops without a scan twin stay out so that every flop can be swapped for a scan flop after the floorplan.
# The reset synchronizers' DFFASRHQNx1 is the one exception, and it is left out of the chains.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so that the equivalence
# checks pair them with the RTL and the scan chains see every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Nothing is optimized across a synchronizer's border. Otherwise synthesis folds a reset
# synchronizer's scan bypass into the logic behind it, and the core reset reaches sample-domain
# flops around the synchronizer in the netlist's structure, though not in its function.
set_keep_hierarchy -ports reset_sync sync_bit

# Paths are built for 5% more delay than the layout's derate gives, which leaves room for
# the scan flops that replace the plain ones after the floorplan.
set_layout_estimate -figures {derate 0.05}

read_rtl -top demod {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated in the RTL and must stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx8DC_ASAP7_75t_R"]

synthesize -stages $out/stages
write_netlist -flat -paths $out/demod.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv

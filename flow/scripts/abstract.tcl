# Partition abstract

source flow/scripts/load.tcl

# Load one corner
# A view written with several corners loaded gets the slow clock-to-output in the fast one too.
set corner $::env(CORNER)
read_db $build/placed.odb
read_libraries $corner
set ::writing_timing_views 1
strict read_sdc $sdc
source $platform/setRC.tcl

# Build a trial clock tree for the view's clock latency
# Unbuffered, the gated clock net drives every register and its estimated delay runs to tens of nanoseconds.
# The tree stays in this session; the saved database keeps an ideal clock. Fanout 8 is the kit's limit.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency

file mkdir $build/abstract
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}

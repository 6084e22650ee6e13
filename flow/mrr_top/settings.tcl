# Top-level flow settings

# Views
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist}
set blocks {mrr_resolver}
set sdc constraints/mrr_top.func.sdc

# Floorplan
set partition_master mrr_resolver
set fifo_master RM_IHPSG13_1P_256x64_c2_bm_bist
set partition_channel 30.0
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
# About 370 nets run along the band, and beside the FIFO SRAMs only the strip above them and Metal5 carry them.
# With 30.24 um of rows there, global routing overflowed and spilled over the partitions. At 90.72 um it overflowed
# east of the west FIFO in some placements (21 gcells after 50 extra iterations) and in others detoured band nets
# 2 mm up the channels.
set logic_strip 105.84
# Rows over the partitions hold the histogram port buffers, their hold delay cells and diodes. cut_rows takes the row
# that touches the partitions' north edge, whose rail would lie on their obstructions, so 7.56 um left one row: over
# u_part0 it carried about 520 um of cells for ports spanning 207 um, and a buffer 137 um from its pin broke the
# view's 0.20 ns input slew limit. Three rows leave two.
set port_strip 11.34
# Rows beside the outer partitions' west and east edges hold the ties and diodes of their unused edge-list inputs.
# Without them the ties sat in the port strip and their wires ran down the margin inside the ring, which overflowed.
set end_strip 7.68
set pin_edge_halo 7.56
set side_halo 10.0
set south_pin_span 1200.0
set edge_pin_layer Metal2

# Power grid
set rail_width 0.44
set strap_layer TopMetal2
set strap_width 10.0
set strap_spacing 5.0
set strap_pitch 60.0
set column_layer TopMetal1
set column_width 6.0
set column_spacing 6.0
set column_count 20
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set taps 5
set tap_width 20.0
set tap_clearance 5.0

# Scan
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_chains {16 core_clk 17 core_clk 18 core_clk 19 apb_pclk}
set scan_in scan_in
set scan_out scan_out
set scan_enable scan_en
set test_enable test_mode
set sync_first_stage {*.stage1*}

# Placement
# The kit's fanout limit, which tie sharing and the spare clusters keep to
set fanout_limit 8
# Tie cells are shared among the loads within squares of this size (um)
set tie_reach 50.0
# Spare clusters on a grid of at most this pitch (um) over the band
set spare_area band
set spare_pitch 200.0
# The spare registers hang on this register clock net
set spare_clock core_clk
set place_density 0.60
# An input port's buffer farther than this from its pin after global placement is brought back to it (um). Left where
# global placement put them, the buffers of scan_in[4] to scan_in[7] sat 900 um from their pins.
set port_buffer_reach 100.0
set repair_setup 1
# Repair buffers dropped over a partition must reach the rows of the band, 960 um below its top edge, since the port
# strip above is fenced for the histogram nets.
set max_displacement {1000 1000}
# The top's wire repair takes sg13g2_buf_8, which keeps a 0.25 ns edge over 1,130 um at slow. Release 1.3 split its
# wires at the partition's 650 um, the figure for sg13g2_buf_4, and spent 40,000 um2 on 1,733 repeaters.
set max_wire_length 1100
# Placement's repeaters: the partition outputs' buffers are sg13g2_buf_8, and the wire repair may use any buffer.
# Held to the partition's sg13g2_buf_4, the band's wire repeaters saved 9 um2 each at placement, but after global
# routing 184 endpoints missed setup by up to 0.90 ns, against 20 with the larger repeaters.
set macro_output_buffer sg13g2_buf_8
set repeater_dont_use {}
set min_routing_layer Metal2
set max_routing_layer TopMetal2

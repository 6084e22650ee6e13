# Resolver partition flow settings

# Views
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
set sdc constraints/mrr_resolver.func.sdc

# Floorplan
set utilization 0.56
set aspect_ratio 1.5
set margin_x 4.80
set margin_y 3.78
set placed_growth 1.036
set hist_master RM_IHPSG13_1P_256x48_c2_bm_bist
set list_master RM_IHPSG13_1P_64x64_c2_bm_bist
set channel_halo 10.0
set pin_edge_halo 7.56
set list_channel 100.0
set side_pin_layer Metal3
set edge_pin_layer Metal2
set pin_keepout 20.0

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 10.0

# Scan
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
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
# Spare clusters on a grid of at most this pitch (um) over the core
set spare_area core
set spare_pitch 200.0
# The spare registers hang on this register clock net
set spare_clock clk
set place_density 0.62
set repair_setup 1
set max_displacement {240 378}
set max_wire_length 650
# Placement's repeaters: the macro outputs' buffers and the wire repair's repeaters stay at the sg13g2_buf_4 of the
# 650 um derivation. With sg13g2_buf_8 (219 of the 239 wire repeaters and the 72 SRAM output buffers), the placed
# cells took 56.6% of release 1.1's core, and a die grown to 56% broke the partition's die area bound of 1.39 mm2.
# Without the larger buffers the fanout repair took sg13g2_dlygate4sd3_1 delay cells for scan_en's tree, so those
# are barred too.
set macro_output_buffer sg13g2_buf_4
set repeater_dont_use {sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set min_routing_layer Metal2
set max_routing_layer TopMetal1

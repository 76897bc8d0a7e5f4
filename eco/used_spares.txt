# Spare cells that the saturation status ECO of release 1.4 uses, with the net each one drives.
# The gate list in status_gates.tsv connects them; the spare check, the scan trace and the
# floorplan check read this list.
spare_lane0_9_flop     flop, output status_lane0_high_n
spare_lane0_4_flop     flop, output status_lane0_low_n
spare_lane0_9_nand2    output status_lane0_saturated
spare_lane0_1_inv      output status_lane0_flag
spare_lane0_1_aoi22    output status_lane0_next_n
spare_lane0_1_oai21    output status_lane0_next
spare_lane0_1_flop     flop, output status_lane0_flag_n
spare_lane0_1_buf      output status_flag_0
spare_lane1_7_flop     flop, output status_lane1_high_n
spare_lane1_8_flop     flop, output status_lane1_low_n
spare_lane1_7_nand2    output status_lane1_saturated
spare_lane1_9_inv      output status_lane1_flag
spare_lane1_9_aoi22    output status_lane1_next_n
spare_lane1_9_oai21    output status_lane1_next
spare_lane1_9_flop     flop, output status_lane1_flag_n
spare_lane1_9_buf      output status_flag_1
spare_lane2_8_flop     flop, output status_lane2_high_n
spare_lane2_5_flop     flop, output status_lane2_low_n
spare_lane2_8_nand2    output status_lane2_saturated
spare_lane2_9_inv      output status_lane2_flag
spare_lane2_9_ao22     output status_lane2_next_kept
spare_lane2_10_ao22    output status_lane2_next
spare_lane2_9_flop     flop, output status_lane2_flag_n
spare_lane2_9_buf      output status_flag_2
spare_lane3_8_flop     flop, output status_lane3_high_n
spare_lane3_5_flop     flop, output status_lane3_low_n
spare_lane3_8_nand2    output status_lane3_saturated
spare_lane3_9_inv      output status_lane3_flag
spare_lane3_9_ao22     output status_lane3_next_kept
spare_lane3_8_ao22     output status_lane3_next
spare_lane3_9_flop     flop, output status_lane3_flag_n
spare_lane3_9_buf      output status_flag_3
spare_ring_3_inv       output status_addr_0
spare_ring_2_inv       output status_addr_1
spare_ring_3_nand2     output status_addr_3_2_any
spare_ring_2_nand2     output status_addr_13_4_n
spare_ring_3_nor2      output status_addr_13_2
spare_ring_2_nor2      output status_addr_1_0_is_2
spare_ring_3_aoi21     output status_addr_1_0_is_1
spare_ring_2_aoi21     output status_address_n
spare_east_1_nand2     output status_info_address_n
spare_ring_1_nand2     output status_state_2_1_any
spare_ring_1_nor2      output status_decode
spare_ring_1_aoi21     output status_decode_read_n
spare_ring_0_nor2      output status_read
spare_east_1_aoi21     output status_info_read
spare_east_1_inv       output status_info_read_n
spare_ring_1_aoi22     output status_write
spare_ring_2_aoi22     output status_address_error
spare_ring_3_aoi22     output status_constant_off
spare_ring_0_inv       output status_addr_0_n
spare_ring_0_aoi22     output status_addr_7_4_0_n
spare_east_1_nor2      output status_echo_low
spare_ring_0_nand2     output status_decode_ok_n
spare_ring_1_inv       output status_write_bit
spare_east_0_nand2     output status_low_write_n
spare_east_0_aoi22     output status_low_write_ok
spare_east_0_inv       output status_low_write_ok_n
spare_east_0_nor2      output status_clear_0_low
spare_east_0_aoi21     output status_clear_1_low
spare_east_0_oai21     output status_clear_2_low
spare_east_1_oai21     output status_clear_3_low
spare_ring_1_buf       output status_addr_13_2_far
spare_east_1_aoi22     output status_clear_0_local_n
spare_east_1_buf       output status_clear_0_n
spare_ring_0_aoi21     output status_clear_1_local_n
spare_ring_0_buf       output status_clear_1_n
spare_ring_2_oai21     output status_clear_2_local_n
spare_ring_2_buf       output status_clear_2_n
spare_ring_3_oai21     output status_clear_3_local_n
spare_ring_3_buf       output status_clear_3_n
spare_lane3_7_nand2    output status_flag_0_read_n
spare_lane3_7_aoi21    output status_flag_1_read_n
spare_lane3_7_oai21    output status_flag_2_read_n
spare_lane3_7_aoi22    output status_flag_3_read_n
spare_ring_2_ao22      output status_value_0_kept
spare_ring_1_ao22      output status_value_1_kept
spare_ring_3_ao22      output status_value_2_off
spare_ring_0_ao22      output status_value_3_kept
spare_ring_1_oai21     output status_value_16
spare_ring_0_oai21     output status_value_17

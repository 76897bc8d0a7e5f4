# The patched RTL's register that each used spare flop holds
spare_lane0_9_flop  g_lane[0].u_lane.sat_high_q
spare_lane0_4_flop  g_lane[0].u_lane.sat_low_q
spare_lane0_1_flop  g_lane[0].u_lane.sat_flag_q
spare_lane1_7_flop  g_lane[1].u_lane.sat_high_q
spare_lane1_8_flop  g_lane[1].u_lane.sat_low_q
spare_lane1_9_flop  g_lane[1].u_lane.sat_flag_q
spare_lane2_8_flop  g_lane[2].u_lane.sat_high_q
spare_lane2_5_flop  g_lane[2].u_lane.sat_low_q
spare_lane2_9_flop  g_lane[2].u_lane.sat_flag_q
spare_lane3_8_flop  g_lane[3].u_lane.sat_high_q
spare_lane3_5_flop  g_lane[3].u_lane.sat_low_q
spare_lane3_9_flop  g_lane[3].u_lane.sat_flag_q

# Saturation status ECO on release 1.3's routed layout: cell, pin, net.
# Each line connects one pin. A spare's pins may go anywhere; any other cell only has an input moved.
# Nets named status_* are made by the ECO. Unused spare inputs stay on their cluster's ties.

# LANE 0
# Raw tests, registered every edge from the saturate-up and saturate-down selects of the
# accumulate loop, each flop joining a scan chain ahead of the link's next flop
spare_lane0_9_flop                       D    net16372
spare_lane0_9_flop                       SE   net14257
spare_lane0_9_flop                       SI   _04764_
spare_lane0_9_flop                       QN   status_lane0_high_n
g_lane[0].u_lane.row_valid[3]$_DFF_P_    SI   status_lane0_high_n
spare_lane0_4_flop                       D    _09745_
spare_lane0_4_flop                       SE   net14210
spare_lane0_4_flop                       SI   _02036_
spare_lane0_4_flop                       QN   status_lane0_low_n
u_fill_fifo.g_entry[10].entry_data[2]$_DFF_P_ SI   status_lane0_low_n
# Sticky flag: set by a saturated valid accumulate, kept unless cleared, reset by the core reset
spare_lane0_9_nand2                      A    status_lane0_high_n
spare_lane0_9_nand2                      B    status_lane0_low_n
spare_lane0_9_nand2                      Y    status_lane0_saturated
spare_lane0_1_inv                        A    status_lane0_flag_n
spare_lane0_1_inv                        Y    status_lane0_flag
spare_lane0_1_aoi22                      A1   status_lane0_saturated
spare_lane0_1_aoi22                      A2   net16097
spare_lane0_1_aoi22                      B1   status_lane0_flag
spare_lane0_1_aoi22                      B2   status_clear_0_n
spare_lane0_1_aoi22                      Y    status_lane0_next_n
spare_lane0_1_oai21                      A1   net16213
spare_lane0_1_oai21                      A2   status_lane0_next_n
spare_lane0_1_oai21                      Y    status_lane0_next
spare_lane0_1_flop                       D    status_lane0_next
spare_lane0_1_flop                       SE   net14209
spare_lane0_1_flop                       SI   _04868_
spare_lane0_1_flop                       QN   status_lane0_flag_n
g_lane[0].u_lane.s5_valid$_DFF_P_        SI   status_lane0_flag_n
spare_lane0_1_buf                        A    status_lane0_flag
spare_lane0_1_buf                        Y    status_flag_0

# LANE 1
spare_lane1_7_flop                       D    net16367
spare_lane1_7_flop                       SE   net16442
spare_lane1_7_flop                       SI   _04753_
spare_lane1_7_flop                       QN   status_lane1_high_n
g_lane[1].u_lane.row_valid[3]$_DFF_P_    SI   status_lane1_high_n
spare_lane1_8_flop                       D    net16366
spare_lane1_8_flop                       SE   net14159
spare_lane1_8_flop                       SI   _04808_
spare_lane1_8_flop                       QN   status_lane1_low_n
g_lane[1].u_lane.row_read$_DFF_P_        SI   status_lane1_low_n
spare_lane1_7_nand2                      A    status_lane1_high_n
spare_lane1_7_nand2                      B    status_lane1_low_n
spare_lane1_7_nand2                      Y    status_lane1_saturated
spare_lane1_9_inv                        A    status_lane1_flag_n
spare_lane1_9_inv                        Y    status_lane1_flag
spare_lane1_9_aoi22                      A1   status_lane1_saturated
spare_lane1_9_aoi22                      A2   _06405_
spare_lane1_9_aoi22                      B1   status_lane1_flag
spare_lane1_9_aoi22                      B2   status_clear_1_n
spare_lane1_9_aoi22                      Y    status_lane1_next_n
spare_lane1_9_oai21                      A1   net16227
spare_lane1_9_oai21                      A2   status_lane1_next_n
spare_lane1_9_oai21                      Y    status_lane1_next
spare_lane1_9_flop                       D    status_lane1_next
spare_lane1_9_flop                       SE   net16617
spare_lane1_9_flop                       SI   _04877_
spare_lane1_9_flop                       QN   status_lane1_flag_n
g_lane[1].u_lane.s5_valid$_DFF_P_        SI   status_lane1_flag_n
spare_lane1_9_buf                        A    status_lane1_flag
spare_lane1_9_buf                        Y    status_flag_1

# LANE 2
spare_lane2_8_flop                       D    net16557
spare_lane2_8_flop                       SE   net14187
spare_lane2_8_flop                       SI   _04760_
spare_lane2_8_flop                       QN   status_lane2_high_n
g_lane[2].u_lane.row_valid[3]$_DFF_P_    SI   status_lane2_high_n
spare_lane2_5_flop                       D    net16358
spare_lane2_5_flop                       SE   net16431
spare_lane2_5_flop                       SI   _04761_
spare_lane2_5_flop                       QN   status_lane2_low_n
g_lane[2].u_lane.row_valid[0]$_DFF_P_    SI   status_lane2_low_n
spare_lane2_8_nand2                      A    status_lane2_high_n
spare_lane2_8_nand2                      B    status_lane2_low_n
spare_lane2_8_nand2                      Y    status_lane2_saturated
spare_lane2_9_inv                        A    status_lane2_flag_n
spare_lane2_9_inv                        Y    status_lane2_flag
spare_lane2_9_ao22                       A1   status_lane2_saturated
spare_lane2_9_ao22                       A2   _06708_
spare_lane2_9_ao22                       B1   status_lane2_flag
spare_lane2_9_ao22                       B2   status_clear_2_n
spare_lane2_9_ao22                       Y    status_lane2_next_kept
spare_lane2_10_ao22                      A1   status_lane2_next_kept
spare_lane2_10_ao22                      A2   net13700
spare_lane2_10_ao22                      Y    status_lane2_next
spare_lane2_9_flop                       D    status_lane2_next
spare_lane2_9_flop                       SE   net16418
spare_lane2_9_flop                       SI   _04840_
spare_lane2_9_flop                       QN   status_lane2_flag_n
g_lane[2].u_lane.cfg_bank_fetch$_DFF_P_  SI   status_lane2_flag_n
spare_lane2_9_buf                        A    status_lane2_flag
spare_lane2_9_buf                        Y    status_flag_2

# LANE 3
spare_lane3_8_flop                       D    _11560_
spare_lane3_8_flop                       SE   net16424
spare_lane3_8_flop                       SI   _04867_
spare_lane3_8_flop                       QN   status_lane3_high_n
g_lane[3].u_lane.row_read$_DFF_P_        SI   status_lane3_high_n
spare_lane3_5_flop                       D    net16370
spare_lane3_5_flop                       SE   net16419
spare_lane3_5_flop                       SI   _04056_
spare_lane3_5_flop                       QN   status_lane3_low_n
g_lane[3].u_lane.s5_valid$_DFF_P_        SI   status_lane3_low_n
spare_lane3_8_nand2                      A    status_lane3_high_n
spare_lane3_8_nand2                      B    status_lane3_low_n
spare_lane3_8_nand2                      Y    status_lane3_saturated
spare_lane3_9_inv                        A    status_lane3_flag_n
spare_lane3_9_inv                        Y    status_lane3_flag
spare_lane3_9_ao22                       A1   status_lane3_saturated
spare_lane3_9_ao22                       A2   _07011_
spare_lane3_9_ao22                       B1   status_lane3_flag
spare_lane3_9_ao22                       B2   status_clear_3_n
spare_lane3_9_ao22                       Y    status_lane3_next_kept
spare_lane3_8_ao22                       A1   status_lane3_next_kept
spare_lane3_8_ao22                       A2   net13700
spare_lane3_8_ao22                       Y    status_lane3_next
spare_lane3_9_flop                       D    status_lane3_next
spare_lane3_9_flop                       SE   net14107
spare_lane3_9_flop                       SI   _04812_
spare_lane3_9_flop                       QN   status_lane3_flag_n
g_lane[2].u_lane.row_read$_DFF_P_        SI   status_lane3_flag_n
spare_lane3_9_buf                        A    status_lane3_flag
spare_lane3_9_buf                        Y    status_flag_3

# CONFIGURATION UNIT: DECODE
# Every select is built from the command and state registers. net13470 and net13472 are the
# buffered inverted address bits 0 and 1, which also feed the lanes' selects, so each is tapped
# only close by and further uses take the spares' copies; QN of cmd_q[34], cmd_q[35] and cmd_q[46] is the inverted address bits 2 and 3 and
# the inverted write bit, _07419_ the write bit, _07453_ addr[13:8] == 0x20 and _07454_
# addr[7:4] == 0.
spare_ring_3_inv                         A    net13470
spare_ring_3_inv                         Y    status_addr_0
spare_ring_2_inv                         A    net13472
spare_ring_2_inv                         Y    status_addr_1
spare_ring_3_nand2                       A    _00943_
spare_ring_3_nand2                       B    _00942_
spare_ring_3_nand2                       Y    status_addr_3_2_any
spare_ring_2_nand2                       A    _07453_
spare_ring_2_nand2                       B    _07454_
spare_ring_2_nand2                       Y    status_addr_13_4_n
spare_ring_3_nor2                        A    status_addr_3_2_any
spare_ring_3_nor2                        B    status_addr_13_4_n
spare_ring_3_nor2                        Y    status_addr_13_2
spare_ring_2_nor2                        A    net13472
spare_ring_2_nor2                        B    status_addr_0
spare_ring_2_nor2                        Y    status_addr_1_0_is_2
spare_ring_3_aoi21                       A1   status_addr_1
spare_ring_3_aoi21                       B    net13470
spare_ring_3_aoi21                       Y    status_addr_1_0_is_1
spare_ring_2_aoi21                       A1   status_addr_13_2
spare_ring_2_aoi21                       A2   status_addr_1_0_is_2
spare_ring_2_aoi21                       Y    status_address_n
spare_east_1_nand2                       A    status_addr_13_2_far
spare_east_1_nand2                       B    status_addr_1_0_is_1
spare_east_1_nand2                       Y    status_info_address_n
# state_q == DECODE, then reads and writes
spare_ring_1_nand2                       A    _04779_
spare_ring_1_nand2                       B    _04780_
spare_ring_1_nand2                       Y    status_state_2_1_any
spare_ring_1_nor2                        A    _04778_
spare_ring_1_nor2                        B    status_state_2_1_any
spare_ring_1_nor2                        Y    status_decode
spare_ring_1_aoi21                       A1   status_decode
spare_ring_1_aoi21                       A2   _00954_
spare_ring_1_aoi21                       Y    status_decode_read_n
spare_ring_0_nor2                        A    status_address_n
spare_ring_0_nor2                        B    status_decode_read_n
spare_ring_0_nor2                        Y    status_read
spare_east_1_aoi21                       A1   status_info_address_n
spare_east_1_aoi21                       B    status_decode_read_n
spare_east_1_aoi21                       Y    status_info_read
spare_east_1_inv                         A    status_info_read
spare_east_1_inv                         Y    status_info_read_n
spare_ring_1_aoi22                       A1   status_address_n
spare_ring_1_aoi22                       B1   _00954_
spare_ring_1_aoi22                       B2   spare_ring_1_hi
spare_ring_1_aoi22                       Y    status_write

# Response code: STATUS is no address error (_08292_ is the inverted error term)
spare_ring_2_aoi22                       A1   status_addr_13_2
spare_ring_2_aoi22                       A2   status_addr_1_0_is_2
spare_ring_2_aoi22                       B1   _08292_
spare_ring_2_aoi22                       B2   spare_ring_2_hi
spare_ring_2_aoi22                       Y    status_address_error
_25664_                                  B2   status_address_error
_25665_                                  B2   status_address_error

# Response word bits 8 and 2, constant on an INFO read, are cleared on an address error and on a
# STATUS read, and echo a STATUS write
spare_ring_3_aoi22                       A1   _08292_
spare_ring_3_aoi22                       B1   status_write
spare_ring_3_aoi22                       B2   spare_ring_3_hi
spare_ring_3_aoi22                       Y    status_constant_off
_25587_                                  D    status_constant_off

# Write echo: the echo term for addr[7:0] == 0 also takes addr[7:0] == 2
spare_ring_0_inv                         A    status_addr_0
spare_ring_0_inv                         Y    status_addr_0_n
spare_ring_0_aoi22                       A1   _07454_
spare_ring_0_aoi22                       A2   status_addr_0_n
spare_ring_0_aoi22                       Y    status_addr_7_4_0_n
spare_east_1_nor2                        A    status_addr_3_2_any
spare_east_1_nor2                        B    status_addr_7_4_0_n
spare_east_1_nor2                        Y    status_echo_low
_25423_                                  A1   status_echo_low

# Clear: a STATUS write in DECODE while the core is neither reset nor clearing (_07390_), one
# active-low net for each lane. All but the address compare is formed early, and the compare
# comes last. _00908_ to _00911_ are the inverted data bits 0 to 3.
spare_ring_0_nand2                       A    status_decode
spare_ring_0_nand2                       B    _07390_
spare_ring_0_nand2                       Y    status_decode_ok_n
spare_ring_1_inv                         A    _00954_
spare_ring_1_inv                         Y    status_write_bit
spare_east_0_nand2                       A    status_addr_1_0_is_2
spare_east_0_nand2                       B    status_write_bit
spare_east_0_nand2                       Y    status_low_write_n
spare_east_0_aoi22                       A1   status_decode_ok_n
spare_east_0_aoi22                       B1   status_low_write_n
spare_east_0_aoi22                       B2   spare_east_0_hi
spare_east_0_aoi22                       Y    status_low_write_ok
spare_east_0_inv                         A    status_low_write_ok
spare_east_0_inv                         Y    status_low_write_ok_n
spare_east_0_nor2                        A    status_low_write_ok_n
spare_east_0_nor2                        B    _00908_
spare_east_0_nor2                        Y    status_clear_0_low
spare_east_0_aoi21                       A1   status_low_write_ok_n
spare_east_0_aoi21                       B    _00909_
spare_east_0_aoi21                       Y    status_clear_1_low
spare_east_0_oai21                       A1   status_low_write_ok_n
spare_east_0_oai21                       A2   _00910_
spare_east_0_oai21                       Y    status_clear_2_low
spare_east_1_oai21                       A1   status_low_write_ok_n
spare_east_1_oai21                       A2   _00911_
spare_east_1_oai21                       Y    status_clear_3_low
spare_ring_1_buf                         A    status_addr_13_2
spare_ring_1_buf                         Y    status_addr_13_2_far
spare_east_1_aoi22                       A1   status_addr_13_2_far
spare_east_1_aoi22                       A2   status_clear_0_low
spare_east_1_aoi22                       Y    status_clear_0_local_n
spare_east_1_buf                         A    status_clear_0_local_n
spare_east_1_buf                         Y    status_clear_0_n
spare_ring_0_aoi21                       A1   status_addr_13_2_far
spare_ring_0_aoi21                       A2   status_clear_1_low
spare_ring_0_aoi21                       Y    status_clear_1_local_n
spare_ring_0_buf                         A    status_clear_1_local_n
spare_ring_0_buf                         Y    status_clear_1_n
spare_ring_2_oai21                       A1   status_addr_13_2
spare_ring_2_oai21                       B    status_clear_2_low
spare_ring_2_oai21                       Y    status_clear_2_local_n
spare_ring_2_buf                         A    status_clear_2_local_n
spare_ring_2_buf                         Y    status_clear_2_n
spare_ring_3_oai21                       A1   status_addr_13_2
spare_ring_3_oai21                       B    status_clear_3_low
spare_ring_3_oai21                       Y    status_clear_3_local_n
spare_ring_3_buf                         A    status_clear_3_local_n
spare_ring_3_buf                         Y    status_clear_3_n

# Response word bits 3:0: the lanes' flags on a STATUS read, taken into the early input of each
# bit's last gates. The four gates of lane 3's cluster 7, the nearest cluster outside the ring and
# east fences, make the read of each flag.
spare_lane3_7_nand2                      A    status_read
spare_lane3_7_nand2                      B    status_flag_0
spare_lane3_7_nand2                      Y    status_flag_0_read_n
spare_lane3_7_aoi21                      A1   status_read
spare_lane3_7_aoi21                      A2   status_flag_1
spare_lane3_7_aoi21                      Y    status_flag_1_read_n
spare_lane3_7_oai21                      A1   status_read
spare_lane3_7_oai21                      B    status_flag_2
spare_lane3_7_oai21                      Y    status_flag_2_read_n
spare_lane3_7_aoi22                      A1   status_read
spare_lane3_7_aoi22                      A2   status_flag_3
spare_lane3_7_aoi22                      Y    status_flag_3_read_n
spare_ring_2_ao22                        A1   _08282_
spare_ring_2_ao22                        A2   status_flag_0_read_n
spare_ring_2_ao22                        Y    status_value_0_kept
_25557_                                  B    status_value_0_kept
spare_ring_1_ao22                        A1   _08285_
spare_ring_1_ao22                        A2   status_flag_1_read_n
spare_ring_1_ao22                        Y    status_value_1_kept
_25560_                                  B    status_value_1_kept
spare_ring_3_ao22                        A1   status_constant_off
spare_ring_3_ao22                        A2   status_flag_2_read_n
spare_ring_3_ao22                        Y    status_value_2_off
_25568_                                  C    status_value_2_off
spare_ring_0_ao22                        A1   _08297_
spare_ring_0_ao22                        A2   status_flag_3_read_n
spare_ring_0_ao22                        Y    status_value_3_kept
_25572_                                  B    status_value_3_kept

# Layout revision in INFO bits 19:16. Bits 16 and 17 take one tie each: the low tie raises the
# bit on an INFO read, the high tie leaves it 0. Bits 19:18 read 0 from the old logic.
spare_ring_1_oai21                       A1   status_info_read_n
spare_ring_1_oai21                       B    _08337_
spare_ring_1_oai21                       Y    status_value_16
u_config_unit.value_q[16]$_DFF_P_        D    status_value_16
spare_ring_0_oai21                       A1   status_info_read_n
spare_ring_0_oai21                       A2   spare_ring_0_hi
spare_ring_0_oai21                       B    _08340_
spare_ring_0_oai21                       Y    status_value_17
u_config_unit.value_q[17]$_DFF_P_        D    status_value_17

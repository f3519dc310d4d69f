# DATACOUNT readback (address 0x6) on the routed top of release 1.0
# Written by flow/top/eco/derive_patch.py from the start netlist; make eco-patch writes it again.
#
#   cell NAME MASTER PIN=NET ...   a new cell; eco_* nets are new, others are the start's
#   move INSTANCE PIN NET          an existing pin moves to NET
#
# The packet line's seen bit is the complement of _01624_ (1 nets carry it), and its data count
#   bit  0: ~_01880_ (1 nets)
#   bit  1: ~_01906_ (1 nets)
#   bit  2: ~_01931_ (1 nets)
#   bit  3: ~_01955_ (1 nets)
#   bit  4: ~_01968_ (1 nets)
#   bit  5: ~_01982_ (1 nets)
#   bit  6: ~_01995_ (1 nets)
#   bit  7: ~_02007_ (1 nets)
#   bit  8: ~_02019_ (1 nets)
#   bit  9: ~_02031_ (1 nets)
#   bit 10: ~_02178_ (1 nets)

# Packet to address 0x6 in the classify stage
cell eco_dc_addr_nor sg13g2_nor2_1 A=spine_data[27] B=spine_data[24] Y=eco_dc_addr_low
cell eco_dc_packet_and sg13g2_and2_1 A=spine_valid B=spine_data[0] X=eco_dc_packet
cell eco_dc_select_and0 sg13g2_and4_2 A=spine_data[26] B=spine_data[25] C=eco_dc_addr_low D=eco_dc_packet X=eco_dc_select[0]
cell eco_dc_select_and1 sg13g2_and4_2 A=spine_data[26] B=spine_data[25] C=eco_dc_addr_low D=eco_dc_packet X=eco_dc_select[1]

# Data count of the line, zero until the line's first tone word
cell eco_dc_seen_buf0 sg13g2_buf_2 A=_01624_ X=eco_dc_unseen[0]
cell eco_dc_seen_buf1 sg13g2_buf_2 A=_01624_ X=eco_dc_unseen[1]
cell eco_dc_count0_nor sg13g2_nor2_1 A=_01880_ B=eco_dc_unseen[0] Y=eco_dc_count[0]
cell eco_dc_count1_nor sg13g2_nor2_1 A=_01906_ B=eco_dc_unseen[0] Y=eco_dc_count[1]
cell eco_dc_count2_nor sg13g2_nor2_1 A=_01931_ B=eco_dc_unseen[0] Y=eco_dc_count[2]
cell eco_dc_count3_nor sg13g2_nor2_1 A=_01955_ B=eco_dc_unseen[0] Y=eco_dc_count[3]
cell eco_dc_count4_nor sg13g2_nor2_1 A=_01968_ B=eco_dc_unseen[0] Y=eco_dc_count[4]
cell eco_dc_count5_nor sg13g2_nor2_1 A=_01982_ B=eco_dc_unseen[0] Y=eco_dc_count[5]
cell eco_dc_count6_nor sg13g2_nor2_1 A=_01995_ B=eco_dc_unseen[1] Y=eco_dc_count[6]
cell eco_dc_count7_nor sg13g2_nor2_1 A=_02007_ B=eco_dc_unseen[1] Y=eco_dc_count[7]
cell eco_dc_count8_nor sg13g2_nor2_1 A=_02019_ B=eco_dc_unseen[1] Y=eco_dc_count[8]
cell eco_dc_count9_nor sg13g2_nor2_1 A=_02031_ B=eco_dc_unseen[1] Y=eco_dc_count[9]
cell eco_dc_count10_nor sg13g2_nor2_1 A=_02178_ B=eco_dc_unseen[1] Y=eco_dc_count[10]

# Count field of the classify register, and bit 10 in its pass bit
cell eco_cc_mux0 sg13g2_mux2_1 A0=_01884_ A1=eco_dc_count[0] S=eco_dc_select[0] X=eco_cc_d[0]
move u_classify.class_count[0]$_DFF_P_ D eco_cc_d[0]
cell eco_cc_mux1 sg13g2_mux2_1 A0=_01908_ A1=eco_dc_count[1] S=eco_dc_select[0] X=eco_cc_d[1]
move u_classify.class_count[1]$_DFF_P_ D eco_cc_d[1]
cell eco_cc_mux2 sg13g2_mux2_1 A0=_01933_ A1=eco_dc_count[2] S=eco_dc_select[0] X=eco_cc_d[2]
move u_classify.class_count[2]$_DFF_P_ D eco_cc_d[2]
cell eco_cc_mux3 sg13g2_mux2_1 A0=_01957_ A1=eco_dc_count[3] S=eco_dc_select[0] X=eco_cc_d[3]
move u_classify.class_count[3]$_DFF_P_ D eco_cc_d[3]
cell eco_cc_mux4 sg13g2_mux2_1 A0=_01971_ A1=eco_dc_count[4] S=eco_dc_select[0] X=eco_cc_d[4]
move u_classify.class_count[4]$_DFF_P_ D eco_cc_d[4]
cell eco_cc_mux5 sg13g2_mux2_1 A0=_01983_ A1=eco_dc_count[5] S=eco_dc_select[1] X=eco_cc_d[5]
move u_classify.class_count[5]$_DFF_P_ D eco_cc_d[5]
cell eco_cc_mux6 sg13g2_mux2_1 A0=_01996_ A1=eco_dc_count[6] S=eco_dc_select[1] X=eco_cc_d[6]
move u_classify.class_count[6]$_DFF_P_ D eco_cc_d[6]
cell eco_cc_mux7 sg13g2_mux2_1 A0=_02008_ A1=eco_dc_count[7] S=eco_dc_select[1] X=eco_cc_d[7]
move u_classify.class_count[7]$_DFF_P_ D eco_cc_d[7]
cell eco_cc_mux8 sg13g2_mux2_1 A0=_02020_ A1=eco_dc_count[8] S=eco_dc_select[1] X=eco_cc_d[8]
move u_classify.class_count[8]$_DFF_P_ D eco_cc_d[8]
cell eco_cc_mux9 sg13g2_mux2_1 A0=_02032_ A1=eco_dc_count[9] S=eco_dc_select[1] X=eco_cc_d[9]
move u_classify.class_count[9]$_DFF_P_ D eco_cc_d[9]
cell eco_cp_mux sg13g2_mux2_1 A0=_05204_ A1=eco_dc_count[10] S=eco_dc_packet X=eco_cp_d
move u_classify.class_pass$_DFF_P_ D eco_cp_d

# Register read of address 0x6 into the response
cell eco_rd_addr_nor sg13g2_nor2_1 A=u_classify.class_word[27] B=u_classify.class_word[24] Y=eco_rd_addr_low
cell eco_rd_select_and0 sg13g2_and3_2 A=u_classify.class_word[26] B=u_classify.class_word[25] C=eco_rd_addr_low X=eco_rd_select[0]
cell eco_rd_select_and1 sg13g2_and3_2 A=u_classify.class_word[26] B=u_classify.class_word[25] C=eco_rd_addr_low X=eco_rd_select[1]
cell eco_rd_buf0 sg13g2_buf_4 A=u_classify.class_count[0] X=eco_rd_count[0]
cell eco_rd_buf1 sg13g2_buf_4 A=u_classify.class_count[1] X=eco_rd_count[1]
cell eco_rd_buf2 sg13g2_buf_4 A=u_classify.class_count[2] X=eco_rd_count[2]
cell eco_rd_buf3 sg13g2_buf_4 A=u_classify.class_count[3] X=eco_rd_count[3]
cell eco_rd_buf4 sg13g2_buf_4 A=u_classify.class_count[4] X=eco_rd_count[4]
cell eco_rd_buf5 sg13g2_buf_4 A=u_classify.class_count[5] X=eco_rd_count[5]
cell eco_rd_buf6 sg13g2_buf_4 A=u_classify.class_count[6] X=eco_rd_count[6]
cell eco_rd_buf7 sg13g2_buf_4 A=u_classify.class_count[7] X=eco_rd_count[7]
cell eco_rd_buf8 sg13g2_buf_4 A=u_classify.class_count[8] X=eco_rd_count[8]
cell eco_rd_buf9 sg13g2_buf_4 A=u_classify.class_count[9] X=eco_rd_count[9]
cell eco_rd_buf10 sg13g2_buf_4 A=u_classify.class_pass X=eco_rd_count[10]
cell eco_rd_or0 sg13g2_a21o_1 A1=eco_rd_select[0] A2=eco_rd_count[0] B1=net3916 X=eco_rd_d[0]
move u_response_delay.g_stage[0].data[31]$_DFF_P_ D eco_rd_d[0]
cell eco_rd_or1 sg13g2_a21o_1 A1=eco_rd_select[0] A2=eco_rd_count[1] B1=_05100_ X=eco_rd_d[1]
move u_response_delay.g_stage[0].data[32]$_DFF_P_ D eco_rd_d[1]
cell eco_rd_or2 sg13g2_a21o_1 A1=eco_rd_select[0] A2=eco_rd_count[2] B1=_05104_ X=eco_rd_d[2]
move u_response_delay.g_stage[0].data[33]$_DFF_P_ D eco_rd_d[2]
cell eco_rd_or3 sg13g2_a21o_1 A1=eco_rd_select[0] A2=eco_rd_count[3] B1=net3917 X=eco_rd_d[3]
move u_response_delay.g_stage[0].data[34]$_DFF_P_ D eco_rd_d[3]
cell eco_rd_or4 sg13g2_a21o_1 A1=eco_rd_select[0] A2=eco_rd_count[4] B1=net3918 X=eco_rd_d[4]
move u_response_delay.g_stage[0].data[35]$_DFF_P_ D eco_rd_d[4]
cell eco_rd_or5 sg13g2_a21o_1 A1=eco_rd_select[0] A2=eco_rd_count[5] B1=net3913 X=eco_rd_d[5]
move u_response_delay.g_stage[0].data[36]$_DFF_P_ D eco_rd_d[5]
cell eco_rd_or6 sg13g2_a21o_1 A1=eco_rd_select[1] A2=eco_rd_count[6] B1=_05116_ X=eco_rd_d[6]
move u_response_delay.g_stage[0].data[37]$_DFF_P_ D eco_rd_d[6]
cell eco_rd_or7 sg13g2_a21o_1 A1=eco_rd_select[1] A2=eco_rd_count[7] B1=_05118_ X=eco_rd_d[7]
move u_response_delay.g_stage[0].data[38]$_DFF_P_ D eco_rd_d[7]
cell eco_rd_or8 sg13g2_a21o_1 A1=eco_rd_select[1] A2=eco_rd_count[8] B1=_05121_ X=eco_rd_d[8]
move u_response_delay.g_stage[0].data[39]$_DFF_P_ D eco_rd_d[8]
cell eco_rd_or9 sg13g2_a21o_1 A1=eco_rd_select[1] A2=eco_rd_count[9] B1=_05123_ X=eco_rd_d[9]
move u_response_delay.g_stage[0].data[40]$_DFF_P_ D eco_rd_d[9]
cell eco_rd_or10 sg13g2_a21o_1 A1=eco_rd_select[1] A2=eco_rd_count[10] B1=_05125_ X=eco_rd_d[10]
move u_response_delay.g_stage[0].data[41]$_DFF_P_ D eco_rd_d[10]

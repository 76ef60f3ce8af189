# cell KIND NAME PIN=NET ... at=SPARE: a new cell of a spare kind on the named spare;
# tie_low is the group's tie-low net
# move INSTANCE PIN OLD NEW: a base pin taken from net OLD to net NEW
# flop SPARE REGISTER D=NET: a spare flop renamed to the revised register, D taken off its tie

# the mask flops are SDFH spares, which have only QN, so the patch reads the mask
# inverted. Each mask flop stands beside the select bit of its partition, so the
# write data and the read-back cross the spine instead of the one-cycle dump loop.

# scan of the select and mask bits
# open_k: mask bit k set, select bit k clear. search_k: a select bit lies below k
# and no open bit between it and k. none_below_k: no select bit below k. These
# combine as a prefix of (search, pass, none) in three levels, one group of bits
# beside each pair of select registers, so only two wires cross the spine.
cell ao22 eco_search_2 A1=spare_9_flop_0_qn A2=_19988_ B1=_19999_ B2=_19999_ Y=search_2 at=spare_10_ao22_0
cell nor2 eco_none_01 A=_19988_ B=_19999_ Y=none_below_2 at=spare_10_nor2_0
cell ao22 eco_search_23 A1=spare_11_flop_0_qn A2=_20001_ B1=_20003_ B2=_20003_ Y=search_23 at=spare_9_ao22_0
cell oa22 eco_pass_23 A1=spare_10_flop_0_qn A2=_20001_ B1=spare_11_flop_0_qn B2=_20003_ Y=pass_23 at=spare_10_oa22_0
cell aoi22 eco_none_23 A1=_20001_ A2=_20001_ B1=_20003_ B2=_20003_ Y=none_23 at=spare_10_aoi22_0
cell ao22 eco_search_4 A1=search_23 A2=none_below_2 B1=pass_23 B2=search_2 Y=search_4 at=spare_11_ao22_0
cell oa22 eco_none_below_4 A1=none_below_2 A2=tie_low B1=none_23 B2=tie_low Y=none_below_4 at=spare_11_oa22_0
cell buffer eco_search_4_drive A=search_4 Y=search_4_far at=spare_11_buffer_0
cell buffer eco_none_below_4_drive A=none_below_4 Y=none_below_4_far at=spare_11_buffer_1
cell aoi22 eco_open_4 A1=spare_14_flop_0_qn A2=spare_14_flop_0_qn B1=_20005_ B2=_20005_ Y=open_4 at=spare_15_aoi22_0
cell nor2 eco_open_5 A=spare_15_flop_0_qn B=_20007_ Y=open_5 at=spare_15_nor2_0
cell ao22 eco_search_45 A1=spare_15_flop_0_qn A2=_20005_ B1=_20007_ B2=_20007_ Y=search_45 at=spare_15_ao22_0
cell aoi22 eco_pass_45 A1=open_4 A2=open_4 B1=open_5 B2=open_5 Y=pass_45 at=spare_14_aoi22_0
cell nor2 eco_none_45 A=_20005_ B=_20007_ Y=none_45 at=spare_14_nor2_0
cell ao22 eco_search_6 A1=none_below_4_far A2=search_45 B1=search_4_far B2=pass_45 Y=search_6 at=spare_16_ao22_0
cell oa22 eco_none_below_6 A1=none_below_4_far A2=tie_low B1=none_45 B2=tie_low Y=none_below_6 at=spare_15_oa22_0
cell buffer eco_search_6_drive A=search_6 Y=search_6_far at=spare_16_buffer_0
cell buffer eco_none_below_6_drive A=none_below_6 Y=none_below_6_far at=spare_16_buffer_1
cell nor2 eco_open_6 A=mask_n_6 B=net3486 Y=open_6 at=spare_21_nor2_0
cell nor2 eco_open_7 A=spare_21_flop_0_qn B=_19996_ Y=open_7 at=spare_20_nor2_0
cell oa22 eco_enter_7 A1=_20009_ A2=tie_low B1=open_7 B2=tie_low Y=enter_7 at=spare_21_oa22_0
cell oa22 eco_keep_7 A1=spare_20_flop_0_qn A2=_20009_ B1=open_7 B2=tie_low Y=keep_7 at=spare_20_oa22_0
cell nand2 eco_unblocked_67 A=_20009_ B=open_7 Y=unblocked_67 at=spare_21_nand2_0
cell aoi22 eco_pass_67 A1=open_6 A2=open_6 B1=open_7 B2=open_7 Y=pass_67 at=spare_21_aoi22_0

# select_last: no open bit above the lowest select bit
cell ao22 eco_select_last A1=none_below_6_far A2=unblocked_67 B1=search_6_far B2=pass_67 Y=select_last at=spare_19_ao22_0
cell aoi22 eco_select_last_n A1=none_below_6_far A2=unblocked_67 B1=search_6_far B2=pass_67 Y=select_last_n at=spare_20_aoi22_0
move _43997_ A2 net10978 select_last
move _51742_ B3 _06019_ select_last_n
move _51783_ C _19996_ select_last

# next partition, inverted: open bit k with the scan searching at k
cell nand2 eco_next_n_6 A=search_6_far B=open_6 Y=next_n_6 at=spare_20_nand2_0
cell aoi22 eco_next_n_7 A1=none_below_6_far A2=enter_7 B1=search_6_far B2=keep_7 Y=next_n_7 at=spare_22_aoi22_0
cell nand2 eco_next_n_4 A=search_4_far B=open_4 Y=next_n_4 at=spare_14_nand2_0
cell oa22 eco_enter_5 A1=net3482 A2=tie_low B1=open_5 B2=tie_low Y=enter_5 at=spare_14_oa22_0
cell oa22 eco_keep_5 A1=mask_n_4 A2=net3482 B1=open_5 B2=tie_low Y=keep_5 at=spare_16_oa22_0
cell aoi22 eco_next_n_5 A1=none_below_4_far A2=enter_5 B1=search_4_far B2=keep_5 Y=next_n_5 at=spare_16_aoi22_0
cell nor2 eco_open_1 A=spare_9_flop_0_qn B=_19999_ Y=open_1 at=spare_9_nor2_0
cell nand2 eco_next_n_1 A=_19988_ B=open_1 Y=next_n_1 at=spare_10_nand2_0
cell aoi22 eco_open_2 A1=mask_west_n_2 A2=mask_west_n_2 B1=net3478 B2=net3478 Y=open_2 at=spare_9_aoi22_0
cell nand2 eco_next_n_2 A=search_2 B=open_2 Y=next_n_2 at=spare_9_nand2_0
cell ao22 eco_search_3 A1=net3478 A2=next_n_1 B1=mask_west_n_2 B2=search_2 Y=search_3 at=spare_8_ao22_0
cell nor2 eco_open_3 A=mask_west_n_3 B=net3480 Y=open_3 at=spare_11_nor2_0
cell nand2 eco_next_n_3 A=search_3 B=open_3 Y=next_n_3 at=spare_11_nand2_0

# lowest mask bit, inverted: clear_below_k means no mask bit below k
cell oa22 eco_clear_below_2 A1=mask_west_n_0 A2=tie_low B1=mask_west_n_1 B2=tie_low Y=clear_below_2 at=spare_9_oa22_0
cell oa22 eco_clear_below_3 A1=clear_below_2 A2=tie_low B1=mask_west_n_2 B2=tie_low Y=clear_below_3 at=spare_8_oa22_0
cell ao22 eco_clear_below_4 A1=clear_below_3 A2=mask_west_n_3 B1=tie_low B2=tie_low Y=clear_below_4 at=spare_12_ao22_0
cell ao22 eco_clear_below_5 A1=clear_below_4 A2=mask_n_4 B1=tie_low B2=tie_low Y=clear_below_5 at=spare_14_ao22_0
cell oa22 eco_clear_below_6 A1=clear_below_5 A2=tie_low B1=mask_n_5 B2=tie_low Y=clear_below_6 at=spare_13_oa22_0
cell ao22 eco_clear_below_7 A1=clear_below_6 A2=mask_n_6 B1=tie_low B2=tie_low Y=clear_below_7 at=spare_18_ao22_0
cell oa22 eco_clear_67 A1=mask_n_6 A2=tie_low B1=mask_n_7 B2=tie_low Y=clear_67 at=spare_19_oa22_0
cell ao22 eco_clear_below_8 A1=clear_below_6 A2=clear_67 B1=tie_low B2=tie_low Y=mask_clear at=spare_20_ao22_0
cell xnor2 eco_first_n_1 A=mask_west_n_0 B=clear_below_2 Y=first_n_1 at=spare_10_xnor2_0
cell xnor2 eco_first_n_2 A=clear_below_2 B=clear_below_3 Y=first_n_2 at=spare_9_xnor2_0
cell xnor2 eco_first_n_3 A=clear_below_3 B=clear_below_4 Y=first_n_3 at=spare_11_xnor2_0
cell xnor2 eco_first_n_4 A=clear_below_4 B=clear_below_5 Y=first_n_4 at=spare_14_xnor2_0
cell xnor2 eco_first_n_5 A=clear_below_5 B=clear_below_6 Y=first_n_5 at=spare_15_xnor2_0
cell xnor2 eco_first_n_6 A=clear_below_6 B=clear_below_7 Y=first_n_6 at=spare_21_xnor2_0
cell xnor2 eco_first_n_7 A=clear_below_7 B=mask_clear Y=first_n_7 at=spare_20_xnor2_0

# request bits: the lowest mask bit on launch, the next partition on advance
# launch and advance enter only the last gate before each request bit, because
# both arrive late; each group of bits takes its own inverted copy of them.
cell inverter eco_launch_n_low A=_19987_ Y=launch_low_n at=spare_10_inverter_1
cell inverter eco_advance_n_low A=net12124 Y=advance_low_n at=spare_11_inverter_1
cell nand2 eco_launch_n_middle A=net5050 B=net11857 Y=launch_middle_n at=spare_15_nand2_0
cell inverter eco_advance_n_middle A=net5818 Y=advance_middle_n at=spare_14_inverter_1
cell nand2 eco_launch_n_east A=net12087 B=net5396 Y=launch_east_n at=spare_19_nand2_0
cell inverter eco_advance_n_east A=net4317 Y=advance_east_n at=spare_20_inverter_0
cell nor2 eco_request_0 A=launch_low_n B=mask_west_n_0 Y=dump_request_0 at=spare_8_nor2_0
cell oai22 eco_request_1 A1=launch_low_n A2=first_n_1 B1=advance_low_n B2=next_n_1 Y=dump_request_1 at=spare_10_oai22_0
cell oai22 eco_request_2 A1=launch_low_n A2=first_n_2 B1=advance_low_n B2=next_n_2 Y=dump_request_2 at=spare_9_oai22_0
cell oai22 eco_request_3 A1=launch_low_n A2=first_n_3 B1=advance_low_n B2=next_n_3 Y=dump_request_3 at=spare_11_oai22_0
cell oai22 eco_request_4 A1=launch_middle_n A2=first_n_4 B1=advance_middle_n B2=next_n_4 Y=dump_request_4 at=spare_14_oai22_0
cell oai22 eco_request_5 A1=launch_middle_n A2=first_n_5 B1=advance_middle_n B2=next_n_5 Y=dump_request_5 at=spare_15_oai22_0
cell oai22 eco_request_6 A1=launch_east_n A2=first_n_6 B1=advance_east_n B2=next_n_6 Y=dump_request_6 at=spare_22_oai22_0
cell oai22 eco_request_7 A1=launch_east_n A2=first_n_7 B1=advance_east_n B2=next_n_7 Y=dump_request_7 at=spare_21_oai22_0
move u_dump.request[0]$_SDFF_PP0_ D _19987_ dump_request_0
move u_dump.request[1]$_SDFF_PP0_ D _19998_ dump_request_1
move u_dump.request[2]$_SDFF_PP0_ D _20000_ dump_request_2
move u_dump.request[3]$_SDFF_PP0_ D _20002_ dump_request_3
move u_dump.request[4]$_SDFF_PP0_ D _20004_ dump_request_4
move u_dump.request[5]$_SDFF_PP0_ D _20006_ dump_request_5
move u_dump.request[6]$_SDFF_PP0_ D _20008_ dump_request_6
move u_dump.request[7]$_SDFF_PP0_ D _20010_ dump_request_7

# select bits: the request, or the select bit held while no launch comes
# the hold term keeps its place on each select register, so advance reaches the
# select bits through the same gates as before.
cell aoi22 eco_select_keep_0 A1=_06012_ A2=_06012_ B1=net11952 B2=net11952 Y=select_keep_0 at=spare_11_aoi22_0
move _43998_ A1 net11271 select_keep_0
move _43998_ B _19987_ dump_request_0
move _43999_ B1 net12116 dump_request_1
move _43999_ B2 _19998_ dump_request_1
move _44000_ B1 net12116 dump_request_2
move _44000_ B2 _20000_ dump_request_2
move _44001_ B1 _20002_ dump_request_3
move _44001_ B2 _20002_ dump_request_3
move _44002_ B1 net4161 dump_request_4
move _44002_ B2 _20004_ dump_request_4
move _44003_ B1 net4161 dump_request_5
move _44003_ B2 _20006_ dump_request_5
move _44004_ B1 net12111 dump_request_6
move _44004_ B2 _20008_ dump_request_6
cell nor2 eco_select_keep_7 A=_06019_ B=net12087 Y=select_keep_7 at=spare_22_nor2_0
cell ao22 eco_select_next_7 A1=_23205_ A2=select_keep_7 B1=dump_request_7 B2=dump_request_7 Y=select_next_7 at=spare_22_ao22_0
move u_dump.select[7]$_SDFFE_PP0P_ D _23213_ select_next_7

# advance term without the old last-partition test
move _40789_ B net5100 net11913

# mask copies: a buffer beside each mask flop drives the read-back towards the
# register block; the four far bits take a second buffer halfway
cell buffer eco_mask_copy_0 A=spare_8_flop_0_qn Y=mask_west_n_0 at=spare_8_buffer_0
cell buffer eco_mask_copy_1 A=spare_9_flop_0_qn Y=mask_west_n_1 at=spare_9_buffer_2
cell buffer eco_mask_copy_2 A=spare_10_flop_0_qn Y=mask_west_n_2 at=spare_10_buffer_1
cell buffer eco_mask_copy_3 A=spare_11_flop_0_qn Y=mask_west_n_3 at=spare_11_buffer_2
cell buffer eco_mask_copy_4 A=spare_14_flop_0_qn Y=mask_n_4 at=spare_14_buffer_0
cell buffer eco_mask_copy_repeat_4 A=mask_n_4 Y=mask_west_n_4 at=spare_8_buffer_2
cell buffer eco_mask_copy_5 A=spare_15_flop_0_qn Y=mask_n_5 at=spare_15_buffer_0
cell buffer eco_mask_copy_repeat_5 A=mask_n_5 Y=mask_west_n_5 at=spare_9_buffer_1
cell buffer eco_mask_copy_6 A=spare_20_flop_0_qn Y=mask_n_6 at=spare_20_buffer_0
cell buffer eco_mask_copy_repeat_6 A=mask_n_6 Y=mask_west_n_6 at=spare_10_buffer_0
cell buffer eco_mask_copy_7 A=spare_21_flop_0_qn Y=mask_n_7 at=spare_21_buffer_0
cell buffer eco_mask_copy_repeat_7 A=mask_n_7 Y=mask_west_n_7 at=spare_12_buffer_0

# mask write and read decode
cell nor2 eco_mask_address_low A=_00066_ B=_00065_ Y=mask_address_low at=spare_1_nor2_0
cell nor2 eco_mask_address_middle A=_00067_ B=_11313_ Y=mask_address_middle at=spare_2_nor2_0
cell nand2 eco_mask_address_high_n A=_11340_ B=_11395_ Y=mask_address_high_n at=spare_1_nand2_0
cell nand2 eco_mask_address_word_n A=mask_address_low B=mask_address_middle Y=mask_address_word_n at=spare_2_nand2_0
cell ao22 eco_mask_read A1=mask_address_word_n A2=mask_address_word_n B1=mask_address_high_n B2=mask_address_high_n Y=mask_read_n at=spare_1_ao22_0
cell buffer eco_mask_read_drive A=mask_read_n Y=mask_read_far_n at=spare_4_buffer_0
cell ao22 eco_dump_idle A1=_09477_ A2=net11256 B1=tie_low B2=tie_low Y=dump_idle at=spare_4_ao22_0
cell nand2 eco_mask_write_open_n A=_17582_ B=dump_idle Y=mask_write_open_n at=spare_0_nand2_0
cell oa22 eco_mask_keep A1=mask_read_n A2=mask_write_open_n B1=net4902 B2=tie_low Y=mask_keep at=spare_0_oa22_0
cell nor2 eco_mask_write A=mask_keep B=net5051 Y=mask_write at=spare_0_nor2_0

# mask registers, reset to ones: the next value is formed beside the write data
# and crosses the spine to its flop, the four far bits through a second buffer
cell aoi22 eco_mask_next_7 A1=mask_write A2=_04402_ B1=mask_keep B2=mask_west_n_7 Y=mask_next_7 at=spare_0_aoi22_0
cell buffer eco_mask_next_drive_7 A=mask_next_7 Y=mask_next_far_7 at=spare_0_buffer_0
cell buffer eco_mask_next_repeat_7 A=mask_next_far_7 Y=mask_next_east_7 at=spare_9_buffer_0
cell aoi22 eco_mask_next_6 A1=mask_write A2=_04401_ B1=mask_keep B2=mask_west_n_6 Y=mask_next_6 at=spare_1_aoi22_0
cell buffer eco_mask_next_drive_6 A=mask_next_6 Y=mask_next_far_6 at=spare_1_buffer_0
cell buffer eco_mask_next_repeat_6 A=mask_next_far_6 Y=mask_next_east_6 at=spare_13_buffer_0
cell aoi22 eco_mask_next_5 A1=mask_write A2=_04400_ B1=mask_keep B2=mask_west_n_5 Y=mask_next_5 at=spare_31_aoi22_0
cell buffer eco_mask_next_drive_5 A=mask_next_5 Y=mask_next_far_5 at=spare_31_buffer_0
cell buffer eco_mask_next_repeat_5 A=mask_next_far_5 Y=mask_next_east_5 at=spare_8_buffer_1
cell aoi22 eco_mask_next_4 A1=mask_write A2=_04399_ B1=mask_keep B2=mask_west_n_4 Y=mask_next_4 at=spare_30_aoi22_0
cell buffer eco_mask_next_drive_4 A=mask_next_4 Y=mask_next_far_4 at=spare_30_buffer_0
cell buffer eco_mask_next_repeat_4 A=mask_next_far_4 Y=mask_next_east_4 at=spare_7_buffer_1
cell aoi22 eco_mask_next_3 A1=mask_write A2=_04398_ B1=mask_keep B2=mask_west_n_3 Y=mask_next_3 at=spare_2_aoi22_0
cell buffer eco_mask_next_drive_3 A=mask_next_3 Y=mask_next_far_3 at=spare_2_buffer_0
cell aoi22 eco_mask_next_2 A1=mask_write A2=_04397_ B1=mask_keep B2=mask_west_n_2 Y=mask_next_2 at=spare_3_aoi22_0
cell buffer eco_mask_next_drive_2 A=mask_next_2 Y=mask_next_far_2 at=spare_3_buffer_0
cell aoi22 eco_mask_next_1 A1=mask_write A2=_04396_ B1=mask_keep B2=mask_west_n_1 Y=mask_next_1 at=spare_32_aoi22_0
cell buffer eco_mask_next_drive_1 A=mask_next_1 Y=mask_next_far_1 at=spare_0_buffer_1
cell aoi22 eco_mask_next_0 A1=mask_write A2=_04395_ B1=mask_keep B2=mask_west_n_0 Y=mask_next_0 at=spare_29_aoi22_0
cell buffer eco_mask_next_drive_0 A=mask_next_0 Y=mask_next_far_0 at=spare_0_buffer_2
flop spare_8_flop_0 u_regs.dump_mask[0]$_SDFFE_PP1P_ D=mask_next_far_0
flop spare_9_flop_0 u_regs.dump_mask[1]$_SDFFE_PP1P_ D=mask_next_far_1
flop spare_10_flop_0 u_regs.dump_mask[2]$_SDFFE_PP1P_ D=mask_next_far_2
flop spare_11_flop_0 u_regs.dump_mask[3]$_SDFFE_PP1P_ D=mask_next_far_3
flop spare_14_flop_0 u_regs.dump_mask[4]$_SDFFE_PP1P_ D=mask_next_east_4
flop spare_15_flop_0 u_regs.dump_mask[5]$_SDFFE_PP1P_ D=mask_next_east_5
flop spare_20_flop_0 u_regs.dump_mask[6]$_SDFFE_PP1P_ D=mask_next_east_6
flop spare_21_flop_0 u_regs.dump_mask[7]$_SDFFE_PP1P_ D=mask_next_east_7

# dump start only with a partition selected; mask_clear crosses the spine
cell buffer eco_mask_clear_drive A=mask_clear Y=mask_clear_far at=spare_19_buffer_0
cell buffer eco_mask_clear_repeat A=mask_clear_far Y=mask_clear_west at=spare_7_buffer_0
cell nor2 eco_dump_start_data A=_04398_ B=mask_clear_west Y=dump_start_data at=spare_3_nor2_0
move _51702_ D net9495 dump_start_data

# read-back at 0x01C
# the old read data is zero at this address, so each bit adds the mask to one term
# of its read multiplexer.
cell ao22 eco_read_mask_0 A1=_11434_ A2=mask_read_far_n B1=_11434_ B2=mask_west_n_0 Y=read_mask_0
move _33051_ B _11434_ read_mask_0
cell ao22 eco_read_mask_1 A1=_12309_ A2=mask_read_far_n B1=_12309_ B2=mask_west_n_1 Y=read_mask_1
move _33105_ B _12309_ read_mask_1
cell ao22 eco_read_mask_2 A1=_12394_ A2=mask_read_far_n B1=_12394_ B2=mask_west_n_2 Y=read_mask_2
move _33190_ B _12394_ read_mask_2
cell oai22 eco_read_mask_3 A1=net9752 A2=_12433_ B1=mask_read_far_n B2=mask_west_n_3 Y=read_mask_3
move _33254_ B _12434_ read_mask_3
cell oai22 eco_read_mask_4 A1=net9716 A2=_12508_ B1=mask_read_far_n B2=mask_west_n_4 Y=read_mask_4
move load_slew11487 A _12509_ read_mask_4
cell oai22 eco_read_mask_5 A1=_12578_ A2=tie_low B1=mask_read_far_n B2=mask_west_n_5 Y=read_mask_5
move _33376_ B _12580_ read_mask_5
cell ao22 eco_read_mask_6 A1=_12665_ A2=mask_read_far_n B1=_12665_ B2=mask_west_n_6 Y=read_mask_6
move _33473_ D _12665_ read_mask_6
cell oai22 eco_read_mask_7 A1=_12742_ A2=tie_low B1=mask_read_far_n B2=mask_west_n_7 Y=read_mask_7
move _33539_ A1 _12743_ read_mask_7

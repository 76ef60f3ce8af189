# cell KIND NAME PIN=NET ...: a new cell of a spare kind; tie_low is the group's tie-low net
# move INSTANCE PIN OLD NEW: a base pin taken from net OLD to net NEW
# flop SPARE REGISTER D=NET: a spare flop renamed to the revised register, D taken off its tie

# the mask flops are SDFH spares, which have only QN, so the patch reads the mask
# inverted. launch and advance enter only the last gate before each request bit,
# because both arrive late from the stream counters and the reset tree.

# mask write and read decode
cell nand2 eco_mask_word_high A=_11340_ B=_11395_ Y=mask_word_high_n
cell nand2 eco_mask_word_middle A=net4964 B=net9558 Y=mask_word_middle_n
cell nor2 eco_mask_word_low A=_00066_ B=_00065_ Y=mask_word_low
cell nor2 eco_mask_word_upper A=mask_word_high_n B=mask_word_middle_n Y=mask_word_upper
cell nand2 eco_mask_read A=mask_word_upper B=mask_word_low Y=mask_read_n
cell nand2 eco_mask_write_active A=_17582_ B=net11256 Y=mask_write_active_n
cell oa22 eco_mask_write_blocked A1=mask_write_active_n A2=_19984_ B1=mask_write_active_n B2=_19984_ Y=mask_write_blocked
cell nor2 eco_mask_write A=mask_read_n B=mask_write_blocked Y=mask_write_source
cell buffer eco_mask_write_drive A=mask_write_source Y=mask_write
cell inverter eco_mask_write_n A=mask_write_source Y=mask_write_n

# mask registers, reset to ones
# the next value leaves the register block inverted, and the late core reset
# enters only at the NAND beside each flop. bits 0, 2, 5 and 6 take the write
# data true, because the inverted write data reaches only four spare groups.
cell inverter eco_mask_0 A=mask_west_n_0 Y=mask_0
cell oai22 eco_mask_keep_0 A1=mask_write_n A2=net9494 B1=mask_write B2=mask_0 Y=mask_keep_n_0
cell ao22 eco_mask_keep_1 A1=mask_write A2=_04396_ B1=mask_write_n B2=mask_west_n_1 Y=mask_keep_n_1
cell inverter eco_mask_2 A=mask_west_n_2 Y=mask_2
cell oai22 eco_mask_keep_2 A1=mask_write_n A2=_17777_ B1=mask_write B2=mask_2 Y=mask_keep_n_2
cell ao22 eco_mask_keep_3 A1=mask_write A2=_04398_ B1=mask_write_n B2=mask_west_n_3 Y=mask_keep_n_3
cell ao22 eco_mask_keep_4 A1=mask_write A2=_04399_ B1=mask_write_n B2=mask_west_n_4 Y=mask_keep_n_4
cell inverter eco_mask_5 A=mask_west_n_5 Y=mask_5
cell oai22 eco_mask_keep_5 A1=mask_write_n A2=_17785_ B1=mask_write B2=mask_5 Y=mask_keep_n_5
cell inverter eco_mask_6 A=mask_west_n_6 Y=mask_6
cell oai22 eco_mask_keep_6 A1=mask_write_n A2=_17998_ B1=mask_write B2=mask_6 Y=mask_keep_n_6
cell ao22 eco_mask_keep_7 A1=mask_write A2=_04402_ B1=mask_write_n B2=mask_west_n_7 Y=mask_keep_n_7
cell buffer eco_mask_keep_drive_0 A=mask_keep_n_0 Y=mask_keep_far_n_0
cell buffer eco_mask_keep_drive_1 A=mask_keep_n_1 Y=mask_keep_far_n_1
cell buffer eco_mask_keep_drive_2 A=mask_keep_n_2 Y=mask_keep_far_n_2
cell buffer eco_mask_keep_drive_3 A=mask_keep_n_3 Y=mask_keep_far_n_3
cell buffer eco_mask_keep_drive_4 A=mask_keep_n_4 Y=mask_keep_far_n_4
cell buffer eco_mask_keep_drive_5 A=mask_keep_n_5 Y=mask_keep_far_n_5
cell buffer eco_mask_keep_drive_6 A=mask_keep_n_6 Y=mask_keep_far_n_6
cell buffer eco_mask_keep_drive_7 A=mask_keep_n_7 Y=mask_keep_far_n_7
cell oai22 eco_mask_next_0 A1=net4916 A2=tie_low B1=mask_keep_far_n_0 B2=tie_low Y=mask_next_0
cell nand2 eco_mask_next_1 A=net5415 B=mask_keep_far_n_1 Y=mask_next_1
cell nand2 eco_mask_next_2 A=net11923 B=mask_keep_far_n_2 Y=mask_next_2
cell nand2 eco_mask_next_3 A=net11838 B=mask_keep_far_n_3 Y=mask_next_3
cell nand2 eco_mask_next_4 A=net6068 B=mask_keep_far_n_4 Y=mask_next_4
cell nand2 eco_mask_next_5 A=net11777 B=mask_keep_far_n_5 Y=mask_next_5
cell nand2 eco_mask_next_6 A=net11913 B=mask_keep_far_n_6 Y=mask_next_6
cell nand2 eco_mask_next_7 A=net5396 B=mask_keep_far_n_7 Y=mask_next_7
flop spare_9_flop_0 u_regs.dump_mask[0]$_SDFFE_PP1P_ D=mask_next_0
flop spare_10_flop_0 u_regs.dump_mask[1]$_SDFFE_PP1P_ D=mask_next_1
flop spare_11_flop_0 u_regs.dump_mask[2]$_SDFFE_PP1P_ D=mask_next_2
flop spare_12_flop_0 u_regs.dump_mask[3]$_SDFFE_PP1P_ D=mask_next_3
flop spare_14_flop_0 u_regs.dump_mask[4]$_SDFFE_PP1P_ D=mask_next_4
flop spare_15_flop_0 u_regs.dump_mask[5]$_SDFFE_PP1P_ D=mask_next_5
flop spare_19_flop_0 u_regs.dump_mask[6]$_SDFFE_PP1P_ D=mask_next_6
flop spare_20_flop_0 u_regs.dump_mask[7]$_SDFFE_PP1P_ D=mask_next_7

# mask bits for the register block
# the mask flops stand along the spine beside the dump sequence, so each mask
# bit reaches the register block through a buffer of its own.
cell buffer eco_mask_west_0 A=spare_9_flop_0_qn Y=mask_west_n_0
cell buffer eco_mask_west_1 A=spare_10_flop_0_qn Y=mask_west_n_1
cell buffer eco_mask_west_2 A=spare_11_flop_0_qn Y=mask_west_n_2
cell buffer eco_mask_west_3 A=spare_12_flop_0_qn Y=mask_west_n_3
cell buffer eco_mask_west_4 A=spare_14_flop_0_qn Y=mask_west_n_4
cell buffer eco_mask_west_5 A=spare_15_flop_0_qn Y=mask_west_n_5
cell buffer eco_mask_west_6 A=spare_19_flop_0_qn Y=mask_west_n_6
cell buffer eco_mask_west_7 A=spare_20_flop_0_qn Y=mask_west_n_7

# read-back at 0x01C
# the old read data is zero at this address, so each bit adds the mask to one term
# of its read multiplexer.
cell ao22 eco_read_mask_0 A1=_11434_ A2=mask_read_n B1=_11434_ B2=mask_west_n_0 Y=read_mask_0
move _33051_ B _11434_ read_mask_0
cell ao22 eco_read_mask_1 A1=_12309_ A2=mask_read_n B1=_12309_ B2=mask_west_n_1 Y=read_mask_1
move _33105_ B _12309_ read_mask_1
cell ao22 eco_read_mask_2 A1=_12394_ A2=mask_read_n B1=_12394_ B2=mask_west_n_2 Y=read_mask_2
move _33190_ B _12394_ read_mask_2
cell oai22 eco_read_mask_3 A1=net9752 A2=_12433_ B1=mask_read_n B2=mask_west_n_3 Y=read_mask_3
move _33254_ B _12434_ read_mask_3
cell oai22 eco_read_mask_4 A1=net9716 A2=_12508_ B1=mask_read_n B2=mask_west_n_4 Y=read_mask_4
move load_slew11487 A _12509_ read_mask_4
cell oai22 eco_read_mask_5 A1=_12578_ A2=tie_low B1=mask_read_n B2=mask_west_n_5 Y=read_mask_5
move _33376_ B _12580_ read_mask_5
cell ao22 eco_read_mask_6 A1=_12665_ A2=mask_read_n B1=_12665_ B2=mask_west_n_6 Y=read_mask_6
move _33473_ D _12665_ read_mask_6
cell oai22 eco_read_mask_7 A1=_12742_ A2=tie_low B1=mask_read_n B2=mask_west_n_7 Y=read_mask_7
move _33539_ A1 _12743_ read_mask_7

# dump start only with a partition selected
cell nor2 eco_dump_start_data A=_04398_ B=mask_clear_below_8 Y=dump_start_data
move _51702_ D net9495 dump_start_data

# advance term without the old last-partition test
move _40789_ B net5100 net11913

# select bits at or below the lowest select bit
cell nand2 eco_select_not_above_1 A=_19988_ B=_06013_ Y=select_not_above_1
cell oa22 eco_select_not_above_2 A1=select_not_above_1 A2=_20001_ B1=_06013_ B2=_20001_ Y=select_not_above_2
cell aoi22 eco_select_not_above_n_3 A1=select_not_above_2 A2=_06014_ B1=_20003_ B2=_20003_ Y=select_not_above_n_3
cell inverter eco_select_not_above_3 A=select_not_above_n_3 Y=select_not_above_3
cell oai22 eco_select_not_above_4 A1=select_not_above_n_3 A2=net11427 B1=_06016_ B2=tie_low Y=select_not_above_4
cell aoi22 eco_select_not_above_n_5 A1=select_not_above_4 A2=_06016_ B1=_20007_ B2=_20007_ Y=select_not_above_n_5
cell inverter eco_select_not_above_5 A=select_not_above_n_5 Y=select_not_above_5
cell oai22 eco_select_not_above_6 A1=select_not_above_n_5 A2=net11280 B1=_06018_ B2=tie_low Y=select_not_above_6
cell ao22 eco_select_not_above_7 A1=select_not_above_6 A2=_06018_ B1=_19996_ B2=_19996_ Y=select_not_above_7

# no mask bit below, and no mask bit above the select below
cell ao22 eco_mask_clear_below_2 A1=spare_9_flop_0_qn A2=spare_10_flop_0_qn B1=tie_low B2=tie_low Y=mask_clear_below_2
cell oa22 eco_mask_clear_below_3 A1=mask_clear_below_2 A2=tie_low B1=spare_11_flop_0_qn B2=tie_low Y=mask_clear_below_3
cell oa22 eco_mask_clear_below_4 A1=mask_clear_below_3 A2=tie_low B1=spare_12_flop_0_qn B2=tie_low Y=mask_clear_below_4
cell oa22 eco_mask_clear_below_5 A1=mask_clear_below_4 A2=tie_low B1=spare_14_flop_0_qn B2=tie_low Y=mask_clear_below_5
cell oa22 eco_mask_clear_below_6 A1=mask_clear_below_5 A2=tie_low B1=spare_15_flop_0_qn B2=tie_low Y=mask_clear_below_6
cell oa22 eco_mask_clear_below_7 A1=mask_clear_below_6 A2=tie_low B1=spare_19_flop_0_qn B2=tie_low Y=mask_clear_below_7
cell oa22 eco_mask_clear_below_8 A1=mask_clear_below_7 A2=tie_low B1=spare_20_flop_0_qn B2=tie_low Y=mask_clear_below_8
cell oa22 eco_mask_above_clear_2 A1=spare_10_flop_0_qn A2=select_not_above_1 B1=spare_10_flop_0_qn B2=select_not_above_1 Y=mask_above_clear_2
cell ao22 eco_mask_above_clear_3 A1=mask_above_clear_2 A2=spare_11_flop_0_qn B1=mask_above_clear_2 B2=select_not_above_2 Y=mask_above_clear_3
cell ao22 eco_mask_above_clear_4 A1=mask_above_clear_3 A2=spare_12_flop_0_qn B1=mask_above_clear_3 B2=select_not_above_3 Y=mask_above_clear_4
cell ao22 eco_mask_above_clear_5 A1=mask_above_clear_4 A2=spare_14_flop_0_qn B1=mask_above_clear_4 B2=select_not_above_4 Y=mask_above_clear_5
cell ao22 eco_mask_above_clear_6 A1=mask_above_clear_5 A2=spare_15_flop_0_qn B1=mask_above_clear_5 B2=select_not_above_5 Y=mask_above_clear_6
cell ao22 eco_mask_above_clear_7 A1=mask_above_clear_6 A2=spare_19_flop_0_qn B1=mask_above_clear_6 B2=select_not_above_6 Y=mask_above_clear_7
cell ao22 eco_mask_above_clear_8 A1=mask_above_clear_7 A2=spare_20_flop_0_qn B1=mask_above_clear_7 B2=select_not_above_7 Y=mask_above_clear_8
cell inverter eco_select_last A=mask_above_clear_8 Y=select_last_n

# request bits: launch from the lowest mask bit, advance to the next one above the select
cell nor2 eco_launch_go_middle A=net6076 B=net4161 Y=launch_go_middle
cell nor2 eco_launch_go_east A=net12040 B=net12111 Y=launch_go_east
cell nor2 eco_dump_from_0 A=_19987_ B=net12124 Y=dump_from_n_0
cell oai22 eco_dump_from_1 A1=_19987_ A2=net12124 B1=spare_9_flop_0_qn B2=net12124 Y=dump_from_n_1
cell ao22 eco_dump_from_2 A1=_19987_ A2=mask_clear_below_2 B1=net12124 B2=mask_above_clear_2 Y=dump_from_2
cell ao22 eco_dump_from_3 A1=_19987_ A2=mask_clear_below_3 B1=net12124 B2=mask_above_clear_3 Y=dump_from_3
cell aoi22 eco_dump_from_4 A1=_19987_ A2=mask_clear_below_4 B1=net12124 B2=mask_above_clear_4 Y=dump_from_n_4
cell ao22 eco_dump_from_5 A1=launch_go_middle A2=mask_clear_below_5 B1=net12120 B2=mask_above_clear_5 Y=dump_from_5
cell aoi22 eco_dump_from_6 A1=launch_go_middle A2=mask_clear_below_6 B1=net12120 B2=mask_above_clear_6 Y=dump_from_n_6
cell ao22 eco_dump_from_7 A1=launch_go_east A2=mask_clear_below_7 B1=net4317 B2=mask_above_clear_7 Y=dump_from_7
cell ao22 eco_dump_from_8 A1=launch_go_east A2=mask_clear_below_8 B1=net4317 B2=mask_above_clear_8 Y=dump_from_8
cell xor2 eco_dump_request_0 A=dump_from_n_0 B=dump_from_n_1 Y=dump_request_0
cell xnor2 eco_dump_request_1 A=dump_from_n_1 B=dump_from_2 Y=dump_request_1
cell xor2 eco_dump_request_2 A=dump_from_2 B=dump_from_3 Y=dump_request_2
cell xnor2 eco_dump_request_3 A=dump_from_3 B=dump_from_n_4 Y=dump_request_3
cell xnor2 eco_dump_request_4 A=dump_from_n_4 B=dump_from_5 Y=dump_request_4
cell xnor2 eco_dump_request_5 A=dump_from_5 B=dump_from_n_6 Y=dump_request_5
cell xnor2 eco_dump_request_6 A=dump_from_n_6 B=dump_from_7 Y=dump_request_6
cell xor2 eco_dump_request_7 A=dump_from_7 B=dump_from_8 Y=dump_request_7

# select and request loads
cell oa22 eco_select_hold_low A1=net4393 A2=tie_low B1=net12116 B2=tie_low Y=select_hold_low
cell oa22 eco_select_hold A1=_23205_ A2=tie_low B1=net12111 B2=tie_low Y=select_hold
cell ao22 eco_select_next_7 A1=select_hold A2=_19996_ B1=dump_request_7 B2=dump_request_7 Y=select_next_7
move u_dump.request[0]$_SDFF_PP0_ D _19987_ dump_request_0
move u_dump.request[1]$_SDFF_PP0_ D _19998_ dump_request_1
move u_dump.request[2]$_SDFF_PP0_ D _20000_ dump_request_2
move u_dump.request[3]$_SDFF_PP0_ D _20002_ dump_request_3
move u_dump.request[4]$_SDFF_PP0_ D _20004_ dump_request_4
move u_dump.request[5]$_SDFF_PP0_ D _20006_ dump_request_5
move u_dump.request[6]$_SDFF_PP0_ D _20008_ dump_request_6
move u_dump.request[7]$_SDFF_PP0_ D _20010_ dump_request_7
move _43998_ B _19987_ dump_request_0
move _43998_ A2 net4393 select_hold_low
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
move u_dump.select[7]$_SDFFE_PP0P_ D _23213_ select_next_7

# stop tests on the last selected partition
move _43997_ A2 net10978 mask_above_clear_8
move _51742_ B3 _06019_ select_last_n
move _51783_ C _19996_ mask_above_clear_8

# cell KIND NAME PIN=NET ...: a new cell of a spare kind; tie_low is the group's tie-low net
# move INSTANCE PIN OLD NEW: a base pin taken from net OLD to net NEW

# The select terms read copies of stale and pending_zero that have over 140 ps of
# slack, so the epoch compare on the worst path takes no new load. An ao22 mux and
# an oa22 mux with their select pins swapped are the same gate.

# pending zero
cell inverter eco_peak_zero_n A=net1749 Y=peak_zero_n

# lane 0 select terms
cell nor2 eco_peak_select_0 A=net1790 B=net1749 Y=peak_select_0
cell nand2 eco_peak_select_n_0 A=net1780 B=peak_zero_n Y=peak_select_n_0
cell buffer eco_peak_select_0_low A=peak_select_0 Y=peak_select_0_low
cell buffer eco_peak_select_n_0_low A=peak_select_n_0 Y=peak_select_n_0_low
cell buffer eco_peak_select_0_high A=peak_select_0 Y=peak_select_0_high
cell buffer eco_peak_select_n_0_high A=peak_select_n_0 Y=peak_select_n_0_high

# lane 0 peak shift
cell ao22 eco_peak_0_20 A1=peak_select_0_low A2=_08424_ B1=peak_select_n_0_low B2=_08429_ Y=peak_0_20_n
cell oa22 eco_peak_0_21 A1=peak_select_n_0_low A2=_08420_ B1=peak_select_0_low B2=_08424_ Y=peak_0_21_n
cell ao22 eco_peak_0_22 A1=peak_select_0_low A2=_08415_ B1=peak_select_n_0_low B2=_08420_ Y=peak_0_22_n
cell oa22 eco_peak_0_23 A1=peak_select_n_0_low A2=_08409_ B1=peak_select_0_low B2=_08415_ Y=peak_0_23_n
cell ao22 eco_peak_0_24 A1=peak_select_0_low A2=_08404_ B1=peak_select_n_0_low B2=_08409_ Y=peak_0_24_n
cell inverter eco_peak_old_0_26 A=_08401_ Y=peak_old_0_26_n
cell oa22 eco_peak_0_25 A1=peak_select_n_0_low A2=peak_old_0_26_n B1=peak_select_0_low B2=_08404_ Y=peak_0_25_n
cell ao22 eco_peak_0_26 A1=peak_select_0_low A2=_08396_ B1=peak_select_n_0_low B2=_08401_ Y=peak_0_26
cell oa22 eco_peak_0_27 A1=peak_select_n_0_low A2=_08392_ B1=peak_select_0_low B2=_08396_ Y=peak_0_27
cell ao22 eco_peak_0_28 A1=peak_select_0_high A2=_08387_ B1=peak_select_n_0_high B2=_08392_ Y=peak_0_28
cell inverter eco_peak_old_0_30 A=_08381_ Y=peak_old_0_30
cell oa22 eco_peak_0_29 A1=peak_select_n_0_high A2=peak_old_0_30 B1=peak_select_0_high B2=_08387_ Y=peak_0_29
cell ao22 eco_peak_0_30 A1=peak_select_0_high A2=_08377_ B1=peak_select_n_0_high B2=_08381_ Y=peak_0_30_n
cell oa22 eco_peak_0_31 A1=peak_select_n_0_high A2=_08372_ B1=peak_select_0_high B2=_08377_ Y=peak_0_31_n
cell ao22 eco_peak_0_32 A1=peak_select_0_high A2=_08364_ B1=peak_select_n_0_high B2=_08372_ Y=peak_0_32_n
cell inverter eco_peak_old_0_34 A=_08369_ Y=peak_old_0_34_n
cell oa22 eco_peak_0_33 A1=peak_select_n_0_high A2=peak_old_0_34_n B1=peak_select_0_high B2=_08364_ Y=peak_0_33_n
cell ao22 eco_peak_0_34 A1=peak_select_0_high A2=_08448_ B1=peak_select_n_0_high B2=_08369_ Y=peak_0_34
cell oa22 eco_peak_0_35 A1=peak_select_n_0_high A2=tie_low B1=_08448_ B2=tie_low Y=peak_0_35

# lane 0 loads of the converted peak
move _26192_ B2 _08429_ peak_0_20_n
move _26214_ A _08429_ peak_0_20_n
move _26192_ A1 _08424_ peak_0_21_n
move _26193_ B2 _08424_ peak_0_21_n
move _26216_ A _08424_ peak_0_21_n
move _26183_ B2 _08420_ peak_0_22_n
move _26193_ A2 _08420_ peak_0_22_n
move _26218_ A _08420_ peak_0_22_n
move _26183_ A1 _08415_ peak_0_23_n
move _26195_ A1 _08415_ peak_0_23_n
move _26220_ A _08415_ peak_0_23_n
move _26174_ A1 _08409_ peak_0_24_n
move _26195_ B1 _08409_ peak_0_24_n
move _26222_ A _08409_ peak_0_24_n
move _26167_ A _08404_ peak_0_25_n
move _26174_ B1 _08404_ peak_0_25_n
move _26168_ A1 _08401_ peak_0_26
move _26196_ A1 _08401_ peak_0_26
move remap2007 B1 _08401_ peak_0_26
move _26159_ A1 _08396_ peak_0_27
move _26196_ B1 _08396_ peak_0_27
move remap2008 B1 _08396_ peak_0_27
move _26159_ B1 _08392_ peak_0_28
move _26198_ A1 _08392_ peak_0_28
move _26230_ A2 _08392_ peak_0_28
move _26230_ A3 _08392_ peak_0_28
move _26198_ B1 _08387_ peak_0_29
move _26199_ A2 _08387_ peak_0_29
move remap2009 B1 _08387_ peak_0_29
move _26145_ A1 _08381_ peak_0_30_n
move _26150_ A _08381_ peak_0_30_n
move _26145_ B2 _08377_ peak_0_31_n
move _26201_ A1 _08377_ peak_0_31_n
move remap2011 A _08377_ peak_0_31_n
move _26201_ B1 _08372_ peak_0_32_n
move _26202_ A1 _08372_ peak_0_32_n
move remap2013 A _08372_ peak_0_32_n
move _26127_ A _08364_ peak_0_33_n
move _26202_ B1 _08364_ peak_0_33_n
move _26204_ B1 _08369_ peak_0_34
move _26211_ B2 _08369_ peak_0_34
move remap2015 B1 _08369_ peak_0_34
move _26211_ A2 _08448_ peak_0_35
move _26212_ B1 _08448_ peak_0_35
move _26240_ A _08448_ peak_0_35

# lane 1 select terms
cell nor2 eco_peak_select_1 A=_07038_ B=net1749 Y=peak_select_1
cell nand2 eco_peak_select_n_1 A=_07037_ B=peak_zero_n Y=peak_select_n_1
cell buffer eco_peak_select_1_low A=peak_select_1 Y=peak_select_1_low
cell buffer eco_peak_select_n_1_low A=peak_select_n_1 Y=peak_select_n_1_low
cell buffer eco_peak_select_1_high A=peak_select_1 Y=peak_select_1_high
cell buffer eco_peak_select_n_1_high A=peak_select_n_1 Y=peak_select_n_1_high

# lane 1 peak shift
cell ao22 eco_peak_1_20 A1=peak_select_1_low A2=_07155_ B1=peak_select_n_1_low B2=_07151_ Y=peak_1_20
cell oa22 eco_peak_1_21 A1=peak_select_n_1_low A2=_07159_ B1=peak_select_1_low B2=_07155_ Y=peak_1_21
cell ao22 eco_peak_1_22 A1=peak_select_1_low A2=_07163_ B1=peak_select_n_1_low B2=_07159_ Y=peak_1_22
cell oa22 eco_peak_1_23 A1=peak_select_n_1_low A2=_07167_ B1=peak_select_1_low B2=_07163_ Y=peak_1_23
cell ao22 eco_peak_1_24 A1=peak_select_1_low A2=_07171_ B1=peak_select_n_1_low B2=_07167_ Y=peak_1_24
cell oa22 eco_peak_1_25 A1=peak_select_n_1_low A2=_07175_ B1=peak_select_1_low B2=_07171_ Y=peak_1_25
cell ao22 eco_peak_1_26 A1=peak_select_1_low A2=_07179_ B1=peak_select_n_1_low B2=_07175_ Y=peak_1_26
cell oa22 eco_peak_1_27 A1=peak_select_n_1_low A2=_07183_ B1=peak_select_1_low B2=_07179_ Y=peak_1_27
cell ao22 eco_peak_1_28 A1=peak_select_1_high A2=_07187_ B1=peak_select_n_1_high B2=_07183_ Y=peak_1_28
cell oa22 eco_peak_1_29 A1=peak_select_n_1_high A2=_07191_ B1=peak_select_1_high B2=_07187_ Y=peak_1_29
cell ao22 eco_peak_1_30 A1=peak_select_1_high A2=_07195_ B1=peak_select_n_1_high B2=_07191_ Y=peak_1_30
cell oa22 eco_peak_1_31 A1=peak_select_n_1_high A2=_07199_ B1=peak_select_1_high B2=_07195_ Y=peak_1_31
cell ao22 eco_peak_1_32 A1=peak_select_1_high A2=_07203_ B1=peak_select_n_1_high B2=_07199_ Y=peak_1_32
cell oa22 eco_peak_1_33 A1=peak_select_n_1_high A2=_07207_ B1=peak_select_1_high B2=_07203_ Y=peak_1_33
cell ao22 eco_peak_1_34 A1=peak_select_1_high A2=_07211_ B1=peak_select_n_1_high B2=_07207_ Y=peak_1_34
cell oa22 eco_peak_1_35 A1=peak_select_n_1_high A2=tie_low B1=_07211_ B2=tie_low Y=peak_1_35

# lane 1 loads of the converted peak
move _26741_ B _07151_ peak_1_20
move u_update.write_value[1][20]$_DFF_P_ D _07151_ peak_1_20
move _26744_ B _07155_ peak_1_21
move u_update.write_value[1][21]$_DFF_P_ D _07155_ peak_1_21
move _26747_ B _07159_ peak_1_22
move u_update.write_value[1][22]$_DFF_P_ D _07159_ peak_1_22
move _26750_ B _07163_ peak_1_23
move u_update.write_value[1][23]$_DFF_P_ D _07163_ peak_1_23
move _26753_ B _07167_ peak_1_24
move u_update.write_value[1][24]$_DFF_P_ D _07167_ peak_1_24
move _26756_ B _07171_ peak_1_25
move u_update.write_value[1][25]$_DFF_P_ D _07171_ peak_1_25
move _26759_ B _07175_ peak_1_26
move u_update.write_value[1][26]$_DFF_P_ D _07175_ peak_1_26
move _26762_ B _07179_ peak_1_27
move u_update.write_value[1][27]$_DFF_P_ D _07179_ peak_1_27
move _26765_ B _07183_ peak_1_28
move u_update.write_value[1][28]$_DFF_P_ D _07183_ peak_1_28
move _26768_ B _07187_ peak_1_29
move u_update.write_value[1][29]$_DFF_P_ D _07187_ peak_1_29
move _26771_ B _07191_ peak_1_30
move u_update.write_value[1][30]$_DFF_P_ D _07191_ peak_1_30
move _26774_ B _07195_ peak_1_31
move u_update.write_value[1][31]$_DFF_P_ D _07195_ peak_1_31
move _26777_ B _07199_ peak_1_32
move u_update.write_value[1][32]$_DFF_P_ D _07199_ peak_1_32
move _26780_ B _07203_ peak_1_33
move u_update.write_value[1][33]$_DFF_P_ D _07203_ peak_1_33
move _26783_ B _07207_ peak_1_34
move u_update.write_value[1][34]$_DFF_P_ D _07207_ peak_1_34
move _26786_ B _07211_ peak_1_35
move u_update.write_value[1][35]$_DFF_P_ D _07211_ peak_1_35

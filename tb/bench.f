+incdir+rtl
-y sim
+libext+.v
rtl/bet_clock_gate.sv
rtl/bet_sync.sv
rtl/bet_reset_sync.sv
rtl/bet_sram_128x64.sv
rtl/bet_bank.sv
rtl/bet_ingress.sv
rtl/bet_update.sv
rtl/bet_aging.sv
rtl/bet_tracker.sv
rtl/bet_dump_rd.sv
rtl/bet_part.sv
rtl/bet_dist.sv
rtl/bet_apb.sv
rtl/bet_apb_cdc.sv
rtl/bet_regs.sv
rtl/bet_merge.sv
rtl/bet_dump.sv
rtl/bet_top.sv
tb/bet_tb.sv

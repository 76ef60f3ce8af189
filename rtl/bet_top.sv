module bet_top (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [15:0]  rpt_valid,
  input  wire [767:0] rpt_data,
  output wire [15:0]  rpt_ready,

  input  wire         apb_pclk,
  input  wire         apb_presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  output wire         dump_tvalid,
  input  wire         dump_tready,
  output wire [63:0]  dump_tdata,
  output wire         dump_tlast,

  input  wire         scan_en,
  input  wire         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [18:0]  scan_out
);

  wire         core_rst_n;
  wire         apb_rst_n;
  reg          part_rst_n;
  reg  [7:0]   sts_ready;
  reg  [7:0]   sts_sweep;
  wire         init_done = &sts_ready;

  wire [15:0]  part_rpt_valid;
  wire [767:0] part_rpt_data;
  wire [15:0]  part_rpt_ready;
  wire [7:0]   part_sts_ready;
  wire [7:0]   part_sts_sweep;
  wire [7:0]   age_start;
  wire [7:0]   clr_start;
  wire [7:0]   wp_req;
  wire [7:0]   wp_ready;
  wire [7:0]   wp_valid;
  wire [7:0]   wp_last;
  wire [239:0] wp_data;
  wire [7:0]   dmp_req;
  wire [7:0]   dmp_ready;
  wire [7:0]   dmp_valid;
  wire [7:0]   dmp_last;
  wire [511:0] dmp_data;

  wire         cdc_start;
  wire         cdc_abandon;
  wire [9:0]   cdc_start_address;
  wire         cdc_start_write;
  wire [31:0]  cdc_start_wdata;
  wire         cdc_done;
  wire [31:0]  cdc_done_rdata;
  wire         cdc_done_write;
  wire         core_ready_sync;
  wire         reg_execute;
  wire [9:0]   reg_address;
  wire         reg_write;
  wire [31:0]  reg_wdata;
  wire [31:0]  reg_rdata;

  wire         merge_start;
  wire         merge_busy;
  wire         merge_done;
  wire [8:0]   merge_read_slot;
  wire [31:0]  merge_read_entry;
  wire [31:0]  merge_read_score;
  wire         dump_start;
  wire         dump_busy;

  // resets
  bet_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  bet_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // the partitions take their reset from a spine register, so that the
  // boundary path is register to register like every other partition input
  always @(posedge clk) begin
    if (!core_rst_n) begin
      part_rst_n <= 1'b0;
    end else begin
      part_rst_n <= 1'b1;
    end
  end

  // partition status
  always @(posedge clk) begin
    if (!core_rst_n) begin
      sts_ready <= 8'd0;
      sts_sweep <= 8'd0;
    end else begin
      sts_ready <= part_sts_ready;
      sts_sweep <= part_sts_sweep;
    end
  end

  // report distribution
  bet_dist u_dist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_rst_n      (rst_n),
    .part_sts_ready (sts_ready),
    .port_valid     (rpt_valid),
    .port_data      (rpt_data),
    .port_ready     (rpt_ready),
    .part_valid     (part_rpt_valid),
    .part_data      (part_rpt_data),
    .part_ready     (part_rpt_ready)
  );

  // apb slave and crossing
  bet_apb u_apb (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .start           (cdc_start),
    .abandon         (cdc_abandon),
    .start_address   (cdc_start_address),
    .start_write     (cdc_start_write),
    .start_wdata     (cdc_start_wdata),
    .done            (cdc_done),
    .done_rdata      (cdc_done_rdata),
    .done_write      (cdc_done_write),
    .core_ready_sync (core_ready_sync)
  );

  bet_apb_cdc u_apb_cdc (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .start           (cdc_start),
    .abandon         (cdc_abandon),
    .start_address   (cdc_start_address),
    .start_write     (cdc_start_write),
    .start_wdata     (cdc_start_wdata),
    .done            (cdc_done),
    .done_rdata      (cdc_done_rdata),
    .done_write      (cdc_done_write),
    .core_ready_sync (core_ready_sync),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .execute         (reg_execute),
    .address         (reg_address),
    .write           (reg_write),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata)
  );

  // registers, aging timer, sweep and clear
  bet_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .execute          (reg_execute),
    .address          (reg_address),
    .write            (reg_write),
    .wdata            (reg_wdata),
    .rdata            (reg_rdata),
    .init_done        (init_done),
    .part_sts_sweep   (sts_sweep),
    .age_start        (age_start),
    .clr_start        (clr_start),
    .merge_start      (merge_start),
    .merge_busy       (merge_busy),
    .merge_done       (merge_done),
    .merge_read_slot  (merge_read_slot),
    .merge_read_entry (merge_read_entry),
    .merge_read_score (merge_read_score),
    .dump_start       (dump_start),
    .dump_busy        (dump_busy)
  );

  // worst-page merge
  bet_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .init_done  (init_done),
    .start      (merge_start),
    .busy       (merge_busy),
    .done       (merge_done),
    .wp_req     (wp_req),
    .wp_ready   (wp_ready),
    .wp_valid   (wp_valid),
    .wp_last    (wp_last),
    .wp_data    (wp_data),
    .read_slot  (merge_read_slot),
    .read_entry (merge_read_entry),
    .read_score (merge_read_score)
  );

  // table dump
  bet_dump u_dump (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pin_rst_n   (rst_n),
    .init_done   (init_done),
    .start       (dump_start),
    .busy        (dump_busy),
    .dmp_req     (dmp_req),
    .dmp_ready   (dmp_ready),
    .dmp_valid   (dmp_valid),
    .dmp_last    (dmp_last),
    .dmp_data    (dmp_data),
    .dump_tvalid (dump_tvalid),
    .dump_tready (dump_tready),
    .dump_tdata  (dump_tdata),
    .dump_tlast  (dump_tlast)
  );

  // partitions
  bet_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[1:0]),
    .rpt_data  (part_rpt_data[95:0]),
    .rpt_ready (part_rpt_ready[1:0]),
    .age_start (age_start[0]),
    .clr_start (clr_start[0]),
    .wp_req    (wp_req[0]),
    .wp_ready  (wp_ready[0]),
    .wp_valid  (wp_valid[0]),
    .wp_last   (wp_last[0]),
    .wp_data   (wp_data[29:0]),
    .dmp_req   (dmp_req[0]),
    .dmp_ready (dmp_ready[0]),
    .dmp_valid (dmp_valid[0]),
    .dmp_last  (dmp_last[0]),
    .dmp_data  (dmp_data[63:0]),
    .sts_ready (part_sts_ready[0]),
    .sts_sweep (part_sts_sweep[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  bet_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[3:2]),
    .rpt_data  (part_rpt_data[191:96]),
    .rpt_ready (part_rpt_ready[3:2]),
    .age_start (age_start[1]),
    .clr_start (clr_start[1]),
    .wp_req    (wp_req[1]),
    .wp_ready  (wp_ready[1]),
    .wp_valid  (wp_valid[1]),
    .wp_last   (wp_last[1]),
    .wp_data   (wp_data[59:30]),
    .dmp_req   (dmp_req[1]),
    .dmp_ready (dmp_ready[1]),
    .dmp_valid (dmp_valid[1]),
    .dmp_last  (dmp_last[1]),
    .dmp_data  (dmp_data[127:64]),
    .sts_ready (part_sts_ready[1]),
    .sts_sweep (part_sts_sweep[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  bet_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[5:4]),
    .rpt_data  (part_rpt_data[287:192]),
    .rpt_ready (part_rpt_ready[5:4]),
    .age_start (age_start[2]),
    .clr_start (clr_start[2]),
    .wp_req    (wp_req[2]),
    .wp_ready  (wp_ready[2]),
    .wp_valid  (wp_valid[2]),
    .wp_last   (wp_last[2]),
    .wp_data   (wp_data[89:60]),
    .dmp_req   (dmp_req[2]),
    .dmp_ready (dmp_ready[2]),
    .dmp_valid (dmp_valid[2]),
    .dmp_last  (dmp_last[2]),
    .dmp_data  (dmp_data[191:128]),
    .sts_ready (part_sts_ready[2]),
    .sts_sweep (part_sts_sweep[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  bet_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[7:6]),
    .rpt_data  (part_rpt_data[383:288]),
    .rpt_ready (part_rpt_ready[7:6]),
    .age_start (age_start[3]),
    .clr_start (clr_start[3]),
    .wp_req    (wp_req[3]),
    .wp_ready  (wp_ready[3]),
    .wp_valid  (wp_valid[3]),
    .wp_last   (wp_last[3]),
    .wp_data   (wp_data[119:90]),
    .dmp_req   (dmp_req[3]),
    .dmp_ready (dmp_ready[3]),
    .dmp_valid (dmp_valid[3]),
    .dmp_last  (dmp_last[3]),
    .dmp_data  (dmp_data[255:192]),
    .sts_ready (part_sts_ready[3]),
    .sts_sweep (part_sts_sweep[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  bet_part u_part4 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[9:8]),
    .rpt_data  (part_rpt_data[479:384]),
    .rpt_ready (part_rpt_ready[9:8]),
    .age_start (age_start[4]),
    .clr_start (clr_start[4]),
    .wp_req    (wp_req[4]),
    .wp_ready  (wp_ready[4]),
    .wp_valid  (wp_valid[4]),
    .wp_last   (wp_last[4]),
    .wp_data   (wp_data[149:120]),
    .dmp_req   (dmp_req[4]),
    .dmp_ready (dmp_ready[4]),
    .dmp_valid (dmp_valid[4]),
    .dmp_last  (dmp_last[4]),
    .dmp_data  (dmp_data[319:256]),
    .sts_ready (part_sts_ready[4]),
    .sts_sweep (part_sts_sweep[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  bet_part u_part5 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[11:10]),
    .rpt_data  (part_rpt_data[575:480]),
    .rpt_ready (part_rpt_ready[11:10]),
    .age_start (age_start[5]),
    .clr_start (clr_start[5]),
    .wp_req    (wp_req[5]),
    .wp_ready  (wp_ready[5]),
    .wp_valid  (wp_valid[5]),
    .wp_last   (wp_last[5]),
    .wp_data   (wp_data[179:150]),
    .dmp_req   (dmp_req[5]),
    .dmp_ready (dmp_ready[5]),
    .dmp_valid (dmp_valid[5]),
    .dmp_last  (dmp_last[5]),
    .dmp_data  (dmp_data[383:320]),
    .sts_ready (part_sts_ready[5]),
    .sts_sweep (part_sts_sweep[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  bet_part u_part6 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[13:12]),
    .rpt_data  (part_rpt_data[671:576]),
    .rpt_ready (part_rpt_ready[13:12]),
    .age_start (age_start[6]),
    .clr_start (clr_start[6]),
    .wp_req    (wp_req[6]),
    .wp_ready  (wp_ready[6]),
    .wp_valid  (wp_valid[6]),
    .wp_last   (wp_last[6]),
    .wp_data   (wp_data[209:180]),
    .dmp_req   (dmp_req[6]),
    .dmp_ready (dmp_ready[6]),
    .dmp_valid (dmp_valid[6]),
    .dmp_last  (dmp_last[6]),
    .dmp_data  (dmp_data[447:384]),
    .sts_ready (part_sts_ready[6]),
    .sts_sweep (part_sts_sweep[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  bet_part u_part7 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .rpt_valid (part_rpt_valid[15:14]),
    .rpt_data  (part_rpt_data[767:672]),
    .rpt_ready (part_rpt_ready[15:14]),
    .age_start (age_start[7]),
    .clr_start (clr_start[7]),
    .wp_req    (wp_req[7]),
    .wp_ready  (wp_ready[7]),
    .wp_valid  (wp_valid[7]),
    .wp_last   (wp_last[7]),
    .wp_data   (wp_data[239:210]),
    .dmp_req   (dmp_req[7]),
    .dmp_ready (dmp_ready[7]),
    .dmp_valid (dmp_valid[7]),
    .dmp_last  (dmp_last[7]),
    .dmp_data  (dmp_data[511:448]),
    .sts_ready (part_sts_ready[7]),
    .sts_sweep (part_sts_sweep[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // the top's own chains are stitched in the layout flow
  assign scan_out[18:16] = 3'b000;

endmodule

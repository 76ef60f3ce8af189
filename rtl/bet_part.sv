module bet_part (
  input  wire         clk,
  input  wire         rst_n,
  input  wire  [1:0]  rpt_valid,
  input  wire  [95:0] rpt_data,
  output wire  [1:0]  rpt_ready,
  input  wire         age_start,
  input  wire         clr_start,
  input  wire         wp_req,
  input  wire         wp_ready,
  output wire         wp_valid,
  output wire  [29:0] wp_data,
  output wire         wp_last,
  input  wire         dmp_req,
  input  wire         dmp_ready,
  output wire         dmp_valid,
  output wire  [63:0] dmp_data,
  output wire         dmp_last,
  output wire         sts_ready,
  output wire         sts_sweep,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [1:0]  scan_in,
  output wire  [1:0]  scan_out
);

  logic              reset_n;
  logic              report_issue;
  logic [47:0]       report_word;
  logic              background_issue;
  logic              background_dump;
  logic [9:0]        background_index;
  logic              init_write;
  logic [6:0]        init_word;
  logic              init_done;
  logic              epoch;
  logic              pending_zero;
  logic              toggle;
  logic              toggle_zero;
  logic              sweep_active;
  logic              dump_request;
  logic [9:0]        dump_index;
  logic [7:0]        report_read_bank;
  logic [6:0]        report_read_word;
  logic [7:0]        background_read_bank;
  logic [6:0]        background_read_word;
  logic [7:0][63:0]  bank_read_data;
  logic [7:0]        report_write_bank;
  logic [6:0]        report_write_word;
  logic [63:0]       report_write_data;
  logic [7:0]        background_write_bank;
  logic [6:0]        background_write_word;
  logic [63:0]       background_write_data;
  logic [7:0]        bank_write_enable;
  logic [6:0]        bank_write_word [8];
  logic              report_done;
  logic [9:0]        report_done_index;
  logic [19:0]       report_done_score;
  logic              report_done_epoch;
  logic              dump_done;
  logic [9:0]        dump_done_index;
  logic [62:0]       dump_done_value;

  // the registered port reset is the partition's reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out = 2'b00;

  bet_ingress u_ingress (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (init_done),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .issue        (report_issue),
    .issue_report (report_word)
  );

  bet_aging u_aging (
    .clk              (clk),
    .reset_n          (reset_n),
    .age_start        (age_start),
    .clr_start        (clr_start),
    .sts_ready        (sts_ready),
    .sts_sweep        (sts_sweep),
    .report_issue     (report_issue),
    .report_bank      (report_word[2:0]),
    .dump_request     (dump_request),
    .dump_index       (dump_index),
    .background_issue (background_issue),
    .background_dump  (background_dump),
    .background_index (background_index),
    .init_write       (init_write),
    .init_word        (init_word),
    .init_done        (init_done),
    .epoch            (epoch),
    .pending_zero     (pending_zero),
    .toggle           (toggle),
    .toggle_zero      (toggle_zero),
    .sweep_active     (sweep_active)
  );

  bet_update u_update (
    .clk                   (clk),
    .reset_n               (reset_n),
    .report_issue          (report_issue),
    .report_word           (report_word),
    .background_issue      (background_issue),
    .background_dump       (background_dump),
    .background_index      (background_index),
    .epoch                 (epoch),
    .pending_zero          (pending_zero),
    .init_write            (init_write),
    .init_word             (init_word),
    .report_read_bank      (report_read_bank),
    .report_read_word      (report_read_word),
    .background_read_bank  (background_read_bank),
    .background_read_word  (background_read_word),
    .bank_read_data        (bank_read_data),
    .report_write_bank     (report_write_bank),
    .report_write_word     (report_write_word),
    .report_write_data     (report_write_data),
    .background_write_bank (background_write_bank),
    .background_write_word (background_write_word),
    .background_write_data (background_write_data),
    .report_done           (report_done),
    .report_done_index     (report_done_index),
    .report_done_score     (report_done_score),
    .report_done_epoch     (report_done_epoch),
    .dump_done             (dump_done),
    .dump_done_index       (dump_done_index),
    .dump_done_value       (dump_done_value)
  );

  generate
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      bet_bank u_bank (
        .clk                   (clk),
        .reset_n               (reset_n),
        .report_read           (report_read_bank[bank]),
        .report_read_word      (report_read_word),
        .background_read       (background_read_bank[bank]),
        .background_read_word  (background_read_word),
        .report_write          (report_write_bank[bank]),
        .report_write_word     (report_write_word),
        .report_write_data     (report_write_data),
        .background_write      (background_write_bank[bank]),
        .background_write_word (background_write_word),
        .background_write_data (background_write_data),
        .read_data             (bank_read_data[bank]),
        .write_enable          (bank_write_enable[bank]),
        .write_word            (bank_write_word[bank])
      );
    end
  endgenerate

  bet_tracker u_tracker (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .insert_valid (report_done),
    .insert_index (report_done_index),
    .insert_score (report_done_score),
    .insert_epoch (report_done_epoch),
    .epoch        (epoch),
    .pending_zero (pending_zero),
    .toggle       (toggle),
    .toggle_zero  (toggle_zero),
    .wp_req       (wp_req),
    .wp_ready     (wp_ready),
    .wp_valid     (wp_valid),
    .wp_data      (wp_data),
    .wp_last      (wp_last)
  );

  bet_dump_rd u_dump_rd (
    .clk          (clk),
    .reset_n      (reset_n),
    .dmp_req      (dmp_req),
    .dmp_ready    (dmp_ready),
    .dmp_valid    (dmp_valid),
    .dmp_data     (dmp_data),
    .dmp_last     (dmp_last),
    .read_request (dump_request),
    .read_index   (dump_index),
    .read_grant   (background_dump),
    .done         (dump_done),
    .done_index   (dump_done_index),
    .done_value   (dump_done_value)
  );

  // The checks hold off while either reset is low and for five cycles after,
  // so that a random start state before the first reset does not trip them.
  logic       port_taken;
  logic [9:0] port_index;

  assign port_taken = rpt_ready[0] || rpt_ready[1];
  assign port_index = rpt_ready[1] ? rpt_data[57:48] : rpt_data[9:0];

  // a report taken in cycle 0 is at the bank write pins in cycle 5, unless a reset came between
  report_written : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    $past(port_taken, 5)
    && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
    |-> report_done
        && report_done_index == $past(port_index, 5)
        && bank_write_enable[$past(port_index[2:0], 5)]
        && bank_write_word[$past(port_index[2:0], 5)] == $past(port_index[9:3], 5));

  report_from_port : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    report_done
    && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
    |-> $past(port_taken, 5));

  one_grant : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
    |-> !(rpt_ready[0] && rpt_ready[1]));

  // lanes on different banks
  one_reader : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
    |-> (report_read_bank & background_read_bank) == 8'd0);

  one_writer : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
    |-> (report_write_bank & background_write_bank) == 8'd0);

  dump_read_asked : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    background_dump
    && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
    |-> dump_request);

  // sweep_active covers the walker and its last write in the forwarding window,
  // so every value still in flight carries the current epoch when it toggles
  epoch_one_step : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    toggle
    && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
    |-> !sweep_active && (!report_done || report_done_epoch == epoch));

endmodule

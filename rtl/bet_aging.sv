module bet_aging (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        age_start,
  input  wire        clr_start,
  output logic       sts_ready,
  output logic       sts_sweep,
  input  wire        report_issue,
  input  wire  [2:0] report_bank,
  input  wire        dump_request,
  input  wire  [9:0] dump_index,
  output logic       background_issue,
  output logic       background_dump,
  output logic [9:0] background_index,
  output logic       init_write,
  output logic [6:0] init_word,
  output logic       init_done,
  output logic       epoch,
  output logic       pending_zero,
  output logic       toggle,
  output logic       toggle_zero,
  output logic       sweep_active
);

  logic       age_q;
  logic       clr_q;
  logic       ready_seen;
  logic       sweep_seen;
  logic [6:0] walk_word [8];
  logic [7:0] bank_done;
  logic [2:0] drain;
  logic       walk_finished;
  logic [3:0] report_gap;
  logic [3:0] background_gap;
  logic       slot_open;
  logic [7:0] free_bank;
  logic [7:0] walk_ready;
  logic [2:0] walk_bank;
  logic       walk_want;
  logic       dump_want;
  logic       walk_grant;
  logic       dump_grant;
  logic       dump_turn;

  // edge registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_q <= 1'b0;
      clr_q <= 1'b0;
      sts_ready <= 1'b0;
      sts_sweep <= 1'b0;
      ready_seen <= 1'b0;
      sweep_seen <= 1'b0;
    end else begin
      age_q <= age_start;
      clr_q <= clr_start;
      sts_ready <= init_done;
      sts_sweep <= sweep_active;
      ready_seen <= sts_ready;
      sweep_seen <= sts_sweep;
    end
  end

  // table init after reset, all banks at once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_write <= 1'b1;
      init_word <= 7'd0;
      init_done <= 1'b0;
    end else if (init_write) begin
      init_word <= init_word + 7'd1;
      if (init_word == 7'd127) begin
        init_write <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // A request is judged by the status that the port showed in its own cycle
  // (ready_seen, sweep_seen), so one that meets a falling sts_sweep is dropped
  // as the top saw it.
  assign toggle = (age_q || clr_q) && ready_seen && !sweep_seen && !sweep_active;
  assign toggle_zero = clr_q;

  // walker, one word counter a bank
  assign walk_finished = (bank_done == 8'hff);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= 1'b0;
      pending_zero <= 1'b0;
      sweep_active <= 1'b0;
      bank_done <= 8'hff;
      drain <= 3'd0;
    end else if (toggle) begin
      epoch <= !epoch;
      pending_zero <= toggle_zero;
      sweep_active <= 1'b1;
      bank_done <= 8'h00;
      drain <= 3'd0;
    end else if (sweep_active) begin
      if (walk_grant) begin
        bank_done[walk_bank] <= (walk_word[walk_bank] == 7'd127);
      end
      if (walk_finished) begin
        drain <= drain + 3'd1;
        // last walker write leaves the second hold stage six cycles after issue
        if (drain == 3'd6) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (toggle) begin
      for (int bank = 0; bank < 8; bank++) begin
        walk_word[bank] <= 7'd0;
      end
    end else if (walk_grant) begin
      walk_word[walk_bank] <= walk_word[walk_bank] + 7'd1;
    end
  end

  // rate limit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_gap <= 4'd15;
      background_gap <= 4'd15;
    end else begin
      if (report_issue) begin
        report_gap <= 4'd0;
      end else if (report_gap != 4'd15) begin
        report_gap <= report_gap + 4'd1;
      end
      if (background_issue) begin
        background_gap <= 4'd0;
      end else if (background_gap != 4'd15) begin
        background_gap <= background_gap + 4'd1;
      end
    end
  end

  assign slot_open = init_done && ((!report_issue && report_gap == 4'd15) || background_gap == 4'd15);

  // background lane, only on banks that the report lane leaves free
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      free_bank[bank] = !(report_issue && report_bank == bank[2:0]);
      walk_ready[bank] = sweep_active && !bank_done[bank] && free_bank[bank];
    end
    walk_bank = 3'd0;
    for (int bank = 7; bank >= 0; bank--) begin
      if (walk_ready[bank]) begin
        walk_bank = bank[2:0];
      end
    end
  end

  assign walk_want = slot_open && (walk_ready != 8'd0);
  assign dump_want = slot_open && dump_request && free_bank[dump_index[2:0]];
  assign dump_grant = dump_want && (dump_turn || !walk_want);
  assign walk_grant = walk_want && !dump_grant;

  // the walker and the dump reader take turns while both wait
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dump_turn <= 1'b0;
    end else if (walk_grant || dump_grant) begin
      dump_turn <= walk_grant;
    end
  end

  assign background_issue = walk_grant || dump_grant;
  assign background_dump = dump_grant;
  assign background_index = dump_grant ? dump_index : {walk_word[walk_bank], walk_bank};

endmodule

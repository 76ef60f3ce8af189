module bet_update (
  input  wire              clk,
  input  wire              reset_n,
  input  wire              report_issue,
  input  wire  [47:0]      report_word,
  input  wire              background_issue,
  input  wire              background_dump,
  input  wire  [9:0]       background_index,
  input  wire              epoch,
  input  wire              pending_zero,
  input  wire              init_write,
  input  wire  [6:0]       init_word,
  output logic [7:0]       report_read_bank,
  output logic [6:0]       report_read_word,
  output logic [7:0]       background_read_bank,
  output logic [6:0]       background_read_word,
  input  wire  [7:0][63:0] bank_read_data,
  output logic [7:0]       report_write_bank,
  output logic [6:0]       report_write_word,
  output logic [63:0]      report_write_data,
  output logic [7:0]       background_write_bank,
  output logic [6:0]       background_write_word,
  output logic [63:0]      background_write_data,
  output logic             report_done,
  output logic [9:0]       report_done_index,
  output logic [19:0]      report_done_score,
  output logic             report_done_epoch,
  output logic             dump_done,
  output logic [9:0]       dump_done_index,
  output logic [62:0]      dump_done_value
);

  localparam integer REPORT = 0;
  localparam integer BACKGROUND = 1;

  // lane 0 carries reports, lane 1 walker and dump reads
  logic [1:0]  read_valid;
  logic [9:0]  read_index [2];
  logic        read_dump;
  logic [13:0] read_corrected;
  logic [15:0] read_syndrome;
  logic [7:0]  read_iterations;

  logic [1:0]  select_valid;
  logic [9:0]  select_index [2];
  logic        select_dump;
  logic [13:0] select_corrected;
  logic [15:0] select_syndrome;
  logic [7:0]  select_iterations;
  logic [63:0] select_memory [2];
  logic [5:0]  select_forward [2];
  logic [1:0]  near [2];
  logic [1:0]  middle [2];
  logic [1:0]  far [2];

  logic [1:0]  add_valid;
  logic [1:0]  add_source;
  logic [9:0]  add_index [2];
  logic        add_dump;
  logic [13:0] add_corrected;
  logic [15:0] add_syndrome;
  logic [7:0]  add_iterations;
  logic [63:0] add_memory [2];
  logic [5:0]  add_forward [2];
  logic [1:0]  add_from_memory;

  logic [1:0]  write_source;
  logic        write_dump;
  logic [9:0]  write_index [2];
  logic [63:0] write_value [2];

  logic [1:0]  hold1_source;
  logic [9:0]  hold1_index [2];
  logic [63:0] hold1_value [2];

  logic [63:0] hold2_value [2];

  logic [63:0] source_value [6];
  logic [63:0] stored [2];
  logic [1:0]  stale;
  logic [63:0] current [2];
  logic [20:0] corrected_sum;
  logic [16:0] iterations_sum;
  logic [63:0] report_result;

  // issue, cycle 1
  assign report_read_bank = report_issue ? (8'd1 << report_word[2:0]) : 8'd0;
  assign report_read_word = report_word[9:3];
  assign background_read_bank = background_issue ? (8'd1 << background_index[2:0]) : 8'd0;
  assign background_read_word = background_index[9:3];

  // read address at the banks, cycle 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {background_issue, report_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_index[REPORT] <= report_word[9:0];
    read_corrected <= report_word[23:10];
    read_syndrome <= report_word[39:24];
    read_iterations <= report_word[47:40];
    read_index[BACKGROUND] <= background_index;
    read_dump <= background_dump;
  end

  // read data select and forwarding compare, cycle 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 2'b00;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= read_index;
    select_dump <= read_dump;
    select_corrected <= read_corrected;
    select_syndrome <= read_syndrome;
    select_iterations <= read_iterations;
  end

  // An operation reads at the edge that ends its cycle 2 and writes at the
  // edge that ends its cycle 5. One issued d slots later reads at or before
  // that write for d = 1, 2 and 3 (at d = 3 on the same edge, whose read data
  // is not used), so it takes the result from the write stage, the first or the
  // second hold stage, youngest first. Both lanes are compared.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      select_memory[lane] = bank_read_data[select_index[lane][2:0]];
      for (int other = 0; other < 2; other++) begin
        near[lane][other] = add_source[other] && (add_index[other] == select_index[lane]);
        middle[lane][other] = write_source[other] && (write_index[other] == select_index[lane]);
        far[lane][other] = hold1_source[other] && (hold1_index[other] == select_index[lane]);
      end
      if (near[lane] != 2'b00) begin
        select_forward[lane] = {4'b0000, near[lane]};
      end else if (middle[lane] != 2'b00) begin
        select_forward[lane] = {2'b00, middle[lane], 2'b00};
      end else begin
        select_forward[lane] = {far[lane], 4'b0000};
      end
    end
  end

  // add, cycle 4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      add_valid <= 2'b00;
    end else begin
      add_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_index <= select_index;
    add_dump <= select_dump;
    add_corrected <= select_corrected;
    add_syndrome <= select_syndrome;
    add_iterations <= select_iterations;
    add_memory <= select_memory;
    add_forward <= select_forward;
    for (int lane = 0; lane < 2; lane++) begin
      add_from_memory[lane] <= (select_forward[lane] == 6'd0);
    end
  end

  assign add_source = {add_valid[BACKGROUND] && !add_dump, add_valid[REPORT]};

  always_comb begin
    source_value[0] = write_value[REPORT];
    source_value[1] = write_value[BACKGROUND];
    source_value[2] = hold1_value[REPORT];
    source_value[3] = hold1_value[BACKGROUND];
    source_value[4] = hold2_value[REPORT];
    source_value[5] = hold2_value[BACKGROUND];
  end

  // forward select, then the pending halve or zero for an old epoch tag
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      stored[lane] = {64{add_from_memory[lane]}} & add_memory[lane];
      for (int source = 0; source < 6; source++) begin
        stored[lane] = stored[lane] | ({64{add_forward[lane][source]}} & source_value[source]);
      end

      stale[lane] = stored[lane][63] != epoch;
      if (!stale[lane]) begin
        current[lane] = stored[lane];
      end else if (pending_zero) begin
        current[lane] = {epoch, 63'd0};
      end else begin
        current[lane][63] = epoch;
        current[lane][62:60] = (stored[lane][62:60] == 3'd7) ? 3'd7 : stored[lane][62:60] + 3'd1;
        current[lane][59:52] = {1'b0, stored[lane][59:53]};
        current[lane][51:36] = {1'b0, stored[lane][51:37]};
        current[lane][35:20] = stored[lane][35:20];
        current[lane][19:0] = {1'b0, stored[lane][19:1]};
      end
    end
  end

  // saturating report update
`ifdef BET_GRADE_900
  logic [19:0] corrected_total;
  logic [15:0] iterations_total;

  // prefix adders for the faster grade, saturating on their group carry
  bet_sat_add #(.WIDTH(20), .ADDEND_WIDTH(14)) u_corrected_add (
    .total  (current[REPORT][19:0]),
    .addend (add_corrected),
    .result (corrected_total)
  );

  bet_sat_add #(.WIDTH(16), .ADDEND_WIDTH(8)) u_iterations_add (
    .total  (current[REPORT][51:36]),
    .addend (add_iterations),
    .result (iterations_total)
  );

  always_comb begin
    report_result[63] = epoch;
    report_result[62:60] = 3'd0;
    report_result[59:52] = (current[REPORT][59:52] == 8'hff) ? 8'hff : current[REPORT][59:52] + 8'd1;
    report_result[51:36] = iterations_total;
    report_result[35:20] = (add_syndrome > current[REPORT][35:20]) ? add_syndrome : current[REPORT][35:20];
    report_result[19:0] = corrected_total;
  end
`else
  always_comb begin
    corrected_sum = {1'b0, current[REPORT][19:0]} + {7'd0, add_corrected};
    iterations_sum = {1'b0, current[REPORT][51:36]} + {9'd0, add_iterations};

    report_result[63] = epoch;
    report_result[62:60] = 3'd0;
    report_result[59:52] = (current[REPORT][59:52] == 8'hff) ? 8'hff : current[REPORT][59:52] + 8'd1;
    report_result[51:36] = iterations_sum[16] ? 16'hffff : iterations_sum[15:0];
    report_result[35:20] = (add_syndrome > current[REPORT][35:20]) ? add_syndrome : current[REPORT][35:20];
    report_result[19:0] = corrected_sum[20] ? 20'hfffff : corrected_sum[19:0];
  end
`endif

  // bank write requests, taken into the bank registers at the end of cycle 4
  assign report_write_bank = add_valid[REPORT] ? (8'd1 << add_index[REPORT][2:0]) : 8'd0;
  assign report_write_word = add_index[REPORT][9:3];
  assign report_write_data = report_result;

  always_comb begin
    if (init_write) begin
      background_write_bank = 8'hff;
      background_write_word = init_word;
      background_write_data = 64'd0;
    end else begin
      background_write_bank = (add_source[BACKGROUND] && stale[BACKGROUND]) ? (8'd1 << add_index[BACKGROUND][2:0]) : 8'd0;
      background_write_word = add_index[BACKGROUND][9:3];
      background_write_data = current[BACKGROUND];
    end
  end

  // write stage and hold stages; the second hold stage is only read by the
  // forward select, since its compare was made a cycle earlier
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_source <= 2'b00;
      write_dump <= 1'b0;
      hold1_source <= 2'b00;
    end else begin
      write_source <= add_source;
      write_dump <= add_valid[BACKGROUND] && add_dump;
      hold1_source <= write_source;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= add_index;
    write_value[REPORT] <= report_result;
    write_value[BACKGROUND] <= current[BACKGROUND];
    hold1_index <= write_index;
    hold1_value <= write_value;
    hold2_value <= hold1_value;
  end

  assign report_done = write_source[REPORT];
  assign report_done_index = write_index[REPORT];
  assign report_done_score = write_value[REPORT][19:0];
  assign report_done_epoch = write_value[REPORT][63];
  assign dump_done = write_dump;
  assign dump_done_index = write_index[BACKGROUND];
  assign dump_done_value = write_value[BACKGROUND][62:0];

endmodule

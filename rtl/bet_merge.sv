module bet_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         init_done,

  input  wire         start,
  output wire         busy,
  output wire         done,

  output wire [7:0]   wp_req,
  output wire [7:0]   wp_ready,
  input  wire [7:0]   wp_valid,
  input  wire [7:0]   wp_last,
  input  wire [239:0] wp_data,

  input  wire [8:0]   read_slot,
  output wire [31:0]  read_entry,
  output wire [31:0]  read_score
);

  `include "bet_params.vh"

  localparam integer COUNT_BITS = $clog2(TRACKER_DEPTH + 1);
  localparam integer SLOT_BITS = $clog2(TRACKER_DEPTH);

  // a merged entry is {partition, index, score}
  localparam integer ENTRY_BITS = 33;

  reg                   pending;
  reg                   running;
  reg                   finish;
  reg                   complete;
  reg  [7:0]            request;
  reg  [7:0]            grant;
  reg  [COUNT_BITS-1:0] written;

  reg                   winner_valid;
`ifdef BET_GRADE_900
  reg  [7:0]            winner;
  wire [2:0]            winner_part;
  wire [9:0]            winner_index;
  wire [19:0]           winner_score;
  wire                  winner_last;
`else
  reg  [2:0]            winner_part;
  reg  [9:0]            winner_index;
  reg  [19:0]           winner_score;
  reg                   winner_last;
`endif

  wire [7:0]            head_valid;
  wire [7:0]            head_last;
  wire [239:0]          head_data;
  wire [7:0]            exhausted;
  wire [7:0]            drained;

  // start, after every grant of an earlier merge has returned
  wire launch = pending & init_done & (&drained);
  wire merge_step = running & ~winner_valid & ~finish & (written != TRACKER_DEPTH[COUNT_BITS-1:0]);
  wire heads_ready = &(head_valid | exhausted);
  wire pick = merge_step & heads_ready;
  wire [7:0] pop;

  // a snapshot beat is {last, index, score}
  genvar part;

  generate
    for (part = 0; part < 8; part = part + 1) begin : gen_stream
      reg  [30:0]           entry0;
      reg  [30:0]           entry1;
      reg  [30:0]           entry2;
      reg  [30:0]           entry3;
      reg  [2:0]            occupancy;
      reg  [2:0]            outstanding;
      reg  [COUNT_BITS-1:0] granted;
      reg                   done_stream;

      wire                  push = wp_valid[part];
      wire [30:0]           beat = {wp_last[part], wp_data[30*part +: 30]};
      wire [2:0]            occupancy_after_pop = occupancy - {2'b00, pop[part]};
      wire                  credit = (occupancy + outstanding) < 3'd4;
      wire                  give = running & ~finish & ~done_stream & credit &
                                   (granted != TRACKER_DEPTH[COUNT_BITS-1:0]);

      // grants and returns
      always @(posedge clk) begin
        if (!rst_n) begin
          outstanding <= 3'd0;
          grant[part] <= 1'b0;
        end else begin
          outstanding <= outstanding + {2'b00, give} - {2'b00, push};
          grant[part] <= give;
        end
      end

      // a stream counts as exhausted once its last beat is taken
      always @(posedge clk) begin
        if (!rst_n || launch) begin
          occupancy <= 3'd0;
          granted <= {COUNT_BITS{1'b0}};
          done_stream <= 1'b0;
        end else begin
          occupancy <= occupancy_after_pop + {2'b00, push};
          if (give) begin
            granted <= granted + {{(COUNT_BITS-1){1'b0}}, 1'b1};
          end
          if (pop[part] && winner_last) begin
            done_stream <= 1'b1;
          end
        end
      end

      // collapsing queue, so the head that the compare reads is a register
      always @(posedge clk) begin
        if (push && occupancy_after_pop == 3'd0) begin
          entry0 <= beat;
        end else if (pop[part]) begin
          entry0 <= entry1;
        end
        if (push && occupancy_after_pop == 3'd1) begin
          entry1 <= beat;
        end else if (pop[part]) begin
          entry1 <= entry2;
        end
        if (push && occupancy_after_pop == 3'd2) begin
          entry2 <= beat;
        end else if (pop[part]) begin
          entry2 <= entry3;
        end
        if (push && occupancy_after_pop == 3'd3) begin
          entry3 <= beat;
        end
      end

      assign head_valid[part] = occupancy != 3'd0;
      assign head_last[part] = entry0[30];
      assign head_data[30*part +: 30] = entry0[29:0];
      assign exhausted[part] = done_stream;
      assign drained[part] = outstanding == 3'd0;
`ifdef BET_GRADE_900
      assign pop[part] = winner_valid & winner[part];
`else
      assign pop[part] = winner_valid & (winner_part == part);
`endif
    end
  endgenerate

  // compare every pair of heads at once, ties to the lower partition, so the
  // pick is one comparator and one select deep
  wire [7:0]  candidate = head_valid & ~exhausted;
  wire [7:0]  best;
  reg  [29:0] best_data;
  reg  [2:0]  best_part;
  reg         best_last;

  genvar left;
  genvar right;

  generate
    for (left = 0; left < 8; left = left + 1) begin : gen_left
      wire [7:0] beats;
      for (right = 0; right < 8; right = right + 1) begin : gen_right
        if (right < left) begin : gen_lower
          assign beats[right] = ~candidate[right] |
                                (head_data[30*left +: 20] > head_data[30*right +: 20]);
        end else if (right > left) begin : gen_higher
          assign beats[right] = ~candidate[right] |
                                (head_data[30*left +: 20] >= head_data[30*right +: 20]);
        end else begin : gen_self
          assign beats[right] = candidate[left];
        end
      end
      assign best[left] = &beats;
    end
  endgenerate

`ifdef BET_GRADE_900
  integer part_index;

  always @* begin
    best_data = 30'd0;
    best_part = 3'd0;
    best_last = 1'b0;
    for (part_index = 0; part_index < 8; part_index = part_index + 1) begin
      best_data = best_data | (head_data[30*part_index +: 30] & {30{winner[part_index]}});
      best_part = best_part | (part_index[2:0] & {3{winner[part_index]}});
      best_last = best_last | (head_last[part_index] & winner[part_index]);
    end
  end
`else
  integer part_index;

  always @* begin
    best_data = 30'd0;
    best_part = 3'd0;
    best_last = 1'b0;
    for (part_index = 0; part_index < 8; part_index = part_index + 1) begin
      best_data = best_data | (head_data[30*part_index +: 30] & {30{best[part_index]}});
      best_part = best_part | (part_index[2:0] & {3{best[part_index]}});
      best_last = best_last | (head_last[part_index] & best[part_index]);
    end
  end
`endif

  // merge sequence, one entry every two cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      finish <= 1'b0;
      complete <= 1'b0;
      request <= 8'd0;
      written <= {COUNT_BITS{1'b0}};
      winner_valid <= 1'b0;
    end else begin
      request <= {8{launch}};
      finish <= 1'b0;
      if (start && !pending && !running) begin
        pending <= 1'b1;
      end
      if (launch) begin
        pending <= 1'b0;
        running <= 1'b1;
        written <= {COUNT_BITS{1'b0}};
      end
      if (pick) begin
        winner_valid <= 1'b1;
      end
      if (winner_valid) begin
        winner_valid <= 1'b0;
        written <= written + {{(COUNT_BITS-1){1'b0}}, 1'b1};
        if (written == TRACKER_DEPTH[COUNT_BITS-1:0] - 1) begin
          finish <= 1'b1;
        end
      end
      if (finish) begin
        running <= 1'b0;
        complete <= 1'b1;
      end
    end
  end

`ifdef BET_GRADE_900
  // only the one-hot pick is registered, and the winner is selected in the
  // next cycle, while winner_valid is high; the heads cannot change before
  // then, since every stream that is not exhausted holds a head at a pick and
  // nothing pops until winner_valid
  always @(posedge clk) begin
    if (pick) begin
      winner <= best;
    end
  end

  assign winner_part = best_part;
  assign winner_index = best_data[29:20];
  assign winner_score = best_data[19:0];
  assign winner_last = best_last;
`else
  always @(posedge clk) begin
    if (pick) begin
      winner_part <= best_part;
      winner_index <= best_data[29:20];
      winner_score <= best_data[19:0];
      winner_last <= best_last;
    end
  end
`endif

  // merged list
  // staging shifts one entry in per merge step and is copied whole into the
  // readable list at the end, so the list reads as before until busy falls
  wire                  stage_enable = winner_valid;
  wire                  list_enable = finish | ~rst_n;
  wire                  stage_clk;
  wire                  list_clk;
  wire [ENTRY_BITS-1:0] winner_entry = (winner_score == 20'd0) ? {ENTRY_BITS{1'b0}} :
                                       {winner_part, winner_index, winner_score};

  reg  [ENTRY_BITS*TRACKER_DEPTH-1:0] stage;
  reg  [ENTRY_BITS*TRACKER_DEPTH-1:0] list;

  bet_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  bet_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (test_mode),
    .gated_clk   (list_clk)
  );

  always @(posedge stage_clk) begin
    stage <= {winner_entry, stage[ENTRY_BITS*TRACKER_DEPTH-1:ENTRY_BITS]};
  end

  always @(posedge list_clk) begin
    if (!rst_n) begin
      list <= {(ENTRY_BITS*TRACKER_DEPTH){1'b0}};
    end else begin
      list <= stage;
    end
  end

  // read port
  wire [ENTRY_BITS-1:0] read_word = (read_slot < TRACKER_DEPTH[8:0]) ? list[ENTRY_BITS*read_slot[SLOT_BITS-1:0] +: ENTRY_BITS] :
                                    {ENTRY_BITS{1'b0}};

  assign read_entry = {read_word[19:0] != 20'd0, 18'd0, read_word[32:30], read_word[29:20]};
  assign read_score = {12'd0, read_word[19:0]};

  assign busy = pending | running;
  assign done = complete & ~pending & ~running;
  assign wp_req = request;
  assign wp_ready = grant;

endmodule

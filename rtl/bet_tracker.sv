module bet_tracker (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_mode,
  input  wire         insert_valid,
  input  wire  [9:0]  insert_index,
  input  wire  [19:0] insert_score,
  input  wire         insert_epoch,
  input  wire         epoch,
  input  wire         pending_zero,
  input  wire         toggle,
  input  wire         toggle_zero,
  input  wire         wp_req,
  input  wire         wp_ready,
  output logic        wp_valid,
  output logic [29:0] wp_data,
  output logic        wp_last
);

  `include "bet_params.vh"

  localparam integer COUNT_WIDTH = $clog2(TRACKER_DEPTH);
  localparam logic [COUNT_WIDTH-1:0] LAST_BEAT = COUNT_WIDTH'(TRACKER_DEPTH - 1);
  localparam integer PREFIX_LEVELS = $clog2(TRACKER_DEPTH);

  logic [9:0]               list_index [TRACKER_DEPTH];
  logic [19:0]              list_score [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] flight_keep;
  logic [TRACKER_DEPTH-1:0] flight_above;
  logic [9:0]               flight_index;
  logic [19:0]              flight_score;
  logic                     flight_halve;
  logic                     flight_clear;
  logic [9:0]               kept_index [TRACKER_DEPTH];
  logic [19:0]              kept_score [TRACKER_DEPTH];
  logic [9:0]               new_index;
  logic [19:0]              new_score;
  logic [9:0]               next_index [TRACKER_DEPTH];
  logic [19:0]              next_score [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] dropped;
  logic                     new_dropped;
  logic [19:0]              score;
  logic [20:0]              threshold;
  logic                     entering;
  logic [TRACKER_DEPTH-1:0] kept_above;
  logic [TRACKER_DEPTH-1:0] kept_match;
  logic                     new_above;
  logic                     new_match;
  logic [TRACKER_DEPTH-1:0] at_or_above;
  logic [TRACKER_DEPTH-1:0] same_index;
  logic [TRACKER_DEPTH-1:0] found;
  logic [TRACKER_DEPTH-1:0] keep;
  logic                     request_q;
  logic                     ready_q;
  logic                     streaming;
  logic                     owed;
  logic [COUNT_WIDTH-1:0]   beat_count;
  logic                     beat;
  logic                     snapshot_enable;
  logic                     snapshot_clk;
  logic [9:0]               snapshot_index [TRACKER_DEPTH];
  logic [19:0]              snapshot_score [TRACKER_DEPTH];

  // The list registers run one insertion behind. An insertion is compared in
  // the cycle it arrives and written at the next edge, so the list that the
  // ports see is next_index and next_score, and the snapshot copies those.

  // the insertion in flight, halved or emptied by its toggle
  assign new_dropped = flight_clear || (flight_halve && flight_score[19:1] == 19'd0);
  assign new_index = new_dropped ? 10'd0 : flight_index;

  always_comb begin
    if (new_dropped) begin
      new_score = 20'd0;
    end else if (flight_halve) begin
      new_score = {1'b0, flight_score[19:1]};
    end else begin
      new_score = flight_score;
    end
  end

  // list after the insertion in flight
  generate
    for (genvar slot = 0; slot < TRACKER_DEPTH; slot++) begin : g_next
      assign dropped[slot] = flight_clear || (flight_halve && list_score[slot][19:1] == 19'd0);
      assign kept_index[slot] = dropped[slot] ? 10'd0 : list_index[slot];

      always_comb begin
        if (dropped[slot]) begin
          kept_score[slot] = 20'd0;
        end else if (flight_halve) begin
          kept_score[slot] = {1'b0, list_score[slot][19:1]};
        end else begin
          kept_score[slot] = list_score[slot];
        end
      end

      if (slot == 0) begin : g_first
        assign next_index[slot] = flight_keep[slot] ? kept_index[slot] : new_index;
        assign next_score[slot] = flight_keep[slot] ? kept_score[slot] : new_score;
      end else begin : g_rest
        always_comb begin
          if (flight_keep[slot]) begin
            next_index[slot] = kept_index[slot];
            next_score[slot] = kept_score[slot];
          end else if (flight_above[slot-1]) begin
            next_index[slot] = new_index;
            next_score[slot] = new_score;
          end else begin
            next_index[slot] = kept_index[slot-1];
            next_score[slot] = kept_score[slot-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          list_index[slot] <= 10'd0;
          list_score[slot] <= 20'd0;
        end else begin
          list_index[slot] <= next_index[slot];
          list_score[slot] <= next_score[slot];
        end
      end
    end
  endgenerate

  // a result from before the last toggle takes the pending operation first
  always_comb begin
    if (insert_epoch == epoch) begin
      score = insert_score;
    end else if (pending_zero) begin
      score = 20'd0;
    end else begin
      score = {1'b0, insert_score[19:1]};
    end
  end

  assign entering = insert_valid && (score != 20'd0);

  // Each slot compares the next insertion with its own register and with the
  // insertion in flight, then takes the result for the entry that it will
  // hold, so the compares do not wait for the load selects. A halving in flight
  // doubles the threshold instead of halving every slot, since x / 2 rounded
  // down is at least s exactly when x is at least 2s.
  assign threshold = flight_halve ? {score, 1'b0} : {1'b0, score};
  assign new_above = flight_clear ? (score == 20'd0) : ({1'b0, flight_score} >= threshold);
  assign new_match = (new_score != 20'd0) && (flight_index == insert_index);

  generate
    for (genvar slot = 0; slot < TRACKER_DEPTH; slot++) begin : g_compare
      assign kept_above[slot] = flight_clear ? (score == 20'd0) : ({1'b0, list_score[slot]} >= threshold);
      assign kept_match[slot] = (kept_score[slot] != 20'd0) && (list_index[slot] == insert_index);

      if (slot == 0) begin : g_first
        assign at_or_above[slot] = flight_keep[slot] ? kept_above[slot] : new_above;
        assign same_index[slot] = flight_keep[slot] ? kept_match[slot] : new_match;
      end else begin : g_rest
        always_comb begin
          if (flight_keep[slot]) begin
            at_or_above[slot] = kept_above[slot];
            same_index[slot] = kept_match[slot];
          end else if (flight_above[slot-1]) begin
            at_or_above[slot] = new_above;
            same_index[slot] = new_match;
          end else begin
            at_or_above[slot] = kept_above[slot-1];
            same_index[slot] = kept_match[slot-1];
          end
        end
      end
    end
  endgenerate

  // found[slot] is set when the index is listed at or above the slot
  always_comb begin
    found = same_index;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      for (int slot = 0; slot < TRACKER_DEPTH; slot++) begin
        if (slot[level]) begin
          found[slot] = found[slot] | found[((slot >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
  end

  assign keep[0] = !entering || at_or_above[0];

  generate
    for (genvar slot = 1; slot < TRACKER_DEPTH; slot++) begin : g_keep
      assign keep[slot] = !entering || at_or_above[slot] || found[slot-1];
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_keep <= '1;
      flight_above <= '0;
      flight_halve <= 1'b0;
      flight_clear <= 1'b0;
    end else begin
      flight_keep <= keep;
      flight_above <= at_or_above;
      flight_halve <= toggle && !toggle_zero;
      flight_clear <= toggle && toggle_zero;
    end
  end

  always_ff @(posedge clk) begin
    flight_index <= insert_index;
    flight_score <= score;
  end

  // snapshot and stream
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      request_q <= wp_req;
      ready_q <= wp_ready;
    end
  end

  // a grant that comes with the request is owed to the new stream and sent next cycle
  assign beat = streaming && !request_q && (ready_q || owed);
  assign snapshot_enable = request_q || beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streaming <= 1'b0;
      owed <= 1'b0;
      beat_count <= '0;
    end else if (request_q) begin
      streaming <= 1'b1;
      owed <= ready_q;
      beat_count <= '0;
    end else begin
      owed <= owed && ready_q;
      if (beat) begin
        beat_count <= beat_count + 1'b1;
        if (beat_count == LAST_BEAT) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  bet_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  generate
    for (genvar slot = 0; slot < TRACKER_DEPTH; slot++) begin : g_snapshot
      if (slot == TRACKER_DEPTH - 1) begin : g_last
        always_ff @(posedge snapshot_clk) begin
          if (request_q) begin
            snapshot_index[slot] <= next_index[slot];
            snapshot_score[slot] <= next_score[slot];
          end else begin
            snapshot_index[slot] <= 10'd0;
            snapshot_score[slot] <= 20'd0;
          end
        end
      end else begin : g_shift
        always_ff @(posedge snapshot_clk) begin
          if (request_q) begin
            snapshot_index[slot] <= next_index[slot];
            snapshot_score[slot] <= next_score[slot];
          end else begin
            snapshot_index[slot] <= snapshot_index[slot+1];
            snapshot_score[slot] <= snapshot_score[slot+1];
          end
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wp_valid <= 1'b0;
      wp_last <= 1'b0;
    end else begin
      wp_valid <= beat;
      wp_last <= beat && (beat_count == LAST_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      wp_data <= {snapshot_index[0], snapshot_score[0]};
    end
  end

endmodule

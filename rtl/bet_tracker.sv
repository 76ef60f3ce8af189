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

  logic [9:0]               list_index [TRACKER_DEPTH];
  logic [19:0]              list_score [TRACKER_DEPTH];
  logic [9:0]               next_index [TRACKER_DEPTH];
  logic [19:0]              next_score [TRACKER_DEPTH];
  logic [19:0]              score;
  logic                     entering;
  logic [TRACKER_DEPTH-1:0] at_or_above;
  logic [TRACKER_DEPTH-2:0] same_index;
  logic [TRACKER_DEPTH-1:0] found_before;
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

  // Every slot compares at once. Slots at or above the new score, and slots
  // after the index's old place, keep their entry. The first other slot loads
  // the new entry and the rest up to the old place (or the end) shift down one.
  generate
    for (genvar slot = 0; slot < TRACKER_DEPTH; slot++) begin : g_slot
      assign at_or_above[slot] = list_score[slot] >= score;

      assign keep[slot] = !entering || at_or_above[slot] || found_before[slot];

      if (slot == 0) begin : g_first
        assign found_before[slot] = 1'b0;

        always_comb begin
          if (keep[slot]) begin
            next_index[slot] = list_index[slot];
            next_score[slot] = list_score[slot];
          end else begin
            next_index[slot] = insert_index;
            next_score[slot] = score;
          end
        end
      end else begin : g_rest
        assign same_index[slot-1] = (list_index[slot-1] == insert_index) && (list_score[slot-1] != 20'd0);
        assign found_before[slot] = |same_index[slot-1:0];

        always_comb begin
          if (keep[slot]) begin
            next_index[slot] = list_index[slot];
            next_score[slot] = list_score[slot];
          end else if (at_or_above[slot-1]) begin
            next_index[slot] = insert_index;
            next_score[slot] = score;
          end else begin
            next_index[slot] = list_index[slot-1];
            next_score[slot] = list_score[slot-1];
          end
        end
      end

      // halve or empty after the insertion in the cycle the epoch toggles
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          list_index[slot] <= 10'd0;
          list_score[slot] <= 20'd0;
        end else if (toggle && (toggle_zero || next_score[slot][19:1] == 19'd0)) begin
          list_index[slot] <= 10'd0;
          list_score[slot] <= 20'd0;
        end else if (toggle) begin
          list_index[slot] <= next_index[slot];
          list_score[slot] <= {1'b0, next_score[slot][19:1]};
        end else begin
          list_index[slot] <= next_index[slot];
          list_score[slot] <= next_score[slot];
        end
      end
    end
  endgenerate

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
            snapshot_index[slot] <= list_index[slot];
            snapshot_score[slot] <= list_score[slot];
          end else begin
            snapshot_index[slot] <= 10'd0;
            snapshot_score[slot] <= 20'd0;
          end
        end
      end else begin : g_shift
        always_ff @(posedge snapshot_clk) begin
          if (request_q) begin
            snapshot_index[slot] <= list_index[slot];
            snapshot_score[slot] <= list_score[slot];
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

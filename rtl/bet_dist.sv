module bet_dist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pin_rst_n,
  input  wire [7:0]   part_sts_ready,
  input  wire [15:0]  port_valid,
  input  wire [767:0] port_data,
  output wire [15:0]  port_ready,
  output wire [15:0]  part_valid,
  output wire [767:0] part_data,
  input  wire [15:0]  part_ready
);

  genvar channel;

  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : gen_slice
      reg  [2:0]  count;
      reg         ready;
      reg         announce;
      reg  [47:0] entry0;
      reg  [47:0] entry1;
      reg  [47:0] entry2;
      reg  [47:0] entry3;

      wire [47:0] report = port_data[48*channel +: 48];
      wire        push = port_valid[channel] & ready;
      wire        pop = part_ready[channel];
      wire [2:0]  count_after_pop = count - {2'b00, pop};
      wire [2:0]  count_next = count_after_pop + {2'b00, push};

      // occupancy, ready and announcement
`ifdef BET_GRADE_900
      // both counts are formed ahead of the valid pin, which only selects one
      wire [2:0]  count_pushed = count_after_pop + 3'd1;

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 3'd0;
          ready <= 1'b0;
          announce <= 1'b0;
        end else begin
          count <= push ? count_pushed : count_after_pop;
          ready <= part_sts_ready[channel / 2] & (push ? (count_pushed < 3'd4) : (count_after_pop < 3'd4));
          announce <= push;
        end
      end
`else
      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 3'd0;
          ready <= 1'b0;
          announce <= 1'b0;
        end else begin
          count <= count_next;
          ready <= part_sts_ready[channel / 2] & (count_next < 3'd4);
          announce <= push;
        end
      end
`endif

      // collapsing queue, oldest report in entry0
`ifdef BET_GRADE_900
      // the first free entry takes the report pins whether they are valid or
      // not, so the valid pin steers only the count; an entry past the count
      // holds nothing that is read
      always @(posedge clk) begin
        if (count_after_pop == 3'd0) begin
          entry0 <= report;
        end else if (pop) begin
          entry0 <= entry1;
        end
        if (count_after_pop == 3'd1) begin
          entry1 <= report;
        end else if (pop) begin
          entry1 <= entry2;
        end
        if (count_after_pop == 3'd2) begin
          entry2 <= report;
        end else if (pop) begin
          entry2 <= entry3;
        end
        if (count_after_pop == 3'd3) begin
          entry3 <= report;
        end
      end
`else
      always @(posedge clk) begin
        if (push && count_after_pop == 3'd0) begin
          entry0 <= report;
        end else if (pop) begin
          entry0 <= entry1;
        end
        if (push && count_after_pop == 3'd1) begin
          entry1 <= report;
        end else if (pop) begin
          entry1 <= entry2;
        end
        if (push && count_after_pop == 3'd2) begin
          entry2 <= report;
        end else if (pop) begin
          entry2 <= entry3;
        end
        if (push && count_after_pop == 3'd3) begin
          entry3 <= report;
        end
      end
`endif

      // the synchronizer passes the reset pin on two edges late, so gate the
      // ready with the pin itself to refuse transfers as soon as it falls
      assign port_ready[channel] = ready & pin_rst_n;
      assign part_valid[channel] = announce;
      assign part_data[48*channel +: 48] = entry0;

      // the partition asks only for reports that were announced to it
      take_from_empty : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) pop |-> count != 3'd0);
    end
  endgenerate

endmodule

module bet_dump (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pin_rst_n,
  input  wire         init_done,

  input  wire         start,
  output wire         busy,

  output wire [7:0]   dmp_req,
  output wire [7:0]   dmp_ready,
  input  wire [7:0]   dmp_valid,
  input  wire [7:0]   dmp_last,
  input  wire [511:0] dmp_data,

  output wire         dump_tvalid,
  input  wire         dump_tready,
  output wire [63:0]  dump_tdata,
  output wire         dump_tlast
);

  localparam [4:0] BUFFER_DEPTH = 5'd8;

  reg         pending;
  reg         active;
  reg         running;
  reg  [7:0]  select;
  reg  [7:0]  request;
  reg  [7:0]  grant;
  reg  [10:0] granted;
  reg  [3:0]  outstanding;

  reg         beat_valid;
  reg  [63:0] beat_data;
  reg         beat_last;

  reg  [64:0] buffer [0:BUFFER_DEPTH-1];
  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [3:0]  occupancy;

  reg         out_valid;
  reg  [63:0] out_data;
  reg         out_last;

  wire        stream_done = (granted == 11'd1024) & (outstanding == 4'd0);
  wire        credit = ({1'b0, occupancy} + {1'b0, outstanding}) < BUFFER_DEPTH;
  wire        give = running & (granted != 11'd1024) & credit;
  wire        launch = pending & init_done;
  wire        load = ~out_valid | dump_tready;
  wire        pop = load & (occupancy != 4'd0);
  wire        last_transfer = out_valid & dump_tready & out_last;

  // partition sequence
  // the next partition is asked only when every beat of the previous one has
  // arrived, so beats never pass each other
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      running <= 1'b0;
      select <= 8'd0;
      request <= 8'd0;
      granted <= 11'd0;
    end else begin
      request <= 8'd0;
      if (start && !pending && !active) begin
        pending <= 1'b1;
      end
      if (launch) begin
        pending <= 1'b0;
        active <= 1'b1;
        running <= 1'b1;
        select <= 8'd1;
        request <= 8'd1;
        granted <= 11'd0;
      end else if (running && stream_done) begin
        if (select[7]) begin
          running <= 1'b0;
        end else begin
          select <= {select[6:0], 1'b0};
          request <= {select[6:0], 1'b0};
          granted <= 11'd0;
        end
      end else if (give) begin
        granted <= granted + 11'd1;
      end
      if (last_transfer) begin
        active <= 1'b0;
      end
    end
  end

  // grants, one credit for each free buffer entry
  always @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      outstanding <= 4'd0;
    end else begin
      grant <= {8{give}} & select;
      outstanding <= outstanding + {3'd0, give} - {3'd0, beat_valid};
    end
  end

  // returning beats of the selected partition
  reg  [63:0] selected_data;
  integer part;

  always @* begin
    selected_data = 64'd0;
    for (part = 0; part < 8; part = part + 1) begin
      selected_data = selected_data | (dmp_data[64*part +: 64] & {64{select[part]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= |(dmp_valid & select);
      beat_last <= |(dmp_last & select) & select[7];
    end
  end

  always @(posedge clk) begin
    beat_data <= selected_data;
  end

  // buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + {3'd0, beat_valid} - {3'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (beat_valid) begin
      buffer[write_pointer] <= {beat_last, beat_data};
    end
  end

  // stream output registers
  // dump_tready drives their enables directly. The data also loads from an
  // empty buffer, which keeps the buffer state out of that path.
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      out_valid <= occupancy != 4'd0;
      out_last <= (occupancy != 4'd0) & buffer[read_pointer][64];
    end
  end

  always @(posedge clk) begin
    if (load) begin
      out_data <= buffer[read_pointer][63:0];
    end
  end

  beat_from_other_partition : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (dmp_valid & ~select) == 8'd0);
  beat_without_grant : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) beat_valid |-> outstanding != 4'd0);

  assign busy = pending | active;
  assign dmp_req = request;
  assign dmp_ready = grant;
  // gated with the reset pin, which the synchronizer passes on two edges late
  assign dump_tvalid = out_valid & pin_rst_n;
  assign dump_tdata = out_data;
  assign dump_tlast = out_last;

endmodule

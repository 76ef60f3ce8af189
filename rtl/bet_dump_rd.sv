module bet_dump_rd (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         dmp_req,
  input  wire         dmp_ready,
  output logic        dmp_valid,
  output logic [63:0] dmp_data,
  output logic        dmp_last,
  output logic        read_request,
  output logic [9:0]  read_index,
  input  wire         read_grant,
  input  wire         done,
  input  wire  [9:0]  done_index,
  input  wire  [62:0] done_value
);

  logic       request_q;
  logic       ready_q;
  logic       issued_all;
  logic [5:0] credits;
  logic [1:0] flush;
  logic       discard;

  // edge registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      request_q <= dmp_req;
      ready_q <= dmp_ready;
    end
  end

  // one read a credit, entry 0 to 1023
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= 10'd0;
      issued_all <= 1'b1;
      credits <= 6'd0;
    end else if (request_q) begin
      read_index <= 10'd0;
      issued_all <= 1'b0;
      credits <= {5'd0, ready_q};
    end else begin
      if (read_grant) begin
        read_index <= read_index + 10'd1;
        if (read_index == 10'd1023) begin
          issued_all <= 1'b1;
        end
      end
      credits <= credits + {5'd0, ready_q} - {5'd0, read_grant};
    end
  end

  assign read_request = !request_q && !issued_all && (credits != 6'd0);

  // A restart drops the beats of reads issued before it. Those return within
  // four cycles of the restart, and the first new read returns later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush <= 2'd0;
    end else if (request_q) begin
      flush <= 2'd3;
    end else if (flush != 2'd0) begin
      flush <= flush - 2'd1;
    end
  end

  assign discard = request_q || (flush != 2'd0);

  // beat, with the epoch tag read as 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dmp_valid <= 1'b0;
      dmp_last <= 1'b0;
    end else begin
      dmp_valid <= done && !discard;
      dmp_last <= done && !discard && (done_index == 10'd1023);
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      dmp_data <= {1'b0, done_value};
    end
  end

endmodule

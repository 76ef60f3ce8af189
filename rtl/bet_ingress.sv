module bet_ingress (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         enable,
  input  wire  [1:0]  rpt_valid,
  input  wire  [95:0] rpt_data,
  output logic [1:0]  rpt_ready,
  output logic        issue,
  output logic [47:0] issue_report
);

  logic [1:0]  valid_q;
  logic [95:0] data_q;
  logic [1:0]  taken_q;
  logic [2:0]  waiting [2];
  logic        last_channel;
  logic [1:0]  available;
  logic [1:0]  grant;

  // edge registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 2'b00;
      taken_q <= 2'b00;
    end else begin
      valid_q <= rpt_valid;
      taken_q <= rpt_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= rpt_data;
  end

  // round robin over channels with reports waiting
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      available[channel] = valid_q[channel] || (waiting[channel] != 3'd0);
    end
  end

  always_comb begin
    grant = 2'b00;
    if (enable) begin
      if (available == 2'b11) begin
        grant = last_channel ? 2'b01 : 2'b10;
      end else begin
        grant = available;
      end
    end
  end

  // announced reports not yet granted
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        waiting[channel] <= 3'd0;
      end
      last_channel <= 1'b1;
      rpt_ready <= 2'b00;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        waiting[channel] <= waiting[channel] + {2'b00, valid_q[channel]} - {2'b00, grant[channel]};
      end
      if (grant != 2'b00) begin
        last_channel <= grant[1];
      end
      rpt_ready <= grant;
    end
  end

  // issue, the cycle after the port transfer
  assign issue = taken_q[0] || taken_q[1];
  assign issue_report = taken_q[1] ? data_q[95:48] : data_q[47:0];

endmodule

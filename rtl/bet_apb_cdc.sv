module bet_apb_cdc (
  input  wire        apb_pclk,
  input  wire        apb_rst_n,
  input  wire        start,
  input  wire        abandon,
  input  wire [9:0]  start_address,
  input  wire        start_write,
  input  wire [31:0] start_wdata,
  output wire        done,
  output wire [31:0] done_rdata,
  output wire        done_write,
  output wire        core_ready_sync,

  input  wire        clk,
  input  wire        rst_n,
  output wire        execute,
  output wire [9:0]  address,
  output wire        write,
  output wire [31:0] wdata,
  input  wire [31:0] rdata
);

  // held across the crossing, so never reset
  reg [9:0]  held_address;
  reg        held_write;
  reg [31:0] held_wdata;
  reg [31:0] held_rdata;

  reg        pending;
  reg        request;
  wire       ack_sync;

  reg        core_ready;
  reg        ack;
  wire       request_sync;

  // apb side
  always @(posedge apb_pclk) begin
    if (start) begin
      held_address <= start_address;
      held_write <= start_write;
      held_wdata <= start_wdata;
    end
  end

  // the request rises a cycle after the held registers load, and only once
  // the previous acknowledge is seen low
  always @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (abandon) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (pending && !ack_sync) begin
      pending <= 1'b0;
      request <= 1'b1;
    end else if (request && ack_sync) begin
      request <= 1'b0;
    end
  end

  // acknowledge reads high out of reset, so no request starts before a real
  // low has been sampled
  bet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // the core-ready flag is sampled through the apb reset as well, so an
  // access that waits for the apb side to leave reset sees the core state at
  // once
  bet_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  assign done = request & ack_sync;
  assign done_rdata = held_rdata;
  assign done_write = held_write;

  // core side
  // the request reads high out of reset, and core_ready rises only once a
  // real low has been sampled, so a request left over from before a core
  // reset is never executed. A stale request keeps core_ready low until the
  // apb side abandons it, even after a reset too short for that side to see.
  bet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign execute = core_ready & request_sync & ~ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request_sync) begin
        core_ready <= 1'b1;
      end
      if (execute) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (execute) begin
      held_rdata <= rdata;
    end
  end

  assign address = held_address;
  assign write = held_write;
  assign wdata = held_wdata;

endmodule

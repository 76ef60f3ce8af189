module bet_apb (
  input  wire        apb_pclk,
  input  wire        apb_rst_n,
  input  wire        apb_presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  output wire        start,
  output wire        abandon,
  output wire [9:0]  start_address,
  output wire        start_write,
  output wire [31:0] start_wdata,
  input  wire        done,
  input  wire [31:0] done_rdata,
  input  wire        done_write,
  input  wire        core_ready_sync
);

  reg        active;
  reg        ready;
  reg        error;
  reg [31:0] prdata;

  // a transfer is taken in its setup phase, or in its access phase when
  // the slave has just left reset
  wire       begin_transfer = apb_psel & ~active & ~ready;

  always @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      active <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      prdata <= 32'd0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;
      if (begin_transfer) begin
        if (core_ready_sync) begin
          active <= 1'b1;
        end else begin
          ready <= 1'b1;
          error <= 1'b1;
          prdata <= 32'd0;
        end
      end else if (active) begin
        if (!core_ready_sync) begin
          active <= 1'b0;
          ready <= 1'b1;
          error <= 1'b1;
          prdata <= 32'd0;
        end else if (done) begin
          active <= 1'b0;
          ready <= 1'b1;
          prdata <= done_write ? 32'd0 : done_rdata;
        end
      end
    end
  end

  assign start = begin_transfer & core_ready_sync;
  assign abandon = active & ~core_ready_sync;
  assign start_address = apb_paddr[11:2];
  assign start_write = apb_pwrite;
  assign start_wdata = apb_pwdata;

  enable_without_select : assert property (@(posedge apb_pclk) disable iff (!apb_rst_n) apb_penable |-> apb_psel);

  // gated with the reset pin, which the synchronizer passes on two edges late
  assign apb_prdata = prdata;
  assign apb_pready = ready & apb_presetn;
  assign apb_pslverr = error & apb_presetn;

endmodule

module bet_sram_128x64 (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data
);

  // one net drives the whole mask bus, so the bank pin channel carries no tie cells
  wire mask_high;

  assign mask_high = 1'b1;

  fakeregfile_128x64 u_regfile (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{mask_high}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule

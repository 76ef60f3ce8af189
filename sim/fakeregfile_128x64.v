// behavioural model of the 128x64 register file macro, for simulation only
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:127];
  reg [8*8-1:0] fill_mode;
  integer word;

  // left to the simulator's initial state unless +sram_fill=ones
  initial begin
    if ($value$plusargs("sram_fill=%s", fill_mode)) begin
      if (fill_mode == "ones") begin
        for (word = 0; word < 128; word = word + 1) begin
          memory[word] = {64{1'b1}};
        end
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // both clocks come from one net in this design, so a write enabled at a read
  // edge is taken as the same edge; the read of that word is then unknown
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule

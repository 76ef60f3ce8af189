module bet_bank (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         report_read,
  input  wire  [6:0]  report_read_word,
  input  wire         background_read,
  input  wire  [6:0]  background_read_word,
  input  wire         report_write,
  input  wire  [6:0]  report_write_word,
  input  wire  [63:0] report_write_data,
  input  wire         background_write,
  input  wire  [6:0]  background_write_word,
  input  wire  [63:0] background_write_data,
  output wire  [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_word
);

  logic        read_enable;
  logic [6:0]  read_word;
  logic [63:0] write_data;

  // read port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= report_read || background_read;
    end
  end

  always_ff @(posedge clk) begin
    if (report_read) begin
      read_word <= report_read_word;
    end else if (background_read) begin
      read_word <= background_read_word;
    end
  end

  // write port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= report_write || background_write;
    end
  end

  always_ff @(posedge clk) begin
    if (report_write) begin
      write_word <= report_write_word;
      write_data <= report_write_data;
    end else if (background_write) begin
      write_word <= background_write_word;
      write_data <= background_write_data;
    end
  end

  bet_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    (write_data)
  );

endmodule

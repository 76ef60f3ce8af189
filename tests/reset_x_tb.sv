`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.1;

  // minimum low times of the interface specification, section Resets
  localparam real CORE_RESET = 4 * PCLK_PERIOD + 4 * CLK_PERIOD;
  localparam real APB_RESET = 3 * PCLK_PERIOD;

  localparam integer CORE_CYCLES = 2400;
  localparam integer APB_CYCLES = 300;
  localparam integer REPORTS = 24;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CMD = 12'h008;
  localparam [11:0] ADDR_STATUS = 12'h00C;
  localparam [11:0] ADDR_MERGE = 12'h100;
  localparam [31:0] CMD_MERGE_DUMP = 32'hC;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [15:0]  rpt_valid = 16'd0;
  reg  [767:0] rpt_data = 768'd0;
  wire [15:0]  rpt_ready;
  reg          apb_pclk = 1'b0;
  reg          apb_presetn = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         dump_tvalid;
  reg          dump_tready = 1'b1;
  wire [63:0]  dump_tdata;
  wire         dump_tlast;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [18:0]  scan_in = 19'd0;
  wire [18:0]  scan_out;

  bet_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .dump_tvalid (dump_tvalid),
    .dump_tready (dump_tready),
    .dump_tdata  (dump_tdata),
    .dump_tlast  (dump_tlast),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks and resets
  initial $timeformat(-9, 3, " ns", 12);

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) apb_pclk = !apb_pclk;
  end

  initial #(CORE_RESET) rst_n = 1'b1;
  initial #(APB_RESET) apb_presetn = 1'b1;

  // check windows
  // a domain leaves reset two or three of its cycles after the pin rises, and
  // the partitions one cycle later, so checks start on the fourth edge
  reg     core_checking = 1'b0;
  reg     apb_checking = 1'b0;
  reg     core_done = 1'b0;
  reg     apb_done = 1'b0;
  integer unknowns = 0;
  integer data_unknowns = 0;
  integer stalls = 0;
  integer core_samples = 0;
  integer apb_samples = 0;
  integer beats = 0;
  integer reads = 0;
  integer taken = 0;

  initial begin
    @(posedge rst_n);
    repeat (4) @(posedge clk);
    core_checking = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk);
    core_checking = 1'b0;
    core_done = 1'b1;
  end

  initial begin
    @(posedge apb_presetn);
    repeat (4) @(posedge apb_pclk);
    apb_checking = 1'b1;
    repeat (APB_CYCLES) @(posedge apb_pclk);
    apb_checking = 1'b0;
    apb_done = 1'b1;
  end

  task report_unknown(input [8*16-1:0] name, input [63:0] value);
    begin
      if (unknowns < 10) begin
        $display("%t: %0s is unknown (%b)", $realtime, name, value);
      end
      unknowns = unknowns + 1;
    end
  endtask

  always @(clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      if (^rpt_ready === 1'bx) report_unknown("rpt_ready", {48'd0, rpt_ready});
      if (^dump_tvalid === 1'bx) report_unknown("dump_tvalid", {63'd0, dump_tvalid});
      if (^dump_tlast === 1'bx) report_unknown("dump_tlast", {63'd0, dump_tlast});
    end
  end

  always @(apb_pclk) begin
    if (apb_checking) begin
      apb_samples = apb_samples + 1;
      if (^apb_pready === 1'bx) report_unknown("apb_pready", {63'd0, apb_pready});
      if (^apb_pslverr === 1'bx) report_unknown("apb_pslverr", {63'd0, apb_pslverr});
    end
  end

  // data is checked only while its valid is high
  always @(posedge clk) begin
    if (core_checking && dump_tvalid === 1'b1) begin
      beats = beats + 1;
      if (^dump_tdata === 1'bx) begin
        if (data_unknowns < 10) $display("%t: dump_tdata is unknown (%h)", $realtime, dump_tdata);
        data_unknowns = data_unknowns + 1;
      end
    end
  end

  // reports on every channel once the partitions take them
  integer channel;
  integer sent [0:15];

  initial begin : clear_counts
    integer number;
    for (number = 0; number < 16; number = number + 1) begin
      sent[number] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_checking) begin
      for (channel = 0; channel < 16; channel = channel + 1) begin
        if (rpt_valid[channel] && rpt_ready[channel] === 1'b1) begin
          sent[channel] = sent[channel] + 1;
          taken = taken + 1;
        end
        rpt_valid[channel] <= sent[channel] < REPORTS;
        rpt_data[48 * channel +: 48] <= {8'd3, 16'(40 + channel), 14'(1 + sent[channel]), 10'(37 * channel + 5 * sent[channel])};
      end
    end
  end

  // APB transfers
  reg [31:0] read_data;

  task apb_transfer(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge apb_pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      @(posedge apb_pclk);
      waited = 0;
      while (apb_pready !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge apb_pclk);
      end
      if (apb_pready !== 1'b1) begin
        $display("%t: APB transfer to %h did not end", $realtime, address);
        stalls = stalls + 1;
      end else if (!write) begin
        reads = reads + 1;
        read_data = apb_prdata;
        if (^apb_prdata === 1'bx) begin
          if (data_unknowns < 10) $display("%t: apb_prdata is unknown (%h) at %h", $realtime, apb_prdata, address);
          data_unknowns = data_unknowns + 1;
        end
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  integer poll;

  initial begin
    wait (apb_checking);
    apb_transfer(1'b0, ADDR_ID, 32'd0);
    apb_transfer(1'b0, ADDR_STATUS, 32'd0);
    poll = 0;
    while (read_data[0] !== 1'b1 && poll < 40 && stalls == 0) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'd0);
      poll = poll + 1;
    end
    apb_transfer(1'b1, ADDR_CMD, CMD_MERGE_DUMP);
    repeat (8) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'd0);
      apb_transfer(1'b0, ADDR_MERGE, 32'd0);
    end
  end

  // result
  initial begin
    wait (core_done && apb_done);
    if (unknowns == 0 && data_unknowns == 0 && stalls == 0 && taken > 0 && reads > 0 && beats > 0) begin
      $display("RESET X PASS: %0d clk and %0d apb_pclk edges checked, %0d reports, %0d dump beats, %0d APB reads",
        core_samples, apb_samples, taken, beats, reads);
      $finish;
    end else begin
      $display("RESET X FAIL: %0d unknown control samples, %0d unknown data samples, %0d stalled transfers, %0d reports, %0d dump beats, %0d APB reads",
        unknowns, data_unknowns, stalls, taken, beats, reads);
      $fatal(1);
    end
  end

  initial begin
    #(CORE_RESET + 20000);
    $display("RESET X FAIL: the checks did not finish");
    $fatal(1);
  end

endmodule

`timescale 1ns/1ps

module bet_top_scan_tb;

  localparam integer CHAINS = 19;
  localparam integer MAX_CYCLES = 8192;
  // bits compared after a chain's first known output, at least
  localparam integer LEAST_COMPARED = 64;

  reg          clk = 1'b0;
  reg          apb_pclk = 1'b0;
  reg  [18:0]  scan_in = 19'd0;
  wire [18:0]  scan_out;
  wire [15:0]  rpt_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         dump_tvalid;
  wire [63:0]  dump_tdata;
  wire         dump_tlast;

  reg          sent [0:CHAINS-1][0:MAX_CYCLES-1];
  reg          seen [0:CHAINS-1][0:MAX_CYCLES-1];
  integer      cycles;
  integer      cycle;
  integer      chain;
  integer      length;
  integer      mismatches;
  integer      failed;
  reg          inverted;

  // shift mode: both clocks at 100 MHz, the resets inactive
  always #5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  bet_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .rpt_valid   (16'd0),
    .rpt_data    (768'd0),
    .rpt_ready   (rpt_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .dump_tvalid (dump_tvalid),
    .dump_tready (1'b0),
    .dump_tdata  (dump_tdata),
    .dump_tlast  (dump_tlast),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // random bits go in at each falling edge, after the outputs are sampled
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 6000;
    end
    if (cycles >= MAX_CYCLES) begin
      $fatal(1, "at most %0d cycles", MAX_CYCLES);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sent[chain][0] = $urandom % 2;
      scan_in[chain] = sent[chain][0];
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle + 1] = $urandom % 2;
        scan_in[chain] = sent[chain][cycle + 1];
      end
    end

    // every flop starts unknown, and the first input bit is in place before
    // the first rising edge, so a chain of n flops shows its first known bit
    // at the n-th falling edge and from then on repeats the input n - 1
    // samples late, the same or inverted throughout
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = 0;
      while (length < cycles && seen[chain][length] !== 1'b0 && seen[chain][length] !== 1'b1) begin
        length = length + 1;
      end
      if (length > cycles - LEAST_COMPARED) begin
        $display("chain %0d: no known output after %0d cycles", chain, length);
        failed = failed + 1;
      end else begin
        inverted = seen[chain][length] ^ sent[chain][0];
        mismatches = 0;
        for (cycle = length; cycle < cycles; cycle = cycle + 1) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
            mismatches = mismatches + 1;
          end
        end
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length + 1,
                 inverted ? "inverting" : "not inverting", mismatches, cycles - length);
        if (mismatches != 0) begin
          failed = failed + 1;
        end
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

`timescale 1ps/1ps

module reset_ports_tb;

  localparam integer CLK_PERIOD = 1250;
  localparam integer PCLK_PERIOD = 10000;
  localparam integer PCLK_PHASE = 3100;

  // latest change of rst_n after a rising edge of clk, the earliest is 0 ps
  localparam integer INPUT_DELAY = 100;

  // the fewest whole clk cycles that keep rst_n low for four apb_pclk and
  // four clk cycles between any fall point and any rise point
  localparam integer RESET_CYCLES = (4 * PCLK_PERIOD + 4 * CLK_PERIOD + INPUT_DELAY) / CLK_PERIOD + 1;

  localparam integer RETURN_EDGE = 136;
  localparam integer RETURN_LIMIT = 400;
  localparam integer POINTS = 5;
  localparam integer DUMP_CYCLES = 300;
  localparam integer IDLE_CYCLES = 100;

  localparam [11:0] ADDR_CMD = 12'h008;
  localparam [31:0] CMD_DUMP = 32'h8;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [15:0]  rpt_valid = 16'hFFFF;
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

  initial $timeformat(-9, 3, " ns", 10);

  // clocks
  // the edge time is set before clk rises, so every process woken in that
  // time step already sees it
  time edge_time = 0;
  reg  edge_seen = 1'b0;

  always begin
    #(CLK_PERIOD / 2);
    edge_time = $time;
    edge_seen = 1'b1;
    clk = 1'b1;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) apb_pclk = !apb_pclk;
  end

  // errors
  integer errors = 0;

  task fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $error("%t: %0s", $time, message);
  endtask

  function integer ones(input [15:0] bits);
    integer bit_number;
    begin
      ones = 0;
      for (bit_number = 0; bit_number < 16; bit_number = bit_number + 1) begin
        if (bits[bit_number] === 1'b1) ones = ones + 1;
      end
    end
  endfunction

  // reset pin
  time    reset_time = 0;
  integer reset_offset = 0;

  task drive_reset(input reg level);
    begin
      reset_time = $time;
      reset_offset = $time - edge_time;
      rst_n = level;
    end
  endtask

  // state of one reset
  reg     cut = 1'b1;
  reg     held = 1'b1;
  reg     rising = 1'b0;
  time    fall_time = 0;
  integer fall_edges = 0;
  integer rise_edges = 0;
  integer low_edges = 0;
  integer low_reports = 0;
  integer low_beats = 0;
  integer last_beats = 0;
  integer first_ready_edge = 0;
  integer return_reports = 0;
  integer stray = 0;
  integer dump_beats = 0;
  reg     dump_ended = 1'b0;
  reg     ready_fell = 1'b0;
  reg     ready_fell_with_pin = 1'b0;
  integer ready_fall_edge = 0;
  reg     tvalid_fell = 1'b0;
  reg     tvalid_fell_with_pin = 1'b0;
  integer tvalid_fall_edge = 0;

  // port changes
  reg [15:0] ready_before = 16'h0000;
  reg        tvalid_before = 1'b0;

  always @(rpt_ready or dump_tvalid) begin
    if (edge_seen && $time != edge_time && !($time == reset_time && reset_offset <= INPUT_DELAY)) begin
      stray = stray + 1;
      fail($sformatf("rpt_ready %h -> %h, dump_tvalid %b -> %b, %0d ps after the rising edge of clk, neither at an edge nor at rst_n within %0d ps of one",
        ready_before, rpt_ready, tvalid_before, dump_tvalid, $time - edge_time, INPUT_DELAY));
    end

    if (cut && !ready_fell && rpt_ready === 16'd0) begin
      ready_fell = 1'b1;
      ready_fell_with_pin = $time == fall_time;
      ready_fall_edge = fall_edges;
    end
    if (cut && !tvalid_fell && dump_tvalid === 1'b0) begin
      tvalid_fell = 1'b1;
      tvalid_fell_with_pin = $time == fall_time;
      tvalid_fall_edge = fall_edges;
    end

    ready_before = rpt_ready;
    tvalid_before = dump_tvalid;
  end

  // edge checks
  // values read here were set before this edge
  always @(posedge clk) begin
    if (dump_tvalid === 1'b1 && dump_tready === 1'b1) begin
      dump_beats = dump_beats + 1;
      if (dump_tlast === 1'b1) dump_ended = 1'b1;
      if (cut && dump_tlast === 1'b1) last_beats = last_beats + 1;
    end

    if (cut) fall_edges = fall_edges + 1;

    if (rst_n !== 1'b1) begin
      low_edges = low_edges + 1;
      low_reports = low_reports + ones(rpt_valid & rpt_ready);
      low_beats = low_beats + (dump_tvalid !== 1'b0 && dump_tready === 1'b1 ? 1 : 0);
      if (rpt_ready !== 16'd0 || dump_tvalid !== 1'b0)
        fail($sformatf("rpt_ready %b and dump_tvalid %b at edge %0d after rst_n fell, while it is low",
          rpt_ready, dump_tvalid, fall_edges));
    end else if (cut && dump_tvalid !== 1'b0) begin
      fail($sformatf("dump_tvalid %b at edge %0d after rst_n fell, before a new DUMP", dump_tvalid, fall_edges));
    end

    if (held && rising) begin
      rise_edges = rise_edges + 1;
      if (first_ready_edge == 0 && rpt_ready !== 16'd0) first_ready_edge = rise_edges;
      if (rise_edges < RETURN_EDGE && rpt_ready !== 16'd0) begin
        fail($sformatf("rpt_ready %b at edge %0d after rst_n rose, before edge %0d", rpt_ready, rise_edges, RETURN_EDGE));
      end else if (rise_edges == RETURN_EDGE) begin
        return_reports = ones(rpt_valid & rpt_ready);
        if (rpt_ready !== 16'hFFFF || rpt_valid !== 16'hFFFF)
          fail($sformatf("rpt_ready %b with rpt_valid %b at edge %0d after rst_n rose, not all sixteen channels",
            rpt_ready, rpt_valid, RETURN_EDGE));
        held = 1'b0;
        rising = 1'b0;
      end
    end
  end

  // report sources
  // each channel holds its word until it transfers, then offers the next
  integer channel;
  integer offered [0:15];

  initial begin : clear_offered
    integer number;
    for (number = 0; number < 16; number = number + 1) offered[number] = 0;
  end

  always @(posedge clk) begin
    for (channel = 0; channel < 16; channel = channel + 1) begin
      if (rpt_valid[channel] && rpt_ready[channel] === 1'b1) begin
        offered[channel] = offered[channel] + 1;
      end
      rpt_data[48 * channel +: 48] <= {8'd2, 16'(30 + channel), 14'(1 + offered[channel] % 7),
                                       10'(53 * channel + 11 * offered[channel])};
    end
  end

  // APB master
  task apb_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge apb_pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      waited = 0;
      @(posedge apb_pclk);
      while (apb_pready !== 1'b1 && waited < 100) begin
        waited = waited + 1;
        @(posedge apb_pclk);
      end
      if (apb_pready !== 1'b1) fail($sformatf("APB write to %h did not end", address));
      else if (apb_pslverr !== 1'b0) fail($sformatf("APB write to %h ended with apb_pslverr %b", address, apb_pslverr));
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
    end
  endtask

  // rise and return
  integer rise_offset_seen;

  task release_reset(input integer offset);
    integer waited;
    begin
      #(offset);
      first_ready_edge = 0;
      return_reports = 0;
      rise_edges = 0;
      rising = 1'b1;
      drive_reset(1'b1);
      rise_offset_seen = reset_offset;

      waited = 0;
      while (held && waited < RETURN_LIMIT) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (held) begin
        fail($sformatf("rpt_ready did not return within %0d cycles of rst_n rising", RETURN_LIMIT));
        held = 1'b0;
        rising = 1'b0;
      end
    end
  endtask

  function string return_text;
    if (first_ready_edge == 0) return "rpt_ready never rose";
    return $sformatf("rpt_ready first high at edge %0d after rst_n rose, %0d reports there", first_ready_edge, return_reports);
  endfunction

  function string fall_text(input reg fell, input reg with_pin, input integer edge_number);
    if (!fell) return "did not fall";
    if (with_pin) return "fell with rst_n";
    return $sformatf("fell at edge %0d after rst_n", edge_number);
  endfunction

  // one fall and rise in mid-traffic
  integer done = 0;

  task fall_point(input integer fall_offset, input integer rise_offset, input integer run_cycles, input reg stall);
    integer    waited;
    integer    fall_offset_seen;
    integer    beats_at_fall;
    reg [15:0] ready_at_fall;
    time       low_time;
    begin
      // dump under report load
      stray = 0;
      cut = 1'b0;
      dump_beats = 0;
      dump_ended = 1'b0;
      apb_write(ADDR_CMD, CMD_DUMP);
      waited = 0;
      while (dump_tvalid !== 1'b1 && waited < 4000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (dump_tvalid !== 1'b1) fail($sformatf("no dump beat within %0d cycles of the DUMP write", waited));
      repeat (run_cycles) @(posedge clk);

      // a point with both ports high
      if (stall) begin
        @(posedge clk);
        dump_tready <= 1'b0;
      end
      waited = 0;
      do begin
        @(posedge clk);
        #(fall_offset);
        waited = waited + 1;
      end while (!(dump_tvalid === 1'b1 && rpt_ready !== 16'd0 && ^rpt_ready !== 1'bx) && waited < 200);
      if (waited >= 200) fail($sformatf("no cycle with dump_tvalid and rpt_ready high for the fall at %0d ps", fall_offset));
      if (dump_ended) fail("the dump ended before rst_n fell");

      // fall
      ready_at_fall = rpt_ready;
      beats_at_fall = dump_beats;
      fall_edges = 0;
      low_edges = 0;
      low_reports = 0;
      low_beats = 0;
      last_beats = 0;
      ready_fell = 1'b0;
      tvalid_fell = 1'b0;
      fall_time = $time;
      cut = 1'b1;
      held = 1'b1;
      rising = 1'b0;
      drive_reset(1'b0);
      fall_offset_seen = reset_offset;

      // rise
      repeat (RESET_CYCLES) @(posedge clk);
      dump_tready <= 1'b1;
      low_time = $time + rise_offset - fall_time;
      release_reset(rise_offset);
      repeat (IDLE_CYCLES) @(posedge clk);

      $display("fall %0d ps and rise %0d ps after an edge, rst_n low %0d ps, dump_tready %0s: dump cut after %0d beats; rpt_ready %h %0s, dump_tvalid %0s; %0d reports and %0d beats at the %0d edges with rst_n low; %0s; dump_tvalid low for %0d edges after the fall, %0d beats with dump_tlast; %0d port changes off an edge and the window",
        fall_offset_seen, rise_offset_seen, low_time, stall ? "held low" : "high", beats_at_fall,
        ready_at_fall, fall_text(ready_fell, ready_fell_with_pin, ready_fall_edge),
        fall_text(tvalid_fell, tvalid_fell_with_pin, tvalid_fall_edge),
        low_reports, low_beats, low_edges, return_text(), fall_edges, last_beats, stray);
      done = done + 1;
    end
  endtask

  // fall and rise points after the rising edge of clk
  integer offset [0:POINTS-1];
  integer forced_fall = -1;
  integer forced_rise = -1;

  initial begin
    offset[0] = 1;
    offset[1] = INPUT_DELAY / 4;
    offset[2] = INPUT_DELAY / 2;
    offset[3] = 3 * INPUT_DELAY / 4;
    offset[4] = INPUT_DELAY;
    if ($value$plusargs("fall_ps=%d", forced_fall)) $display("every fall at %0d ps after an edge", forced_fall);
    if ($value$plusargs("rise_ps=%d", forced_rise)) $display("every rise at %0d ps after an edge", forced_rise);
  end

  // run
  integer point;
  integer pass;
  integer first_done = 0;

  initial begin
    #(26100);
    apb_presetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    release_reset(forced_rise >= 0 ? forced_rise : INPUT_DELAY / 2);
    $display("first reset, rise %0d ps after an edge: %0d reports and %0d beats at the %0d edges with rst_n low; %0s; %0d port changes off an edge and the window",
      rise_offset_seen, low_reports, low_beats, low_edges, return_text(), stray);
    first_done = first_ready_edge == RETURN_EDGE;

    if (first_done) begin
      for (pass = 0; pass < 2; pass = pass + 1) begin
        for (point = 0; point < POINTS; point = point + 1) begin
          fall_point(forced_fall >= 0 ? forced_fall : offset[point],
                     forced_rise >= 0 ? forced_rise : offset[(point + 2 + pass) % POINTS],
                     DUMP_CYCLES + 17 * point, pass == 1);
        end
      end
    end

    $display("%0d of %0d fall points ran, %0d errors", done, 2 * POINTS, errors);
    if (errors == 0 && first_done && done == 2 * POINTS) begin
      $display("RESET PORTS PASS");
    end else begin
      if (errors == 0) $error("the first reset did not return or a fall point did not run");
      $display("RESET PORTS FAIL");
    end
    $finish;
  end

  initial begin
    #(100000000);
    $error("the test did not finish");
    $display("RESET PORTS FAIL");
    $finish;
  end

endmodule

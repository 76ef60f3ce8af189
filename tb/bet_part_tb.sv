`timescale 1ns/1ps

module bet_part_tb;

  `include "bet_params.vh"

  localparam integer ENTRIES = 1024;
  localparam integer SLICE_SIZE = 4;
  localparam integer RESET_CYCLES = 8;

  // table initialisation takes 128 cycles after the registered reset
  localparam integer INIT_EARLIEST = 128;
  localparam integer INIT_LATEST = 140;

  // a report entering an empty slice is taken three cycles later, and one
  // cycle more for every report queued ahead of it on either channel
  localparam integer TAKE_LATEST = 3 + 2 * SLICE_SIZE - 1;

  localparam integer SWEEP_RISE = 3;
  localparam integer SWEEP_LONGEST = 20000;
  localparam integer BEAT_EARLIEST = 2;
  localparam integer BEAT_LATEST = 4;
  localparam integer DUMP_LAG = 100;
  localparam integer DUMP_CREDITS = 4;

  // A report reaches the list a few cycles after its table write, so a copy
  // requested this long after the last report taken holds every report.
  localparam integer SETTLE = 20;

  // requests on one stream stay this far apart, so that at most one earlier
  // stream can still answer
  localparam integer REQUEST_SPACING = 3;

  // ports
  logic         clk;
  logic         rst_n;
  logic [1:0]   rpt_valid;
  logic [95:0]  rpt_data;
  wire  [1:0]   rpt_ready;
  logic         age_start;
  logic         clr_start;
  logic         wp_req;
  logic         wp_ready;
  wire          wp_valid;
  wire  [29:0]  wp_data;
  wire          wp_last;
  logic         dmp_req;
  logic         dmp_ready;
  wire          dmp_valid;
  wire  [63:0]  dmp_data;
  wire          dmp_last;
  wire          sts_ready;
  wire          sts_sweep;
  wire  [1:0]   scan_out;

  bet_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .age_start (age_start),
    .clr_start (clr_start),
    .wp_req    (wp_req),
    .wp_ready  (wp_ready),
    .wp_valid  (wp_valid),
    .wp_data   (wp_data),
    .wp_last   (wp_last),
    .dmp_req   (dmp_req),
    .dmp_ready (dmp_ready),
    .dmp_valid (dmp_valid),
    .dmp_data  (dmp_data),
    .dmp_last  (dmp_last),
    .sts_ready (sts_ready),
    .sts_sweep (sts_sweep),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // run settings
  real         clk_period;
  longint      cycle;
  longint      watchdog_cycles;
  logic [31:0] random_state;
  bit          failed;
  integer      rounds;

  // expected table
  logic [63:0] table_expected [ENTRIES];

  // report slices and source
  logic [47:0] slice_word [2][SLICE_SIZE];
  longint      slice_edge [2][SLICE_SIZE];
  integer      slice_count [2];
  bit          source_on;
  integer      offer_percent;
  integer      index_limit;
  integer      bits_limit;
  longint      last_take;
  longint      reports_taken;

  // status
  bit          checks_on;
  bit          ready_seen;
  longint      reset_release;
  longint      sweep_start;
  bit          sweep_running;
  bit          sweep_seen;

  // list stream, two banks so that the earlier stream can still answer in
  // the cycle after a request
  integer      list_bank;
  bit          list_open;
  longint      list_request_edge;
  logic [19:0] list_expected [2][TRACKER_DEPTH];
  logic [19:0] list_copy [2][ENTRIES];
  bit          list_listed [2][ENTRIES];
  longint      list_grant_edge [2][TRACKER_DEPTH];
  integer      list_granted [2];
  integer      list_sent [2];
  longint      list_beats;

  // table stream, banked the same way
  integer      dump_bank;
  bit          dump_open;
  longint      dump_request_edge;
  longint      dump_grant_edge [2][ENTRIES];
  integer      dump_granted [2];
  integer      dump_sent [2];
  longint      dump_beats;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    end
    $finish;
  endfunction

  function automatic logic [31:0] random_value();
    logic [31:0] state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state = state;
    return state;
  endfunction

  function automatic integer random_below(input integer limit);
    return (limit <= 1) ? 0 : integer'(random_value() % limit);
  endfunction

  // table arithmetic
  function automatic logic [63:0] add_report(input logic [63:0] entry, input logic [47:0] report);
    logic [20:0] corrected;
    logic [16:0] iterations;
    logic [15:0] peak;
    logic [7:0]  reads;
    corrected = {1'b0, entry[19:0]} + {7'd0, report[23:10]};
    if (corrected > 21'h0FFFFF) corrected = 21'h0FFFFF;
    peak = (report[39:24] > entry[35:20]) ? report[39:24] : entry[35:20];
    iterations = {1'b0, entry[51:36]} + {9'd0, report[47:40]};
    if (iterations > 17'h0FFFF) iterations = 17'h0FFFF;
    reads = (entry[59:52] == 8'hFF) ? 8'hFF : entry[59:52] + 8'd1;
    return {4'd0, reads, iterations[15:0], peak, corrected[19:0]};
  endfunction

  function automatic logic [63:0] halve(input logic [63:0] entry);
    logic [2:0] age;
    age = (entry[62:60] == 3'd7) ? 3'd7 : entry[62:60] + 3'd1;
    return {1'b0, age, 1'b0, entry[59:53], 1'b0, entry[51:37], entry[35:20], 1'b0, entry[19:1]};
  endfunction

  function automatic logic [47:0] make_report();
    logic [9:0]  index;
    logic [13:0] corrected;
    index = 10'(random_below(index_limit));
    corrected = 14'(random_below(bits_limit + 1));
    return {8'(random_value()), 16'(random_value()), corrected, index};
  endfunction

  // expected list at a copy: the largest non-zero scores, largest first
  function automatic void copy_list(input integer bank);
    logic [19:0] scores [$];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      list_copy[bank][entry] = table_expected[entry][19:0];
      list_listed[bank][entry] = 1'b0;
      if (table_expected[entry][19:0] != 20'd0) scores.push_back(table_expected[entry][19:0]);
    end
    scores.rsort();
    for (int slot = 0; slot < TRACKER_DEPTH; slot++) begin
      list_expected[bank][slot] = (slot < scores.size()) ? scores[slot] : 20'd0;
    end
  endfunction

  // clock
  task automatic clock_loop();
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      cycle = cycle + 1;
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  // Every check below samples at the rising edge. Outputs are registers, so
  // they show the values of the cycle that the edge ends, and the inputs
  // show what the partition takes at that edge.
  function automatic void report_port();
    logic [1:0] next_valid;
    logic [47:0] word;

    if (rpt_ready === 2'b11) fail("rpt_ready high on both channels");
    for (int channel = 0; channel < 2; channel++) begin
      if (rpt_ready[channel] === 1'b1) begin
        if (!ready_seen) fail($sformatf("rpt_ready[%0d] high before sts_ready", channel));
        if (slice_count[channel] == 0) fail($sformatf("rpt_ready[%0d] asks for a report that was never announced", channel));
        word = slice_word[channel][0];
        table_expected[word[9:0]] = add_report(table_expected[word[9:0]], word);
        for (int slot = 1; slot < SLICE_SIZE; slot++) begin
          slice_word[channel][slot - 1] = slice_word[channel][slot];
          slice_edge[channel][slot - 1] = slice_edge[channel][slot];
        end
        slice_count[channel] = slice_count[channel] - 1;
        last_take = cycle;
        reports_taken = reports_taken + 1;
      end else if (rpt_ready[channel] !== 1'b0) begin
        fail($sformatf("rpt_ready[%0d] unknown", channel));
      end
      if (slice_count[channel] > 0 && cycle - slice_edge[channel][0] > TAKE_LATEST)
        fail($sformatf("report on channel %0d announced at %0d still waiting", channel, slice_edge[channel][0]));
    end

    next_valid = 2'b00;
    for (int channel = 0; channel < 2; channel++) begin
      if (source_on && ready_seen && slice_count[channel] < SLICE_SIZE && random_below(100) < offer_percent) begin
        slice_word[channel][slice_count[channel]] = make_report();
        slice_edge[channel][slice_count[channel]] = cycle;
        slice_count[channel] = slice_count[channel] + 1;
        next_valid[channel] = 1'b1;
      end
    end
    rpt_valid <= next_valid;
    for (int channel = 0; channel < 2; channel++) begin
      rpt_data[channel * 48 +: 48] <= (slice_count[channel] > 0) ? slice_word[channel][0] : 48'(random_value());
    end
  endfunction

  function automatic void status_port();
    if (!ready_seen) begin
      if (sts_ready === 1'b1) begin
        ready_seen = 1'b1;
        if (cycle - reset_release < INIT_EARLIEST || cycle - reset_release > INIT_LATEST)
          fail($sformatf("sts_ready rose %0d cycles after rst_n, outside %0d to %0d",
                         cycle - reset_release, INIT_EARLIEST, INIT_LATEST));
      end else if (cycle - reset_release > INIT_LATEST) begin
        fail("sts_ready still low");
      end
    end else if (sts_ready !== 1'b1) begin
      fail("sts_ready fell without a reset");
    end

    // sweep and clear
    if (sweep_running) begin
      if (sts_sweep === 1'b1) sweep_seen = 1'b1;
      if (!sweep_seen && cycle - sweep_start >= SWEEP_RISE)
        fail($sformatf("sts_sweep still low %0d cycles after the request", cycle - sweep_start));
      if (sweep_seen && sts_sweep === 1'b0) sweep_running = 1'b0;
      if (cycle - sweep_start > SWEEP_LONGEST) fail("sts_sweep still high");
    end else if (sts_sweep !== 1'b0 && checks_on) begin
      fail("sts_sweep high with no sweep or clear");
    end

    if (age_start === 1'b1 && clr_start === 1'b1) fail("bench sent age_start and clr_start together");
    if ((age_start === 1'b1 || clr_start === 1'b1) && ready_seen && sts_sweep === 1'b0) begin
      if (sweep_running) fail("bench sent a request before the partition showed the last one");
      sweep_running = 1'b1;
      sweep_seen = 1'b0;
      sweep_start = cycle;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_expected[entry] = (clr_start === 1'b1) ? 64'd0 : halve(table_expected[entry]);
      end
    end
  endfunction

  function automatic void list_beat(input integer bank);
    integer      number;
    logic [9:0]  index;
    logic [19:0] score;
    number = list_sent[bank];
    index = wp_data[29:20];
    score = wp_data[19:0];
    if (number >= list_granted[bank]) fail("wp_valid without a grant");
    if (cycle - list_grant_edge[bank][number] < BEAT_EARLIEST || cycle - list_grant_edge[bank][number] > BEAT_LATEST)
      fail($sformatf("list beat %0d came %0d cycles after its grant", number, cycle - list_grant_edge[bank][number]));
    if ($isunknown(wp_data)) fail($sformatf("list beat %0d unknown", number));
    if (score !== list_expected[bank][number])
      fail($sformatf("list beat %0d has score %0d, expected %0d", number, score, list_expected[bank][number]));
    if (score != 20'd0) begin
      if (list_copy[bank][index] != score)
        fail($sformatf("list beat %0d gives index %0d score %0d, but the entry held %0d", number, index, score, list_copy[bank][index]));
      if (list_listed[bank][index]) fail($sformatf("list beat %0d repeats index %0d", number, index));
      list_listed[bank][index] = 1'b1;
    end else if (index != 10'd0) begin
      fail($sformatf("list beat %0d is an empty slot with index %0d", number, index));
    end
    if (wp_last !== (number == TRACKER_DEPTH - 1)) fail($sformatf("wp_last %b on list beat %0d", wp_last, number));
    list_sent[bank] = number + 1;
    list_beats = list_beats + 1;
  endfunction

  function automatic void list_port();
    integer other;
    other = 1 - list_bank;
    if (wp_last === 1'b1 && wp_valid !== 1'b1) fail("wp_last without wp_valid");

    // Outputs in the cycle after a request were decided before the partition
    // saw it, so they may still answer a grant of the earlier stream.
    if (wp_valid === 1'b1) begin
      if (list_open && cycle <= list_request_edge + 1) list_beat(other);
      else list_beat(list_bank);
    end else if (wp_valid !== 1'b0) begin
      fail("wp_valid unknown");
    end
    if (list_open && cycle <= list_request_edge + 1 && list_sent[other] < list_granted[other]
        && cycle - list_grant_edge[other][list_sent[other]] >= BEAT_LATEST)
      fail($sformatf("list grant at %0d never answered", list_grant_edge[other][list_sent[other]]));
    if (list_sent[list_bank] < list_granted[list_bank]
        && cycle - list_grant_edge[list_bank][list_sent[list_bank]] >= BEAT_LATEST)
      fail($sformatf("list grant at %0d never answered", list_grant_edge[list_bank][list_sent[list_bank]]));

    // a grant with the request counts for the new stream
    if (wp_req === 1'b1) begin
      if (list_open && cycle - list_request_edge < REQUEST_SPACING) fail("bench sent list requests too close together");
      if (cycle - last_take < SETTLE) fail("bench asked for a list copy while reports were settling");
      list_bank = 1 - list_bank;
      list_open = 1'b1;
      list_request_edge = cycle;
      list_granted[list_bank] = 0;
      list_sent[list_bank] = 0;
      copy_list(list_bank);
    end
    if (wp_ready === 1'b1 && list_open && list_granted[list_bank] < TRACKER_DEPTH) begin
      list_grant_edge[list_bank][list_granted[list_bank]] = cycle;
      list_granted[list_bank] = list_granted[list_bank] + 1;
    end
  endfunction

  function automatic void dump_beat(input integer bank);
    integer number;
    number = dump_sent[bank];
    if (number >= dump_granted[bank]) fail("dmp_valid without a grant");
    if ($isunknown(dmp_data)) fail($sformatf("table beat %0d unknown", number));
    if (dmp_data !== table_expected[number])
      fail($sformatf("table beat %0d reads %h, expected %h", number, dmp_data, table_expected[number]));
    if (dmp_last !== (number == ENTRIES - 1)) fail($sformatf("dmp_last %b on table beat %0d", dmp_last, number));
    dump_sent[bank] = number + 1;
    dump_beats = dump_beats + 1;
  endfunction

  function automatic void dump_port();
    integer other;
    other = 1 - dump_bank;
    if (dmp_last === 1'b1 && dmp_valid !== 1'b1) fail("dmp_last without dmp_valid");

    if (dmp_valid === 1'b1) begin
      if (dump_open && cycle <= dump_request_edge + 1) dump_beat(other);
      else dump_beat(dump_bank);
    end else if (dmp_valid !== 1'b0) begin
      fail("dmp_valid unknown");
    end
    if (dump_sent[dump_bank] < dump_granted[dump_bank]
        && cycle - dump_grant_edge[dump_bank][dump_sent[dump_bank]] > DUMP_LAG)
      fail($sformatf("table grant at %0d never answered", dump_grant_edge[dump_bank][dump_sent[dump_bank]]));

    if (dmp_req === 1'b1) begin
      if (dump_open && cycle - dump_request_edge < REQUEST_SPACING) fail("bench sent table requests too close together");
      dump_bank = 1 - dump_bank;
      dump_open = 1'b1;
      dump_request_edge = cycle;
      dump_granted[dump_bank] = 0;
      dump_sent[dump_bank] = 0;
    end
    if (dmp_ready === 1'b1 && dump_open && dump_granted[dump_bank] < ENTRIES) begin
      dump_grant_edge[dump_bank][dump_granted[dump_bank]] = cycle;
      dump_granted[dump_bank] = dump_granted[dump_bank] + 1;
    end
  endfunction

  always @(posedge clk) begin : ports
    if (checks_on) begin
      status_port();
      report_port();
      list_port();
      dump_port();
    end else begin
      rpt_valid <= 2'b00;
    end
  end

  // drivers, all changed at the falling edge
  task automatic idle(input integer count);
    repeat (count) @(negedge clk);
  endtask

  task automatic list_cycle(input bit request, input bit grant);
    wp_req = request;
    wp_ready = grant;
    @(negedge clk);
    wp_req = 1'b0;
    wp_ready = 1'b0;
  endtask

  task automatic dump_cycle(input bit request, input bit grant);
    dmp_req = request;
    dmp_ready = grant;
    @(negedge clk);
    dmp_req = 1'b0;
    dmp_ready = 1'b0;
  endtask

  // Outputs are registers behind the registered reset, so they are checked
  // from the third edge of the reset on.
  task automatic power_up();
    checks_on = 1'b0;
    source_on = 1'b0;
    wp_req = 1'b0;
    wp_ready = 1'b0;
    dmp_req = 1'b0;
    dmp_ready = 1'b0;
    rst_n = 1'b0;
    idle(3);
    for (int count = 3; count < RESET_CYCLES; count++) begin
      if ({rpt_ready, wp_valid, wp_last, dmp_valid, dmp_last, sts_ready, sts_sweep} !== 9'd0)
        fail("an output is high while rst_n is low");
      @(negedge clk);
    end
    for (int entry = 0; entry < ENTRIES; entry++) table_expected[entry] = 64'd0;
    for (int channel = 0; channel < 2; channel++) slice_count[channel] = 0;
    ready_seen = 1'b0;
    sweep_running = 1'b0;
    list_open = 1'b0;
    dump_open = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      list_granted[bank] = 0;
      list_sent[bank] = 0;
      dump_granted[bank] = 0;
      dump_sent[bank] = 0;
    end
    rst_n = 1'b1;
    reset_release = cycle + 1;
    checks_on = 1'b1;
    while (!ready_seen) @(negedge clk);
  endtask

  // stop the sources and let every taken report reach the list
  task automatic quiet();
    source_on = 1'b0;
    while (slice_count[0] != 0 || slice_count[1] != 0) @(negedge clk);
    while (cycle - last_take < SETTLE) @(negedge clk);
  endtask

  task automatic load(input integer count, input integer limit, input integer bits, input integer percent);
    longint target;
    index_limit = limit;
    bits_limit = bits;
    offer_percent = percent;
    target = reports_taken + count;
    source_on = 1'b1;
    while (reports_taken < target) @(negedge clk);
    quiet();
  endtask

  // A list stream. The first grant may come with the request and the second
  // right after it, which is where a grant owed to the new stream can be lost.
  // A restart asks for a new copy after some grants, with grants of the
  // first stream still unanswered.
  task automatic list_stream(input bit together, input integer grants, input integer gap_limit,
                             input bit reports, input integer restart_after, input bit restart_together);
    integer given;
    quiet();
    list_cycle(1'b1, together);
    if (reports) begin
      index_limit = ENTRIES;
      bits_limit = 16383;
      offer_percent = 60;
      source_on = 1'b1;
    end
    given = together ? 1 : 0;
    while (given < grants) begin
      if (given > 0 || !together) idle(random_below(gap_limit + 1));
      if (given == restart_after) begin
        if (reports) quiet();
        while (cycle - list_request_edge < REQUEST_SPACING) @(negedge clk);
        list_cycle(1'b1, restart_together);
        given = restart_together ? 1 : 0;
        restart_after = -1;
      end else begin
        list_cycle(1'b0, 1'b1);
        given = given + 1;
      end
    end
    idle(BEAT_LATEST + 2);
    source_on = 1'b0;
    if (list_sent[list_bank] != list_granted[list_bank])
      fail($sformatf("list stream sent %0d beats for %0d grants", list_sent[list_bank], list_granted[list_bank]));
  endtask

  task automatic dump_stream(input bit together, input integer restart_after, input bit restart_together);
    integer given;
    quiet();
    dump_cycle(1'b1, together);
    given = together ? 1 : 0;
    while (given < ENTRIES) begin
      while (dump_granted[dump_bank] - dump_sent[dump_bank] >= DUMP_CREDITS) @(negedge clk);
      idle(random_below(3));
      if (given == restart_after) begin
        while (cycle - dump_request_edge < REQUEST_SPACING) @(negedge clk);
        dump_cycle(1'b1, restart_together);
        given = restart_together ? 1 : 0;
        restart_after = -1;
      end else begin
        dump_cycle(1'b0, 1'b1);
        given = given + 1;
      end
    end
    while (dump_sent[dump_bank] < ENTRIES && cycle - dump_grant_edge[dump_bank][ENTRIES - 1] <= DUMP_LAG)
      @(negedge clk);
    if (dump_sent[dump_bank] != ENTRIES) fail($sformatf("table stream sent %0d of %0d beats", dump_sent[dump_bank], ENTRIES));
  endtask

  // A second request while the walker runs is ignored, and reports taken
  // once sts_sweep is high count after the halving or the clear.
  task automatic sweep(input bit zero, input bit reports);
    quiet();
    if (zero) clr_start = 1'b1;
    else age_start = 1'b1;
    @(negedge clk);
    age_start = 1'b0;
    clr_start = 1'b0;
    while (!sweep_seen) @(negedge clk);
    idle(8);
    age_start = 1'b1;
    @(negedge clk);
    age_start = 1'b0;
    if (reports) begin
      index_limit = ENTRIES;
      bits_limit = 16383;
      offer_percent = 50;
      source_on = 1'b1;
    end
    while (sweep_running) @(negedge clk);
    quiet();
  endtask

  // rst_n with reports flowing and both streams open, then a list request
  // in the first cycle after sts_ready
  task automatic reset_in_traffic();
    load(300, ENTRIES, 16383, 80);
    list_cycle(1'b1, 1'b1);
    repeat (10) list_cycle(1'b0, 1'b1);
    dump_cycle(1'b1, 1'b0);
    repeat (3) dump_cycle(1'b0, 1'b1);
    index_limit = ENTRIES;
    offer_percent = 100;
    source_on = 1'b1;
    idle(random_below(6));
    power_up();
    list_stream(1'b1, TRACKER_DEPTH, 0, 1'b0, -1, 1'b0);
    dump_stream(1'b1, -1, 1'b0);
  endtask

  // directed steps
  task automatic run_steps();
    // empty list, every slot zero
    list_stream(1'b1, TRACKER_DEPTH, 0, 1'b0, -1, 1'b0);
    list_stream(1'b0, TRACKER_DEPTH + 3, 2, 1'b0, -1, 1'b0);

    // scores of 1 that a sweep halves to 0 leave empty slots
    load(40, ENTRIES, 1, 100);
    sweep(1'b0, 1'b0);
    list_stream(1'b1, TRACKER_DEPTH, 0, 1'b0, -1, 1'b0);

    // more entries than slots, then a copy that the live list must not change
    load(600, 256, 4000, 70);
    list_stream(1'b1, TRACKER_DEPTH + 2, 0, 1'b1, -1, 1'b0);
    list_stream(1'b1, TRACKER_DEPTH, 3, 1'b0, -1, 1'b0);

    // restarts with and without a grant in the request cycle
    list_stream(1'b0, TRACKER_DEPTH, 0, 1'b0, 20, 1'b1);
    list_stream(1'b1, TRACKER_DEPTH, 1, 1'b0, 9, 1'b0);

    sweep(1'b0, 1'b1);
    list_stream(1'b1, TRACKER_DEPTH, 0, 1'b0, -1, 1'b0);

    // every entry of the first words written, so that a stale beat shows
    load(200, 64, 16383, 100);
    dump_stream(1'b1, -1, 1'b0);
    dump_stream(1'b0, 30, 1'b1);

    sweep(1'b1, 1'b0);
    list_stream(1'b1, TRACKER_DEPTH, 0, 1'b0, -1, 1'b0);
    load(100, ENTRIES, 16383, 60);
    list_stream(1'b1, TRACKER_DEPTH, 2, 1'b0, 5, 1'b1);

    reset_in_traffic();
  endtask

  task automatic run_rounds();
    for (int round = 0; round < rounds; round++) begin
      load(50 + random_below(400), 32 + random_below(ENTRIES - 32), random_below(2) == 0 ? 255 : 16383, 30 + random_below(70));
      case (random_below(8))
        0: sweep(1'b0, random_below(2) == 0);
        1: sweep(1'b1, random_below(2) == 0);
        2: dump_stream(random_below(2) == 0, random_below(4) == 0 ? random_below(ENTRIES) : -1, random_below(2) == 0);
        3: reset_in_traffic();
        default: ;
      endcase
      list_stream(random_below(2) == 0, TRACKER_DEPTH + random_below(3), random_below(4), random_below(2) == 0,
                  random_below(3) == 0 ? random_below(TRACKER_DEPTH) : -1, random_below(2) == 0);
    end
  endtask

  task automatic configure();
    integer seed;
    clk_period = 1.25;
    seed = 1;
    rounds = 12;
    watchdog_cycles = 400000;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (random_state == 32'd0) random_state = 32'h1;

    cycle = 0;
    failed = 1'b0;
    rst_n = 1'b0;
    rpt_valid = 2'b00;
    rpt_data = '0;
    age_start = 1'b0;
    clr_start = 1'b0;
    wp_req = 1'b0;
    wp_ready = 1'b0;
    dmp_req = 1'b0;
    dmp_ready = 1'b0;
    source_on = 1'b0;
    offer_percent = 0;
    index_limit = ENTRIES;
    bits_limit = 16383;
    last_take = -SETTLE;
    reports_taken = 0;
    checks_on = 1'b0;
    ready_seen = 1'b0;
    sweep_running = 1'b0;
    sweep_seen = 1'b0;
    sweep_start = 0;
    list_bank = 0;
    list_open = 1'b0;
    list_request_edge = 0;
    list_beats = 0;
    dump_bank = 0;
    dump_open = 1'b0;
    dump_request_edge = 0;
    dump_beats = 0;
  endtask

  initial begin
    configure();
    fork
      clock_loop();
    join_none
    power_up();
    run_steps();
    run_rounds();
    idle(20);
    $display("%0d reports, %0d list beats, %0d table beats in %0d cycles", reports_taken, list_beats, dump_beats, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

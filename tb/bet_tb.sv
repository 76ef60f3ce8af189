`timescale 1ns/1ps

module bet_tb;

  localparam integer CHANNELS = 16;
  localparam integer PARTITIONS = 8;
  localparam integer ENTRIES = 1024;
  localparam integer TABLE_SIZE = 8192;
  localparam integer MAX_DEPTH = 64;
  localparam integer QUEUE_SIZE = 4096;
  localparam integer HISTORY = 8;
  localparam integer CUT_SIZE = 4096;
  localparam integer CUT_ENTRIES = 64;
  localparam integer CASE_WORDS = 131072;
  localparam integer SET_SIZE = 4;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CTRL = 12'h004;
  localparam [11:0] ADDR_CMD = 12'h008;
  localparam [11:0] ADDR_STATUS = 12'h00C;
  localparam [11:0] ADDR_INTERVAL = 12'h010;
  localparam [11:0] ADDR_SWEEP_COUNT = 12'h014;
  localparam [11:0] ADDR_SWEEP_DROPPED = 12'h018;
  localparam [11:0] ADDR_MERGE = 12'h100;

  localparam [31:0] CMD_SWEEP = 32'h1;
  localparam [31:0] CMD_CLEAR = 32'h2;
  localparam [31:0] CMD_MERGE = 32'h4;
  localparam [31:0] CMD_DUMP = 32'h8;

  localparam [31:0] INIT_DONE = 32'h01;
  localparam [31:0] SWEEP_BUSY = 32'h02;
  localparam [31:0] SWEEP_HELD = 32'h04;
  localparam [31:0] CLEAR_BUSY = 32'h08;
  localparam [31:0] MERGE_BUSY = 32'h10;
  localparam [31:0] MERGE_DONE = 32'h20;
  localparam [31:0] DUMP_BUSY = 32'h40;

  localparam integer SOURCE_OFF = 0;
  localparam integer SOURCE_QUEUE = 1;
  localparam integer SOURCE_RANDOM = 2;
  localparam integer SOURCE_ROTATE = 3;
  localparam integer SOURCE_FOLLOW = 4;
  localparam integer SOURCE_TRAIL = 5;

  localparam integer REFERENCE_TABLE = 0;
  localparam integer REFERENCE_CASE = 1;

  localparam integer WORK_RESOLVE = 1;
  localparam integer WORK_EXPECT = 2;
  localparam integer WORK_COMPARE = 3;
  localparam integer WORK_CASE_MERGE = 4;

  // rpt_ready rises about 136 cycles after rst_n: two or three synchronizer
  // cycles, one to the partitions, 128 of init and two to the port
  localparam integer READY_EARLIEST = 131;
  localparam integer READY_LATEST = 141;
  localparam integer SLICE_FILL_CYCLES = 16;

  // an access in flight when rst_n falls may still end normally while the
  // apb_pclk side has not yet seen the reset through its synchronizer
  localparam integer CORE_RESET_GRACE = 4;
  localparam integer APB_WAIT_LIMIT = 200;

  // a beat leaves the port at most this long after its read: forty cycles in
  // the partition under a burst and a sweep, plus the top's buffer
  localparam integer DUMP_LAG = 100;

  // longest run of dump_tvalid low after the first beat, as the interface
  // specification gives it; a burst on one bank may hold the dump longer, and
  // no test runs one during a dump
  localparam integer DUMP_GAP = 100;

  // reports this far apart reach a partition in the order seen at the port
  localparam integer ORDER_MARGIN = 32;

  // With a report every 18 cycles, the walker of an otherwise idle partition
  // takes the three slots before each report, bank 0 first. Reports to every
  // other word from word 35 on then catch up with it and land two and three
  // slots after its write to the same entry, wherever it started.
  localparam integer TRAIL_SPACING = 18;
  localparam integer TRAIL_LEAD = 35;
  localparam [9:0]   TRAIL_PARK = 10'd1015;

  // ports
  logic           clk;
  logic           rst_n;
  logic [15:0]    rpt_valid;
  logic [767:0]   rpt_data;
  wire  [15:0]    rpt_ready;
  logic           apb_pclk;
  logic           apb_presetn;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  wire  [31:0]    apb_prdata;
  wire            apb_pready;
  wire            apb_pslverr;
  wire            dump_tvalid;
  logic           dump_tready;
  wire  [63:0]    dump_tdata;
  wire            dump_tlast;
  wire  [18:0]    scan_out;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out)
  );

  // run settings
  real     clk_period;
  real     pclk_period;
  real     pclk_phase;
  real     core_reset_ns;
  real     apb_reset_ns;
  longint  cycle;
  longint  pclk_count;
  longint  watchdog_cycles;
  logic [31:0] random_state;
  bit      failed;
  integer  depth;
  string   test_name;

  // expected table, one word per entry of every partition
  logic [63:0] table_expected [TABLE_SIZE];
  logic [63:0] field_mask [TABLE_SIZE];
  bit          deferred [TABLE_SIZE];

  // report sources
  logic [47:0] queue_word [CHANNELS][QUEUE_SIZE];
  integer      queue_head [CHANNELS];
  integer      queue_tail [CHANNELS];
  integer      source_mode [CHANNELS];
  integer      offer_percent [CHANNELS];
  integer      offer_spacing [CHANNELS];
  longint      last_offer [CHANNELS];
  integer      index_base [CHANNELS];
  integer      index_span [CHANNELS];
  integer      index_step [CHANNELS];
  integer      repeat_percent [CHANNELS];
  integer      bits_limit [CHANNELS];
  logic [9:0]  last_index [CHANNELS];
  logic [9:0]  index_set [CHANNELS][SET_SIZE];
  integer      index_set_size [CHANNELS];
  integer      follow_span [CHANNELS];
  integer      trail_word [CHANNELS];
  bit          trail_on;
  bit          zero_bits;

  // port statistics
  longint      transfer_count [CHANNELS];
  longint      first_transfer [CHANNELS];
  longint      cycles_both [PARTITIONS];
  longint      accepted_both [PARTITIONS];
  longint      window_cycles_both [PARTITIONS];
  longint      window_accepted_both [PARTITIONS];
  longint      window_valid_cycles [CHANNELS];
  longint      window_transfers [CHANNELS];
  // cycles in a row with both channels of a partition valid
  integer      both_valid_run [PARTITIONS];

  // reset bookkeeping
  bit          reset_checks;
  bit          core_in_reset;
  bit          apb_in_reset;
  longint      core_fall_pclk;
  longint      core_fall_cycle;
  longint      core_rise_pclk;
  longint      core_rise_cycle;
  longint      apb_fall_pclk;
  longint      apb_rise_pclk;
  bit          ready_watch;
  logic [15:0] ready_seen;
  longint      ready_rise [CHANNELS];

  // dump collection
  bit          dump_expected;
  integer      dump_count;
  integer      dump_ready_percent;
  integer      dump_reference;
  integer      case_dump_base;
  logic [63:0] dump_beat [TABLE_SIZE];
  bit          dump_holding;
  logic [63:0] dump_held_data;
  logic        dump_held_last;
  longint      dump_unchecked;
  longint      dump_start_cycle;
  integer      dump_idle;
  integer      dump_idle_most;
  bit          history_on;
  integer      history_generation;
  integer      history_tag [TABLE_SIZE];
  integer      history_count [TABLE_SIZE];
  logic [63:0] history_word [TABLE_SIZE][HISTORY];
  longint      history_end [TABLE_SIZE][HISTORY];
  longint      reach_cycle [TABLE_SIZE];
  longint      copied_reach [TABLE_SIZE];

  // reports whose order against a clear is free
  bit          cut_open;
  integer      cut_length [CHANNELS];
  logic [47:0] cut_word [CHANNELS][CUT_SIZE];
  integer      cut_owner [TABLE_SIZE];

  // merged list
  integer      expected_count;
  logic [19:0] expected_score [MAX_DEPTH];
  logic [2:0]  expected_partition [MAX_DEPTH];
  logic [19:0] copied_score [TABLE_SIZE];
  logic [31:0] merged_entry [MAX_DEPTH];
  logic [31:0] merged_score [MAX_DEPTH];
  integer      seen_tag [TABLE_SIZE];
  integer      seen_generation;

  // apb results of the last transfer
  bit          apb_busy;
  logic [31:0] apb_read_data;
  logic        apb_error;
  bit          apb_aborted;
  integer      apb_waits;
  longint      apb_start_edge;
  longint      apb_end_edge;

  // directed cases
  logic [63:0] case_ops [CASE_WORDS];
  logic [63:0] case_expect [CASE_WORDS];
  integer      case_position;
  string       case_label;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    end
    $finish;
  endfunction

  function automatic void note(input string text);
    if (!failed) $display("%s", text);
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

  // table arithmetic, as in the reference model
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

  function automatic string entry_text(input logic [63:0] entry);
    string text;
    text = $sformatf("bits %0d peak %0d iterations %0d reads %0d age %0d",
                     entry[19:0], entry[35:20], entry[51:36], entry[59:52], entry[62:60]);
    if (entry[63]) text = {text, " epoch bit set"};
    return text;
  endfunction

  function automatic logic [47:0] make_report(input logic [9:0] index, input integer limit);
    logic [13:0] corrected;
    corrected = zero_bits ? 14'd0 : 14'(random_below(limit + 1));
    return {8'(random_value()), 16'(random_value()), corrected, index};
  endfunction

  // expectation bookkeeping
  function automatic void table_reset();
    for (int entry = 0; entry < TABLE_SIZE; entry++) begin
      table_expected[entry] = 64'd0;
      field_mask[entry] = {64{1'b1}};
      deferred[entry] = 1'b0;
      cut_owner[entry] = -1;
      reach_cycle[entry] = -1;
    end
  endfunction

  function automatic void table_halve();
    for (int entry = 0; entry < TABLE_SIZE; entry++) begin
      if (history_on) push_history(entry);
      reach_cycle[entry] = -1;
      table_expected[entry] = halve(table_expected[entry]);
    end
  endfunction

  function automatic void table_clear();
    for (int entry = 0; entry < TABLE_SIZE; entry++) begin
      if (history_on) push_history(entry);
      reach_cycle[entry] = -1;
      table_expected[entry] = 64'd0;
      field_mask[entry] = {64{1'b1}};
    end
  endfunction

  function automatic void push_history(input integer entry);
    if (history_tag[entry] != history_generation) begin
      history_tag[entry] = history_generation;
      history_count[entry] = 0;
    end
    history_word[entry][history_count[entry] % HISTORY] = table_expected[entry];
    history_end[entry][history_count[entry] % HISTORY] = cycle;
    history_count[entry] = history_count[entry] + 1;
  endfunction

  function automatic void record_transfer(input integer channel, input logic [47:0] word);
    integer      entry;
    logic [63:0] updated;
    entry = (channel / 2) * ENTRIES + integer'(word[9:0]);
    if (transfer_count[channel] == 0) first_transfer[channel] = cycle;
    transfer_count[channel] = transfer_count[channel] + 1;
    if ($isunknown(word)) fail($sformatf("channel %0d transferred an unknown report", channel));
    if (cut_open) begin
      if (cut_length[channel] >= CUT_SIZE) fail("too many reports in a clear window");
      if (cut_owner[entry] >= 0 && cut_owner[entry] != channel)
        fail($sformatf("entry %0d of partition %0d reported on both channels in a clear window", word[9:0], channel / 2));
      cut_owner[entry] = channel;
      cut_word[channel][cut_length[channel]] = word;
      cut_length[channel] = cut_length[channel] + 1;
      deferred[entry] = 1'b1;
      return;
    end
    if (history_on) push_history(entry);
    updated = add_report(table_expected[entry], word);
    if (updated[19:0] != table_expected[entry][19:0]) reach_cycle[entry] = cycle;
    table_expected[entry] = updated;
  endfunction

  // report sources
  function automatic bit source_ready(input integer channel);
    integer position;
    case (source_mode[channel])
      SOURCE_OFF: return 1'b0;
      SOURCE_QUEUE: if (queue_head[channel] == queue_tail[channel]) return 1'b0;
      SOURCE_FOLLOW: begin
        position = dump_count;
        if (!dump_expected || position / ENTRIES != channel / 2 || position % ENTRIES > ENTRIES - 32) return 1'b0;
      end
      SOURCE_TRAIL: if (trail_on && trail_word[channel] >= ENTRIES / 8) return 1'b0;
      default: ;
    endcase
    if (offer_spacing[channel] > 0 && cycle - last_offer[channel] < offer_spacing[channel]) return 1'b0;
    if (offer_percent[channel] < 100 && random_below(100) >= offer_percent[channel]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [47:0] source_word(input integer channel);
    logic [47:0] word;
    logic [9:0]  index;
    case (source_mode[channel])
      SOURCE_QUEUE: begin
        word = queue_word[channel][queue_head[channel] % QUEUE_SIZE];
        queue_head[channel] = queue_head[channel] + 1;
        return word;
      end
      SOURCE_ROTATE: index = index_set[channel][random_below(index_set_size[channel])];
      SOURCE_FOLLOW: index = 10'((dump_count % ENTRIES) + random_below(follow_span[channel]));
      SOURCE_TRAIL: begin
        if (!trail_on) return {8'(random_value()), 16'(random_value()), 14'd0, TRAIL_PARK};
        index = 10'(8 * trail_word[channel]);
        trail_word[channel] = trail_word[channel] + 2;
      end
      default: begin
        if (repeat_percent[channel] > 0 && random_below(100) < repeat_percent[channel])
          index = last_index[channel];
        else
          index = 10'(index_base[channel] + index_step[channel] * random_below(index_span[channel]));
      end
    endcase
    last_index[channel] = index;
    return make_report(index, bits_limit[channel]);
  endfunction

  // clocks
  task automatic clock_loop();
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      cycle = cycle + 1;
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic pclk_loop();
    apb_pclk = 1'b0;
    #(pclk_phase);
    forever begin
      pclk_count = pclk_count + 1;
      apb_pclk = 1'b1;
      #(pclk_period / 2.0);
      apb_pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  endtask

  initial begin
    for (int part = 0; part < PARTITIONS; part++) both_valid_run[part] = 0;
  end

  // report ports, sampled at the edge and driven after it
  always @(posedge clk) begin : report_ports
    logic [15:0]  fired;
    logic [15:0]  next_valid;
    logic [767:0] next_data;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      fired[channel] = (rpt_valid[channel] === 1'b1) && (rpt_ready[channel] === 1'b1);
    end

    if (reset_checks && rst_n !== 1'b1 && rpt_ready !== 16'd0)
      fail($sformatf("rpt_ready %h at clk edge %0d after rst_n fell", rpt_ready, cycle - core_fall_cycle));
    if (reset_checks && rst_n === 1'b1 && $isunknown(rpt_ready))
      fail("rpt_ready unknown after reset");

    if (ready_watch && rst_n === 1'b1) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!ready_seen[channel] && rpt_ready[channel] === 1'b1) begin
          ready_seen[channel] = 1'b1;
          ready_rise[channel] = cycle;
          if (cycle - core_rise_cycle < READY_EARLIEST || cycle - core_rise_cycle > READY_LATEST)
            fail($sformatf("rpt_ready[%0d] rose %0d cycles after rst_n, outside %0d to %0d",
                           channel, cycle - core_rise_cycle, READY_EARLIEST, READY_LATEST));
        end
      end
      if (ready_seen == 16'hFFFF) ready_watch = 1'b0;
      else if (cycle - core_rise_cycle > READY_LATEST)
        fail($sformatf("rpt_ready of channels %h still low %0d cycles after rst_n", ~ready_seen, cycle - core_rise_cycle));
    end

    for (int part = 0; part < PARTITIONS; part++) begin
      if (rpt_valid[2 * part] === 1'b1 && rpt_valid[2 * part + 1] === 1'b1) begin
        both_valid_run[part] = both_valid_run[part] + 1;
        // the slices take up to eight reports ahead of the partition as a burst starts, so the
        // burst rate counts only the cycles after they have filled
        if (both_valid_run[part] > SLICE_FILL_CYCLES) begin
          cycles_both[part] = cycles_both[part] + 1;
          accepted_both[part] = accepted_both[part] + fired[2 * part] + fired[2 * part + 1];
        end
        window_cycles_both[part] = window_cycles_both[part] + 1;
        window_accepted_both[part] = window_accepted_both[part] + fired[2 * part] + fired[2 * part + 1];
      end else begin
        both_valid_run[part] = 0;
      end
    end

    next_valid = rpt_valid;
    next_data = rpt_data;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (rpt_valid[channel] === 1'b1) window_valid_cycles[channel] = window_valid_cycles[channel] + 1;
      if (fired[channel]) begin
        if (rst_n !== 1'b1) fail($sformatf("report transferred on channel %0d while rst_n is low", channel));
        window_transfers[channel] = window_transfers[channel] + 1;
        record_transfer(channel, rpt_data[channel * 48 +: 48]);
      end
      if (rpt_valid[channel] !== 1'b1 || fired[channel]) begin
        if (source_ready(channel)) begin
          next_valid[channel] = 1'b1;
          next_data[channel * 48 +: 48] = source_word(channel);
          last_offer[channel] = cycle;
        end else begin
          next_valid[channel] = 1'b0;
        end
      end
    end
    rpt_valid <= next_valid;
    rpt_data <= next_data;
  end

  // dump port
  function automatic void check_beat(input integer entry, input logic [63:0] beat);
    logic [63:0] mask;
    integer      kept;
    mask = field_mask[entry];
    if (((beat ^ table_expected[entry]) & mask) == 64'd0) return;
    if (history_tag[entry] == history_generation) begin
      kept = (history_count[entry] < HISTORY) ? history_count[entry] : HISTORY;
      for (int slot = 0; slot < kept; slot++) begin
        if (((beat ^ history_word[entry][slot]) & mask) == 64'd0 && cycle - history_end[entry][slot] <= DUMP_LAG) return;
      end
      if (history_count[entry] > HISTORY) begin
        dump_unchecked = dump_unchecked + 1;
        return;
      end
    end
    fail($sformatf("dump beat of partition %0d entry %0d: %s, expected %s",
                   entry / ENTRIES, entry % ENTRIES, entry_text(beat), entry_text(table_expected[entry])));
  endfunction

  function automatic void collect_beat();
    logic [63:0] expected;
    if (!dump_expected) fail("dump beat with no dump requested");
    if ($isunknown({dump_tdata, dump_tlast})) fail($sformatf("dump beat %0d unknown", dump_count));
    if (dump_tdata[63] !== 1'b0) fail($sformatf("dump beat %0d has bit 63 set", dump_count));
    if (dump_tlast !== (dump_count == TABLE_SIZE - 1))
      fail($sformatf("dump_tlast %b on beat %0d", dump_tlast, dump_count));
    dump_beat[dump_count] = dump_tdata;
    if (dump_reference == REFERENCE_CASE) begin
      expected = case_expect[case_dump_base + dump_count];
      if (expected[63]) fail($sformatf("%s: expectation ends before dump beat %0d", case_label, dump_count));
      if (dump_tdata !== expected)
        fail($sformatf("%s: dump beat of partition %0d entry %0d: %s, expected %s", case_label,
                       dump_count / ENTRIES, dump_count % ENTRIES, entry_text(dump_tdata), entry_text(expected)));
    end else if (!deferred[dump_count]) begin
      check_beat(dump_count, dump_tdata);
    end
    dump_count = dump_count + 1;
    if (dump_count == TABLE_SIZE) dump_expected = 1'b0;
  endfunction

  always @(posedge clk) begin : dump_port
    if (reset_checks && rst_n !== 1'b1 && dump_tvalid !== 1'b0)
      fail($sformatf("dump_tvalid high at clk edge %0d after rst_n fell", cycle - core_fall_cycle));
    if (reset_checks && rst_n === 1'b1 && $isunknown(dump_tvalid)) fail("dump_tvalid unknown after reset");
    if (reset_checks && rst_n === 1'b1 && !dump_expected && dump_tvalid === 1'b1) fail("dump_tvalid high with no dump requested");
    if (rst_n === 1'b1 && dump_holding) begin
      if (dump_tvalid !== 1'b1 || dump_tdata !== dump_held_data || dump_tlast !== dump_held_last)
        fail($sformatf("dump beat %0d changed or withdrawn while dump_tready was low", dump_count));
    end
    dump_holding = 1'b0;
    if (rst_n === 1'b1 && dump_expected && dump_count > 0 && dump_tvalid !== 1'b1) begin
      dump_idle = dump_idle + 1;
      if (dump_idle > dump_idle_most) dump_idle_most = dump_idle;
      if (dump_idle > DUMP_GAP)
        fail($sformatf("dump_tvalid low for %0d cycles after beat %0d", dump_idle, dump_count));
    end else begin
      dump_idle = 0;
    end
    if (rst_n === 1'b1 && dump_tvalid === 1'b1) begin
      if (dump_tready === 1'b1) begin
        collect_beat();
      end else begin
        dump_holding = 1'b1;
        dump_held_data = dump_tdata;
        dump_held_last = dump_tlast;
      end
    end
    dump_tready <= (dump_ready_percent >= 100) || (random_below(100) < dump_ready_percent);
  end

  // apb side checks
  always @(posedge apb_pclk) begin : apb_port
    if (reset_checks && apb_presetn !== 1'b1 && pclk_count - apb_fall_pclk >= 2 && apb_pready !== 1'b0)
      fail("apb_pready high while apb_presetn is low");
    if (reset_checks && apb_presetn === 1'b1 && !apb_in_reset && $isunknown({apb_pready, apb_pslverr}))
      fail("apb_pready or apb_pslverr unknown");
  end

  // apb_pslverr only around a core reset
  function automatic void check_apb_rules(input bit write, input logic [11:0] address);
    bit in_flight_at_fall;
    bit during_reset;
    bit near_reset;
    in_flight_at_fall = (core_fall_pclk >= apb_start_edge) && (core_fall_pclk < apb_end_edge);
    during_reset = (apb_start_edge >= core_fall_pclk + CORE_RESET_GRACE)
                   && (core_in_reset || (core_rise_pclk > core_fall_pclk && apb_end_edge <= core_rise_pclk));
    near_reset = (apb_end_edge > core_fall_pclk)
                 && (core_in_reset || core_fall_pclk > core_rise_pclk || apb_start_edge <= core_rise_pclk + 4);
    if (in_flight_at_fall && apb_end_edge - core_fall_pclk > CORE_RESET_GRACE && apb_error !== 1'b1)
      fail($sformatf("access to %h in flight when rst_n fell ended %0d apb_pclk cycles later without apb_pslverr",
                     address, apb_end_edge - core_fall_pclk));
    if (during_reset) begin
      if (apb_error !== 1'b1 || apb_waits != 0)
        fail($sformatf("access to %h during core reset ended after %0d waits with apb_pslverr %b", address, apb_waits, apb_error));
      if (!write && apb_read_data !== 32'd0)
        fail($sformatf("read of %h during core reset returned %h", address, apb_read_data));
    end
    if (apb_error === 1'b1) begin
      if (!near_reset)
        fail($sformatf("access to %h ended with apb_pslverr while the core was out of reset", address));
      if (!write && apb_read_data !== 32'd0)
        fail($sformatf("read of %h ended with apb_pslverr and data %h", address, apb_read_data));
    end
    if (apb_error !== 1'b1 && apb_error !== 1'b0) fail($sformatf("apb_pslverr unknown on access to %h", address));
  endfunction

  // one process runs every apb transfer, so its body is built once
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_checked;

  task automatic apb_server();
    bit done;
    forever begin
      wait (apb_request);
      apb_aborted = 1'b0;
      apb_waits = 0;
      apb_error = 1'b0;
      apb_read_data = 32'd0;
      @(posedge apb_pclk);
      while (apb_presetn !== 1'b1) @(posedge apb_pclk);
      apb_start_edge = pclk_count;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      @(posedge apb_pclk);
      done = 1'b0;
      if (apb_presetn !== 1'b1) begin
        apb_aborted = 1'b1;
      end else begin
        apb_penable <= 1'b1;
        while (!done && !apb_aborted) begin
          @(posedge apb_pclk);
          if (apb_presetn !== 1'b1) begin
            apb_aborted = 1'b1;
          end else if (apb_pready === 1'b1) begin
            done = 1'b1;
          end else begin
            if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown on access to %h", apb_request_address));
            apb_waits = apb_waits + 1;
            if (apb_waits > APB_WAIT_LIMIT)
              fail($sformatf("access to %h did not end in %0d apb_pclk cycles", apb_request_address, APB_WAIT_LIMIT));
          end
        end
      end
      if (done) begin
        apb_end_edge = pclk_count;
        apb_read_data = apb_prdata;
        apb_error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        check_apb_rules(apb_request_write, apb_request_address);
      end
      if (apb_request_checked) begin
        if (apb_aborted) fail($sformatf("access to %h aborted", apb_request_address));
        if (apb_error !== 1'b0) fail($sformatf("access to %h ended with apb_pslverr", apb_request_address));
        if (!apb_request_write && $isunknown(apb_read_data))
          fail($sformatf("read of %h returned %h", apb_request_address, apb_read_data));
      end
      apb_request = 1'b0;
    end
  endtask

  task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] data, input bit checked);
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_checked = checked;
    apb_request = 1'b1;
    wait (!apb_request);
    apb_busy = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_call(write, address, data, 1'b0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb_call(1'b0, address, 32'd0, 1'b1);
    value = apb_read_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    apb_call(1'b1, address, value, 1'b1);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input integer count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint bound, input string what,
                             output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value) break;
      if (cycle - start > bound)
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, cycle - start));
    end
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_pclk = pclk_count;
    core_fall_cycle = cycle;
    ready_watch = 1'b0;
    table_reset();
    dump_expected = 1'b0;
    dump_holding = 1'b0;
    history_on = 1'b0;
    cut_open = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_pclk = pclk_count;
    core_rise_cycle = cycle;
    ready_seen = 16'd0;
    ready_watch = 1'b1;
  endtask

  task automatic assert_apb_reset();
    apb_presetn = 1'b0;
    apb_in_reset = 1'b1;
    apb_fall_pclk = pclk_count;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic release_apb_reset();
    apb_presetn = 1'b1;
    apb_in_reset = 1'b0;
    apb_rise_pclk = pclk_count;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    #(core_reset_ns);
    release_core_reset();
  endtask

  task automatic apb_reset_pulse();
    assert_apb_reset();
    #(apb_reset_ns);
    release_apb_reset();
  endtask

  task automatic both_reset_pulse();
    assert_core_reset();
    assert_apb_reset();
    #(apb_reset_ns);
    release_apb_reset();
    #(core_reset_ns - apb_reset_ns);
    release_core_reset();
  endtask

  task automatic wait_ready();
    while (ready_watch) @(negedge clk);
    note($sformatf("rpt_ready rose %0d cycles after rst_n", ready_rise[0] - core_rise_cycle));
  endtask

  task automatic power_up();
    both_reset_pulse();
    reset_checks = 1'b1;
    wait_ready();
    read_depth();
  endtask

  task automatic read_depth();
    logic [31:0] id;
    read_register(ADDR_ID, id);
    if (id[31:8] !== 24'h424554) fail($sformatf("ID reads %h", id));
    if (id[7:0] < 8'd16 || id[7:0] > 8'd64) fail($sformatf("ID gives TRACKER_DEPTH %0d, outside 16 to 64", id[7:0]));
    depth = integer'(id[7:0]);
  endtask

  // sources
  task automatic source_random(input integer channel, input integer base, input integer span, input integer step,
                               input integer repeat_chance, input integer limit);
    source_mode[channel] = SOURCE_RANDOM;
    index_base[channel] = base;
    index_span[channel] = span;
    index_step[channel] = step;
    repeat_percent[channel] = repeat_chance;
    bits_limit[channel] = limit;
    last_index[channel] = 10'(base);
  endtask

  task automatic source_rotate(input integer channel, input logic [9:0] first, input logic [9:0] second,
                               input logic [9:0] third, input logic [9:0] fourth, input integer limit);
    source_mode[channel] = SOURCE_ROTATE;
    index_set[channel][0] = first;
    index_set[channel][1] = second;
    index_set[channel][2] = third;
    index_set[channel][3] = fourth;
    index_set_size[channel] = 4;
    bits_limit[channel] = limit;
  endtask

  task automatic set_offer(input integer channel, input integer percent, input integer spacing);
    offer_percent[channel] = percent;
    offer_spacing[channel] = spacing;
  endtask

  task automatic set_offer_all(input integer percent);
    for (int channel = 0; channel < CHANNELS; channel++) set_offer(channel, percent, 0);
  endtask

  task automatic push_report(input integer channel, input logic [47:0] word);
    while (queue_tail[channel] - queue_head[channel] >= QUEUE_SIZE) @(negedge clk);
    queue_word[channel][queue_tail[channel] % QUEUE_SIZE] = word;
    queue_tail[channel] = queue_tail[channel] + 1;
  endtask

  function automatic bit sources_idle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (source_mode[channel] == SOURCE_QUEUE && queue_head[channel] != queue_tail[channel]) return 1'b0;
    end
    return rpt_valid == 16'd0;
  endfunction

  // every earlier report transferred, then 64 cycles for the partitions
  task automatic drain(input string what);
    longint start;
    start = cycle;
    while (!sources_idle()) begin
      @(negedge clk);
      if (cycle - start > 200000) fail($sformatf("%s: reports still waiting after %0d cycles", what, cycle - start));
    end
    wait_cycles(64);
  endtask

  task automatic stop_sources(input string what);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (source_mode[channel] != SOURCE_QUEUE) source_mode[channel] = SOURCE_OFF;
      offer_spacing[channel] = 0;
    end
    drain(what);
    for (int channel = 0; channel < CHANNELS; channel++) offer_percent[channel] = 100;
  endtask

  task automatic window_start();
    for (int part = 0; part < PARTITIONS; part++) begin
      window_cycles_both[part] = 0;
      window_accepted_both[part] = 0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      window_valid_cycles[channel] = 0;
      window_transfers[channel] = 0;
    end
  endtask

  // merged list
  function automatic void expected_list();
    logic [19:0] score;
    integer      slot;
    expected_count = 0;
    for (int entry = 0; entry < TABLE_SIZE; entry++) begin
      score = table_expected[entry][19:0];
      copied_score[entry] = score;
      copied_reach[entry] = reach_cycle[entry];
      if (score == 20'd0) continue;
      if (expected_count == depth && score <= expected_score[depth - 1]) continue;
      slot = (expected_count < depth) ? expected_count : depth - 1;
      while (slot > 0 && expected_score[slot - 1] < score) begin
        expected_score[slot] = expected_score[slot - 1];
        expected_partition[slot] = expected_partition[slot - 1];
        slot = slot - 1;
      end
      expected_score[slot] = score;
      expected_partition[slot] = 3'(entry / ENTRIES);
      if (expected_count < depth) expected_count = expected_count + 1;
    end
  endfunction

  task automatic read_merged_list();
    for (int slot = 0; slot < depth; slot++) begin
      read_register(ADDR_MERGE + 12'(8 * slot), merged_entry[slot]);
      read_register(ADDR_MERGE + 12'(8 * slot + 4), merged_score[slot]);
    end
  endtask

  // a tie in one partition is ordered only where the reach cycles lie far
  // apart, and at the last place any of the tied entries may be listed
  function automatic void compare_merged_list(input string what);
    integer entry;
    integer ahead;
    seen_generation = seen_generation + 1;
    for (int slot = 0; slot < depth; slot++) begin
      if (slot < expected_count) begin
        if (merged_entry[slot][31] !== 1'b1 || merged_score[slot][19:0] !== expected_score[slot]
            || merged_entry[slot][12:10] !== expected_partition[slot])
          fail($sformatf("%s: merged slot %0d reads valid %b partition %0d index %0d score %0d, expected partition %0d score %0d",
                         what, slot, merged_entry[slot][31], merged_entry[slot][12:10], merged_entry[slot][9:0],
                         merged_score[slot][19:0], expected_partition[slot], expected_score[slot]));
        entry = integer'(merged_entry[slot][12:10]) * ENTRIES + integer'(merged_entry[slot][9:0]);
        if (copied_score[entry] !== merged_score[slot][19:0])
          fail($sformatf("%s: merged slot %0d lists partition %0d index %0d at %0d, but the entry holds %0d",
                         what, slot, entry / ENTRIES, entry % ENTRIES, merged_score[slot][19:0], copied_score[entry]));
        if (seen_tag[entry] == seen_generation)
          fail($sformatf("%s: partition %0d index %0d listed twice", what, entry / ENTRIES, entry % ENTRIES));
        seen_tag[entry] = seen_generation;
        if (slot > 0 && merged_score[slot - 1][19:0] == merged_score[slot][19:0] && merged_entry[slot - 1][12:10] == merged_entry[slot][12:10]) begin
          ahead = integer'(merged_entry[slot - 1][12:10]) * ENTRIES + integer'(merged_entry[slot - 1][9:0]);
          if (copied_reach[ahead] >= 0 && copied_reach[entry] >= 0 && copied_reach[ahead] > copied_reach[entry] + ORDER_MARGIN)
            fail($sformatf("%s: partition %0d index %0d, which reached score %0d at cycle %0d, stands ahead of index %0d, which reached it at cycle %0d",
                           what, entry / ENTRIES, ahead % ENTRIES, merged_score[slot][19:0], copied_reach[ahead], entry % ENTRIES, copied_reach[entry]));
        end
      end else if (merged_entry[slot] !== 32'd0 || merged_score[slot] !== 32'd0) begin
        fail($sformatf("%s: empty merged slot %0d reads %h %h", what, slot, merged_entry[slot], merged_score[slot]));
      end
    end
    note($sformatf("%s: %0d listed entries match", what, expected_count));
  endfunction

  // one snapshot beat a partition, granted and returned within about six
  // cycles, for every slot of every list, taken one at a time
  function automatic longint merge_bound();
    return longint'(PARTITIONS * depth * 6 + 64);
  endfunction

  task automatic run_merge(input string what);
    logic [31:0] status;
    longint      start;
    longint      poll_start;
    write_register(ADDR_CMD, CMD_MERGE);
    start = cycle;
    forever begin
      poll_start = cycle;
      read_register(ADDR_STATUS, status);
      if (status[4] === 1'b0) break;
      if (poll_start - start > merge_bound())
        fail($sformatf("%s: MERGE_BUSY still high %0d cycles after the command, bound %0d", what, poll_start - start, merge_bound()));
    end
    if (status[5] !== 1'b1) fail($sformatf("%s: STATUS %h after the merge, MERGE_DONE low", what, status));
    note($sformatf("%s: MERGE_BUSY low %0d cycles after the command, bound %0d", what, poll_start - start, merge_bound()));
  endtask

  task automatic merge_check(input string what);
    run_merge(what);
    work(WORK_EXPECT, "");
    read_merged_list();
    work(WORK_COMPARE, what);
  endtask

  // reports go on with zero corrected bits, so the scores hold still while the lists are copied
  task automatic merge_held(input string what);
    zero_bits = 1'b1;
    wait_cycles(64);
    run_merge(what);
    work(WORK_EXPECT, "");
    zero_bits = 1'b0;
    read_merged_list();
    work(WORK_COMPARE, what);
  endtask

  // dumps
  task automatic dump_arm(input integer ready_percent);
    dump_count = 0;
    dump_unchecked = 0;
    dump_idle = 0;
    dump_idle_most = 0;
    dump_ready_percent = ready_percent;
    history_generation = history_generation + 1;
    history_on = 1'b1;
    dump_expected = 1'b1;
  endtask

  task automatic dump_begin(input integer ready_percent);
    dump_arm(ready_percent);
    wait_cycles(64);
    write_register(ADDR_CMD, CMD_DUMP);
    dump_start_cycle = cycle;
  endtask

  task automatic dump_end(input longint bound, input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    while (dump_count < TABLE_SIZE) begin
      @(negedge clk);
      if (cycle - start > bound) fail($sformatf("%s: dump stopped at beat %0d", what, dump_count));
    end
    history_on = 1'b0;
    dump_ready_percent = 100;
    work(WORK_RESOLVE, what);
    note($sformatf("%s: %0d beats in %0d cycles, %0d left unchecked, dump_tvalid low for at most %0d cycles",
                   what, dump_count, cycle - dump_start_cycle, dump_unchecked, dump_idle_most));
    wait_status(DUMP_BUSY, 32'd0, 400, {what, ": DUMP_BUSY after the last beat"}, status);
  endtask

  task automatic dump_check(input integer ready_percent, input string what);
    dump_begin(ready_percent);
    dump_end(longint'(TABLE_SIZE) * 400 / ready_percent, what);
  endtask

  // a report in a clear window counts either before or after the clear; each
  // channel's reports enter its partition in order, so one cut in each
  // channel's window must explain every entry that the channel touched
  function automatic void resolve_cut(input string what);
    integer      touched [CUT_ENTRIES];
    logic [63:0] value [CUT_ENTRIES];
    integer      touched_count;
    integer      entry;
    integer      found;
    bit          match;
    integer      slot;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cut_length[channel] == 0) continue;
      touched_count = 0;
      for (int position = 0; position < cut_length[channel]; position++) begin
        entry = (channel / 2) * ENTRIES + integer'(cut_word[channel][position][9:0]);
        slot = -1;
        for (int known = 0; known < touched_count; known++) if (touched[known] == entry) slot = known;
        if (slot < 0) begin
          if (touched_count == CUT_ENTRIES) fail("too many entries in a clear window");
          touched[touched_count] = entry;
          value[touched_count] = table_expected[entry];
          touched_count = touched_count + 1;
        end
      end
      found = -1;
      for (int cut = cut_length[channel]; cut >= 0; cut--) begin
        if (cut < cut_length[channel]) begin
          entry = (channel / 2) * ENTRIES + integer'(cut_word[channel][cut][9:0]);
          for (int known = 0; known < touched_count; known++)
            if (touched[known] == entry) value[known] = add_report(value[known], cut_word[channel][cut]);
        end
        match = 1'b1;
        for (int known = 0; known < touched_count; known++)
          if (((dump_beat[touched[known]] ^ value[known]) & field_mask[touched[known]]) != 64'd0) match = 1'b0;
        if (match) begin
          found = cut;
          break;
        end
      end
      if (found < 0)
        fail($sformatf("%s: no order of channel %0d's %0d reports around the clear gives the dumped entries (first, partition %0d entry %0d: %s)",
                       what, channel, cut_length[channel], touched[0] / ENTRIES, touched[0] % ENTRIES, entry_text(dump_beat[touched[0]])));
      for (int known = 0; known < touched_count; known++) begin
        table_expected[touched[known]] = value[known];
        deferred[touched[known]] = 1'b0;
        cut_owner[touched[known]] = -1;
      end
      cut_length[channel] = 0;
    end
  endfunction

  // sweeps started with the ports quiet, so the halving falls between reports
  task automatic sweep_quiet(input string what);
    logic [31:0] status;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint      start;
    read_register(ADDR_SWEEP_COUNT, count_before);
    write_register(ADDR_CMD, CMD_SWEEP);
    start = cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[1] === 1'b1) break;
      read_register(ADDR_SWEEP_COUNT, count_after);
      if (count_after == count_before + 1 && status[2] === 1'b0) break;
      if (cycle - start > 4000) fail($sformatf("%s: sweep not seen to start, STATUS %h", what, status));
    end
    table_halve();
  endtask

  task automatic wait_sweeps_done(input longint bound, input string what);
    logic [31:0] status;
    wait_status(SWEEP_BUSY | SWEEP_HELD | CLEAR_BUSY, 32'd0, bound, what, status);
  endtask

  task automatic quiet_checks(input string what);
    merge_check({what, ", merge"});
    dump_check(100, {what, ", dump"});
  endtask

  task automatic check_rate(input string what, input longint accepted, input longint cycles);
    real rate;
    if (cycles == 0) fail($sformatf("%s: no cycles measured", what));
    rate = real'(accepted) / real'(cycles);
    note($sformatf("%s: %0d reports in %0d cycles, %0.3f a cycle", what, accepted, cycles, rate));
    if (accepted < cycles) fail($sformatf("%s: %0.3f reports a cycle, below 1.0", what, rate));
  endtask

  // one process runs the long comparisons, so each is built once
  integer work_request;
  string  work_label;

  task automatic work_server();
    forever begin
      wait (work_request != 0);
      case (work_request)
        WORK_RESOLVE: resolve_cut(work_label);
        WORK_EXPECT: expected_list();
        WORK_COMPARE: compare_merged_list(work_label);
        WORK_CASE_MERGE: compare_case_merge();
        default: fail("unknown work request");
      endcase
      work_request = 0;
    end
  endtask

  task automatic work(input integer request, input string label);
    work_label = label;
    work_request = request;
    wait (work_request == 0);
  endtask

  // sustained workload
  bit burst_running;
  bit burst_stopped;
  integer burst_on;
  integer burst_off;

  task automatic burst_loop();
    burst_stopped = 1'b0;
    while (burst_running) begin
      set_offer_all(100);
      wait_cycles(burst_on);
      set_offer_all(0);
      wait_cycles(burst_off);
    end
    burst_stopped = 1'b1;
  endtask

  task automatic burst_halt(input string what);
    burst_running = 1'b0;
    while (!burst_stopped) @(negedge clk);
    drain(what);
  endtask

  task automatic source_full_range();
    for (int channel = 0; channel < CHANNELS; channel++) source_random(channel, 0, ENTRIES, 1, 25, 4095);
  endtask

  task automatic test_workload();
    real    rate;
    real    lowest;
    integer lowest_partition;
    power_up();

    source_full_range();
    burst_on = 300;
    burst_off = 40;
    burst_running = 1'b1;
    fork
      burst_loop();
    join_none
    wait_cycles(3000);

    burst_halt("workload, before the first sweep");
    sweep_quiet("workload, first sweep");
    burst_running = 1'b1;
    fork
      burst_loop();
    join_none
    wait_sweeps_done(60000, "workload, first sweep under load");

    merge_held("workload, merge under load");

    // each entry is reported on one channel only while the dump runs, so the
    // order of its values is the order seen at the port
    burst_halt("workload, before the dump");
    for (int channel = 0; channel < CHANNELS; channel++) source_random(channel, channel % 2, ENTRIES / 2, 2, 25, 4095);
    burst_on = 100;
    burst_off = 100;
    burst_running = 1'b1;
    fork
      burst_loop();
    join_none
    dump_begin(100);
    dump_end(400000, "workload, dump under load");

    burst_halt("workload, before the second sweep");
    source_full_range();
    sweep_quiet("workload, second sweep");
    burst_on = 300;
    burst_off = 40;
    burst_running = 1'b1;
    fork
      burst_loop();
    join_none
    wait_sweeps_done(60000, "workload, second sweep under load");
    wait_cycles(2000);
    burst_halt("workload, end of load");
    merge_check("workload, final merge");

    lowest = 1.0e9;
    lowest_partition = 0;
    for (int part = 0; part < PARTITIONS; part++) begin
      if (cycles_both[part] == 0) fail($sformatf("partition %0d never had both channels valid", part));
      rate = real'(accepted_both[part]) / real'(cycles_both[part]);
      note($sformatf("partition %0d: %0d reports in %0d cycles with both channels valid, %0.3f a cycle",
               part, accepted_both[part], cycles_both[part], rate));
      if (rate < lowest) begin
        lowest = rate;
        lowest_partition = part;
      end
    end
    note($sformatf("FIGURE partition_burst_rate %0.3f", lowest));
    if (lowest < 1.0) fail($sformatf("partition %0d takes %0.3f reports a cycle in bursts, below 1.0", lowest_partition, lowest));
  endtask

  // throughput
  task automatic test_burst();
    power_up();
    for (int channel = 0; channel < CHANNELS; channel++) source_random(channel, 0, ENTRIES, 1, 10, 16383);

    set_offer_all(100);
    wait_cycles(SLICE_FILL_CYCLES);
    window_start();
    wait_cycles(1000);
    for (int part = 0; part < PARTITIONS; part++)
      check_rate($sformatf("partition %0d, both channels saturated", part), window_accepted_both[part], window_cycles_both[part]);
    stop_sources("both channels saturated");

    for (int channel = 0; channel < CHANNELS; channel++) source_random(channel, 0, ENTRIES, 1, 10, 16383);
    for (int part = 0; part < PARTITIONS; part++) source_mode[(part < 4) ? 2 * part + 1 : 2 * part] = SOURCE_OFF;
    wait_cycles(SLICE_FILL_CYCLES);
    window_start();
    wait_cycles(1000);
    for (int part = 0; part < PARTITIONS; part++) begin
      if (part < 4) check_rate($sformatf("partition %0d, channel %0d alone", part, 2 * part),
                               window_transfers[2 * part], window_valid_cycles[2 * part]);
      else check_rate($sformatf("partition %0d, channel %0d alone", part, 2 * part + 1),
                      window_transfers[2 * part + 1], window_valid_cycles[2 * part + 1]);
    end
    stop_sources("one channel");

    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_random(channel, 0, ENTRIES, 1, 10, 16383);
      set_offer(channel, 70, 0);
    end
    wait_cycles(SLICE_FILL_CYCLES);
    window_start();
    wait_cycles(1000);
    for (int part = 0; part < PARTITIONS; part++)
      check_rate($sformatf("partition %0d, random 70%% load", part), window_accepted_both[part], window_cycles_both[part]);
    stop_sources("random load");

    // the even channel always valid, the odd one a report every five cycles
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_random(channel, 0, ENTRIES, 1, 10, 16383);
      set_offer(channel, 100, (channel % 2 == 1) ? 5 : 0);
    end
    wait_cycles(SLICE_FILL_CYCLES);
    window_start();
    wait_cycles(1000);
    for (int part = 0; part < PARTITIONS; part++) begin
      check_rate($sformatf("partition %0d, channel %0d saturated and channel %0d every fifth cycle", part, 2 * part, 2 * part + 1),
                 window_transfers[2 * part] + window_transfers[2 * part + 1], window_valid_cycles[2 * part]);
      if (window_transfers[2 * part + 1] < 190)
        fail($sformatf("channel %0d took %0d reports offered every fifth cycle in 1000 cycles", 2 * part + 1, window_transfers[2 * part + 1]));
    end
    stop_sources("sparse second channel");

    merge_check("burst, merge");
    dump_begin(70);
    write_register(ADDR_CMD, CMD_DUMP);
    dump_end(longint'(TABLE_SIZE) * 400 / 70, "burst, dump with a slow dump_tready, written twice");
  endtask

  // same-entry reports
  integer next_pair;

  function automatic logic [9:0] filler_index();
    return 10'(512 + random_below(512));
  endfunction

  function automatic logic [9:0] pair_index();
    next_pair = next_pair + 1;
    return 10'(next_pair % 500);
  endfunction

  task automatic test_hazard();
    logic [31:0] status;
    logic [9:0] index;
    integer     channel;
    integer     length;
    integer     position;
    logic [47:0] sequence_a [256];
    logic [47:0] sequence_b [256];
    power_up();
    next_pair = 0;

    for (int part = 0; part < PARTITIONS; part++) begin
      channel = 2 * part + part % 2;
      source_mode[channel] = SOURCE_QUEUE;
      for (int distance = 1; distance <= 6; distance++) begin
        for (int round = 0; round < 3; round++) begin
          index = pair_index();
          push_report(channel, make_report(index, 16383));
          for (int gap = 1; gap < distance; gap++)
            push_report(channel, make_report((round == 1) ? 10'(filler_index() & 10'h3F8 | index[2:0]) : filler_index(), 16383));
          push_report(channel, make_report(index, 16383));
        end
      end
      index = pair_index();
      for (int count = 0; count < 3; count++) push_report(channel, make_report(index, 16383));
      index = pair_index();
      for (int count = 0; count < 3; count++) begin
        push_report(channel, make_report(index, 16383));
        push_report(channel, make_report(filler_index(), 16383));
      end
    end
    drain("hazard, one channel");

    // both channels saturated; pairs planted at offsets -3 to 3 give every
    // distance from 1 to 7 in the partition's order, whichever channel the arbiter starts with
    for (int round = 0; round < 2; round++) begin
      for (int part = 0; part < PARTITIONS; part++) begin
        length = 200;
        for (int slot = 0; slot < length; slot++) begin
          sequence_a[slot] = make_report(filler_index(), 16383);
          sequence_b[slot] = make_report(filler_index(), 16383);
        end
        position = 4;
        while (position < length - 8) begin
          for (int offset = -3; offset <= 3; offset++) begin
            if (position + 3 >= length - 4) break;
            index = pair_index();
            sequence_a[position] = make_report(index, 16383);
            sequence_b[position + offset] = make_report(index, 16383);
            position = position + 8;
          end
        end
        source_mode[2 * part] = SOURCE_QUEUE;
        source_mode[2 * part + 1] = SOURCE_QUEUE;
        set_offer(2 * part + 1, 100, (round == 1) ? 3 : 0);
        for (int slot = 0; slot < length; slot++) begin
          push_report(2 * part, sequence_a[slot]);
          push_report(2 * part + 1, sequence_b[slot]);
        end
      end
      drain("hazard, two channels");
      for (int ch = 0; ch < CHANNELS; ch++) set_offer(ch, 100, 0);
    end

    // saturation of every counter on one entry from both channels
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int count = 0; count < 160; count++) begin
        push_report(2 * part, {8'hFF, 16'(random_value()), 14'h3FFF, 10'd511});
        push_report(2 * part + 1, {8'hFF, 16'(random_value()), 14'h3FFF, 10'd511});
      end
    end
    drain("hazard, saturation");
    wait_cycles(2 * ORDER_MARGIN);
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int count = 0; count < 70; count++) push_report(2 * part + 1, {8'h01, 16'h0001, 14'h3FFF, 10'd510});
    end
    drain("hazard, a tie at the largest score");
    quiet_checks("hazard, pairs");

    // reports just ahead of the dump's read position
    for (int part = 0; part < PARTITIONS; part++) begin
      if (part == 0 || part == 5) begin
        source_mode[2 * part] = SOURCE_FOLLOW;
        follow_span[2 * part] = 12;
        bits_limit[2 * part] = 4095;
        set_offer(2 * part, 100, 24);
      end
    end
    dump_begin(100);
    dump_end(400000, "hazard, dump with reports at its read position");
    stop_sources("hazard, dump");

    // a few entries a partition, the walker's last among them, hit in random
    // order while a sweep runs, so the walker meets reports at short distances
    sweep_quiet("hazard, sweep");
    for (int part = 0; part < PARTITIONS; part++) begin
      source_rotate(2 * part, 10'd1023, 10'(1016 - 8 * part), 10'(512 + 9 * part), 10'(256 + 17 * part), 2047);
      source_rotate(2 * part + 1, 10'd1022, 10'd1023, 10'(700 + 3 * part), 10'(130 + 5 * part), 2047);
      set_offer(2 * part, 90, 0);
      set_offer(2 * part + 1, 90, 0);
    end
    wait_sweeps_done(60000, "hazard, sweep under reports");
    stop_sources("hazard, sweep");
    quiet_checks("hazard, after the sweep");

    // reports two and three slots behind the walker, on entries whose halved
    // iteration count is odd
    write_register(ADDR_CMD, CMD_CLEAR);
    wait_status(CLEAR_BUSY, 32'd0, 8000, "hazard, clear before the walker trail", status);
    table_clear();
    for (int part = 0; part < PARTITIONS; part++) begin
      source_mode[2 * part] = SOURCE_QUEUE;
      for (int word = 0; word < ENTRIES / 8; word++)
        push_report(2 * part, {8'(4 * random_below(64) + 2 + random_below(2)), 16'(random_value()),
                               14'(1 + random_below(4095)), 10'(8 * word)});
    end
    drain("hazard, bank 0 filled");
    for (int part = 0; part < PARTITIONS; part++) begin
      source_mode[2 * part] = SOURCE_TRAIL;
      trail_word[2 * part] = TRAIL_LEAD;
      bits_limit[2 * part] = 4095;
      set_offer(2 * part, 100, TRAIL_SPACING);
      field_mask[part * ENTRIES + integer'(TRAIL_PARK)] = 64'h0000_000F_FFFF_FFFF;
    end
    wait_cycles(200);
    write_register(ADDR_CMD, CMD_SWEEP);
    table_halve();
    trail_on = 1'b1;
    read_register(ADDR_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS %h after a sweep command with the walker trail, expected SWEEP_BUSY", status));
    wait_sweeps_done(20000, "hazard, sweep with the walker trail");
    stop_sources("hazard, walker trail");
    trail_on = 1'b0;
    quiet_checks("hazard, after the walker trail");
  endtask

  // aging and clear
  logic [47:0] preload_word [64];

  task automatic preload_all(input integer first, input integer count, input integer seed_offset);
    for (int slot = 0; slot < count; slot++) begin
      preload_word[slot] = {8'(40 + slot), 16'(1000 + 7 * slot), 14'(16000 - 97 * slot - seed_offset), 10'(first + slot)};
    end
    for (int part = 0; part < PARTITIONS; part++) begin
      source_mode[2 * part] = SOURCE_QUEUE;
      for (int slot = 0; slot < count; slot++) begin
        push_report(2 * part, preload_word[slot]);
        if (slot % 3 == 0) push_report(2 * part, preload_word[slot]);
      end
    end
    drain("preload");
  endtask

  task automatic check_registers();
    logic [31:0] value;
    expect_register(ADDR_CTRL, 32'd0, "CTRL after reset");
    expect_register(ADDR_CMD, 32'd0, "CMD");
    expect_register(ADDR_STATUS, INIT_DONE, "STATUS after init");
    expect_register(ADDR_INTERVAL, 32'd0, "AGE_INTERVAL after reset");
    expect_register(ADDR_SWEEP_COUNT, 32'd0, "SWEEP_COUNT after reset");
    expect_register(ADDR_SWEEP_DROPPED, 32'd0, "SWEEP_DROPPED after reset");
    expect_register(ADDR_MERGE, 32'd0, "MERGE_ENTRY[0] after reset");
    expect_register(ADDR_MERGE + 12'd4, 32'd0, "MERGE_SCORE[0] after reset");
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'd0, "CTRL bits other than AGE_EN");
    write_register(ADDR_INTERVAL, 32'hA5C3_0F1E);
    expect_register(ADDR_INTERVAL, 32'hA5C3_0F1E, "AGE_INTERVAL");
    write_register(ADDR_INTERVAL, 32'd0);
    write_register(12'h020, 32'hFFFF_FFFF);
    expect_register(12'h020, 32'd0, "unmapped address 020");
    write_register(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'hFFC, 32'd0, "unmapped address FFC");
    write_register(ADDR_ID, 32'd0);
    read_register(ADDR_ID, value);
    if (value[31:8] !== 24'h424554 || integer'(value[7:0]) != depth) fail($sformatf("ID reads %h after a write", value));
    expect_register(ADDR_STATUS, INIT_DONE, "STATUS after writes to unmapped addresses");
    expect_register(ADDR_MERGE + 12'(8 * depth), 32'd0, "MERGE_ENTRY beyond the depth");
    expect_register(ADDR_MERGE + 12'(8 * depth + 4), 32'd0, "MERGE_SCORE beyond the depth");

    // AGE_EN with an interval of 0 makes no request
    write_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_CTRL, 32'd1, "CTRL with AGE_EN");
    wait_cycles(400);
    write_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_SWEEP_COUNT, 32'd0, "SWEEP_COUNT after AGE_EN with an interval of 0");
    expect_register(ADDR_SWEEP_DROPPED, 32'd0, "SWEEP_DROPPED after AGE_EN with an interval of 0");
    expect_register(ADDR_STATUS, INIT_DONE, "STATUS after AGE_EN with an interval of 0");
  endtask

  task automatic test_aging();
    logic [31:0] status;
    logic [31:0] count_before;
    logic [31:0] dropped_before;
    logic [31:0] count_after;
    logic [31:0] dropped_after;
    longint      interval;
    integer      sweeps;
    power_up();
    check_registers();

    // channels 14 and 15 idle since reset
    for (int channel = 0; channel < 14; channel++) begin
      source_mode[channel] = SOURCE_QUEUE;
      for (int count = 0; count < ((channel < 12) ? 120 : 2); count++)
        push_report(channel, make_report(10'(512 + random_below(512)), 16383));
    end
    drain("idle channels");
    merge_check("merge with channels 14 and 15 idle");
    for (int slot = 0; slot < depth; slot++)
      if (merged_entry[slot][31] === 1'b1 && merged_entry[slot][12:10] === 3'd7)
        fail($sformatf("merged slot %0d lists partition 7, whose channels are idle", slot));
    write_register(ADDR_CMD, CMD_MERGE);
    write_register(ADDR_CMD, CMD_MERGE);
    wait_status(MERGE_BUSY, 32'd0, merge_bound() + 400, "second merge", status);
    read_merged_list();
    work(WORK_COMPARE, "merge written twice");

    // identical entries in every partition, then channels 0 and 1 saturated
    // with reports that leave the scores alone
    preload_all(100, 40, 0);
    for (int entry = 200; entry < 300; entry++) field_mask[entry] = 64'h0000_000F_FFFF_FFFF;
    source_random(0, 200, 100, 1, 20, 0);
    source_random(1, 200, 100, 1, 20, 0);
    zero_bits = 1'b1;
    set_offer(0, 100, 0);
    set_offer(1, 100, 0);
    read_register(ADDR_SWEEP_COUNT, count_before);
    read_register(ADDR_SWEEP_DROPPED, dropped_before);
    interval = 600;
    write_register(ADDR_INTERVAL, 32'(interval));
    write_register(ADDR_CTRL, 32'd1);
    wait_cycles(interval * 3);
    read_register(ADDR_STATUS, status);
    if (status[1] !== 1'b1 || status[2] !== 1'b1)
      fail($sformatf("STATUS %h three intervals into a loaded sweep, expected SWEEP_BUSY and SWEEP_HELD", status));
    wait_cycles(interval * 5 / 2);
    write_register(ADDR_CTRL, 32'd0);
    stop_sources("timer ticks");
    zero_bits = 1'b0;
    wait_sweeps_done(60000, "timer sweeps");
    read_register(ADDR_SWEEP_COUNT, count_after);
    read_register(ADDR_SWEEP_DROPPED, dropped_after);
    sweeps = integer'(count_after - count_before);
    note($sformatf("five timer ticks: %0d sweeps, %0d dropped", sweeps, dropped_after - dropped_before));
    if (sweeps + integer'(dropped_after - dropped_before) != 5)
      fail($sformatf("five timer ticks gave %0d sweeps and %0d dropped requests", sweeps, dropped_after - dropped_before));
    if (sweeps != 2)
      fail($sformatf("a sweep under load held one request and dropped the rest, but %0d sweeps ran", sweeps));
    for (int count = 0; count < sweeps; count++) table_halve();
    merge_check("merge after the timer sweeps");

    // the walker's last entry, untouched over a sweep and a held one
    for (int part = 0; part < PARTITIONS; part++) begin
      source_mode[2 * part + 1] = SOURCE_QUEUE;
      push_report(2 * part + 1, {8'hC8, 16'h1234, 14'd12800, 10'd1023});
      push_report(2 * part + 1, {8'h40, 16'h0100, 14'd3200, 10'd1023});
    end
    drain("entry 1023");
    read_register(ADDR_SWEEP_COUNT, count_before);
    write_register(ADDR_CMD, CMD_SWEEP);
    write_register(ADDR_CMD, CMD_SWEEP);
    read_register(ADDR_STATUS, status);
    if (status[1] !== 1'b1 || status[2] !== 1'b1)
      fail($sformatf("STATUS %h after two sweep commands, expected SWEEP_BUSY and SWEEP_HELD", status));
    wait_sweeps_done(8000, "held sweep");
    expect_register(ADDR_SWEEP_COUNT, count_before + 2, "SWEEP_COUNT after a sweep and a held one");
    table_halve();
    table_halve();

    // the shortest interval: a request every cycle, held behind each sweep
    read_register(ADDR_SWEEP_COUNT, count_before);
    read_register(ADDR_SWEEP_DROPPED, dropped_before);
    write_register(ADDR_INTERVAL, 32'd1);
    write_register(ADDR_CTRL, 32'd1);
    wait_cycles(2500);
    write_register(ADDR_CTRL, 32'd0);
    wait_sweeps_done(8000, "shortest interval");
    read_register(ADDR_SWEEP_COUNT, count_after);
    read_register(ADDR_SWEEP_DROPPED, dropped_after);
    sweeps = integer'(count_after - count_before);
    note($sformatf("interval 1: %0d sweeps, %0d dropped", sweeps, dropped_after - dropped_before));
    if (sweeps < 2 || dropped_after == dropped_before)
      fail($sformatf("interval 1 for 2500 cycles gave %0d sweeps and %0d dropped", sweeps, dropped_after - dropped_before));
    for (int count = 0; count < sweeps; count++) table_halve();
    write_register(ADDR_INTERVAL, 32'd0);
    merge_check("aging, merge after the held sweeps");
    dump_begin(100);
    while (dump_count < 2 * ENTRIES + 300) @(negedge clk);
    sweep_quiet("aging, sweep in a dump");
    dump_end(100000, "aging, dump with a sweep starting in it");
    wait_sweeps_done(8000, "aging, sweep in a dump");
    dump_check(100, "aging, dump after the sweep");

    // a clear that waits for a running sweep goes out as the sweep ends
    preload_all(700, 40, 5);
    for (int part = 0; part < PARTITIONS; part++) begin
      push_report(2 * part + 1, {8'h11, 16'h2222, 14'd5000, 10'd1023});
    end
    drain("before the clear");
    merge_check("merge before the clear");
    write_register(ADDR_CMD, CMD_SWEEP);
    write_register(ADDR_CMD, CMD_CLEAR);
    wait_sweeps_done(8000, "clear behind a sweep");
    table_clear();
    read_merged_list();
    work(WORK_COMPARE, "merged list after a clear, which leaves it");
    quiet_checks("aging, clear right after a sweep");

    // a sweep, a held sweep and a clear: the clear goes before the held sweep
    preload_all(300, 20, 9);
    read_register(ADDR_SWEEP_COUNT, count_before);
    write_register(ADDR_CMD, CMD_SWEEP);
    write_register(ADDR_CMD, CMD_SWEEP);
    write_register(ADDR_CMD, CMD_CLEAR);
    wait_sweeps_done(8000, "clear between two sweeps");
    expect_register(ADDR_SWEEP_COUNT, count_before + 2, "SWEEP_COUNT after a sweep, a clear and a held sweep");
    table_clear();
    table_halve();
    quiet_checks("aging, clear before a held sweep");
  endtask

  // one partition loaded at a time, so that its whole list reaches the merged list
  task automatic load_partition(input integer part);
    for (int channel = 2 * part; channel <= 2 * part + 1; channel++) begin
      source_random(channel, (97 * part) % 800, 160, 1, 15, 4095);
      set_offer(channel, 100, 0);
    end
  endtask

  task automatic test_lists();
    logic [31:0] status;
    string       what;
    power_up();
    for (int part = 0; part < PARTITIONS; part++) begin
      what = $sformatf("lists, partition %0d", part);
      load_partition(part);
      wait_cycles(400);
      merge_held({what, " in a burst"});
      merge_held({what, " later in the burst"});

      // The sweep starts while reports that leave the scores alone go on, to
      // halve the list with insertions in flight. The order decides the other
      // fields of those entries, so this run checks only the lists.
      zero_bits = 1'b1;
      wait_cycles(64);
      sweep_quiet({what, ", sweep"});
      wait_cycles(64);
      stop_sources(what);
      zero_bits = 1'b0;
      wait_sweeps_done(8000, {what, ", sweep"});
      load_partition(part);
      wait_cycles(200);
      merge_held({what, " after a sweep"});
      stop_sources(what);

      write_register(ADDR_CMD, CMD_CLEAR);
      wait_status(CLEAR_BUSY, 32'd0, 8000, {what, ", clear"}, status);
      table_clear();
    end
  endtask

  // start with every channel valid
  task automatic test_start();
    logic [31:0] status;
    logic [31:0] saved_entry [MAX_DEPTH];
    logic [31:0] saved_score [MAX_DEPTH];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_QUEUE;
      push_report(channel, {8'd3, 16'd77, 14'(15000 + channel), 10'(900 + channel)});
    end
    both_reset_pulse();
    reset_checks = 1'b1;

    // a dump written during init waits for it
    while (pclk_count < core_rise_pclk + 5) @(posedge apb_pclk);
    dump_arm(100);
    write_register(ADDR_CMD, CMD_DUMP);
    dump_start_cycle = cycle;
    if (cycle - core_rise_cycle >= READY_EARLIEST)
      fail($sformatf("start: the dump command ended %0d cycles after rst_n, not during init", cycle - core_rise_cycle));
    read_register(ADDR_STATUS, status);
    if (status[6] !== 1'b1) fail($sformatf("STATUS %h after a dump command during init, expected DUMP_BUSY", status));
    wait_ready();
    read_depth();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (transfer_count[channel] == 0 || first_transfer[channel] != ready_rise[channel])
        fail($sformatf("channel %0d, valid since reset, did not transfer when rpt_ready rose", channel));
    end
    dump_end(40000, "start, dump written during init");

    // hot entries: eight a channel, disjoint between the two channels
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_random(channel, (channel % 2) * 8, 8, 1, 20, 255);
      set_offer(channel, 100, 0);
    end
    wait_cycles(300);
    merge_held("start, merge in the burst");
    for (int slot = 0; slot < depth; slot++) begin
      saved_entry[slot] = merged_entry[slot];
      saved_score[slot] = merged_score[slot];
    end

    cut_open = 1'b1;
    wait_cycles(40);
    write_register(ADDR_CMD, CMD_CLEAR);
    read_register(ADDR_STATUS, status);
    if (status[3] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("STATUS %h right after a clear command in a burst, expected CLEAR_BUSY alone", status));
    cut_open = 1'b0;
    table_clear();
    wait_cycles(300);
    stop_sources("start, burst");
    wait_sweeps_done(60000, "start, clear in the burst");
    read_merged_list();
    for (int slot = 0; slot < depth; slot++)
      if (merged_entry[slot] !== saved_entry[slot] || merged_score[slot] !== saved_score[slot])
        fail($sformatf("merged slot %0d changed by a clear", slot));
    dump_check(100, "start, dump after the clear");
    merge_check("start, merge after the clear");
  endtask

  // resets
  longint transfer_cycles;
  longint transfer_edges;

  task automatic measure_transfer();
    logic [31:0] status;
    longint start;
    start = cycle;
    read_register(ADDR_STATUS, status);
    transfer_cycles = cycle - start;
    transfer_edges = apb_end_edge - apb_start_edge;
    note($sformatf("a read of STATUS takes %0d apb_pclk edges, %0d clk cycles", transfer_edges, transfer_cycles));
  endtask

  // the first access after rst_n rises may end with apb_pslverr and no effect
  task automatic after_core_reset(input logic [31:0] value, input string what);
    logic [31:0] status;
    logic        first_error;
    wait (!core_in_reset);
    apb_transfer(1'b1, ADDR_INTERVAL, value);
    if (apb_aborted) fail({what, ": first access after rst_n aborted"});
    first_error = apb_error;
    while (pclk_count < core_rise_pclk + 5) @(posedge apb_pclk);
    expect_register(ADDR_INTERVAL, first_error ? 32'd0 : value, {what, ": AGE_INTERVAL after the first access"});
    read_register(ADDR_STATUS, status);
    if (status[6:4] !== 3'b000 || status[3:1] !== 3'b000)
      fail($sformatf("%s: STATUS %h after rst_n, a command survived the reset", what, status));
    wait_ready();
    expect_register(ADDR_STATUS, INIT_DONE, {what, ": STATUS after init"});
    write_register(ADDR_INTERVAL, 32'd0);
  endtask

  task automatic after_apb_reset(input logic [31:0] old_value, input logic [31:0] new_value, input string what);
    logic [31:0] data;
    wait (!apb_in_reset);
    apb_transfer(1'b0, ADDR_INTERVAL, 32'd0);
    if (apb_aborted || apb_error !== 1'b0)
      fail($sformatf("%s: read in the first cycle after apb_presetn ended with apb_pslverr %b", what, apb_error));
    if (apb_start_edge != apb_rise_pclk + 1)
      fail($sformatf("%s: first access started %0d cycles after apb_presetn", what, apb_start_edge - apb_rise_pclk));
    if (apb_read_data !== old_value && apb_read_data !== new_value)
      fail($sformatf("%s: AGE_INTERVAL reads %h, neither %h nor %h", what, apb_read_data, old_value, new_value));
    write_register(ADDR_INTERVAL, 32'h0000_0C35);
    expect_register(ADDR_INTERVAL, 32'h0000_0C35, {what, ": AGE_INTERVAL written after apb_presetn"});
    wait_pclk(4);
    expect_register(ADDR_INTERVAL, 32'h0000_0C35, {what, ": AGE_INTERVAL later"});
    write_register(ADDR_INTERVAL, 32'd0);
  endtask

  task automatic access_kind(input integer kind, input integer step);
    case (kind % 3)
      0: apb_transfer(1'b1, ADDR_CMD, CMD_MERGE);
      1: apb_transfer(1'b0, ADDR_STATUS, 32'd0);
      default: apb_transfer(1'b1, ADDR_INTERVAL, 32'(step + 1));
    endcase
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] old_value;
    longint      started;
    power_up();
    measure_transfer();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_random(channel, 0, ENTRIES, 1, 10, 4095);
      set_offer(channel, 80, 0);
    end

    // rst_n alone, in mid-traffic, mid-dump and mid-access
    wait_cycles(200);
    set_offer(0, 0, 0);
    set_offer(1, 0, 0);
    dump_begin(100);
    while (dump_count < 1500) @(negedge clk);
    set_offer(0, 80, 0);
    set_offer(1, 80, 0);
    fork
      apb_transfer(1'b0, ADDR_STATUS, 32'd0);
      begin
        wait_pclk(2);
        #(0.37);
        core_reset_pulse();
      end
    join
    after_core_reset(32'h0000_1234, "rst_n alone");

    // apb_presetn alone, in mid-access
    wait_cycles(100);
    write_register(ADDR_INTERVAL, 32'h0000_0111);
    fork
      apb_transfer(1'b1, ADDR_INTERVAL, 32'h0000_0222);
      begin
        wait_pclk(2);
        #(1.3);
        apb_reset_pulse();
      end
    join
    after_apb_reset(32'h0000_0111, 32'h0000_0222, "apb_presetn alone");

    // both together, mid-traffic and mid-access
    wait_cycles(100);
    fork
      apb_transfer(1'b1, ADDR_CMD, CMD_MERGE);
      begin
        wait_pclk(2);
        #(2.9);
        both_reset_pulse();
      end
    join
    after_core_reset(32'h0000_4321, "both resets");

    // rst_n at every clk cycle of a transfer
    for (int step = 0; step <= transfer_cycles + 16; step++) begin
      fork
        access_kind(step, step);
        begin
          @(posedge apb_pclk);
          wait_cycles(step);
          #(clk_period * 0.1 * (step % 7));
          core_reset_pulse();
        end
      join
      after_core_reset(32'(32'h5A00 + step), $sformatf("rst_n %0d cycles into a transfer", step));
    end

    // apb_presetn at every apb_pclk cycle of a transfer
    for (int step = 0; step <= transfer_edges + 3; step++) begin
      old_value = 32'(32'h7700 + step);
      write_register(ADDR_INTERVAL, old_value);
      fork
        apb_transfer(1'b1, ADDR_INTERVAL, old_value + 32'h100);
        begin
          @(posedge apb_pclk);
          wait_pclk(step);
          #(pclk_period * (0.05 + 0.11 * (step % 8)));
          apb_reset_pulse();
        end
      join
      after_apb_reset(old_value, old_value + 32'h100, $sformatf("apb_presetn %0d cycles into a transfer", step));
    end

    // both at every other apb_pclk cycle of a transfer
    for (int step = 0; step <= transfer_edges + 3; step += 2) begin
      fork
        access_kind(step + 1, step);
        begin
          @(posedge apb_pclk);
          wait_pclk(step);
          #(pclk_period * 0.3);
          both_reset_pulse();
        end
      join
      after_core_reset(32'(32'h6600 + step), $sformatf("both resets %0d cycles into a transfer", step));
    end

    wait_cycles(500);
    stop_sources("resets, traffic");
    quiet_checks("resets, after the last reset");

    // full lists, then rst_n and a merge before any report
    core_reset_pulse();
    wait_ready();
    merge_check("resets, merge after rst_n with full lists");
  endtask

  // directed cases from the reference model
  task automatic run_case(input string name);
    string       ops_file;
    string       expect_file;
    integer      handle;
    logic [63:0] word;
    logic [7:0]  op;
    logic [31:0] status;
    integer      merges;
    integer      dumps;
    ops_file = {"tests/cases/", name, ".ops"};
    expect_file = {"tests/cases/", name, ".exp"};
    handle = $fopen(ops_file, "r");
    if (handle == 0) fail($sformatf("case %s: %s not found", name, ops_file));
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) fail($sformatf("case %s: %s not found", name, expect_file));
    $fclose(handle);
    for (int position = 0; position < CASE_WORDS; position++) begin
      case_ops[position] = 64'd0;
      case_expect[position] = {64{1'b1}};
    end
    $readmemh(ops_file, case_ops);
    $readmemh(expect_file, case_expect);

    if (reset_checks) begin
      both_reset_pulse();
      wait_ready();
    end else begin
      power_up();
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_QUEUE;
      set_offer(channel, 100, 0);
    end
    case_position = 0;
    merges = 0;
    dumps = 0;
    for (int step = 0; step < CASE_WORDS; step++) begin
      word = case_ops[step];
      if ($isunknown(word)) fail($sformatf("case %s: op %0d unreadable", name, step));
      op = word[63:56];
      if (op == 8'h00) break;
      case (op)
        8'h01: begin
          if (word[55:48] > 8'd15) fail($sformatf("case %s: op %0d names channel %0d", name, step, word[55:48]));
          push_report(integer'(word[55:48]), word[47:0]);
        end
        8'h02: drain($sformatf("case %s barrier at op %0d", name, step));
        8'h03: begin
          write_register(ADDR_CMD, CMD_SWEEP);
          wait_status(SWEEP_BUSY | SWEEP_HELD, 32'd0, 60000, $sformatf("case %s sweep at op %0d", name, step), status);
        end
        8'h04: begin
          write_register(ADDR_CMD, CMD_CLEAR);
          wait_status(CLEAR_BUSY, 32'd0, 60000, $sformatf("case %s clear at op %0d", name, step), status);
        end
        8'h05: begin
          merges = merges + 1;
          case_label = $sformatf("case %s merge %0d", name, merges);
          run_merge(case_label);
          read_merged_list();
          work(WORK_CASE_MERGE, case_label);
          case_position = case_position + depth;
        end
        8'h06: begin
          dumps = dumps + 1;
          case_label = $sformatf("case %s dump %0d", name, dumps);
          dump_reference = REFERENCE_CASE;
          case_dump_base = case_position;
          dump_check(100, case_label);
          dump_reference = REFERENCE_TABLE;
          case_position = case_position + TABLE_SIZE;
        end
        default: fail($sformatf("case %s: op %0d has code %h", name, step, op));
      endcase
    end
    if (case_expect[case_position] !== {64{1'b1}})
      fail($sformatf("case %s: %0d expected words, but more follow in %s", name, case_position, expect_file));
    note($sformatf("case %s: %0d merges and %0d dumps match", name, merges, dumps));
  endtask

  // the model gives no merge whose order rests on a tie, so the list is exact
  function automatic void compare_case_merge();
    logic [63:0] want;
    logic [63:0] got;
    for (int slot = 0; slot < depth; slot++) begin
      want = case_expect[case_position + slot];
      if (want[63]) fail($sformatf("%s: expectation ends at slot %0d", case_label, slot));
      got = {30'd0, merged_entry[slot][31], merged_entry[slot][12:10], merged_entry[slot][9:0], merged_score[slot][19:0]};
      if (merged_entry[slot][30:13] !== 18'd0 || merged_score[slot][31:20] !== 12'd0)
        fail($sformatf("%s: slot %0d has bits outside its fields, %h %h", case_label, slot, merged_entry[slot], merged_score[slot]));
      if (got !== want)
        fail($sformatf("%s: slot %0d reads valid %b partition %0d index %0d score %0d, expected valid %b partition %0d index %0d score %0d",
                       case_label, slot, got[33], got[32:30], got[29:20], got[19:0], want[33], want[32:30], want[29:20], want[19:0]));
    end
  endfunction

  task automatic test_cases();
    string list;
    string name;
    integer start;
    if (!$value$plusargs("cases=%s", list)) fail("+cases= names no case");
    start = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list.getc(position) == ",") begin
        name = list.substr(start, position - 1);
        if (name.len() > 0) run_case(name);
        start = position + 1;
      end
    end
  endtask

  // start-up
  task automatic configure();
    integer seed;
    clk_period = 1.25;
    pclk_period = 10.0;
    pclk_phase = 3.3;
    seed = 1;
    watchdog_cycles = 3000000;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (random_state == 32'd0) random_state = 32'h1;

    // four apb_pclk and four clk cycles for the core, three apb_pclk for APB
    core_reset_ns = 4.0 * pclk_period + 4.0 * clk_period;
    apb_reset_ns = 3.0 * pclk_period;

    cycle = 0;
    pclk_count = 0;
    failed = 1'b0;
    depth = 32;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    rpt_valid = 16'd0;
    rpt_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    dump_tready = 1'b1;
    zero_bits = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_head[channel] = 0;
      queue_tail[channel] = 0;
      source_mode[channel] = SOURCE_OFF;
      offer_percent[channel] = 100;
      offer_spacing[channel] = 0;
      last_offer[channel] = -1000;
      index_base[channel] = 0;
      index_span[channel] = ENTRIES;
      index_step[channel] = 1;
      repeat_percent[channel] = 0;
      bits_limit[channel] = 16383;
      last_index[channel] = 10'd0;
      index_set_size[channel] = 1;
      follow_span[channel] = 1;
      trail_word[channel] = 0;
      for (int slot = 0; slot < SET_SIZE; slot++) index_set[channel][slot] = 10'd0;
      transfer_count[channel] = 0;
      first_transfer[channel] = -1;
      window_valid_cycles[channel] = 0;
      window_transfers[channel] = 0;
      ready_rise[channel] = -1;
      cut_length[channel] = 0;
    end
    for (int part = 0; part < PARTITIONS; part++) begin
      cycles_both[part] = 0;
      accepted_both[part] = 0;
      window_cycles_both[part] = 0;
      window_accepted_both[part] = 0;
    end
    reset_checks = 1'b0;
    core_in_reset = 1'b0;
    apb_in_reset = 1'b0;
    core_fall_pclk = -100;
    core_fall_cycle = 0;
    core_rise_pclk = -100;
    core_rise_cycle = 0;
    apb_fall_pclk = -100;
    apb_rise_pclk = -100;
    ready_watch = 1'b0;
    ready_seen = 16'd0;
    dump_expected = 1'b0;
    dump_count = 0;
    dump_ready_percent = 100;
    dump_reference = REFERENCE_TABLE;
    case_dump_base = 0;
    dump_holding = 1'b0;
    dump_held_data = 64'd0;
    dump_held_last = 1'b0;
    dump_unchecked = 0;
    dump_start_cycle = 0;
    dump_idle = 0;
    dump_idle_most = 0;
    history_on = 1'b0;
    history_generation = 1;
    cut_open = 1'b0;
    seen_generation = 1;
    expected_count = 0;
    apb_busy = 1'b0;
    apb_request = 1'b0;
    work_request = 0;
    apb_read_data = 32'd0;
    apb_error = 1'b0;
    apb_aborted = 1'b0;
    apb_waits = 0;
    apb_start_edge = 0;
    apb_end_edge = 0;
    burst_running = 1'b0;
    burst_stopped = 1'b1;
    burst_on = 300;
    burst_off = 40;
    next_pair = 0;
    trail_on = 1'b0;
    for (int entry = 0; entry < TABLE_SIZE; entry++) begin
      history_tag[entry] = 0;
      history_count[entry] = 0;
      seen_tag[entry] = 0;
      copied_score[entry] = 20'd0;
      copied_reach[entry] = -1;
      dump_beat[entry] = 64'd0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_word[entry][slot] = 64'd0;
        history_end[entry][slot] = 0;
      end
    end
    table_reset();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "hazard": test_hazard();
      "aging": test_aging();
      "start": test_start();
      "lists": test_lists();
      "resets": test_resets();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    configure();
    fork
      clock_loop();
      pclk_loop();
      apb_server();
      work_server();
    join_none
    run_test();
  end

endmodule

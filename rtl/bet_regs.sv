module bet_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        execute,
  input  wire [9:0]  address,
  input  wire        write,
  input  wire [31:0] wdata,
  output reg  [31:0] rdata,

  input  wire        init_done,
  input  wire [7:0]  part_sts_sweep,
  output wire [7:0]  age_start,
  output wire [7:0]  clr_start,

  output wire        merge_start,
  input  wire        merge_busy,
  input  wire        merge_done,
  output wire [8:0]  merge_read_slot,
  input  wire [31:0] merge_read_entry,
  input  wire [31:0] merge_read_score,

  output wire        dump_start,
  input  wire        dump_busy
);

  `include "bet_params.vh"

  localparam [9:0] ADDRESS_ID = 10'h000;
  localparam [9:0] ADDRESS_CTRL = 10'h001;
  localparam [9:0] ADDRESS_CMD = 10'h002;
  localparam [9:0] ADDRESS_STATUS = 10'h003;
  localparam [9:0] ADDRESS_AGE_INTERVAL = 10'h004;
  localparam [9:0] ADDRESS_SWEEP_COUNT = 10'h005;
  localparam [9:0] ADDRESS_SWEEP_DROPPED = 10'h006;
  localparam [9:0] ADDRESS_MERGE = 10'h040;

  reg        age_enable;
  reg [31:0] age_interval;
  reg [31:0] timer_count;
  reg        timer_tick;
  reg [31:0] sweep_count;
  reg [31:0] sweep_dropped;
  reg        sweep_held;
  reg        clear_pending;
  reg        sequence_busy;
  reg        sequence_clear;
  reg [7:0]  sweep_seen;
  reg [7:0]  age_start_reg;
  reg [7:0]  clr_start_reg;

  // decode
  wire       write_ctrl = execute & write & (address == ADDRESS_CTRL);
  wire       write_cmd = execute & write & (address == ADDRESS_CMD);
  wire       write_interval = execute & write & (address == ADDRESS_AGE_INTERVAL);

  wire       cmd_sweep = write_cmd & wdata[0];
  wire       cmd_clear = write_cmd & wdata[1];
  assign merge_start = write_cmd & wdata[2];
  assign dump_start = write_cmd & wdata[3];

  // control registers
  always @(posedge clk) begin
    if (!rst_n) begin
      age_enable <= 1'b0;
      age_interval <= 32'd0;
    end else begin
      if (write_ctrl) begin
        age_enable <= wdata[0];
      end
      if (write_interval) begin
        age_interval <= wdata;
      end
    end
  end

  // aging timer
  wire        timer_run = age_enable & (age_interval != 32'd0);
  wire [31:0] timer_count_next = timer_count + 32'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      timer_count <= 32'd0;
      timer_tick <= 1'b0;
    end else if (write_ctrl || write_interval || !timer_run) begin
      timer_count <= 32'd0;
      timer_tick <= 1'b0;
    end else if (timer_count_next == age_interval) begin
      timer_count <= 32'd0;
      timer_tick <= 1'b1;
    end else begin
      timer_count <= timer_count_next;
      timer_tick <= 1'b0;
    end
  end

  // sweep and clear sequencing
  // a start counts as finished only once every partition has shown its sweep
  // status high and then low, because the status rises some cycles after the
  // start pulse
  wire       clear_busy = clear_pending | (sequence_busy & sequence_clear);
  wire       clear_request = cmd_clear & ~clear_busy;
  wire       clear_waiting = clear_pending | clear_request;
  wire       sequence_done = sequence_busy & (&sweep_seen) & ~(|part_sts_sweep);
  wire       sequence_free = init_done & (~sequence_busy | sequence_done);
  wire       send_clear = sequence_free & clear_waiting;

  wire [1:0] sweep_total = {1'b0, sweep_held} + {1'b0, cmd_sweep} + {1'b0, timer_tick};
  wire       send_sweep = sequence_free & ~clear_waiting & (sweep_total != 2'd0);
  wire [1:0] sweep_left = sweep_total - {1'b0, send_sweep};
  wire [1:0] sweep_drop = (sweep_left == 2'd0) ? 2'd0 : sweep_left - 2'd1;
  wire [32:0] dropped_sum = {1'b0, sweep_dropped} + {31'd0, sweep_drop};

  always @(posedge clk) begin
    if (!rst_n) begin
      sequence_busy <= 1'b0;
      sequence_clear <= 1'b0;
      sweep_seen <= 8'd0;
    end else if (send_clear || send_sweep) begin
      sequence_busy <= 1'b1;
      sequence_clear <= send_clear;
      sweep_seen <= 8'd0;
    end else if (sequence_done) begin
      sequence_busy <= 1'b0;
    end else begin
      sweep_seen <= sweep_seen | part_sts_sweep;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      sweep_held <= 1'b0;
      sweep_count <= 32'd0;
      sweep_dropped <= 32'd0;
      age_start_reg <= 8'd0;
      clr_start_reg <= 8'd0;
    end else begin
      clear_pending <= clear_waiting & ~send_clear;
      sweep_held <= sweep_left != 2'd0;
      sweep_count <= sweep_count + {31'd0, send_sweep};
      sweep_dropped <= dropped_sum[32] ? 32'hFFFF_FFFF : dropped_sum[31:0];
      age_start_reg <= {8{send_sweep}};
      clr_start_reg <= {8{send_clear}};
    end
  end

  assign age_start = age_start_reg;
  assign clr_start = clr_start_reg;

  // read
  wire [9:0] merge_offset = address - ADDRESS_MERGE;
  wire       merge_hit = (address >= ADDRESS_MERGE) && (merge_offset[9:1] < TRACKER_DEPTH[8:0]);
  wire [31:0] status = {25'd0, dump_busy, merge_done, merge_busy, clear_busy, sweep_held,
                        sequence_busy & ~sequence_clear, init_done};

  assign merge_read_slot = merge_offset[9:1];

  always @* begin
    case (address)
      ADDRESS_ID: rdata = {24'h424554, TRACKER_DEPTH[7:0]};
      ADDRESS_CTRL: rdata = {31'd0, age_enable};
      ADDRESS_STATUS: rdata = status;
      ADDRESS_AGE_INTERVAL: rdata = age_interval;
      ADDRESS_SWEEP_COUNT: rdata = sweep_count;
      ADDRESS_SWEEP_DROPPED: rdata = sweep_dropped;
      default: begin
        if (merge_hit) begin
          rdata = merge_offset[0] ? merge_read_score : merge_read_entry;
        end else begin
          rdata = 32'd0;
        end
      end
    endcase
  end

endmodule

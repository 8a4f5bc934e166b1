// Self-checking top-level testbench of Lanner-PIFO
`timescale 1ns/1ps

module lanner_pifo_tb;

  localparam int SLOTS = 4096;
  localparam int FLOWS = 512;
  localparam int HISTORY = 4096;
  localparam int PROGRAM_LINES = 65536;
  localparam int PIPE = 16;
  localparam int READS = 16;
  localparam int TIMED = 8;
  localparam longint CYCLE_LIMIT = 300000;
  localparam int STALL_LIMIT = 40000;
  localparam int ERROR_LIMIT = 40;

  // program operations, as written by model/pifo_model.py
  localparam bit [7:0] OP_END = 8'h00;
  localparam bit [7:0] OP_SEND = 8'h01;
  localparam bit [7:0] OP_IDLE = 8'h02;
  localparam bit [7:0] OP_CREDIT = 8'h03;
  localparam bit [7:0] OP_OUT_READY = 8'h04;
  localparam bit [7:0] OP_PULSE = 8'h05;
  localparam bit [7:0] OP_QUIET = 8'h06;
  localparam bit [7:0] OP_WAIT_FLOW = 8'h07;
  localparam bit [7:0] OP_RESET = 8'h08;
  localparam bit [7:0] OP_MARK = 8'h09;
  localparam bit [7:0] OP_LABEL = 8'h0A;
  localparam bit [7:0] OP_OUT_READY_LATER = 8'h0B;

  localparam bit [7:0] FLAG_EXPECT = 8'h01;
  localparam bit [7:0] FLAG_BELOW_DEPTH = 8'h02;
  localparam bit [7:0] FLAG_UNTIL_FULL = 8'h04;
  localparam bit [7:0] FLAG_PROBE = 8'h08;
  localparam bit [7:0] FLAG_LATENCY = 8'h10;
  localparam bit [7:0] FLAG_TRANSFER = 8'h20;

  localparam int MODE_LOW = 0;
  localparam int MODE_HIGH = 1;
  localparam int MODE_TOGGLE = 2;
  localparam int MODE_RANDOM = 3;
  localparam int MODE_DEMAND = 4;

  localparam int MARK_WINDOW_START = 1;
  localparam int MARK_WINDOW_SPLIT = 2;
  localparam int MARK_WINDOW_END = 3;
  localparam int MARK_SINGLE_START = 4;
  localparam int MARK_SINGLE_END = 5;
  localparam int MARK_LATENCY_REPORT = 6;
  localparam int MARK_FULL_RATE_ON = 7;
  localparam int MARK_FULL_RATE_OFF = 8;
  localparam int MARK_ROOM_CHECK = 9;

  // register map
  localparam bit [13:0] A_CYCLE = 14'h1000;
  localparam bit [13:0] A_VTIME = 14'h1001;
  localparam bit [13:0] A_VT_WINDOW = 14'h1002;
  localparam bit [13:0] A_BUCKET_SHIFT = 14'h1003;
  localparam bit [13:0] A_ACCEPTED = 14'h1010;
  localparam bit [13:0] A_DEPARTED = 14'h1011;
  localparam bit [13:0] A_RESERVED_WORDS = 14'h1012;
  localparam bit [13:0] A_CREDITS_LOST = 14'h1013;
  localparam bit [13:0] A_SPILLS = 14'h1014;
  localparam bit [13:0] A_STATUS = 14'h1015;

  localparam int DEPTH_SMALLEST = 48;
  localparam int DEPTH_LARGEST = 96;
  localparam int ROOM_SPREAD = 680;
  localparam int ROOM_ONE_BUCKET = 896;
  localparam int READS_TAKEN = 5;
  localparam int REPLY_QUEUE = 4;
  localparam int BANK_READS = 512;
  localparam int REACH_BUCKETS = 15;
  localparam int NEAR_BUCKETS = 4;
  localparam int OUTSIDE_ARRAY = 6;
  localparam longint CLASS_APART = 64'h0000_0100_0000_0000;
  localparam bit [29:0] HOLD_DISTANCE = 30'h1000_0000;
  localparam bit [29:0] HOLD_WATCH = 30'h0800_0000;
  localparam bit [29:0] LEAD_LIMIT = 30'h0800_0000;
  localparam int HOLD_SLACK = 2;
  localparam int RELEASE_SLACK = 4;
  localparam int PROGRAMS = 8;

  // ports
  reg         clk;
  reg         rst_n;
  reg         in_valid;
  reg  [63:0] in_data;
  wire        in_ready;
  wire        out_valid;
  reg         out_ready;
  wire [63:0] out_data;
  reg         credit;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  lanner_pifo dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .credit    (credit),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run control
  string      test_name;
  string      program_names [PROGRAMS];
  int         program_count;
  int         program_index;
  real        period_ns;
  longint     cycle;
  longint     run_cycles;
  int         errors;
  int         run_errors;
  string      first_error;
  string      run_first_error;
  bit         finished;
  bit         program_stopped;
  bit         trace;

  // program
  bit [127:0] program_lines [0:PROGRAM_LINES-1];
  int         pc;
  int         active_pc;
  bit         active;
  bit [7:0]   active_op;
  bit [7:0]   active_flags;
  bit [15:0]  active_arg;
  bit [31:0]  active_aux;
  bit [63:0]  active_word;
  int         op_cycles;
  int         idle_left;
  int         quiet_run;
  int         low_run;
  int         credit_mode;
  int         credit_percent;
  int         ready_mode;
  int         ready_percent;
  int         ready_delay;
  int         ready_later;
  int         pulse_delay;
  int         pulse_left;
  bit         toggle;
  bit [31:0]  random_state;
  int         reset_phase;
  int         reset_left;
  bit         reset_credit;
  int         reset_after_credits;
  bit         reset_saw_input;
  bit         reset_saw_output;
  bit         full_stopped;
  int         full_waiting;

  // descriptors, by the low 12 bits of the handle
  bit         d_live     [SLOTS];
  bit [8:0]   d_flow     [SLOTS];
  bit [22:0]  d_handle   [SLOTS];
  longint     d_accept   [SLOTS];
  bit         d_held     [SLOTS];
  int         d_sequence [SLOTS];
  bit         d_ranked   [SLOTS];
  bit [31:0]  d_low      [SLOTS];
  bit [31:0]  d_high     [SLOTS];
  bit [31:0]  d_lowest   [SLOTS];
  bit         d_maybe_low [SLOTS];
  bit         d_latency  [SLOTS];
  bit         d_idle     [SLOTS];
  bit         d_expect   [SLOTS];
  bit [31:0]  d_expected [SLOTS];
  int         d_line     [SLOTS];
  int         live_list  [SLOTS];
  int         live_index [SLOTS];
  int         live_count;

  // flow state, with the finish tag as an interval for what the scrub may have raised
  bit [1:0]   f_kind       [FLOWS];
  bit [15:0]  f_cost       [FLOWS];
  bit [13:0]  f_param      [FLOWS];
  bit [31:0]  f_low        [FLOWS];
  bit [31:0]  f_high       [FLOWS];
  int         f_next_in    [FLOWS];
  int         f_next_out   [FLOWS];
  int         f_waiting    [FLOWS];
  longint     f_kind_change [FLOWS];
  bit [1:0]   f_old_kind   [FLOWS];
  bit         f_alt_valid  [FLOWS];
  bit [31:0]  f_alt        [FLOWS];
  int         f_order_from [FLOWS];
  bit         f_stale      [FLOWS];

  // accepted words on their way to the rank stage
  bit [63:0]  p_word       [PIPE];
  longint     p_accept     [PIPE];
  longint     p_rank_cycle [PIPE];
  bit [31:0]  p_time       [PIPE];
  bit [31:0]  p_time_high  [PIPE];
  int         p_head;
  int         p_count;

  // reads waiting for their replies
  bit [13:0]  r_address   [READS];
  bit [7:0]   r_tag       [READS];
  longint     r_accept    [READS];
  bit         r_held      [READS];
  bit         r_processed [READS];
  bit [31:0]  r_value     [READS];
  bit [31:0]  r_finish_low [READS];
  bit [31:0]  r_finish_high [READS];
  bit         r_finish_stale [READS];
  bit [3:0]   r_finish_classes [READS];
  bit         r_expect    [READS];
  bit [31:0]  r_expected  [READS];
  int         r_mask      [READS];
  bit         r_probe     [READS];
  int         r_probe_sent [READS];
  bit         r_latency   [READS];
  bit         r_idle      [READS];
  int         r_head;
  int         r_count;
  int         reads_start;
  int         reads_previous;

  // time, registers and counters; T lies in time_now .. time_high
  bit         time_running;
  bit [31:0]  time_now;
  bit [31:0]  time_high;
  bit [31:0]  virtual_now;
  bit         hold_watch;
  bit         hold_active;
  int         hold_slot;
  bit [4:0]   shift_reg;
  bit         fair_now_valid;
  bit [31:0]  fair_now;
  bit         fair_last_valid;
  bit [31:0]  fair_last;
  longint     t_effect  [TIMED];
  bit [13:0]  t_address [TIMED];
  bit [31:0]  t_data    [TIMED];
  int         t_count;
  longint     last_time_write;
  longint     accepted_count;
  longint     departed_count;
  longint     reserved_count;
  longint     lost_low;
  longint     lost_high;
  longint     credit_low;
  longint     credit_high;
  longint     total_accepted;
  longint     total_departed;

  // histories, by cycle
  bit [31:0]  h_time         [HISTORY];
  bit [31:0]  h_time_high    [HISTORY];
  bit [31:0]  h_virtual      [HISTORY];
  longint     h_waiting      [HISTORY];
  longint     h_credit_low   [HISTORY];
  longint     h_credit_high  [HISTORY];
  longint     h_accepted     [HISTORY];
  longint     h_departed     [HISTORY];
  longint     h_reserved     [HISTORY];
  longint     h_lost_low     [HISTORY];
  longint     h_lost_high    [HISTORY];

  // ordering
  int         depth_low;
  int         depth_high;
  bit         depth_known;
  int         epoch_max_waiting;
  bit         low_possible;
  bit [31:0]  shift_choices;
  longint     transfer_times [3];
  longint     max_waiting_since_reset;
  bit         spills_required;
  longint     last_spills;
  longint     last_activity;
  longint     credit_empty_cycle;
  bit [29:0]  key_anchor [4];

  // reset and flow control
  bit         seen_reset;
  bit         bench_in_reset;
  longint     reset_first;
  longint     release_cycle;
  bit         must_low_next;
  longint     last_descriptor_entry;
  bit [8:0]   last_descriptor_flow;
  int         bank_run [4];
  int         held_bank;
  longint     waiting_previous [2];

  // output tracking
  bit         previous_out_valid;
  bit         previous_out_ready;
  bit [63:0]  previous_out_data;
  bit         previous_judged;

  // measurements
  longint     window_start;
  longint     window_split;
  longint     window_accepted_start;
  longint     window_departed_start;
  longint     window_accepted_split;
  longint     window_departed_split;
  longint     window_least_waiting;
  bit         window_on;
  longint     single_start;
  longint     single_accepted_start;
  int         latency_worst;
  int         latency_count;
  bit         full_rate_on;
  longint     full_rate_since;

  // Ranks: class in [31:30], time in [29:0]. Class first, then 30-bit serial order.
  function automatic bit time_later(input bit [29:0] b, input bit [29:0] a);
    bit [29:0] difference;
    difference = b - a;
    return (difference != 30'd0) && !difference[29];
  endfunction

  function automatic bit is_later(input bit [31:0] b, input bit [31:0] a);
    if (b[31:30] != a[31:30]) begin
      return b[31:30] > a[31:30];
    end
    return time_later(b[29:0], a[29:0]);
  endfunction

  function automatic bit [31:0] later(input bit [31:0] a, input bit [31:0] b);
    return is_later(b, a) ? b : a;
  endfunction

  // a finish tag of another class than the base counts as not later
  function automatic bit [31:0] later_tag(input bit [31:0] base, input bit [31:0] finish);
    if (finish[31:30] != base[31:30]) begin
      return base;
    end
    return later(base, finish);
  endfunction

  // a deadline tag this far ahead of its base is written back unchanged
  function automatic bit lead_full(input bit [31:0] base, input bit [31:0] finish);
    bit [29:0] lead;
    lead = finish[29:0] - base[29:0];
    return base[31:30] == 2'b01 && finish[31:30] == 2'b01 && time_later(finish[29:0], base[29:0]) &&
           lead >= LEAD_LIMIT;
  endfunction

  function automatic bit [31:0] time_add(input bit [31:0] value, input bit [31:0] amount);
    bit [29:0] sum;
    sum = value[29:0] + amount[29:0];
    return {value[31:30], sum};
  endfunction

  // b - a as a signed distance; a rank of another class is beyond every bucket
  function automatic longint rank_gap(input bit [31:0] b, input bit [31:0] a);
    bit [29:0] difference;
    if (b[31:30] > a[31:30]) begin
      return CLASS_APART;
    end
    if (b[31:30] < a[31:30]) begin
      return -CLASS_APART;
    end
    difference = b[29:0] - a[29:0];
    return difference[29] ? longint'(difference) - (64'd1 << 30) : longint'(difference);
  endfunction

  function automatic bit [1:0] kind_class(input bit [1:0] kind);
    return (kind == 2'd2) ? 2'd0 : (kind == 2'd1) ? 2'd1 : 2'd2;
  endfunction

  // the tag the scrub raises a flow's finish to, and whether it touches the flow at all
  function automatic bit [31:0] scrub_target(input bit [1:0] kind, input bit [31:0] time_value,
                                             input bit [31:0] virtual_value);
    return (kind == 2'd1) ? {2'b01, time_value[29:0]} : {2'b10, virtual_value[29:0]};
  endfunction

  // Classes a scrub value of the flow may have: its own kind's, and after a change of class the
  // old kind's as well, since a scrub that read the flow before the change may land later.
  function automatic bit [3:0] scrub_classes(input int flow);
    bit [3:0] classes;
    classes = 0;
    if (f_kind[flow] != 2'd2) begin
      classes[kind_class(f_kind[flow])] = 1;
    end
    if (f_alt_valid[flow]) begin
      classes[f_alt[flow][31:30]] = 1;
    end
    return classes;
  endfunction

  function automatic bit [31:0] raise_tag(input bit [31:0] tag, input bit [31:0] target);
    return (tag[31:30] != target[31:30] || is_later(target, tag)) ? target : tag;
  endfunction

  function automatic int hist(input longint at);
    return int'(at % HISTORY);
  endfunction

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // A program stops at ERROR_LIMIT errors and the run goes on with the next one.
  task automatic fail(input string message);
    errors = errors + 1;
    run_errors = run_errors + 1;
    if (errors == 1) begin
      first_error = message;
    end
    if (run_errors == 1) begin
      run_first_error = {program_names[program_index], ": ", message};
    end
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors >= ERROR_LIMIT) begin
      program_stopped = 1;
    end
  endtask

  // scoreboard clear, at power-up and at every reset
  task automatic clear_block();
    for (int slot = 0; slot < SLOTS; slot++) begin
      d_live[slot] = 0;
      d_ranked[slot] = 0;
      live_index[slot] = 0;
    end
    live_count = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      f_kind[flow] = 0;
      f_cost[flow] = 0;
      f_param[flow] = 0;
      f_low[flow] = 0;
      f_high[flow] = 0;
      f_next_in[flow] = 0;
      f_next_out[flow] = 0;
      f_waiting[flow] = 0;
      f_kind_change[flow] = -100;
      f_old_kind[flow] = 0;
      f_alt_valid[flow] = 0;
      f_alt[flow] = 0;
      f_order_from[flow] = 0;
      f_stale[flow] = 0;
    end
    p_head = 0;
    p_count = 0;
    r_head = 0;
    r_count = 0;
    reads_start = 0;
    reads_previous = 0;
    time_running = 0;
    time_now = 0;
    time_high = 0;
    virtual_now = 0;
    hold_watch = 0;
    hold_active = 0;
    hold_slot = -1;
    shift_reg = 5'd8;
    fair_now_valid = 0;
    fair_last_valid = 0;
    t_count = 0;
    last_time_write = -100;
    accepted_count = 0;
    departed_count = 0;
    reserved_count = 0;
    lost_low = 0;
    lost_high = 0;
    credit_low = 0;
    credit_high = 0;
    epoch_max_waiting = 0;
    low_possible = 0;
    shift_choices = 32'd1 << 8;
    for (int index = 0; index < 3; index++) begin
      transfer_times[index] = 0;
    end
    max_waiting_since_reset = 0;
    spills_required = 0;
    last_spills = 0;
    credit_empty_cycle = 0;
    last_descriptor_entry = -100;
    last_descriptor_flow = 0;
    must_low_next = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_run[bank] = 0;
    end
    held_bank = -1;
    waiting_previous[0] = 0;
    waiting_previous[1] = 0;
  endtask

  task automatic clear_all();
    clear_block();
    for (int index = 0; index < HISTORY; index++) begin
      h_time[index] = 0;
      h_time_high[index] = 0;
      h_virtual[index] = 0;
      h_waiting[index] = 0;
      h_credit_low[index] = 0;
      h_credit_high[index] = 0;
      h_accepted[index] = 0;
      h_departed[index] = 0;
      h_reserved[index] = 0;
      h_lost_low[index] = 0;
      h_lost_high[index] = 0;
    end
    cycle = 0;
    errors = 0;
    first_error = "";
    program_stopped = 0;
    pc = 0;
    active = 0;
    active_pc = 0;
    active_op = 0;
    active_flags = 0;
    active_arg = 0;
    active_aux = 0;
    active_word = 0;
    op_cycles = 0;
    idle_left = 0;
    quiet_run = 0;
    low_run = 0;
    credit_mode = MODE_LOW;
    credit_percent = 0;
    ready_mode = MODE_HIGH;
    ready_percent = 0;
    ready_delay = 0;
    ready_later = MODE_HIGH;
    pulse_delay = 0;
    pulse_left = 0;
    toggle = 0;
    random_state = 32'h1234_5678;
    reset_phase = 0;
    reset_left = 0;
    reset_credit = 0;
    reset_after_credits = 0;
    reset_saw_input = 0;
    reset_saw_output = 0;
    full_stopped = 0;
    full_waiting = 0;
    total_accepted = 0;
    total_departed = 0;
    depth_low = DEPTH_SMALLEST;
    depth_high = DEPTH_LARGEST;
    depth_known = 0;
    seen_reset = 0;
    bench_in_reset = 0;
    reset_first = 0;
    release_cycle = -1000;
    previous_out_valid = 0;
    previous_out_ready = 0;
    previous_out_data = 0;
    previous_judged = 0;
    window_start = 0;
    window_split = 0;
    window_accepted_start = 0;
    window_departed_start = 0;
    window_accepted_split = 0;
    window_departed_split = 0;
    window_least_waiting = 0;
    window_on = 0;
    single_start = 0;
    single_accepted_start = 0;
    latency_worst = 0;
    latency_count = 0;
    full_rate_on = 0;
    full_rate_since = 0;
    last_activity = 0;
  endtask

  // live list
  task automatic live_add(input int slot);
    live_index[slot] = live_count;
    live_list[live_count] = slot;
    live_count = live_count + 1;
  endtask

  task automatic live_remove(input int slot);
    int position;
    int last;
    position = live_index[slot];
    last = live_list[live_count - 1];
    live_list[position] = last;
    live_index[last] = position;
    live_count = live_count - 1;
    d_live[slot] = 0;
  endtask

  // ranges over the history, for replies that may carry the value of any cycle in a span
  task automatic history_range(input int which, input longint from, input longint to,
                               output longint lowest, output longint highest);
    longint value;
    longint start;
    start = from;
    if (start < 1) begin
      start = 1;
    end
    if (to - start >= HISTORY - 2) begin
      start = to - HISTORY + 2;
    end
    lowest = 64'h7FFF_FFFF_FFFF_FFFF;
    highest = -1;
    for (longint at = start; at <= to; at++) begin
      case (which)
        0: value = h_waiting[hist(at)];
        1: value = h_credit_low[hist(at)];
        2: value = h_credit_high[hist(at)];
        3: value = h_accepted[hist(at)];
        4: value = h_departed[hist(at)];
        5: value = h_reserved[hist(at)];
        6: value = h_lost_low[hist(at)];
        default: value = h_lost_high[hist(at)];
      endcase
      if (value < lowest) begin
        lowest = value;
      end
      if (value > highest) begin
        highest = value;
      end
    end
  endtask

  // CYCLE and VTIME are compared in their 30 time bits; T may lie anywhere in its interval
  function automatic bit time_in_span(input bit which_virtual, input bit [31:0] value,
                                      input longint from, input longint to);
    bit [29:0] low;
    bit [29:0] high;
    longint start;
    start = from;
    if (to - start >= HISTORY - 2) begin
      start = to - HISTORY + 2;
    end
    for (longint at = start; at <= to; at++) begin
      low = which_virtual ? h_virtual[hist(at)][29:0] : h_time[hist(at)][29:0];
      high = which_virtual ? low : h_time_high[hist(at)][29:0];
      if (value[29:0] - low <= high - low) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // BUCKET_SHIFT values that the calendar may be using
  function automatic int narrowest_shift();
    for (int shift = 0; shift < 32; shift++) begin
      if (shift_choices[shift]) begin
        return shift;
      end
    end
    return int'(shift_reg);
  endfunction

  function automatic int widest_shift();
    for (int shift = 31; shift >= 0; shift--) begin
      if (shift_choices[shift]) begin
        return shift;
      end
    end
    return int'(shift_reg);
  endfunction

  // all waiting ranks in one bucket, for the narrowest width the calendar may be using
  function automatic bit one_bucket();
    bit [31:0] first;
    bit        have;
    int        slot;
    int        shift;
    have = 0;
    first = 0;
    shift = narrowest_shift();
    for (int index = 0; index < live_count; index++) begin
      slot = live_list[index];
      if (d_ranked[slot]) begin
        if (d_low[slot] != d_high[slot]) begin
          return 0;
        end
        if (!have) begin
          first = d_low[slot] >> shift;
          have = 1;
        end else if ((d_low[slot] >> shift) != first) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Estimate of the lower edge of the calendar's lowest bucket when a rank is filed: the
  // (DEPTH + OUTSIDE_ARRAY)-th smallest rank waiting, an open range taken at its top. The array,
  // the output queue and the ranks not yet inserted cannot hold all of the smaller ones, so one of
  // them is in overflow and the edge lies at or below it, unless that one waits below the lowest
  // bucket. With fewer ranks waiting the descriptor's own rank is returned, so it never counts as
  // beyond the reach.
  // Ranks are sorted by a key of class and time offset from an anchor of that class.
  function automatic longint order_key(input bit [31:0] value);
    bit [29:0] offset;
    offset = value[29:0] - key_anchor[value[31:30]] + 30'h2000_0000;
    return (longint'(value[31:30]) << 32) | longint'(offset);
  endfunction

  function automatic bit [31:0] key_rank(input longint key);
    bit [1:0]  rank_kind;
    bit [29:0] time_value;
    rank_kind = key[33:32];
    time_value = key[29:0] + key_anchor[rank_kind] - 30'h2000_0000;
    return {rank_kind, time_value};
  endfunction

  function automatic bit [31:0] calendar_edge(input bit [31:0] rank);
    longint keys [$];
    bit     anchored [4];
    int     slot;
    int     place;
    for (int index = 0; index < 4; index++) begin
      anchored[index] = 0;
    end
    key_anchor[rank[31:30]] = rank[29:0];
    anchored[rank[31:30]] = 1;
    for (int index = 0; index < live_count; index++) begin
      slot = live_list[index];
      if (d_ranked[slot]) begin
        if (!anchored[d_high[slot][31:30]]) begin
          key_anchor[d_high[slot][31:30]] = d_high[slot][29:0];
          anchored[d_high[slot][31:30]] = 1;
        end
        keys.push_back(order_key(d_high[slot]));
      end
    end
    place = depth_high + OUTSIDE_ARRAY;
    if (keys.size() < place) begin
      return rank;
    end
    keys.sort();
    return key_rank(keys[place - 1]);
  endfunction

  // The scrub may have raised a deadline flow's tag up to {1, T} and a fair-queuing flow's up
  // to {2, V} of a few cycles ago; strict-priority flows keep theirs. A tag more than 2^28
  // behind within its class is taken as raised to 2^28 behind, since no rank can then tell the
  // difference.
  task automatic scrub_bounds(input bit [31:0] time_value, input bit [31:0] virtual_value);
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (f_kind[flow] != 2'd2) begin
        f_high[flow] = raise_tag(f_high[flow], scrub_target(f_kind[flow], time_value, virtual_value));
        if (f_high[flow][31:30] == f_low[flow][31:30] &&
            rank_gap(f_high[flow], f_low[flow]) > longint'(HOLD_DISTANCE)) begin
          f_low[flow] = time_add(f_high[flow], 32'(-HOLD_DISTANCE));
          f_stale[flow] = 1;
        end
      end
    end
  endtask

  // words at their rank stage
  task automatic process_descriptor(input bit [63:0] word, input bit [31:0] time_accepted,
                                    input bit [31:0] time_accepted_high);
    int        flow;
    int        slot;
    bit [31:0] base_low;
    bit [31:0] base_high;
    bit [31:0] candidates [6];
    int        count;
    int        full;
    bit [31:0] rank_low;
    bit [31:0] rank_high;
    bit [31:0] increment;
    bit [29:0] product;
    flow = word[61:53];
    slot = word[41:30];
    if (!d_live[slot] || d_handle[slot] != word[52:30]) begin
      return;
    end
    if (f_kind[flow] == 2'd2) begin
      rank_low = {18'd0, f_param[flow]};
      rank_high = rank_low;
    end else begin
      if (f_kind[flow] == 2'd1) begin
        base_low = {2'b01, time_accepted[29:0] + 30'(f_param[flow])};
        base_high = {2'b01, time_accepted_high[29:0] + 30'(f_param[flow])};
      end else begin
        base_low = {2'b10, virtual_now[29:0]};
        base_high = base_low;
      end
      candidates[0] = later_tag(base_low, f_low[flow]);
      candidates[1] = later_tag(base_low, f_high[flow]);
      candidates[2] = later_tag(base_high, f_low[flow]);
      candidates[3] = later_tag(base_high, f_high[flow]);
      full = lead_full(base_low, f_low[flow]) + lead_full(base_low, f_high[flow]) +
             lead_full(base_high, f_low[flow]) + lead_full(base_high, f_high[flow]);
      count = 4;
      // A scrub that read the flow before its kind changed may have landed since, with the old
      // kind's target in place of the tag. The descriptor's own write ends that.
      if (f_alt_valid[flow] && cycle <= f_kind_change[flow] + 8) begin
        candidates[4] = later_tag(base_low, f_alt[flow]);
        candidates[5] = later_tag(base_high, f_alt[flow]);
        full = full + lead_full(base_low, f_alt[flow]) + lead_full(base_high, f_alt[flow]);
        count = 6;
      end
      rank_low = candidates[0];
      rank_high = candidates[0];
      for (int index = 1; index < count; index++) begin
        if (is_later(rank_low, candidates[index])) begin
          rank_low = candidates[index];
        end
        if (is_later(candidates[index], rank_high)) begin
          rank_high = candidates[index];
        end
      end
      product = 30'(word[29:16]) * 30'(f_cost[flow]);
      increment = 32'(product >> 12);
      if (increment == 0) begin
        increment = 1;
      end
      // A tag held at the lead limit keeps its rank. Where only some of the candidates reach
      // the limit, the new tag may lie anywhere from the lowest rank to the highest plus one step.
      f_low[flow] = (full == 0) ? time_add(rank_low, increment) : rank_low;
      f_high[flow] = (full == count) ? rank_high : time_add(rank_high, increment);
      f_stale[flow] = 0;
    end
    f_alt_valid[flow] = 0;
    d_low[slot] = rank_low;
    d_high[slot] = rank_high;
    d_ranked[slot] = 1;
    d_lowest[slot] = calendar_edge(rank_low);
    note_low_list(slot);
    if (d_expect[slot]) begin
      if (rank_low != rank_high) begin
        fail($sformatf("model: line %0d expects rank %h, the testbench leaves it open %h..%h",
                       d_line[slot], d_expected[slot], rank_low, rank_high));
      end else if (rank_low != d_expected[slot]) begin
        fail($sformatf("model: line %0d rank %h from the Python model, %h from the testbench",
                       d_line[slot], d_expected[slot], rank_low));
      end
    end
  endtask

  task automatic process_write(input bit [63:0] word, input longint accepted);
    bit [13:0] address;
    bit [31:0] data;
    int        flow;
    address = word[61:48];
    data = word[31:0];
    if (address < 14'h200) begin
      flow = address[8:0];
      // The scrub raises a deadline flow's tag to {1, T} and a fair-queuing flow's to {2, V}.
      // Across a change of class, the tag may hold the old kind's target up to now.
      if (kind_class(f_kind[flow]) != kind_class(data[31:30])) begin
        f_old_kind[flow] = f_kind[flow];
        f_kind_change[flow] = cycle;
        if (f_kind[flow] != 2'd2) begin
          f_high[flow] = raise_tag(f_high[flow], scrub_target(f_kind[flow], time_high, virtual_now));
          f_alt[flow] = scrub_target(f_kind[flow], time_high, virtual_now);
          f_alt_valid[flow] = 1;
        end
      end
      // A change of class, or a strict priority lowered, may rank the next descriptors ahead
      // of those waiting, so flow order is checked again only from the next one accepted.
      if (overtaking_param(flow, data)) begin
        f_order_from[flow] = f_next_in[flow];
        f_next_out[flow] = f_next_in[flow];
        $display("note cycle %0d: FLOW_PARAM of flow %0d may rank ahead of a waiting descriptor", cycle, flow);
      end
      f_kind[flow] = data[31:30];
      f_cost[flow] = data[29:14];
      f_param[flow] = data[13:0];
    end else if (address < 14'h400) begin
      flow = address[8:0];
      // A tag written earlier than a waiting rank of the flow, or of another class, lets the
      // next descriptors overtake, so flow order is checked again only from the next one.
      if (backwards_finish(flow, data)) begin
        f_order_from[flow] = f_next_in[flow];
        f_next_out[flow] = f_next_in[flow];
        $display("note cycle %0d: FLOW_FINISH of flow %0d written behind a waiting rank", cycle, flow);
      end
      f_low[flow] = data;
      f_high[flow] = data;
      f_stale[flow] = 0;
      f_alt_valid[flow] = 0;
    end else if (address == A_CYCLE || address == A_VTIME) begin
      if (t_count < TIMED) begin
        t_effect[t_count] = accepted + 4;
        t_address[t_count] = address;
        t_data[t_count] = data;
        t_count = t_count + 1;
      end else begin
        fail("testbench: too many timed writes in flight");
      end
    end else if (address == A_BUCKET_SHIFT) begin
      // the calendar takes the new width once overflow is empty, which is certain only
      // while nothing waits or nothing has waited beyond the array since the block was empty
      shift_reg = data[4:0];
      if (live_count == 0 || epoch_max_waiting <= depth_low) begin
        shift_choices = 32'd1 << shift_reg;
      end else begin
        shift_choices[shift_reg] = 1'b1;
      end
    end
  endtask

  // a FLOW_FINISH value earlier than some waiting rank of the flow, or of another class
  function automatic bit backwards_finish(input int flow, input bit [31:0] data);
    int slot;
    if (f_kind[flow] == 2'd2) begin
      return 0;
    end
    for (int index = 0; index < live_count; index++) begin
      slot = live_list[index];
      if (d_flow[slot] == flow && d_ranked[slot] &&
          (d_high[slot][31:30] != data[31:30] || is_later(d_high[slot], data))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // FLOW_PARAM data that may rank the flow's next descriptor ahead of one still waiting
  function automatic bit overtaking_param(input int flow, input bit [31:0] data);
    int        slot;
    bit [1:0]  next_class;
    next_class = kind_class(data[31:30]);
    for (int index = 0; index < live_count; index++) begin
      slot = live_list[index];
      if (d_flow[slot] == flow && d_ranked[slot]) begin
        if (d_high[slot][31:30] > next_class) begin
          return 1;
        end
        // back to a class the flow left: its tag may now be of the other class
        if (d_high[slot][31:30] == next_class && next_class != kind_class(f_kind[flow])) begin
          return 1;
        end
        if (next_class == 2'd0 && is_later(d_high[slot], {18'd0, data[13:0]})) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic process_read(input bit [63:0] word);
    int        index;
    bit [13:0] address;
    index = -1;
    for (int position = 0; position < r_count; position++) begin
      int at;
      at = (r_head + position) % READS;
      if (index < 0 && !r_processed[at]) begin
        index = at;
      end
    end
    if (index < 0) begin
      return;
    end
    address = r_address[index];
    r_processed[index] = 1;
    if (address < 14'h200) begin
      r_value[index] = {f_kind[address[8:0]], f_cost[address[8:0]], f_param[address[8:0]]};
    end else if (address < 14'h400) begin
      r_finish_low[index] = f_low[address[8:0]];
      r_finish_high[index] = f_high[address[8:0]];
      r_finish_stale[index] = f_stale[address[8:0]];
      r_finish_classes[index] = scrub_classes(address[8:0]);
    end else if (address == A_BUCKET_SHIFT) begin
      r_value[index] = {27'd0, shift_reg};
    end else begin
      r_value[index] = 0;
    end
  endtask

  task automatic process_pipeline();
    bit [63:0] word;
    while (p_count > 0 && p_rank_cycle[p_head] <= cycle + 1) begin
      word = p_word[p_head];
      case (word[63:62])
        2'b00: process_descriptor(word, p_time[p_head], p_time_high[p_head]);
        2'b01: process_write(word, p_accept[p_head]);
        2'b10: process_read(word);
        default: ;
      endcase
      p_head = (p_head + 1) % PIPE;
      p_count = p_count - 1;
    end
  endtask

  // The estimate in calendar_edge assumes that the overflow entry among the smallest ranks sits in
  // a bucket. Once an entry may have gone below the lowest bucket, that entry can be the one, and
  // the lowest bucket may lie anywhere above it. From then until the block is empty, every
  // descriptor waiting or filed counts as possibly below the lowest bucket, because any of them
  // can be written there, directly or as a later spill. Such an entry can still be passed only by
  // a larger rank accepted before it: a later one goes to overflow behind it or into a higher
  // bucket, since the threshold covers it.
  task automatic note_low_list(input int slot);
    if (!low_possible && below_lowest(slot)) begin
      low_possible = 1;
      for (int index = 0; index < live_count; index++) begin
        d_maybe_low[live_list[index]] = 1;
      end
    end
    d_maybe_low[slot] = low_possible;
  endtask

  // beyond the calendar's reach when filed, judged against calendar_edge
  function automatic bit beyond_reach(input int slot, input bit [31:0] width);
    return rank_gap(d_low[slot], d_lowest[slot]) >= REACH_BUCKETS * longint'(width);
  endfunction

  // below the calendar's lowest bucket when filed, judged against calendar_edge
  function automatic bit below_lowest(input int slot);
    return rank_gap(d_lowest[slot], d_low[slot]) > 0;
  endfunction

  // A descriptor on the output. Once more than DEPTH have waited since the block was empty, a
  // smaller rank may still be waiting only if it went through overflow, and then only if the two
  // are less than four bucket widths apart, or either was filed beyond the calendar's reach or
  // below its lowest bucket. The ports show neither overflow nor the bucket edges, so we
  // approximate:
  // - near: the ranks are less than four widths apart. This also passes such a pair whose
  //   smaller rank never entered overflow.
  // - beyond the reach: the rank lay 15 widths or more above calendar_edge at its rank stage.
  //   A spill filed later is judged as at its rank stage, and a rank beyond the true reach but
  //   within 15 widths of the estimate fails.
  // - below the lowest bucket: the smaller rank lay below calendar_edge at its rank stage, or it
  //   waited while an entry may have been below the lowest bucket and the larger rank was
  //   accepted before it (note_low_list). The estimate lies at or above the true edge only while
  //   no entry is, so this passes more pairs than the text.
  // While a BUCKET_SHIFT write may be pending, the first test takes the widest width the
  // calendar may be using and the second the narrowest. Ranks of different classes are
  // always further apart than any of these.
  // The descriptor was dequeued after its own rank stage, after the third transfer before it,
  // and after the last cycle with no credit counted and none spent on the way out.
  task automatic check_order(input int slot);
    longint    lower;
    longint    eligible;
    int        other;
    bit        exact_mode;
    bit        ahead;
    bit [31:0] rank;
    longint    gap;
    bit [31:0] wide;
    bit [31:0] narrow;
    rank = d_low[slot];
    lower = d_accept[slot] + 6 + d_held[slot];
    if (transfer_times[2] > lower) begin
      lower = transfer_times[2];
    end
    if (credit_empty_cycle - 1 > lower) begin
      lower = credit_empty_cycle - 1;
    end
    exact_mode = (epoch_max_waiting <= depth_low);
    wide = 32'd1 << widest_shift();
    narrow = 32'd1 << narrowest_shift();
    for (int index = 0; index < live_count; index++) begin
      other = live_list[index];
      if (other == slot || !d_ranked[other] || d_low[other] != d_high[other]) begin
        continue;
      end
      eligible = d_accept[other] + 6 + d_held[other];
      if (eligible > lower) begin
        continue;
      end
      gap = rank_gap(rank, d_low[other]);
      ahead = gap > 0 || (gap == 0 && d_accept[other] < d_accept[slot]);
      if (!ahead) begin
        continue;
      end
      if (exact_mode) begin
        fail($sformatf("order: flow %0d handle %h rank %h left while flow %0d handle %h rank %h (accepted cycle %0d) waited in the array",
                       d_flow[slot], d_handle[slot], rank, d_flow[other], d_handle[other], d_low[other], d_accept[other]));
        return;
      end
      if (gap < NEAR_BUCKETS * longint'(wide) || beyond_reach(other, narrow) || beyond_reach(slot, narrow) ||
          below_lowest(other) || (d_maybe_low[other] && d_accept[slot] < d_accept[other])) begin
        continue;
      end
      fail($sformatf("order through overflow: flow %0d handle %h rank %h left while flow %0d handle %h rank %h (accepted cycle %0d) waited, bucket width %0d, lowest bucket near %h",
                     d_flow[slot], d_handle[slot], rank, d_flow[other], d_handle[other], d_low[other], d_accept[other],
                     wide, d_lowest[other]));
      return;
    end
  endtask

  task automatic descriptor_transfer(input bit [63:0] word);
    int        slot;
    int        flow;
    bit [29:0] observed;
    bit [29:0] offset;
    bit [31:0] rank;
    slot = word[41:30];
    flow = word[61:53];
    if (!d_live[slot] || d_handle[slot] != word[52:30] || d_flow[slot] != word[61:53]) begin
      fail($sformatf("descriptor flow %0d handle %h is not waiting: lost, duplicated or corrupted (out_data %h)",
                     word[61:53], word[52:30], word));
      return;
    end
    if (!d_ranked[slot]) begin
      fail($sformatf("descriptor handle %h left before its rank stage", word[52:30]));
    end
    if (d_sequence[slot] >= f_order_from[flow]) begin
      if (d_sequence[slot] != f_next_out[flow]) begin
        fail($sformatf("flow order: flow %0d sent its packet %0d, expected packet %0d (handle %h)",
                       flow, d_sequence[slot], f_next_out[flow], word[52:30]));
      end
      f_next_out[flow] = d_sequence[slot] + 1;
    end

    observed = word[29:0];
    offset = observed - d_low[slot][29:0];
    rank = {d_low[slot][31:30], observed};
    if (offset > d_high[slot][29:0] - d_low[slot][29:0]) begin
      if (d_low[slot] == d_high[slot]) begin
        fail($sformatf("rank: flow %0d handle %h expected rank[29:0] %h, observed %h",
                       flow, d_handle[slot], d_low[slot][29:0], observed));
      end else begin
        fail($sformatf("rank: flow %0d handle %h expected rank[29:0] in %h..%h, observed %h",
                       flow, d_handle[slot], d_low[slot][29:0], d_high[slot][29:0], observed));
      end
      rank = d_low[slot];
    end
    if (trace) begin
      $display("trace cycle %0d: flow %0d handle %h rank %h..%h accepted in cycle %0d", cycle, flow,
               d_handle[slot], d_low[slot], d_high[slot], d_accept[slot]);
    end
    if (d_low[slot] == d_high[slot]) begin
      check_order(slot);
    end

    credit_high = credit_high - 1;
    credit_low = (credit_low > 0) ? credit_low - 1 : 0;
    if (credit_high < 0) begin
      fail($sformatf("descriptor handle %h sent without a credit", d_handle[slot]));
      credit_high = 0;
    end

    // the rank's class, not the flow's kind now, says whether it moves V
    if (rank[31:30] == 2'b10) begin
      fair_now_valid = 1;
      fair_now = rank;
    end
    if (hold_active && slot == hold_slot) begin
      time_high = time_high + RELEASE_SLACK;
    end

    transfer_times[2] = transfer_times[1];
    transfer_times[1] = transfer_times[0];
    transfer_times[0] = cycle;
    departed_count = departed_count + 1;
    total_departed = total_departed + 1;
    f_waiting[flow] = f_waiting[flow] - 1;
    live_remove(slot);
    if (live_count == 0) begin
      epoch_max_waiting = 0;
      low_possible = 0;
      shift_choices = 32'd1 << shift_reg;
    end
  endtask

  task automatic reply_transfer(input bit [63:0] word);
    int        index;
    bit [13:0] address;
    bit [31:0] value;
    bit [31:0] bound;
    bit [31:0] mask;
    longint    lowest;
    longint    highest;
    longint    extra_low;
    longint    extra_high;
    longint    from;
    int        measured;
    if (r_count == 0) begin
      fail($sformatf("read reply %h with no read outstanding", word));
      return;
    end
    index = r_head;
    address = r_address[index];
    value = word[31:0];
    if (trace) begin
      $display("trace cycle %0d: read %h accepted in cycle %0d returned %h", cycle, address, r_accept[index], value);
    end
    if (word[61:48] != address || word[47:40] != r_tag[index] || word[39:32] != 8'd0) begin
      fail($sformatf("read reply out of order or corrupt: expected address %h tag %h, observed %h",
                     address, r_tag[index], word));
    end else if (!r_processed[index]) begin
      fail($sformatf("read reply for address %h before its read reached the state stage", address));
    end else begin
      from = r_accept[index] - 8;
      if (address < 14'h200) begin
        if (value != r_value[index]) begin
          fail($sformatf("read %h: expected %h, observed %h", address, r_value[index], value));
        end
      end else if (address < 14'h400) begin
        if (!finish_read_ok(value, r_finish_low[index], r_finish_high[index], r_finish_stale[index],
                            r_finish_classes[index])) begin
          fail($sformatf("read FLOW_FINISH of flow %0d: expected %h (up to %h, or a scrub value up to {1, T} or {2, V} of a class set in %b), observed %h",
                         address[8:0], r_finish_low[index], r_finish_high[index], r_finish_classes[index], value));
        end
      end else if (address == A_CYCLE || address == A_VTIME) begin
        if (!time_in_span(address == A_VTIME, value, r_accept[index], cycle)) begin
          fail($sformatf("read %s: %h is not a value from cycles %0d..%0d (now %h)",
                         address == A_VTIME ? "VTIME" : "CYCLE", value, r_accept[index], cycle,
                         address == A_VTIME ? virtual_now : time_now));
        end
      end else if (address == A_BUCKET_SHIFT) begin
        if (value[4:0] != r_value[index][4:0]) begin
          fail($sformatf("read BUCKET_SHIFT: expected %0d, observed %0d", r_value[index][4:0], value[4:0]));
        end
      end else if (address == A_ACCEPTED || address == A_DEPARTED || address == A_RESERVED_WORDS) begin
        history_range(address == A_ACCEPTED ? 3 : address == A_DEPARTED ? 4 : 5, from, cycle, lowest, highest);
        extra_high = (address == A_ACCEPTED) ? accepted_count : (address == A_DEPARTED) ? departed_count : reserved_count;
        if (extra_high > highest) begin
          highest = extra_high;
        end
        if (longint'(value) < lowest || longint'(value) > highest) begin
          fail($sformatf("read counter %h: expected %0d..%0d, observed %0d", address, lowest, highest, value));
        end
      end else if (address == A_CREDITS_LOST) begin
        history_range(6, from, cycle, lowest, extra_high);
        history_range(7, from, cycle, extra_low, highest);
        if (lost_high > highest) begin
          highest = lost_high;
        end
        if (longint'(value) < lowest || longint'(value) > highest) begin
          fail($sformatf("read CREDITS_LOST: expected %0d..%0d, observed %0d", lowest, highest, value));
        end
      end else if (address == A_STATUS) begin
        history_range(1, from, cycle, lowest, extra_high);
        history_range(2, from, cycle, extra_low, highest);
        if (longint'(value[7:0]) < lowest || longint'(value[7:0]) > highest) begin
          fail($sformatf("read STATUS credit counter: expected %0d..%0d, observed %0d", lowest, highest, value[7:0]));
        end
        history_range(0, from, cycle, lowest, highest);
        if (live_count > highest) begin
          highest = live_count;
        end
        if (longint'(value[23:8]) < lowest || longint'(value[23:8]) > highest) begin
          fail($sformatf("read STATUS descriptors waiting: expected %0d..%0d, observed %0d", lowest, highest, value[23:8]));
        end
      end else if (address == A_SPILLS) begin
        if (max_waiting_since_reset <= depth_low && value != 0) begin
          fail($sformatf("read SPILLS: at most %0d descriptors waited since reset, observed %0d spills",
                         max_waiting_since_reset, value));
        end
        if (longint'(value) < last_spills) begin
          fail($sformatf("read SPILLS: %0d is below the earlier reading %0d", value, last_spills));
        end
        if (spills_required && value == 0) begin
          fail("read SPILLS: zero after more than DEPTH descriptors waited at rest");
        end
        last_spills = value;
        if (r_probe[index]) begin
          if (longint'(value) >= r_probe_sent[index] || r_probe_sent[index] - int'(value) < DEPTH_SMALLEST ||
              r_probe_sent[index] - int'(value) > DEPTH_LARGEST || (r_probe_sent[index] - int'(value)) % 8 != 0) begin
            fail($sformatf("depth probe: %0d spills from %0d descriptors of falling rank, so DEPTH would be %0d",
                           value, r_probe_sent[index], r_probe_sent[index] - int'(value)));
          end else begin
            depth_low = r_probe_sent[index] - int'(value);
            depth_high = depth_low;
            depth_known = 1;
            $display("FIGURE array_depth %0d", depth_low);
          end
        end
      end else begin
        if (value != 0) begin
          fail($sformatf("read of unmapped address %h: expected 0, observed %h", address, value));
        end
      end
      if (r_expect[index]) begin
        mask = (r_mask[index] == 1) ? 32'h00FF_FFFF : (r_mask[index] == 2) ? 32'h0000_001F : 32'hFFFF_FFFF;
        if ((value & mask) != (r_expected[index] & mask)) begin
          fail($sformatf("read %h: expected %h from the Python model, observed %h", address,
                         r_expected[index] & mask, value & mask));
        end
      end
    end
    r_head = (r_head + 1) % READS;
    r_count = r_count - 1;
  endtask

  // A FLOW_FINISH reply: the tag the bench expects, a value between its bounds, or one that a
  // scrub may have written: of the flow's scrub class (classes), of class 1 up to {1, T}, of
  // class 2 up to {2, V}, and no earlier than the expected tag when that is of the same class.
  // An idle flow's tag may lag anywhere within 2^29 behind.
  function automatic bit finish_read_ok(input bit [31:0] value, input bit [31:0] low,
                                        input bit [31:0] high, input bit stale,
                                        input bit [3:0] classes);
    bit [31:0] top;
    if (value == low || value == high) begin
      return 1;
    end
    if (value[31:30] == low[31:30] && value[31:30] == high[31:30] &&
        rank_gap(value, low) >= 0 && rank_gap(high, value) >= 0) begin
      return 1;
    end
    if (!classes[value[31:30]]) begin
      return 0;
    end
    if (value[31:30] == 2'b01) begin
      top = {2'b01, time_high[29:0]};
    end else if (value[31:30] == 2'b10) begin
      top = {2'b10, virtual_now[29:0]};
    end else begin
      return 0;
    end
    if (high[31:30] == top[31:30] && is_later(high, top)) begin
      top = high;
    end
    if (rank_gap(top, value) < 0 || rank_gap(top, value) >= longint'(30'h2000_0000)) begin
      return 0;
    end
    return stale || low[31:30] != value[31:30] || rank_gap(value, low) >= 0;
  endfunction

  // first cycle of a word on the output
  task automatic first_appearance(input bit [63:0] word);
    int slot;
    int measured;
    if (word[63:62] == 2'b00) begin
      slot = word[41:30];
      if (d_live[slot] && d_handle[slot] == word[52:30]) begin
        if (d_latency[slot] && d_idle[slot]) begin
          measured = int'(cycle - d_accept[slot]);
          latency_count = latency_count + 1;
          if (measured > latency_worst) begin
            latency_worst = measured;
          end
          if (measured != (d_held[slot] ? 7 : 6)) begin
            fail($sformatf("latency: handle %h accepted in cycle %0d %s, on the output after %0d cycles, expected %0d",
                           d_handle[slot], d_accept[slot], d_held[slot] ? "(held)" : "", measured, d_held[slot] ? 7 : 6));
          end
        end
      end
      if (r_count > 0 && r_accept[r_head] + 10 + r_held[r_head] <= cycle) begin
        fail($sformatf("descriptor handle %h loaded while the reply to the read of cycle %0d was waiting",
                       word[52:30], r_accept[r_head]));
      end
    end else if (word[63:62] == 2'b10 && r_count > 0) begin
      if (r_latency[r_head] && r_idle[r_head]) begin
        measured = int'(cycle - r_accept[r_head]);
        if (measured > 7) begin
          fail($sformatf("latency: reply to the read of cycle %0d on the output after %0d cycles, at most 7 expected",
                         r_accept[r_head], measured));
        end
      end
    end
  endtask

  // a word accepted on the input
  task automatic accept_word(input bit [63:0] word);
    int        slot;
    int        flow;
    bit        held;
    bit        flow_word;
    bit        block_idle;
    bit [13:0] address;
    block_idle = (live_count == 0) && (r_count == 0) && (p_count == 0) && (credit_low > 0) &&
                 (ready_mode == MODE_HIGH) && (ready_delay == 0);
    flow_word = (word[63:62] == 2'b00) || ((word[63:62] == 2'b01 || word[63:62] == 2'b10) && word[61:58] == 4'd0);
    flow = (word[63:62] == 2'b00) ? int'(word[61:53]) : int'(word[56:48]);
    held = flow_word && (last_descriptor_entry == cycle - 1) && (last_descriptor_flow == flow);
    if (held) begin
      must_low_next = 1;
      held_bank = flow % 4;
    end
    last_activity = cycle;

    if (word[63:62] == 2'b00) begin
      slot = word[41:30];
      if (d_live[slot]) begin
        fail($sformatf("testbench: handle slot %h still in use by flow %0d", slot, d_flow[slot]));
        return;
      end
      if (cycle <= last_time_write + 4) begin
        fail("testbench: a descriptor was accepted within four cycles of a time register write");
      end
      d_live[slot] = 1;
      d_flow[slot] = word[61:53];
      d_handle[slot] = word[52:30];
      d_accept[slot] = cycle;
      d_held[slot] = held;
      d_sequence[slot] = f_next_in[flow];
      d_ranked[slot] = 0;
      d_low[slot] = 0;
      d_high[slot] = 0;
      d_latency[slot] = active && active_op == OP_SEND && (active_flags & FLAG_LATENCY) != 0;
      d_idle[slot] = block_idle ||
                     (held && live_count == 1 && d_flow[live_list[0]] == word[61:53] && credit_low > 1);
      d_expect[slot] = active && active_op == OP_SEND && (active_flags & FLAG_EXPECT) != 0;
      d_expected[slot] = active_aux;
      d_line[slot] = active_pc;
      f_next_in[flow] = f_next_in[flow] + 1;
      f_waiting[flow] = f_waiting[flow] + 1;
      live_add(slot);
      accepted_count = accepted_count + 1;
      total_accepted = total_accepted + 1;
      if (live_count > epoch_max_waiting) begin
        epoch_max_waiting = live_count;
      end
      if (live_count > max_waiting_since_reset) begin
        max_waiting_since_reset = live_count;
      end
      last_descriptor_entry = cycle + held;
      last_descriptor_flow = word[61:53];
    end else begin
      last_descriptor_entry = -100;
    end

    if (word[63:62] == 2'b10) begin
      if (r_count >= READS_TAKEN) begin
        fail($sformatf("a read was accepted while %0d replies were outstanding, at most %0d are taken",
                       r_count, READS_TAKEN));
      end
      if (r_count < READS) begin
        int at;
        at = (r_head + r_count) % READS;
        r_address[at] = word[61:48];
        r_tag[at] = word[47:40];
        r_accept[at] = cycle;
        r_held[at] = held;
        r_processed[at] = 0;
        r_value[at] = 0;
        r_expect[at] = active && active_op == OP_SEND && (active_flags & FLAG_EXPECT) != 0;
        r_expected[at] = active_aux;
        r_mask[at] = active_arg;
        r_probe[at] = active && active_op == OP_SEND && (active_flags & FLAG_PROBE) != 0;
        r_probe_sent[at] = active_arg;
        r_latency[at] = active && active_op == OP_SEND && (active_flags & FLAG_LATENCY) != 0;
        r_idle[at] = block_idle;
        r_count = r_count + 1;
      end
    end
    if (word[63:62] == 2'b01) begin
      address = word[61:48];
      if (address == A_CYCLE || address == A_VTIME) begin
        last_time_write = cycle;
      end
    end
    if (word[63:62] == 2'b11) begin
      reserved_count = reserved_count + 1;
    end else begin
      if (p_count < PIPE) begin
        int at;
        at = (p_head + p_count) % PIPE;
        p_word[at] = word;
        p_accept[at] = cycle;
        p_rank_cycle[at] = cycle + 2 + held;
        p_time[at] = time_now;
        p_time_high[at] = time_high;
        p_count = p_count + 1;
      end else begin
        fail("testbench: pipeline record overflow");
      end
    end
  endtask

  // The counter stops while the first class-1 entry of the array is 2^28 or more behind it.
  // We take the earliest class-1 rank waiting for that entry; it may also sit in the output
  // queue or in overflow, which the tests avoid. The block may stop up to HOLD_SLACK cycles
  // late, and resume up to RELEASE_SLACK cycles before the entry's transfer, so the upper end
  // of T is held later and released at that transfer with the slack added. Only a CYCLE write
  // can bring a class-1 rank near the limit, so the search runs only after one.
  task automatic counter_hold(output bit hold_low, output bit hold_high);
    int        slot;
    int        oldest;
    bit        far;
    bit [29:0] behind;
    hold_low = 0;
    hold_high = 0;
    hold_active = 0;
    if (!hold_watch) begin
      return;
    end
    far = 0;
    oldest = -1;
    for (int index = 0; index < live_count; index++) begin
      slot = live_list[index];
      if (d_ranked[slot] && d_low[slot][31:30] == 2'b01) begin
        behind = time_now[29:0] - d_low[slot][29:0];
        if (behind >= HOLD_WATCH && !behind[29]) begin
          far = 1;
        end
        if (oldest < 0 || is_later(d_low[oldest], d_low[slot])) begin
          oldest = slot;
        end
      end
    end
    if (!far) begin
      hold_watch = 0;
      return;
    end
    behind = time_now[29:0] - d_low[oldest][29:0];
    hold_low = behind >= HOLD_DISTANCE && !behind[29];
    behind = time_high[29:0] - d_low[oldest][29:0];
    hold_high = behind >= HOLD_DISTANCE + HOLD_SLACK && !behind[29];
    hold_active = hold_low || hold_high;
    hold_slot = oldest;
  endtask

  // time and virtual time for the next cycle
  task automatic advance_time();
    bit [31:0] next_time;
    bit [31:0] next_time_high;
    bit [31:0] next_virtual;
    bit        hold_low;
    bit        hold_high;
    int        kept;
    if (!time_running) begin
      fair_now_valid = 0;
      return;
    end
    next_virtual = virtual_now;
    if (fair_last_valid && time_later(fair_last[29:0], virtual_now[29:0])) begin
      next_virtual = {2'b00, fair_last[29:0]};
    end
    counter_hold(hold_low, hold_high);
    next_time = hold_low ? time_now : time_now + 1;
    next_time_high = hold_high ? time_high : time_high + 1;
    kept = 0;
    for (int index = 0; index < t_count; index++) begin
      if (t_effect[index] == cycle + 1) begin
        scrub_bounds(time_high, virtual_now);
        case (t_address[index])
          A_CYCLE: begin
            next_time = t_data[index];
            next_time_high = t_data[index];
            hold_watch = 1;
          end
          default: next_virtual = {2'b00, t_data[index][29:0]};
        endcase
      end else begin
        t_effect[kept] = t_effect[index];
        t_address[kept] = t_address[index];
        t_data[kept] = t_data[index];
        kept = kept + 1;
      end
    end
    t_count = kept;
    fair_last_valid = fair_now_valid;
    fair_last = fair_now;
    fair_now_valid = 0;
    time_now = next_time;
    time_high = next_time_high;
    virtual_now = next_virtual;
  endtask

  // credit counter as an interval: X = counter + descriptors dequeued and not yet sent
  task automatic count_credit();
    longint in_output;
    in_output = (live_count < 3) ? live_count : 3;
    if (credit_high < 255) begin
      credit_low = credit_low + 1;
      credit_high = credit_high + 1;
    end else if (credit_low - in_output >= 255) begin
      lost_low = lost_low + 1;
      lost_high = lost_high + 1;
    end else begin
      lost_high = lost_high + 1;
      if (credit_high < 255 + in_output) begin
        credit_high = credit_high + 1;
      end
    end
  endtask

  // in_ready rules
  task automatic check_in_ready(input bit ready, input bit must_low);
    bit     justified;
    longint waiting_recent;
    int     room;
    if (cycle <= release_cycle + 128) begin
      if (ready) begin
        fail($sformatf("in_ready high during the flow-state clear (reset released in cycle %0d)", release_cycle));
      end
      return;
    end
    if (must_low) begin
      if (ready) begin
        fail("in_ready high in the cycle after a held word was accepted");
      end
      return;
    end
    if (ready) begin
      return;
    end
    // in_ready is registered, so it may follow a reply transfer or a departure a cycle late
    justified = (cycle < release_cycle + 140) || (reads_start >= REPLY_QUEUE) || (reads_previous >= REPLY_QUEUE);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_run[bank] >= BANK_READS) begin
        justified = 1;
      end
    end
    waiting_recent = waiting_previous[0];
    if (waiting_previous[1] > waiting_recent) begin
      waiting_recent = waiting_previous[1];
    end
    if (!justified) begin
      room = depth_low + ROOM_SPREAD;
      if (waiting_recent >= room) begin
        justified = !one_bucket() || (waiting_recent >= depth_low + ROOM_ONE_BUCKET);
      end
    end
    if (!justified) begin
      fail($sformatf("in_ready low without a cause: %0d descriptors waiting, %0d replies outstanding",
                     waiting_recent, reads_start));
    end
  endtask

  // program
  function automatic bit block_empty();
    return (live_count == 0) && (r_count == 0) && (p_count == 0);
  endfunction

  function automatic bit mode_value(input int mode, input int percent);
    case (mode)
      MODE_LOW: return 0;
      MODE_HIGH: return 1;
      MODE_TOGGLE: return toggle;
      // credit only for descriptors without one, so that no credit is banked
      MODE_DEMAND: return (credit_high < live_count) && (credit_high < 252);
      default: return (next_random() % 100) < percent;
    endcase
  endfunction

  task automatic load_line();
    bit [127:0] line;
    line = program_lines[pc];
    active_pc = pc;
    active_op = line[127:120];
    active_flags = line[119:112];
    active_arg = line[111:96];
    active_aux = line[95:64];
    active_word = line[63:0];
  endtask

  task automatic mark(input int code, input bit [31:0] aux);
    longint length;
    longint accepted;
    longint departed;
    int     insert_rate;
    int     dequeue_rate;
    case (code)
      MARK_WINDOW_START: begin
        window_on = 1;
        window_least_waiting = live_count;
        window_start = cycle;
        window_accepted_start = total_accepted;
        window_departed_start = total_departed;
      end
      MARK_WINDOW_SPLIT: begin
        window_split = cycle;
        window_accepted_split = total_accepted;
        window_departed_split = total_departed;
      end
      MARK_WINDOW_END: begin
        length = cycle - window_start;
        accepted = total_accepted - window_accepted_start;
        departed = total_departed - window_departed_start;
        insert_rate = int'((accepted * 100) / length);
        dequeue_rate = int'((departed * 100) / length);
        $display("FIGURE insert_rate_pct %0d", insert_rate);
        $display("FIGURE dequeue_rate_pct %0d", dequeue_rate);
        $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
        $display("FIGURE window_end_ns %0d", longint'(real'(cycle) * period_ns));
        $display("window cycles %0d..%0d: %0d accepted, %0d transferred, at least %0d waiting",
                 window_start + 1, cycle, accepted, departed, window_least_waiting);
        window_on = 0;
        if (window_least_waiting <= depth_high + 3) begin
          fail($sformatf("workload: only %0d descriptors waited at one point, so overflow was not surely in use",
                         window_least_waiting));
        end
        if (window_split > window_start) begin
          length = window_split - window_start;
          accepted = window_accepted_split - window_accepted_start;
          departed = window_departed_split - window_departed_start;
          if (accepted != length || departed != length) begin
            fail($sformatf("throughput with overflow in use: %0d accepted and %0d transferred in %0d cycles",
                           accepted, departed, length));
          end
          length = cycle - window_split;
          accepted = total_accepted - window_accepted_split;
          departed = total_departed - window_departed_split;
          if (accepted != length || departed != length) begin
            fail($sformatf("throughput with every arrival bound for overflow: %0d accepted and %0d transferred in %0d cycles",
                           accepted, departed, length));
          end
        end else if (insert_rate < 100 || dequeue_rate < 100) begin
          fail($sformatf("throughput: insert %0d%%, dequeue %0d%%", insert_rate, dequeue_rate));
        end
      end
      MARK_SINGLE_START: begin
        single_start = cycle;
        single_accepted_start = total_accepted;
      end
      MARK_SINGLE_END: begin
        length = cycle - single_start;
        accepted = total_accepted - single_accepted_start;
        insert_rate = int'((accepted * 100) / length);
        $display("FIGURE single_flow_rate_pct %0d", insert_rate);
        if (accepted * 2 != length) begin
          fail($sformatf("single flow: %0d accepted in %0d cycles, one in every second cycle expected", accepted, length));
        end
      end
      MARK_LATENCY_REPORT: begin
        $display("FIGURE eligible_latency_cycles %0d", latency_worst);
        if (latency_count == 0) begin
          fail("latency: no descriptor was measured");
        end
      end
      MARK_FULL_RATE_ON: begin
        full_rate_on = 1;
        full_rate_since = cycle;
      end
      MARK_FULL_RATE_OFF: begin
        full_rate_on = 0;
      end
      MARK_ROOM_CHECK: begin
        if (full_stopped) begin
          $display("room: in_ready fell with %0d descriptors waiting (DEPTH %0d)", full_waiting, depth_low);
          if (full_waiting < depth_low + int'(aux)) begin
            fail($sformatf("room: in_ready fell with %0d waiting, at least DEPTH + %0d = %0d expected",
                           full_waiting, aux, depth_low + int'(aux)));
          end
        end else begin
          $display("room: every descriptor accepted, %0d waiting", live_count);
        end
        full_stopped = 0;
      end
      default: fail($sformatf("testbench: unknown mark %0d", code));
    endcase
  endtask

  // run zero-time lines until one that takes cycles
  task automatic fetch();
    bit skip;
    active = 0;
    while (!active && !finished) begin
      if (pc >= PROGRAM_LINES) begin
        fail("testbench: program ran off its end");
        return;
      end
      load_line();
      op_cycles = 0;
      case (active_op)
        OP_END: begin
          finish_run();
          return;
        end
        OP_SEND: begin
          skip = ((active_flags & FLAG_BELOW_DEPTH) != 0 && int'(active_arg) >= depth_low) ||
                 ((active_flags & FLAG_UNTIL_FULL) != 0 && full_stopped);
          if (skip) begin
            pc = pc + 1;
          end else begin
            active = 1;
            low_run = 0;
          end
        end
        OP_IDLE: begin
          if (active_arg == 0) begin
            pc = pc + 1;
          end else begin
            idle_left = active_arg;
            active = 1;
          end
        end
        OP_CREDIT: begin
          credit_mode = active_arg;
          credit_percent = active_aux;
          pc = pc + 1;
        end
        OP_OUT_READY: begin
          ready_mode = active_arg;
          ready_percent = active_aux;
          pc = pc + 1;
        end
        OP_OUT_READY_LATER: begin
          ready_delay = active_arg;
          ready_later = active_aux;
          pc = pc + 1;
        end
        OP_PULSE: begin
          pulse_delay = active_arg;
          pulse_left = active_aux;
          pc = pc + 1;
        end
        OP_QUIET: begin
          quiet_run = 0;
          active = 1;
        end
        OP_WAIT_FLOW: begin
          active = 1;
        end
        OP_RESET: begin
          reset_left = active_arg;
          reset_credit = active_aux[8];
          reset_after_credits = active_aux[7:0];
          reset_phase = ((active_flags & FLAG_TRANSFER) != 0) ? 1 : 3;
          active = 1;
        end
        OP_MARK: begin
          mark(active_arg, active_aux);
          pc = pc + 1;
        end
        OP_LABEL: begin
          $display("phase %s from cycle %0d", active_word, cycle + 1);
          pc = pc + 1;
        end
        default: begin
          fail($sformatf("testbench: unknown program operation %h at line %0d", active_op, pc));
          pc = pc + 1;
        end
      endcase
    end
  endtask

  // Load a program; the run's test name may list several, separated by commas.
  task automatic load_program(input string name);
    for (int index = 0; index < PROGRAM_LINES; index++) begin
      program_lines[index] = 0;
    end
    program_lines[0] = {8'hFF, 120'd0};
    $readmemh({"tests/cases/", name, ".hex"}, program_lines);
    if (program_lines[0][127:120] == 8'hFF) begin
      $display("BENCH FAIL no program tests/cases/%s.hex", name);
      $finish;
    end
    $display("test %s, clock period %0.3f ns", name, period_ns);
  endtask

  // End of a program: report it, then start the next one from its own reset. The block keeps
  // running in between, and nothing is judged until that reset.
  task automatic finish_run();
    if (!program_stopped) begin
      if (live_count != 0) begin
        fail($sformatf("%0d descriptors never left", live_count));
      end
      if (r_count != 0) begin
        fail($sformatf("%0d read replies never came", r_count));
      end
    end
    run_cycles = run_cycles + cycle;
    if (program_count > 1) begin
      if (errors == 0) begin
        $display("program %s passed in %0d cycles", program_names[program_index], cycle);
      end else if (program_stopped) begin
        $display("program %s stopped after %0d errors in %0d cycles: %s", program_names[program_index], errors,
                 cycle, first_error);
      end else begin
        $display("program %s failed in %0d cycles, %0d errors: %s", program_names[program_index], cycle,
                 errors, first_error);
      end
    end
    program_index = program_index + 1;
    if (program_index < program_count) begin
      clear_all();
      load_program(program_names[program_index]);
      fetch();
      return;
    end
    finished = 1;
    $display("FIGURE cycles %0d", run_cycles);
    if (run_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", run_first_error, run_errors);
    end
    $finish;
  endtask

  // one clock edge: judge cycle n, then drive cycle n + 1
  task automatic step();
    if (program_stopped) begin
      finish_run();
      if (finished) begin
        return;
      end
    end
    step_program();
  endtask

  task automatic step_program();
    bit        s_rst;
    bit        s_in_valid;
    bit        s_in_ready;
    bit        s_out_valid;
    bit        s_out_ready;
    bit        s_credit;
    bit [63:0] s_in_data;
    bit [63:0] s_out_data;
    bit        judged;
    bit        input_transfer;
    bit        output_transfer;
    bit        must_low;
    bit        advance;
    bit        drive_credit;
    bit        drive_ready;
    bit        drive_rst;
    bit        flow_offer;
    int        offer_bank;

    cycle = cycle + 1;
    s_rst = rst_n;
    s_in_valid = in_valid;
    s_in_data = in_data;
    s_in_ready = in_ready;
    s_out_valid = out_valid;
    s_out_data = out_data;
    s_out_ready = out_ready;
    s_credit = credit;
    judged = seen_reset && (cycle > reset_first);
    input_transfer = s_in_valid && s_in_ready;
    output_transfer = s_out_valid && s_out_ready;
    must_low = must_low_next;
    must_low_next = 0;
    reads_previous = reads_start;
    reads_start = r_count;

    if (judged) begin
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        fail("in_ready or out_valid unknown after reset");
      end else if (out_valid && $isunknown(out_data)) begin
        fail("out_data unknown while out_valid is high");
      end
    end

    if (judged && bench_in_reset) begin
      if (s_in_ready) begin
        fail("in_ready high during reset");
      end
      if (s_out_valid) begin
        fail("out_valid high during reset");
      end
    end else if (judged) begin
      // output
      if (previous_judged && previous_out_valid && !previous_out_ready) begin
        if (!s_out_valid) begin
          fail($sformatf("out_valid fell before the word %h was taken", previous_out_data));
        end else if (s_out_data != previous_out_data) begin
          fail($sformatf("out_data changed while waiting for out_ready: %h then %h", previous_out_data, s_out_data));
        end
      end
      if (s_out_valid && !(previous_judged && previous_out_valid && !previous_out_ready)) begin
        first_appearance(s_out_data);
      end
      if (s_out_valid && live_count == 0 && r_count == 0) begin
        fail($sformatf("out_valid high with nothing waiting (out_data %h)", s_out_data));
      end
      if (full_rate_on && s_out_ready && !s_out_valid && cycle > full_rate_since + 8 && credit_low >= 4) begin
        int ready_count;
        ready_count = 0;
        for (int index = 0; index < live_count; index++) begin
          if (d_accept[live_list[index]] + 12 < cycle) begin
            ready_count = ready_count + 1;
          end
        end
        if (ready_count >= 4) begin
          fail($sformatf("out_ready high and no word sent while %0d descriptors waited", ready_count));
        end
      end
      if (output_transfer) begin
        case (s_out_data[63:62])
          2'b00: descriptor_transfer(s_out_data);
          2'b10: reply_transfer(s_out_data);
          default: fail($sformatf("out_data kind %b is never sent (out_data %h)", s_out_data[63:62], s_out_data));
        endcase
        last_activity = cycle;
      end

      // input
      if (input_transfer) begin
        if (!s_rst) begin
          reset_saw_input = 1;
        end else begin
          accept_word(s_in_data);
        end
      end
      if (!s_rst && output_transfer) begin
        reset_saw_output = 1;
      end
      check_in_ready(s_in_ready, must_low);
    end

    // Banks read by the input in this cycle, for the scrub bubble: an accepted flow word, or a
    // held one entering. The cycle of the bubble itself ends the run.
    flow_offer = input_transfer && s_rst && ((s_in_data[63:62] == 2'b00) ||
                 ((s_in_data[63:62] == 2'b01 || s_in_data[63:62] == 2'b10) && s_in_data[61:58] == 4'd0));
    offer_bank = (s_in_data[63:62] == 2'b00) ? int'(s_in_data[54:53]) : int'(s_in_data[49:48]);
    for (int bank = 0; bank < 4; bank++) begin
      bank_run[bank] = ((flow_offer && offer_bank == bank) || (must_low && held_bank == bank)) ? bank_run[bank] + 1 : 0;
    end
    if (!must_low_next) begin
      held_bank = -1;
    end
    waiting_previous[1] = waiting_previous[0];
    waiting_previous[0] = live_count;
    if (window_on && live_count < window_least_waiting) begin
      window_least_waiting = live_count;
    end

    // reset entry and release
    if (!s_rst && !bench_in_reset) begin
      reset_first = cycle;
      seen_reset = 1;
      bench_in_reset = 1;
      clear_block();
    end else if (s_rst && bench_in_reset) begin
      bench_in_reset = 0;
      release_cycle = cycle;
      time_running = 1;
    end

    // credit counts from the cycle after release
    if (s_credit && s_rst && !bench_in_reset && cycle > release_cycle && seen_reset) begin
      count_credit();
    end

    // time, then the words whose rank stage is next cycle
    if (time_running && cycle == release_cycle) begin
      time_now = 0;
      time_high = 0;
      virtual_now = 0;
    end else begin
      advance_time();
    end
    process_pipeline();
    if (cycle % 8 == 0 && cycle > release_cycle + 8 && !bench_in_reset) begin
      scrub_bounds(h_time_high[hist(cycle - 8)], h_virtual[hist(cycle - 8)]);
    end
    if (credit_high <= 0) begin
      credit_empty_cycle = cycle;
    end
    if (live_count > depth_high + 3 && cycle >= last_activity + 8 && !bench_in_reset) begin
      spills_required = 1;
    end

    // history of cycle n + 1
    h_time[hist(cycle + 1)] = time_now;
    h_time_high[hist(cycle + 1)] = time_high;
    h_virtual[hist(cycle + 1)] = virtual_now;
    h_waiting[hist(cycle + 1)] = live_count;
    h_credit_low[hist(cycle + 1)] = (credit_low - ((live_count < 3) ? live_count : 3) > 0) ?
                                    credit_low - ((live_count < 3) ? live_count : 3) : 0;
    h_credit_high[hist(cycle + 1)] = (credit_high < 255) ? credit_high : 255;
    h_accepted[hist(cycle + 1)] = accepted_count;
    h_departed[hist(cycle + 1)] = departed_count;
    h_reserved[hist(cycle + 1)] = reserved_count;
    h_lost_low[hist(cycle + 1)] = lost_low;
    h_lost_high[hist(cycle + 1)] = lost_high;

    previous_out_valid = s_out_valid;
    previous_out_ready = s_out_ready;
    previous_out_data = s_out_data;
    previous_judged = judged && !bench_in_reset;

    // program: finish the cycle's operation
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
      return;
    end
    advance = 0;
    op_cycles = op_cycles + 1;
    if (op_cycles > STALL_LIMIT) begin
      fail($sformatf("watchdog: program line %0d (operation %h) stalled for %0d cycles", active_pc, active_op, op_cycles));
      finish_run();
      return;
    end
    drive_rst = 1;
    case (active_op)
      OP_SEND: begin
        if (input_transfer && s_rst) begin
          advance = 1;
        end else if ((active_flags & FLAG_UNTIL_FULL) != 0) begin
          low_run = s_in_ready ? 0 : low_run + 1;
          if (low_run >= 32) begin
            full_stopped = 1;
            full_waiting = live_count;
            advance = 1;
          end
        end
      end
      OP_IDLE: begin
        idle_left = idle_left - 1;
        advance = (idle_left == 0);
      end
      OP_QUIET: begin
        quiet_run = block_empty() ? quiet_run + 1 : 0;
        advance = quiet_run > int'(active_arg);
      end
      OP_WAIT_FLOW: begin
        advance = (f_waiting[active_arg[8:0]] == 0);
      end
      OP_RESET: begin
        case (reset_phase)
          1: begin
            // hold a word on the output, then assert reset with a transfer on each side
            if (s_out_valid && s_in_ready && !must_low_next) begin
              reset_phase = 2;
            end
          end
          2: begin
            reset_phase = s_out_valid ? 4 : 1;
          end
          4: begin
            reset_phase = 3;
            reset_left = reset_left - 1;
            if (!(reset_saw_input && reset_saw_output)) begin
              fail($sformatf("reset: no %s transfer in the first cycle with rst_n low",
                             reset_saw_input ? "output" : "input"));
            end
            if (reset_left == 0) begin
              advance = 1;
            end
          end
          default: begin
            reset_left = reset_left - 1;
            if (reset_left <= 0) begin
              advance = 1;
            end
          end
        endcase
      end
      default: ;
    endcase
    if (advance) begin
      if (active_op == OP_RESET) begin
        credit_mode = MODE_LOW;
        pulse_delay = 0;
        pulse_left = reset_after_credits;
        reset_saw_input = 0;
        reset_saw_output = 0;
      end
      pc = pc + 1;
      fetch();
      if (finished) begin
        return;
      end
    end

    // drive cycle n + 1
    toggle = !toggle;
    drive_credit = mode_value(credit_mode, credit_percent);
    if (pulse_delay > 0) begin
      pulse_delay = pulse_delay - 1;
    end else if (pulse_left > 0) begin
      pulse_left = pulse_left - 1;
      drive_credit = 1;
    end
    if (ready_delay > 0) begin
      ready_delay = ready_delay - 1;
      if (ready_delay == 0) begin
        ready_mode = ready_later;
        ready_percent = 50;
      end
    end
    drive_ready = mode_value(ready_mode, ready_percent);
    in_valid <= 1'b0;
    if (active && active_op == OP_SEND) begin
      in_valid <= 1'b1;
      in_data <= active_word;
    end
    if (active && active_op == OP_RESET) begin
      case (reset_phase)
        1: ;
        2: drive_ready = 0;
        3: begin
          drive_rst = 0;
          drive_credit = reset_credit;
        end
        4: begin
          drive_rst = 0;
          drive_credit = reset_credit;
          drive_ready = 1;
          in_valid <= 1'b1;
          in_data <= active_word;
        end
        default: ;
      endcase
    end
    rst_n <= drive_rst;
    credit <= drive_credit;
    out_ready <= drive_ready;
  endtask

  initial begin
    clk = 0;
    rst_n = 0;
    in_valid = 0;
    in_data = 0;
    out_ready = 1;
    credit = 0;
    scan_en = 0;
    scan_in = 0;
    for (int index = 0; index < PROGRAM_LINES; index++) begin
      program_lines[index] = 0;
    end
    clear_all();
    period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    // runs: workload (R3), single_flow, latency (R13), config (R8), full (R1, R4),
    // overflow (R2, R5, R6), wrap (R7), egress (R11), reset (R12), and the review cases
    // order_below_base, pause_hold, vtime_lead, strict_priority, reset_idle, vtime_class,
    // spill_hold, step_back, last_bucket, beyond_reach, floor_step_back, low_list_step,
    // step_back_last, scrub_held (the scrub's reads while a word is held) and deadline_lead
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    program_count = 0;
    begin
      string name;
      name = "";
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          if (name.len() > 0 && program_count < PROGRAMS) begin
            program_names[program_count] = name;
            program_count = program_count + 1;
          end
          name = "";
        end else begin
          name = {name, string'(test_name[index])};
        end
      end
    end
    program_index = 0;
    run_cycles = 0;
    run_errors = 0;
    run_first_error = "";
    finished = 0;
    load_program(program_names[0]);

    // the first line is the power-up reset; rst_n is already low in cycle 1
    fetch();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    if (!finished) begin
      step();
    end
  end

endmodule

// ----------------------------------------------------------------------------
// pca_model_pkg.sv : reference model of the accumulator at its ports
// ----------------------------------------------------------------------------
package pca_model_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int CHANNELS   = 4;
  localparam int BEATS      = 256;
  localparam int COLUMNS    = 32;
  localparam int GROUPS     = 8;
  localparam int STAGES     = 32;
  localparam int SLOT       = 256;
  localparam int FIFO_DEPTH = 256;
  localparam int FILL_LINES = 32;
  localparam int IDLE_LIMIT = 1024;

  localparam int CAUSE_REQUEST = 1;
  localparam int CAUSE_MISSING = 2;
  localparam int CAUSE_RESET   = 3;

  // ----------------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------------

  function automatic logic [63:0] event_record(bit last, int line, int zone, int column,
                                               int mask, int peak_channel, int peak_sum);
    logic [63:0] r;
    r        = '0;
    r[63:61] = 3'b001;
    r[60]    = last;
    r[59:40] = line[19:0];
    r[39:32] = zone[7:0];
    r[31:27] = column[4:0];
    r[26:23] = mask[3:0];
    r[22:21] = peak_channel[1:0];
    r[17:0]  = peak_sum[17:0];
    return r;
  endfunction

  function automatic logic [63:0] reset_record();
    logic [63:0] r;
    r        = '0;
    r[63:61] = 3'b010;
    r[60]    = 1'b1;
    r[39:36] = CAUSE_RESET;
    return r;
  endfunction

  function automatic string record_text(logic [63:0] r);
    if (r[63:61] == 3'b001)
      return $sformatf("event line %0d zone %0d col %0d mask %h peak ch%0d sum %0d%s",
                       r[59:40], r[39:32], r[31:27], r[26:23], r[22:21], r[17:0],
                       r[60] ? " last" : "");
    if (r[63:61] == 3'b010)
      return $sformatf("status line %0d cause %0d missing %h enabled %h ovr %h frm %h cfg %h drop %0d perr %0d",
                       r[59:40], r[39:36], r[35:32], r[31:28], r[27:24], r[23:20], r[19:16],
                       r[15:8], r[7]);
    return $sformatf("record %h of unknown type", r);
  endfunction

  // ----------------------------------------------------------------------------
  // Datapath arithmetic
  // ----------------------------------------------------------------------------

  function automatic int deadtime_correct(int count, int base, int slope);
    int d;
    d = base + slope * (count & 15);
    return (d > 4095) ? 4095 : d;
  endfunction

  function automatic int gain_scale(int corrected, int gain);
    return (corrected * gain + 64) >> 7;
  endfunction

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // ----------------------------------------------------------------------------
  // Status snapshots and windows
  // ----------------------------------------------------------------------------

  // The dropped count and the packet-error bit are known only as a range,
  // because the clear by a requested status record lands at a time that the
  // ports do not fix.
  typedef struct {
    int line;
    int enabled;
    int overrun;
    int framing;
    int config_err;
    int dropped_lo;
    int dropped_hi;
    int perr_lo;
    int perr_hi;
  } status_t;

  // The design reads status fields at a time that the ports do not fix, so an
  // expected status record holds the range of every field over a window.
  typedef struct {
    int        cause;
    int        missing;
    int        line_exact;
    longint    t_lo;
    longint    t_hi;
    bit        started;
    int        line_min;
    int        line_max;
    bit [15:0] enabled_set;
    bit [3:0]  overrun_and;
    bit [3:0]  overrun_or;
    bit [3:0]  framing_and;
    bit [3:0]  framing_or;
    bit [3:0]  config_and;
    bit [3:0]  config_or;
    int        dropped_min;
    int        dropped_max;
    bit        perr_and;
    bit        perr_or;
    bit        optional;
    bit        cleared;
    status_t   before_clear;
    longint    offer_lo;
    longint    offer_hi;
  } status_window_t;

  // offer_lo and offer_hi bound the cycle in which the merge offers the
  // record to the event FIFO
  typedef struct {
    bit             is_status;
    bit             reset_marker;
    logic [63:0]    value;
    bit             droppable;
    status_window_t window;
    longint         offer_lo;
    longint         offer_hi;
    int             flush_checked;
  } expect_t;

  function automatic void window_fold(ref status_window_t w, input status_t now_status);
    status_t s;
    s = now_status;
    if (w.cleared) begin
      s.dropped_lo = w.before_clear.dropped_lo;
      s.dropped_hi = w.before_clear.dropped_hi + now_status.dropped_hi;
      if (s.dropped_hi > 255) s.dropped_hi = 255;
      s.perr_lo    = w.before_clear.perr_lo;
      s.perr_hi    = w.before_clear.perr_hi | now_status.perr_hi;
    end
    if (!w.started) begin
      w.started     = 1;
      w.line_min    = s.line;
      w.line_max    = s.line;
      w.enabled_set = '0;
      w.overrun_and = 4'hF;
      w.overrun_or  = 4'h0;
      w.framing_and = 4'hF;
      w.framing_or  = 4'h0;
      w.config_and  = 4'hF;
      w.config_or   = 4'h0;
      w.dropped_min = s.dropped_lo;
      w.dropped_max = s.dropped_hi;
      w.perr_and    = 1;
      w.perr_or     = 0;
    end
    if (s.line < w.line_min) w.line_min = s.line;
    if (s.line > w.line_max) w.line_max = s.line;
    w.enabled_set[s.enabled] = 1;
    w.overrun_and &= s.overrun[3:0];
    w.overrun_or  |= s.overrun[3:0];
    w.framing_and &= s.framing[3:0];
    w.framing_or  |= s.framing[3:0];
    w.config_and  &= s.config_err[3:0];
    w.config_or   |= s.config_err[3:0];
    if (s.dropped_lo < w.dropped_min) w.dropped_min = s.dropped_lo;
    if (s.dropped_hi > w.dropped_max) w.dropped_max = s.dropped_hi;
    w.perr_and &= s.perr_lo[0];
    w.perr_or  |= s.perr_hi[0];
  endfunction

  // empty string when the record lies inside the window
  function automatic string window_check(status_window_t w, logic [63:0] r);
    int line;
    bit [3:0] field;
    if (!w.started)
      return "status window never opened";
    if (r[63:61] != 3'b010 || r[60] != 1'b1 || r[6:0] != 0)
      return "status record framing";
    if (r[39:36] != w.cause[3:0])
      return $sformatf("cause %0d, expected %0d", r[39:36], w.cause);
    if (r[35:32] != w.missing[3:0])
      return $sformatf("missing %h, expected %h", r[35:32], w.missing[3:0]);
    line = int'(r[59:40]);
    if (w.line_exact >= 0 && line != w.line_exact)
      return $sformatf("line %0d, expected %0d", line, w.line_exact);
    if (w.line_exact < 0 && (line < w.line_min || line > w.line_max))
      return $sformatf("line %0d, expected %0d to %0d", line, w.line_min, w.line_max);
    if (!w.enabled_set[r[31:28]])
      return $sformatf("enabled %h, expected one of set %h", r[31:28], w.enabled_set);
    field = r[27:24];
    if ((field & w.overrun_and) != w.overrun_and || (field & ~w.overrun_or) != 0)
      return $sformatf("overrun %h, expected %h to %h", field, w.overrun_and, w.overrun_or);
    field = r[23:20];
    if ((field & w.framing_and) != w.framing_and || (field & ~w.framing_or) != 0)
      return $sformatf("framing %h, expected %h to %h", field, w.framing_and, w.framing_or);
    field = r[19:16];
    if ((field & w.config_and) != w.config_and || (field & ~w.config_or) != 0)
      return $sformatf("configuration %h, expected %h to %h", field, w.config_and, w.config_or);
    if (int'(r[15:8]) < w.dropped_min || int'(r[15:8]) > w.dropped_max)
      return $sformatf("dropped %0d, expected %0d to %0d", r[15:8], w.dropped_min, w.dropped_max);
    if (r[7] < w.perr_and || r[7] > w.perr_or)
      return $sformatf("packet error %0d, expected %0d to %0d", r[7], w.perr_and, w.perr_or);
    return "";
  endfunction

  // ----------------------------------------------------------------------------
  // Pins seen by the core domain in one cycle
  // ----------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    bit          rst_core_n;
    bit [3:0]    valid;
    logic [31:0] data [CHANNELS];
    bit [3:0]    last;
    bit [15:0]   radius;
  } core_pins_t;

  // ----------------------------------------------------------------------------
  // Channel
  // ----------------------------------------------------------------------------

  // A result beat carries column group g (columns 4g to 4g + 3) of a line and
  // leaves line_* in cycle leave. later counts the ticks that reached the
  // channel after the line's own, up to two; late_at is the cycle in which
  // the second one arrived. The channel drops the beat if it leaves after
  // that cycle.
  typedef struct {
    longint    leave;
    int        tag;
    int        group;
    bit [3:0]  hits;
    int        sums [4];
    int        later;
    longint    late_at;
  } result_beat_t;

  class pca_channel_model;

    int        index;

    // configuration
    bit [7:0]  gain [BEATS][4];
    int        dt_base [16];
    int        dt_slope [16];
    int        haze_shift;
    int        thr_shift;

    // enable
    bit        en_bit;
    bit        applied;
    bit        fill;
    int        idle;

    // framing and rotation
    int        beat;
    int        base;
    int        acc [BEATS][4];

    // pending tick
    bit        pend;
    int        pend_tag;
    int        pend_code;
    int        pend_later;
    longint    pend_late_at;

    // line release
    bit        rel;
    bit [7:0]  rel_left;
    int        rel_tag;
    int        rel_code;
    int        rel_later;
    longint    rel_late_at;
    int        rel_line;
    int        rel_haze_shift;
    int        rel_thr_shift;
    int        rel_int [COLUMNS];
    int        rel_res [COLUMNS];

    // detector
    int        lines;
    int        haze [COLUMNS];

    // sticky status
    bit        overrun;
    bit        framing;
    bit        config_err;

    // result beats in the detector, in the order they leave
    result_beat_t outq [$];

    // counters
    int        lines_released;
    int        lines_dropped;
    int        ticks_overrun;

    function new(int k);
      index = k;
      for (int n = 0; n < BEATS; n++) begin
        for (int i = 0; i < 4; i++) begin
          gain[n][i] = 8'h00;
          acc[n][i]  = 0;
        end
      end
      lines_released = 0;
      lines_dropped  = 0;
      ticks_overrun  = 0;
      reset();
    endfunction

    // core reset; the gain map and the accumulators are SRAMs and keep their contents
    function void reset();
      for (int s = 0; s < 16; s++) begin
        dt_base[s]  = 16 * s;
        dt_slope[s] = 1;
      end
      haze_shift   = 0;
      thr_shift    = 0;
      en_bit       = 0;
      applied      = 0;
      fill         = 0;
      idle         = 0;
      beat         = 0;
      base         = 0;
      pend         = 0;
      rel          = 0;
      rel_left     = '0;
      lines        = 0;
      for (int c = 0; c < COLUMNS; c++) haze[c] = 0;
      overrun      = 0;
      framing      = 0;
      config_err   = 0;
      outq.delete();
    endfunction

    function pca_channel_model copy();
      pca_channel_model m;
      m = new this;
      return m;
    endfunction

    function bit same(pca_channel_model o);
      if (en_bit != o.en_bit || applied != o.applied || fill != o.fill || beat != o.beat) return 0;
      if (pend != o.pend || rel != o.rel || lines != o.lines) return 0;
      if (overrun != o.overrun || framing != o.framing || config_err != o.config_err) return 0;
      if (pend && (pend_tag != o.pend_tag || pend_code != o.pend_code || pend_later != o.pend_later)) return 0;
      if (pend && pend_later >= 2 && pend_late_at != o.pend_late_at) return 0;
      if (rel && (rel_left != o.rel_left || rel_tag != o.rel_tag || rel_later != o.rel_later)) return 0;
      if (rel && rel_later >= 2 && rel_late_at != o.rel_late_at) return 0;
      if (rel && (rel_int != o.rel_int || rel_res != o.rel_res || rel_line != o.rel_line)) return 0;
      if (outq.size() != o.outq.size()) return 0;
      foreach (outq[i]) begin
        if (outq[i].leave != o.outq[i].leave || outq[i].tag != o.outq[i].tag || outq[i].group != o.outq[i].group
            || outq[i].hits != o.outq[i].hits || outq[i].sums != o.outq[i].sums
            || outq[i].later != o.outq[i].later || outq[i].late_at != o.outq[i].late_at) return 0;
      end
      if (idle != o.idle) return 0;
      if (haze_shift != o.haze_shift || thr_shift != o.thr_shift) return 0;
      if (haze != o.haze) return 0;
      if (dt_base != o.dt_base || dt_slope != o.dt_slope) return 0;
      if (gain != o.gain) return 0;
      for (int row = 0; row < STAGES; row++)
        for (int g = 0; g < GROUPS; g++)
          if (acc[((row - base + STAGES) % STAGES) * GROUPS + g]
              != o.acc[((row - o.base + STAGES) % STAGES) * GROUPS + g]) return 0;
      return 1;
    endfunction

    // True when a tick reaching the channel in this cycle gives another outcome
    // than one reaching it in the next: at a sample boundary, and when a result
    // beat of a line that has seen one later tick leaves in the next cycle.
    function bit tick_sensitive(bit valid, longint at);
      foreach (outq[i]) if (outq[i].later == 1 && outq[i].leave == at + 1) return 1;
      if (!valid) return 0;
      if (beat == 0 && (en_bit || applied || pend || rel)) return 1;
      return 0;
    endfunction

    // the same for an enable change
    function bit enable_sensitive(bit valid, bit new_bit);
      return valid && beat == 0 && new_bit != en_bit;
    endfunction

    function void boundary();
      if (!applied && en_bit) begin
        applied = 1;
        fill    = 1;
        lines   = 0;
      end else if (applied && !en_bit && !pend && !rel) begin
        applied = 0;
        fill    = 0;
      end
      if (applied && pend && !rel) begin
        base        = (base + 1) % STAGES;
        rel         = 1;
        rel_left    = 8'hFF;
        rel_tag     = pend_tag;
        rel_code    = pend_code;
        rel_later   = pend_later;
        rel_late_at = pend_late_at;
        pend        = 0;

        // the count saturates, because only the first 34 lines differ
        if (lines <= FILL_LINES + 1) lines++;
        rel_line = lines;
      end
    endfunction

    // Every tick that reaches the channel counts as a later tick for the line
    // that is pending, being released or still in the detector, so the beats
    // of a line that the merge has closed are dropped.
    function void tick_arrive(int tag, int code, longint at);
      foreach (outq[i]) begin
        if (outq[i].later < 2) begin
          outq[i].later++;
          if (outq[i].later == 2) outq[i].late_at = at;
        end
      end
      if (rel) begin
        rel_later++;
        if (rel_later == 2) rel_late_at = at;
      end
      if (pend) begin
        pend_later++;
        if (pend_later == 2) pend_late_at = at;
      end
      if (!en_bit) return;
      if (pend) begin
        overrun = 1;
        ticks_overrun++;
        return;
      end
      pend       = 1;
      pend_tag   = tag;
      pend_code  = code;
      pend_later = 0;
    endfunction

    // A released word gives its columns' residuals and haze updates, and then
    // the result beat of the group before it, whose right neighbour is now
    // known. The last group's beat follows one cycle after that, with a zero
    // right neighbour. Quiet lines of the fill leave with zero sums, and the
    // 33rd loads the haze.
    function void detect_word(int group, longint at);
      for (int i = 0; i < 4; i++) begin
        int c;
        c = 4 * group + i;
        rel_res[c] = 0;
        if (rel_line == FILL_LINES + 1) begin
          haze[c] = rel_int[c] * 256;
        end else if (rel_line > FILL_LINES + 1) begin
          rel_res[c] = rel_int[c] - (haze[c] >>> 8);
          if (rel_res[c] < 0) rel_res[c] = 0;
          haze[c] = haze[c] + ((rel_int[c] * 256 - haze[c]) >>> rel_haze_shift);
        end
      end
      if (group > 0) emit_beat(group - 1, at + 9);
      if (group == GROUPS - 1) emit_beat(group, at + 10);
    endfunction

    function void emit_beat(int group, longint leave);
      result_beat_t b;
      int threshold;
      b.leave   = leave;
      b.tag     = rel_tag;
      b.group   = group;
      b.hits    = '0;
      b.later   = (rel_later > 2) ? 2 : rel_later;
      b.late_at = (b.later >= 2) ? rel_late_at : 0;
      threshold = rel_code << rel_thr_shift;
      for (int i = 0; i < 4; i++) begin
        int c;
        int sum;
        c         = 4 * group + i;
        b.sums[i] = 0;
        if (rel_line > FILL_LINES + 1) begin
          sum = rel_res[c];
          if (c > 0) sum += rel_res[c-1];
          if (c < COLUMNS - 1) sum += rel_res[c+1];
          b.sums[i] = sum;
          b.hits[i] = (sum > threshold);
        end
      end
      outq.push_back(b);
    endfunction

    function void beat_in(logic [31:0] data, bit last, longint at);
      int stage;
      int group;
      int addr;
      bit release_word;
      idle = 0;
      if (beat == 0) boundary();
      if (applied) begin
        stage        = beat / GROUPS;
        group        = beat % GROUPS;
        addr         = ((stage - base + STAGES) % STAGES) * GROUPS + group;
        release_word = rel && stage == 0 && rel_left[group];
        if (release_word && group == 0) begin
          rel_haze_shift = haze_shift;
          rel_thr_shift  = thr_shift;
        end
        for (int i = 0; i < 4; i++) begin
          int count;
          int product;
          count   = int'(data[8*i +: 8]);
          product = gain_scale(deadtime_correct(count, dt_base[count >> 4], dt_slope[count >> 4]),
                               int'(gain[beat][i]));
          if (release_word) rel_int[4 * group + i] = acc[addr][i];
          if (fill || release_word) acc[addr][i] = product;
          else acc[addr][i] = saturate16(acc[addr][i] + product);
        end
        if (release_word) begin
          rel_left[group] = 0;
          detect_word(group, at);
          if (rel_left == 0) rel = 0;
        end
      end
      if (last || beat == BEATS - 1) begin
        if (!(last && beat == BEATS - 1)) framing = 1;
        if (beat == BEATS - 1) fill = 0;
        beat = 0;
      end else begin
        beat++;
      end
    endfunction

    function void idle_cycle();
      if (idle < IDLE_LIMIT) idle++;
      if (idle >= IDLE_LIMIT && applied && !en_bit) begin
        applied = 0;
        fill    = 0;
        if (pend || rel) lines_dropped++;
        pend    = 0;
        rel     = 0;
      end
    endfunction

  endclass

  // ----------------------------------------------------------------------------
  // Top level
  // ----------------------------------------------------------------------------

  // A tick or an enable change on its way from the generator to the channels.
  // Ticks leave at a known cycle; an enable change leaves inside a window.
  typedef struct packed {
    bit          is_tick;
    longint      leave_lo;
    longint      leave_hi;
    longint      arrive_lo;
    int          line;
    int          tag;
    bit [31:0]   codes;
    bit [3:0]    mask;
  } flight_t;

  typedef struct packed {
    bit [3:0]    mask;
    longint      lo;
    longint      hi;
  } enable_item_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    longint      handshake;
  } word_t;

  typedef struct {
    int          zone;
    logic [31:0] old_value;
    longint      lo;
    longint      hi;
  } table_write_t;

  localparam int PARSE_HEADER = 0;
  localparam int PARSE_WRITE  = 1;
  localparam int PARSE_SKIP   = 2;

  class pca_model;

    // Latency of an inbound word from its handshake to its effect in the core, in
    // core cycles, and the window over which a status field may be read.
    int W_LO   = 2;
    int W_HI   = 64;
    int W_READ = 48;

    // Cycles from the model's close of a line to the merge's offer of its
    // first record, for a line that every channel delivered and for one that
    // the second later tick closed. The ports do not fix them, so the ranges
    // hold the merge's pipeline, and its wait of 80 cycles after the tick,
    // with a few cycles of margin. Records then follow at most one a cycle.
    // The ranges matter only for records offered near a link reset.
    int OFFER_DONE_LO = 16;
    int OFFER_DONE_HI = 26;
    int OFFER_TICK_LO = 80;
    int OFFER_TICK_HI = 96;

    // Refusal window of a link reset. A record that the merge offers while the
    // core side flushes is dropped and counted, and the records that the flush
    // takes out of the FIFO are not counted. For a reset asserted after core
    // edge A and released after edge R, the window starts at edge A + 3 (two
    // synchronizer flops), or A + 4 with a metastable first flop. At the end
    // the link side leaves its reset through its synchronizer and drops its
    // request and acknowledge 3 to 4 clk_link cycles after the release. The
    // core side takes 2 or 3 edges to see that and one more to drop its own
    // acknowledge, so the window ends 7 to 10 core cycles after R. A record
    // whose whole offer range lies inside the certain window is counted for
    // certain, and one whose range meets the widest window may be counted.
    int FLUSH_START_LO = 3;
    int FLUSH_START_HI = 4;
    int FLUSH_END_LO   = 7;
    int FLUSH_END_HI   = 10;

    // a tick leaving the generator at T reaches the channels at T + 2 + h
    int h_lo = -2;
    int h_hi = 24;

    // storage on the link side beyond the FIFO's 256 entries
    int e_lo = -2;
    int e_hi = 4;

    // the first count beat is taken this many cycles after reset release
    int first_beat = 2;

    bit    trace        = 0;

    // fork control
    int    choice       = -1;
    int    alternatives = 0;
    int    resume_phase = 0;
    string fork_note;

    // hazards that the stimulus must avoid, with the first one's text
    int    hazards;
    string hazard_note;

    pca_channel_model ch [CHANNELS];

    // time
    longint     now;
    bit         in_reset;
    longint     release_cycle;
    longint     next_slot;
    core_pins_t pins;

    // registers
    bit [3:0]     chan_enable;
    bit [3:0]     en_mask;
    int           tick_scale;
    logic [31:0]  thr_table [256];
    table_write_t thr_recent [$];

    // tick generator
    int           phase_acc;
    bit           tick_next;
    int           zone_next;
    int           line_no;
    enable_item_t en_wait [$];
    flight_t      flight [$];

    // parser
    word_t        words [$];
    int           parse_state;
    int           parse_addr;
    longint       parse_resume;
    bit           link_discard;
    bit           link_in_packet;

    // merge
    bit           line_open [4];
    int           line_num [4];
    int           line_zone [4];
    longint       line_closed_at [4];
    bit [3:0]     line_expect [4];
    bit [7:0]     line_beats [4][CHANNELS];
    bit [31:0]    line_hits [4][CHANNELS];
    int           line_sums [4][CHANNELS][COLUMNS];

    // The second later tick closes a line once it reaches the channels, since
    // the merge still files every beat that a channel sends before it drops
    // the rest. close_ref is the cycle in which that tick left the generator.
    bit           close_due [4];
    longint       close_ref [4];

    // lines leave in line order, so a closed line waits for older ones
    expect_t      line_out [int][$];
    bit           line_done [int];
    int           next_out;

    // event FIFO
    expect_t      to_store [$];
    int           store_index;
    int           stored;
    longint       taken_base;
    longint       taken_now;
    int           dropped_lo;
    int           dropped_hi;
    bit           perr_lo;
    bit           perr_hi;
    longint       clear_until;
    longint       droppable_until;
    longint       offer_lo_last;
    longint       offer_hi_last;
    bit           offer_open;

    // the latest link reset's refusal window, as seen by the core side
    int           flush_id;
    longint       flush_assert;
    longint       flush_release;
    bit           flush_waiting;
    bit           flush_request;

    // expected output
    expect_t        expq [$];
    status_window_t sreq [$];
    status_t        history [64];
    int             obs_pos;
    string          death;

    // counters
    int           records_built;
    int           records_dropped;
    int           lines_closed;
    int           lines_missing;
    int           forks;

    function new();
      for (int k = 0; k < CHANNELS; k++) ch[k] = new(k);
      for (int z = 0; z < 256; z++) thr_table[z] = '0;
      now             = 0;
      in_reset        = 1;
      release_cycle   = 0;
      next_slot       = 0;
      stored          = 0;
      taken_base      = 0;
      taken_now       = 0;
      obs_pos         = 0;
      droppable_until = -1;
      offer_lo_last   = -1000;
      offer_hi_last   = -1000;
      offer_open      = 0;
      flush_id        = 0;
      flush_assert    = -1000;
      flush_release   = -1000;
      flush_waiting   = 0;
      flush_request   = 0;
      link_discard    = 0;
      link_in_packet  = 0;
      records_built   = 0;
      records_dropped = 0;
      lines_closed    = 0;
      lines_missing   = 0;
      hazards         = 0;
      forks           = 0;
      hazard_note     = "";
      death           = "";
      core_reset();
    endfunction

    function pca_model copy();
      pca_model m;
      m = new this;
      for (int k = 0; k < CHANNELS; k++) m.ch[k] = ch[k].copy();
      return m;
    endfunction

    // true when two candidates will behave alike from here on
    function bit same(pca_model o);
      if (in_reset != o.in_reset || next_slot != o.next_slot) return 0;
      if (h_lo != o.h_lo || h_hi != o.h_hi || e_lo != o.e_lo || e_hi != o.e_hi) return 0;
      if (chan_enable != o.chan_enable || en_mask != o.en_mask) return 0;
      if (tick_scale != o.tick_scale || phase_acc != o.phase_acc || tick_next != o.tick_next) return 0;
      if (zone_next != o.zone_next || line_no != o.line_no) return 0;
      if (flight.size() != o.flight.size() || en_wait.size() != o.en_wait.size()) return 0;
      foreach (flight[i]) if (flight[i] != o.flight[i]) return 0;
      foreach (en_wait[i]) if (en_wait[i] != o.en_wait[i]) return 0;
      if (words.size() != o.words.size()) return 0;
      if (parse_state != o.parse_state || parse_addr != o.parse_addr) return 0;
      if (link_discard != o.link_discard || link_in_packet != o.link_in_packet) return 0;
      if (line_open != o.line_open || line_beats != o.line_beats || line_expect != o.line_expect) return 0;
      if (close_due != o.close_due || close_ref != o.close_ref) return 0;
      if (next_out != o.next_out || line_done.size() != o.line_done.size()) return 0;
      if (line_num != o.line_num) return 0;
      if (line_hits != o.line_hits || line_sums != o.line_sums) return 0;
      if (stored != o.stored || dropped_lo != o.dropped_lo || dropped_hi != o.dropped_hi) return 0;
      if (perr_lo != o.perr_lo || perr_hi != o.perr_hi) return 0;
      if (droppable_until != o.droppable_until) return 0;
      if (flush_waiting != o.flush_waiting || flush_request != o.flush_request) return 0;
      if (offer_lo_last != o.offer_lo_last || offer_hi_last != o.offer_hi_last) return 0;
      if (obs_pos != o.obs_pos || expq.size() != o.expq.size() || sreq.size() != o.sreq.size()) return 0;
      foreach (expq[i])
        if (expq[i].value != o.expq[i].value || expq[i].droppable != o.expq[i].droppable
            || expq[i].is_status != o.expq[i].is_status) return 0;
      if (thr_table != o.thr_table) return 0;
      for (int k = 0; k < CHANNELS; k++) if (!ch[k].same(o.ch[k])) return 0;
      return 1;
    endfunction

    function void hazard(string text);
      if (hazards == 0) hazard_note = $sformatf("cycle %0d: %s", now, text);
      hazards++;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      for (int k = 0; k < CHANNELS; k++) ch[k].reset();
      chan_enable = 0;
      en_mask     = 0;
      tick_scale  = 16'h0100;
      phase_acc   = 0;
      tick_next   = 0;
      zone_next   = 0;
      line_no     = 0;
      en_wait.delete();
      flight.delete();
      thr_recent.delete();
      words.delete();
      parse_state  = PARSE_HEADER;
      parse_resume = 0;
      for (int t = 0; t < 4; t++) begin
        line_open[t]      = 0;
        line_closed_at[t] = -1000;
        close_due[t]      = 0;
        close_ref[t]      = 0;
      end
      line_out.delete();
      line_done.delete();
      next_out = 1;
      to_store.delete();
      store_index  = 0;
      dropped_lo   = 0;
      dropped_hi   = 0;
      perr_lo      = 0;
      perr_hi      = 0;
      clear_until  = -1;
    endfunction

    // Records not yet seen may be lost, and so may requested status records.
    function void flush_records(longint until_cycle);
      foreach (expq[i]) expq[i].droppable = 1;
      foreach (sreq[i]) sreq[i].optional = 1;
      stored          = 0;
      droppable_until = until_cycle;
    endfunction

    // A core reset closes a line that was cut short on the link side with a
    // cause-3 status record. The marker placed here matches that record and is
    // skipped when the link shows no open line.
    function void reset_marker();
      expect_t e;
      e.is_status    = 1;
      e.reset_marker = 1;
      e.value        = reset_record();
      e.droppable    = 1;
      expq.push_back(e);
    endfunction

    // Records and requests already built may be lost with the FIFO or refused;
    // which ones is decided at the release, when the window is known.
    function void link_reset(longint taken);
      foreach (expq[i]) expq[i].droppable = 1;
      foreach (sreq[i]) sreq[i].optional = 1;
      stored         = 0;
      flush_id++;
      flush_assert   = now;
      flush_waiting  = 1;
      flush_request  = 0;
      taken_base     = taken;
      taken_now      = taken;
      lose_words();
      parse_state    = PARSE_HEADER;
      link_discard   = 0;
      link_in_packet = 0;
    endfunction

    // 2 when a record offered in [lo, hi] is refused for certain by the latest
    // link reset's flush, 1 when it may be, 0 when it is not
    function int flush_class(longint lo, longint hi);
      longint start_lo;
      longint start_hi;
      longint end_lo;
      longint end_hi;
      start_lo = flush_assert + FLUSH_START_LO;
      start_hi = flush_assert + FLUSH_START_HI;
      end_lo   = flush_release + FLUSH_END_LO;
      end_hi   = flush_release + FLUSH_END_HI;
      if (flush_waiting) return 1;
      if (lo >= start_hi && hi <= end_lo) return 2;
      if (hi >= start_lo && lo <= end_hi) return 1;
      return 0;
    endfunction

    // Count a refused record. The count is certain only when no requested
    // status record, whose clear would split it, may have been stored in the
    // window.
    function void flush_count(int class_of);
      if (class_of == 2 && !flush_request && dropped_lo < 255) dropped_lo++;
      if (class_of >= 1 && dropped_hi < 255) dropped_hi++;
    endfunction

    // Records built before the release are counted here. A record offered
    // after the widest window must be seen again.
    function void link_release();
      flush_release = now;
      flush_waiting = 0;
      if (in_reset) return;
      foreach (sreq[i])
        if (flush_class(sreq[i].offer_lo, sreq[i].offer_hi) >= 1) flush_request = 1;
      foreach (expq[i]) begin
        int class_of;
        if (expq[i].reset_marker || expq[i].flush_checked == flush_id) continue;
        class_of = flush_class(expq[i].offer_lo, expq[i].offer_hi);
        expq[i].flush_checked = flush_id;
        flush_count(class_of);
        if (class_of == 0 && expq[i].offer_lo > flush_release + FLUSH_END_HI && now > droppable_until)
          expq[i].droppable = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Inbound words, as seen at the link handshake
    // ------------------------------------------------------------------------

    function void word_in(logic [31:0] data, bit last, longint handshake);
      word_t w;
      if (in_reset) begin
        lost_word(data);
        return;
      end
      link_in_packet = !last;
      if (link_discard) begin
        if (last) link_discard = 0;
        return;
      end
      w.data      = data;
      w.last      = last;
      w.handshake = handshake;
      words.push_back(w);
    endfunction

    // A word cut by a reset may have been taken or lost, so a status request
    // among such words may or may not be answered.
    function void lost_word(logic [31:0] data);
      status_window_t s;
      if (data[31:24] != 8'h02) return;
      s.cause      = CAUSE_REQUEST;
      s.missing    = 0;
      s.line_exact = -1;
      s.t_lo       = now - W_HI;
      s.t_hi       = now + W_HI + W_READ;
      window_open(s);
      s.optional   = 1;
      sreq.push_back(s);
    endfunction

    function void lose_words();
      foreach (words[i]) lost_word(words[i].data);
      words.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    function status_t status_now();
      status_t s;
      s.line       = line_no;
      s.enabled    = 0;
      s.overrun    = 0;
      s.framing    = 0;
      s.config_err = 0;
      for (int k = 0; k < CHANNELS; k++) begin
        s.enabled[k]    = ch[k].applied;
        s.overrun[k]    = ch[k].overrun;
        s.framing[k]    = ch[k].framing;
        s.config_err[k] = ch[k].config_err;
      end
      s.dropped_lo = dropped_lo;
      s.dropped_hi = dropped_hi;
      s.perr_lo    = perr_lo;
      s.perr_hi    = perr_hi;
      return s;
    endfunction

    function void window_open(ref status_window_t w);
      w.started  = 0;
      w.optional = 0;
      w.cleared  = 0;
      for (longint t = w.t_lo; t < now; t++)
        if (t > now - 64 && t >= 0) window_fold(w, history[t % 64]);
    endfunction

    function void record_history();
      status_t s;
      s = status_now();
      history[now % 64] = s;
      foreach (expq[i])
        if (expq[i].is_status && !expq[i].reset_marker && now >= expq[i].window.t_lo
            && now <= expq[i].window.t_hi)
          window_fold(expq[i].window, s);
      foreach (sreq[i])
        if (now >= sreq[i].t_lo && now <= sreq[i].t_hi) window_fold(sreq[i], s);
    endfunction

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    function longint word_lo(word_t w);
      return (w.handshake + W_LO > parse_resume) ? w.handshake + W_LO : parse_resume;
    endfunction

    function longint word_hi(word_t w);
      return ((w.handshake > parse_resume) ? w.handshake : parse_resume) + W_HI;
    endfunction

    // returns 0 while a write is held for a disable that has not been applied
    function bit parse_word(word_t w);
      case (parse_state)
        PARSE_HEADER: begin
          case (w.data[31:24])
            8'h01: begin
              parse_addr  = int'(w.data[15:0]);
              parse_state = w.last ? PARSE_HEADER : PARSE_WRITE;
            end
            8'h02: begin
              status_request(w);
              parse_state = w.last ? PARSE_HEADER : PARSE_SKIP;
            end
            default: begin
              set_packet_error();
              parse_state  = w.last ? PARSE_HEADER : PARSE_SKIP;
            end
          endcase
        end
        PARSE_WRITE: begin
          if (!write_register(parse_addr, w)) return 0;
          parse_addr  = (parse_addr + 1) & 16'hFFFF;
          parse_state = w.last ? PARSE_HEADER : PARSE_WRITE;
        end
        default: begin
          if (w.last) parse_state = PARSE_HEADER;
        end
      endcase
      return 1;
    endfunction

    function void status_request(word_t w);
      status_window_t s;
      s.cause      = CAUSE_REQUEST;
      s.missing    = 0;
      s.line_exact = -1;
      s.t_lo       = word_lo(w);
      s.t_hi       = word_hi(w) + W_READ;
      window_open(s);
      begin
        expect_t e;
        e.is_status    = 1;
        e.reset_marker = 0;
        e.value        = '0;
        e.droppable     = 0;
        e.window        = s;
        e.offer_lo      = s.t_lo;
        e.offer_hi      = s.t_hi;
        e.flush_checked = 0;
        to_store.push_back(e);
      end
    endfunction

    function void set_packet_error();
      perr_hi = 1;
      if (now > clear_until) perr_lo = 1;
    endfunction

    function void count_drop();
      if (dropped_hi < 255) dropped_hi++;
      if (now > clear_until && dropped_lo < 255) dropped_lo++;
    endfunction

    function bit write_register(int addr, word_t w);
      logic [31:0] data;
      int k;
      int local_addr;
      data = w.data;
      if (addr == 16'h0000) begin
        enable_item_t item;
        chan_enable = data[3:0];
        item.mask   = data[3:0];
        item.lo     = word_lo(w);
        item.hi     = word_hi(w);
        en_wait.push_back(item);
      end else if (addr == 16'h0001) begin
        tick_scale = int'(data[15:0]);
      end else if (addr >= 16'h0100 && addr <= 16'h01FF) begin
        table_write_t tw;
        tw.zone      = addr & 8'hFF;
        tw.old_value = thr_table[tw.zone];
        tw.lo        = word_lo(w);
        tw.hi        = word_hi(w);
        thr_recent.push_back(tw);
        thr_table[tw.zone] = data;
      end else if (addr >= 16'h1000 && addr <= 16'h1FFF && (addr & 16'h03FF) <= 16'h111) begin
        k          = (addr - 16'h1000) >> 10;
        local_addr = addr & 16'h03FF;
        if (local_addr <= 16'h10F) begin
          if (chan_enable[k]) begin
            ch[k].config_err = 1;
          end else if (ch[k].applied) begin
            return 0;
          end else if (local_addr <= 16'h0FF) begin
            for (int i = 0; i < 4; i++) ch[k].gain[local_addr][i] = data[8*i +: 8];
          end else begin
            ch[k].dt_base[local_addr - 16'h100]  = int'(data[11:0]);
            ch[k].dt_slope[local_addr - 16'h100] = int'(data[23:16]);
          end
        end else if (local_addr == 16'h110) begin
          ch[k].haze_shift = int'(data[3:0]);
          ch[k].thr_shift  = int'(data[11:8]);
        end else begin
          if (data[0]) ch[k].overrun    = 0;
          if (data[1]) ch[k].framing    = 0;
          if (data[2]) ch[k].config_err = 0;
        end
      end else begin
        set_packet_error();
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    // channels that have delivered all eight beats of the line with tag t
    function bit [3:0] line_complete(int t);
      bit [3:0] done;
      for (int k = 0; k < CHANNELS; k++) done[k] = (line_beats[t][k] == 8'hFF);
      return done;
    endfunction

    // A line closes when its last beat is filed or when its second later tick
    // has reached the channels. Its records and offer window are timed from
    // at: the capture of the count beat that released the last word, or the
    // cycle in which the tick left the generator.
    function void close_line(int t, bit by_tick, longint at);
      logic [63:0] records [$];
      bit [3:0] missing;
      expect_t e;
      e.flush_checked = 0;
      e.offer_lo      = at + (by_tick ? OFFER_TICK_LO : OFFER_DONE_LO);
      e.offer_hi      = at + (by_tick ? OFFER_TICK_HI : OFFER_DONE_HI);
      for (int c = 0; c < COLUMNS; c++) begin
        int mask;
        int peak;
        int peak_sum;
        mask     = 0;
        peak     = 0;
        peak_sum = -1;
        for (int k = 0; k < CHANNELS; k++) begin
          if (line_hits[t][k][c]) begin
            mask[k] = 1;
            if (line_sums[t][k][c] > peak_sum) begin
              peak     = k;
              peak_sum = line_sums[t][k][c];
            end
          end
        end
        if (mask != 0)
          records.push_back(event_record(0, line_num[t], line_zone[t], c, mask, peak, peak_sum));
      end
      if (records.size() > 0) records[records.size()-1][60] = 1'b1;
      if (trace)
        $display("trace %0d model closes line %0d with %0d records, hits %0d %0d %0d %0d%s", now, line_num[t],
                 records.size(), $countones(line_hits[t][0]), $countones(line_hits[t][1]),
                 $countones(line_hits[t][2]), $countones(line_hits[t][3]), by_tick ? " at the second tick" : "");
      line_out[line_num[t]] = {};
      foreach (records[i]) begin
        e.is_status    = 0;
        e.reset_marker = 0;
        e.value        = records[i];
        e.droppable    = 0;
        line_out[line_num[t]].push_back(e);
      end
      missing = line_expect[t] & ~line_complete(t);
      if (missing != 0) begin
        e.is_status         = 1;
        e.reset_marker      = 0;
        e.value             = '0;
        e.droppable         = 0;
        e.window.cause      = CAUSE_MISSING;
        e.window.missing    = int'(missing);
        e.window.line_exact = line_no;
        e.window.t_lo       = at - 1;
        e.window.t_hi       = at + W_READ;
        window_open(e.window);
        line_out[line_num[t]].push_back(e);
        lines_missing++;
      end
      line_open[t]      = 0;
      line_closed_at[t] = now;
      lines_closed++;
      line_done[line_num[t]] = 1;
      write_out();
    endfunction

    function void write_out();
      while (line_done.exists(next_out)) begin
        foreach (line_out[next_out][i]) to_store.push_back(line_out[next_out][i]);
        line_out.delete(next_out);
        line_done.delete(next_out);
        next_out = (next_out + 1) & 20'hFFFFF;
      end
    endfunction

    // A channel's line keeps the beats that arrived, also when the line closes
    // with the channel missing.
    function void deliver(int k, result_beat_t b);
      int t;
      t = b.tag;
      if (now - line_closed_at[t] < 24) hazard($sformatf("channel %0d beat with tag %0d next to its line's close", k, t));
      if (!line_open[t] || !line_expect[t][k] || line_beats[t][k][b.group]) return;
      line_beats[t][k][b.group] = 1;
      for (int i = 0; i < 4; i++) begin
        line_hits[t][k][4 * b.group + i] = b.hits[i];
        line_sums[t][k][4 * b.group + i] = b.sums[i];
      end
      if ((line_expect[t] & ~line_complete(t)) == 0) close_line(t, 0, b.leave - 10);
    endfunction

    // Result beats that have left line_* reach the merge. A beat of a line
    // whose second later tick reached the channel before the beat left is
    // dropped there.
    function void results_out(int k);
      result_beat_t waiting [$];
      foreach (ch[k].outq[i]) begin
        result_beat_t b;
        b = ch[k].outq[i];
        if (b.later >= 2 && b.leave > b.late_at) begin
          if (trace)
            $display("trace %0d model channel %0d drops beat %0d of tag %0d, due at %0d after the tick at %0d",
                     now, k, b.group, b.tag, b.leave, b.late_at);
          if (b.group == GROUPS - 1) ch[k].lines_dropped++;
        end else if (b.leave <= now) begin
          if (b.group == GROUPS - 1) ch[k].lines_released++;
          deliver(k, b);
        end else begin
          waiting.push_back(b);
        end
      end
      ch[k].outq = waiting;
    endfunction

    // ------------------------------------------------------------------------
    // One core cycle; returns 1 when a decision needs a fork
    // ------------------------------------------------------------------------

    function bit fork_at(int phase, int count, string note);
      if (choice >= 0) return 0;
      resume_phase = phase;
      alternatives = count;
      fork_note    = note;
      return 1;
    endfunction

    function int take_choice();
      int c;
      c      = choice;
      choice = -1;
      forks++;
      return c;
    endfunction

    function bit any_sensitive(flight_t f);
      for (int k = 0; k < CHANNELS; k++) begin
        bit valid;
        valid = pins.valid[k] && now >= release_cycle + first_beat;
        if (f.is_tick && ch[k].tick_sensitive(valid, now)) return 1;
        if (!f.is_tick && ch[k].enable_sensitive(valid, f.mask[k])) return 1;
      end
      return 0;
    endfunction

    function void enable_leaves(enable_item_t it, longint lo, longint hi);
      flight_t f;
      f.is_tick   = 0;
      f.leave_lo  = lo;
      f.leave_hi  = hi;
      f.arrive_lo = lo + 2 + h_lo;
      f.mask      = it.mask;
      flight.push_back(f);
      en_mask = it.mask;
    endfunction

    function void tick_leaves(logic [31:0] code_word);
      flight_t f;
      line_no     = (line_no + 1) & 20'hFFFFF;
      f.is_tick   = 1;
      f.leave_lo  = now;
      f.leave_hi  = now;
      f.arrive_lo = now + 2 + h_lo;
      f.line      = line_no;
      f.tag       = line_no & 3;
      f.codes     = code_word;
      f.mask      = en_mask;
      flight.push_back(f);
      line_open[f.tag]   = (en_mask != 0);
      line_num[f.tag]    = line_no;
      line_zone[f.tag]   = zone_next;
      line_expect[f.tag] = en_mask;
      for (int k = 0; k < CHANNELS; k++) begin
        line_beats[f.tag][k] = '0;
        line_hits[f.tag][k]  = '0;
        for (int c = 0; c < COLUMNS; c++) line_sums[f.tag][k][c] = 0;
      end
      if (en_mask == 0) begin
        lines_closed++;
        line_done[line_no] = 1;
        write_out();
      end
    endfunction

    function bit step(core_pins_t p);
      int phase;
      phase        = resume_phase;
      resume_phase = 0;

      // reset and time
      if (phase == 0) begin
        now  = p.cycle;
        pins = p;
        if (!p.rst_core_n) begin
          if (!in_reset) begin
            lose_words();
            core_reset();
            flush_records(now + 64);
            flush_waiting = 0;
            flush_assert  = -1000;
            flush_release = -1000;
            reset_marker();
            link_discard = link_in_packet;
          end
          in_reset = 1;
          record_history();
          return 0;
        end
        if (in_reset) begin
          in_reset      = 0;
          release_cycle = now;
          next_slot     = now;
        end
        phase = 1;
      end

      // enable changes leaving the generator, and the slot's tick
      if (phase == 1) begin
        while (en_wait.size() > 0 && now >= en_wait[0].hi) begin
          enable_leaves(en_wait[0], en_wait[0].lo, en_wait[0].hi);
          void'(en_wait.pop_front());
        end
        if (now == next_slot && tick_next) begin
          while (en_wait.size() > 0 && now >= en_wait[0].lo) begin
            if (fork_at(1, 2, "enable change against tick")) return 1;
            if (take_choice() == 0) begin
              enable_leaves(en_wait[0], en_wait[0].lo, now);
              void'(en_wait.pop_front());
            end else begin
              en_wait[0].lo = now + 1;
              break;
            end
          end
        end
        phase = 2;
      end

      // tick generator and threshold code
      if (phase == 2) begin
        if (now == next_slot) begin
          if (tick_next) begin
            logic [31:0] code_word;
            int use_old;
            code_word = thr_table[zone_next];
            foreach (thr_recent[i]) begin
              if (thr_recent[i].zone == zone_next && thr_recent[i].hi >= now - SLOT - 8
                  && thr_recent[i].lo <= now) begin
                if (fork_at(2, 2, "threshold write against slot read")) return 1;
                use_old   = take_choice();
                code_word = use_old ? thr_recent[i].old_value : thr_table[zone_next];
                break;
              end
            end
            tick_leaves(code_word);
          end
          begin
            longint inc;
            inc = (longint'(p.radius) * longint'(tick_scale)) >> 8;
            if (inc > 65536) inc = 65536;
            tick_next = (longint'(phase_acc) + inc) >= 65536;
            phase_acc = int'((longint'(phase_acc) + inc) % 65536);
            zone_next = int'(p.radius[15:8]);
          end
          next_slot = now + SLOT;
          while (thr_recent.size() > 0 && thr_recent[0].hi < now - 2 * SLOT) void'(thr_recent.pop_front());
        end
        phase = 3;
      end

      // ticks and enable changes reaching the channels, in the order they left
      if (phase == 3) begin
        while (flight.size() > 0) begin
          flight_t f;
          longint hi;
          bit arrive;
          f  = flight[0];
          hi = f.leave_hi + 2 + h_hi;
          if (f.arrive_lo < f.leave_lo + 2 + h_lo) f.arrive_lo = f.leave_lo + 2 + h_lo;
          arrive = 0;
          if (now >= hi) begin
            arrive = 1;
          end else if (now >= f.arrive_lo && any_sensitive(f)) begin
            if (fork_at(3, 2, f.is_tick ? "tick against sample boundary" : "enable against sample boundary")) return 1;
            if (take_choice() == 0) begin
              arrive = 1;
              if (f.is_tick) h_hi = int'(now - f.leave_lo - 2);
            end else begin
              if (f.is_tick) h_lo = int'(now - f.leave_lo - 1);
              flight[0].arrive_lo = now + 1;
            end
          end
          if (!arrive) break;
          if (f.is_tick) begin
            int t;
            for (int k = 0; k < CHANNELS; k++) ch[k].tick_arrive(f.tag, int'(f.codes[8*k +: 8]), now);
            t = (f.tag + 2) & 3;
            if (line_open[t] && line_num[t] == ((f.line - 2) & 20'hFFFFF)) begin
              close_due[t] = 1;
              close_ref[t] = f.leave_lo;
            end
          end else begin
            for (int k = 0; k < CHANNELS; k++) ch[k].en_bit = f.mask[k];
          end
          void'(flight.pop_front());
        end
        phase = 4;
      end

      // configuration words
      if (phase == 4) begin
        while (words.size() > 0 && word_lo(words[0]) <= now) begin
          if (!parse_word(words[0])) break;
          void'(words.pop_front());
        end
        if (words.size() > 0 && parse_state == PARSE_WRITE && word_lo(words[0]) <= now)
          parse_resume = now + 1;
        phase = 5;
      end

      // count beats, line releases and the merge
      if (phase == 5) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if (p.valid[k] && now >= release_cycle + first_beat) begin
            ch[k].beat_in(p.data[k], p.last[k], now);
          end else begin
            ch[k].idle_cycle();
          end
          results_out(k);
        end
        for (int t = 0; t < 4; t++) begin
          if (close_due[t]) begin
            close_due[t] = 0;
            if (line_open[t]) close_line(t, 1, close_ref[t]);
          end
        end
        phase = 6;
      end

      // event FIFO
      if (phase == 6) begin
        while (store_index < to_store.size()) begin
          expect_t e;
          int free_lo;
          int free_hi;
          int need;
          bit keep;
          e       = to_store[store_index];
          need    = (e.is_status || e.value[60]) ? 1 : 2;
          free_lo = FIFO_DEPTH + e_lo - occupancy();
          free_hi = FIFO_DEPTH + e_hi - occupancy();
          if (free_lo >= need) begin
            keep = 1;
          end else if (free_hi < need) begin
            keep = 0;
          end else begin
            if (fork_at(6, 2, "record against full FIFO")) return 1;
            if (take_choice() == 0) begin
              keep = 1;
              e_lo = need - FIFO_DEPTH + occupancy();
            end else begin
              keep = 0;
              e_hi = need - FIFO_DEPTH + occupancy() - 1;
            end
          end
          records_built++;
          if (keep) begin
            int     class_of;
            longint spacing;
            stored++;

            // offer window: one record a cycle, a few cycles between packets
            spacing           = offer_open ? 1 : 3;
            e.offer_lo        = (e.offer_lo > offer_lo_last + 1) ? e.offer_lo : offer_lo_last + 1;
            e.offer_hi        = (e.offer_hi > offer_hi_last + spacing) ? e.offer_hi : offer_hi_last + spacing;
            offer_lo_last     = e.offer_lo;
            offer_hi_last     = e.offer_hi;
            offer_open        = !(e.is_status || e.value[60]);

            // a record built while the core side restarts after a core reset
            if (now <= droppable_until) begin
              e.droppable = 1;
              if (dropped_hi < 255) dropped_hi++;
            end

            // a record offered in a link reset's window is refused and counted
            class_of = 0;
            if (!flush_waiting) begin
              class_of        = flush_class(e.offer_lo, e.offer_hi);
              e.flush_checked = flush_id;
            end else begin
              e.droppable = 1;
              if (e.is_status && e.window.cause == CAUSE_REQUEST) class_of = 1;
            end
            if (class_of >= 1) e.droppable = 1;

            if (e.is_status && e.window.cause == CAUSE_REQUEST) begin
              e.window.optional     = e.droppable;
              e.window.offer_lo     = e.offer_lo;
              e.window.offer_hi     = e.offer_hi;
              e.window.cleared      = 1;
              e.window.before_clear = status_now();
              e.window.started      = 0;
              if (class_of >= 1) begin
                // it may be refused, and then clears nothing
                flush_request = 1;
                dropped_lo    = 0;
                perr_lo       = 0;
                flush_count(1);
              end else begin
                dropped_lo  = 0;
                dropped_hi  = 0;
                perr_lo     = 0;
                perr_hi     = 0;
              end
              clear_until = e.window.t_hi;
              window_fold(e.window, status_now());
              sreq.push_back(e.window);
            end else begin
              flush_count(class_of);
              expq.push_back(e);
            end
          end else begin
            records_dropped++;
            count_drop();
          end
          store_index++;
        end
        to_store.delete();
        store_index = 0;
        phase = 7;
      end

      record_history();
      return 0;
    endfunction

    // records in the FIFO as far as the core side can know
    function int occupancy();
      longint occ;
      occ = longint'(stored) - (taken_now - taken_base);
      return (occ < 0) ? 0 : int'(occ);
    endfunction

    // ------------------------------------------------------------------------
    // Matching the records seen on link_tx
    // ------------------------------------------------------------------------

    // Returns 1 when the record is accounted for, 0 when this candidate has not
    // yet built it, and -1 with the reason in death when it contradicts this
    // candidate. packet_open tells whether the link has an unfinished line, and
    // seen is the cycle at which the record was taken.
    function int match(logic [63:0] r, bit packet_open, longint seen);
      if (r[63:61] == 3'b010 && r[39:36] == CAUSE_REQUEST) begin
        // a request that a reset may have lost is answered soon or never
        while (sreq.size() > 0 && sreq[0].optional && sreq[0].t_hi + 100 < seen) void'(sreq.pop_front());
        while (sreq.size() > 0) begin
          string why;
          if (sreq[0].t_hi > now) return 0;
          why = window_check(sreq[0], r);
          if (why == "") begin
            if (trace)
              $display("trace %0d requested status matched, dropped %0d in %0d to %0d", now, r[15:8],
                       sreq[0].dropped_min, sreq[0].dropped_max);
            void'(sreq.pop_front());
            return 1;
          end
          death = $sformatf("requested %s: %s", record_text(r), why);
          if (trace) $display("trace %0d candidate drops: %s (window %0d to %0d)", now, death, sreq[0].t_lo, sreq[0].t_hi);
          if (!sreq[0].optional) return -1;
          void'(sreq.pop_front());
        end
        return 0;
      end
      for (int i = 0; i < expq.size(); i++) begin
        bit hit;
        string why;
        why = "";
        if (expq[i].reset_marker) begin
          hit = (r == expq[i].value);
          if (hit && !packet_open) begin
            death = "cause-3 status record with no open line on the link";
            return -1;
          end
          if (!hit && packet_open) begin
            death = $sformatf("%s while a line cut by a core reset is open; expected a cause-3 record",
                              record_text(r));
            return -1;
          end
        end else if (expq[i].is_status) begin
          if (r[63:61] == 3'b010 && r[39:36] == CAUSE_MISSING && expq[i].window.t_hi > now) return 0;
          why = window_check(expq[i].window, r);
          hit = (why == "");
        end else begin
          hit = (r == expq[i].value);
        end
        if (hit) begin
          for (int j = 0; j <= i; j++) void'(expq.pop_front());
          return 1;
        end
        if (!expq[i].droppable) begin
          if (expq[i].is_status)
            death = $sformatf("seen %s, expected status cause %0d (%s)", record_text(r),
                              expq[i].window.cause, why);
          else
            death = $sformatf("seen %s, expected %s", record_text(r), record_text(expq[i].value));
          return -1;
        end
      end
      return 0;
    endfunction

    // an expected record still unseen long after the model built it
    function string overdue(longint limit);
      foreach (sreq[i])
        if (!sreq[i].optional && now > sreq[i].t_hi + limit)
          return $sformatf("requested status record owed since cycle %0d not seen", sreq[i].t_lo);
      return "";
    endfunction

    // expected records that are still owed at the end of a run
    function int owed();
      int n;
      n = 0;
      foreach (expq[i]) if (!expq[i].droppable) n++;
      foreach (sreq[i]) if (!sreq[i].optional) n++;
      return n;
    endfunction

    function string first_owed();
      foreach (expq[i])
        if (!expq[i].droppable)
          return expq[i].is_status ? $sformatf("status cause %0d", expq[i].window.cause)
                                   : record_text(expq[i].value);
      foreach (sreq[i]) if (!sreq[i].optional) return "requested status record";
      return "";
    endfunction

  endclass

endpackage

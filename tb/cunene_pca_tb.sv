// ----------------------------------------------------------------------------
// cunene_pca_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cunene_pca_tb;

  import pca_model_pkg::*;

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  string  test;
  int     seed;
  bit     trace;
  real    period_ns;
  real    link_phase_ns;

  localparam int    OUTER_RADIUS   = 16'hFFFF;
  localparam int    OUTER_SCALE    = 16'h0101;
  localparam int    STREAM_PHASE   = 128;
  localparam int    MAX_CANDIDATES = 64;
  localparam int    MATCH_WAIT     = 400;
  localparam real   RESET_NS       = 160.0;

  // Core cycles from the core edge after a CHAN_ENABLE word's crossing link
  // edge (the link edge after its handshake) to the enable bit at the
  // partition ports. The ports bound this only by the 64-cycle write latency,
  // so the value is the one the RTL shows; a change there moves the reconfig
  // sweep off its target cycles but leaves its checks as they are.
  localparam int    ENABLE_CROSSING = 7;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_link;
  logic        rst_core_n;
  logic        rst_link_n;
  logic [3:0]  cnt_tvalid;
  logic [31:0] cnt_tdata [4];
  logic [3:0]  cnt_tlast;
  logic [15:0] radius;
  logic        link_rx_tvalid;
  logic [31:0] link_rx_tdata;
  logic        link_rx_tlast;
  logic        link_rx_tready;
  logic        link_tx_tvalid;
  logic [63:0] link_tx_tdata;
  logic        link_tx_tlast;
  logic        link_tx_tready;
  logic        test_mode;
  logic [pca_pkg::SCAN_CHAINS-1:0] scan_out;

  cunene_pca dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .cnt0_tvalid    (cnt_tvalid[0]),
    .cnt0_tdata     (cnt_tdata[0]),
    .cnt0_tlast     (cnt_tlast[0]),
    .cnt1_tvalid    (cnt_tvalid[1]),
    .cnt1_tdata     (cnt_tdata[1]),
    .cnt1_tlast     (cnt_tlast[1]),
    .cnt2_tvalid    (cnt_tvalid[2]),
    .cnt2_tdata     (cnt_tdata[2]),
    .cnt2_tlast     (cnt_tlast[2]),
    .cnt3_tvalid    (cnt_tvalid[3]),
    .cnt3_tdata     (cnt_tdata[3]),
    .cnt3_tlast     (cnt_tlast[3]),
    .radius         (radius),
    .link_rx_tvalid (link_rx_tvalid),
    .link_rx_tdata  (link_rx_tdata),
    .link_rx_tlast  (link_rx_tlast),
    .link_rx_tready (link_rx_tready),
    .link_tx_tvalid (link_tx_tvalid),
    .link_tx_tdata  (link_tx_tdata),
    .link_tx_tlast  (link_tx_tlast),
    .link_tx_tready (link_tx_tready),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // The clocks start once the run settings are read, so that no edge comes
  // at time zero ahead of the reset.
  initial begin
    clk_core = 0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 0;
    wait (link_phase_ns > 0.0);
    #(link_phase_ns);
    forever #5.0 clk_link = ~clk_link;
  end

  // ----------------------------------------------------------------------------
  // Failure and random numbers
  // ----------------------------------------------------------------------------

  bit finished;

  // +keep_going lets a failed run go on, to see what follows; it still fails
  bit keep_going;
  bit failed;

  task automatic fail(string text);
    if (!finished && !failed) begin
      $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test, text, cyc, $time);
      failed = 1;
      if (!keep_going) begin
        finished = 1;
        $finish;
      end
    end
  endtask

  int unsigned rnd_state;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic int unsigned hash4(int a, int b, int c, int d);
    int unsigned h;
    h = 32'h9E3779B9 ^ seed;
    h = (h ^ a) * 32'h85EBCA6B;
    h = (h ^ (h >> 13) ^ b) * 32'hC2B2AE35;
    h = (h ^ (h >> 16) ^ c) * 32'h27D4EB2F;
    h = (h ^ (h >> 15) ^ d) * 32'h165667B1;
    return h ^ (h >> 16);
  endfunction

  // ----------------------------------------------------------------------------
  // Count streams
  // ----------------------------------------------------------------------------

  localparam int DATA_RAMP   = 0;
  localparam int DATA_RANDOM = 1;

  // bright_beat: beats from this one to the end of the sample carry counts of
  // 240 and above; -1 for none
  typedef struct {
    int beats;
    bit last;
    int gap;
    int bright_beat;
  } sample_plan_t;

  int           data_mode;
  bit [3:0]     stream_run;
  bit [3:0]     stream_pause;
  int           stream_gap [4];
  sample_plan_t plan [4][$];
  sample_plan_t current [4];
  int           beat_index [4];
  int           sample_index [4];
  int           gap_left [4];
  bit [3:0]     in_sample;
  int           beats_sent [4];
  longint       beat0_cycle [4];

  // samples from bright_from to bright_to - 1 of a channel carry counts of
  // 240 and above, which saturate the accumulators under high gains
  int           bright_from [4];
  int           bright_to [4];

  function automatic logic [7:0] pixel_count(int k, int sample, int beat, int lane);
    int c;
    if ((sample >= bright_from[k] && sample < bright_to[k])
        || (current[k].bright_beat >= 0 && beat >= current[k].bright_beat))
      return 8'd240 | hash4(k, sample, beat, lane + 4) [3:0];
    if (data_mode == DATA_RAMP) begin
      c = 24 + sample / 2 + ((beat * 5 + lane * 3 + k * 7) & 15);
      return (c > 255) ? 8'd255 : c[7:0];
    end
    return hash4(k, sample, beat, lane) [7:0];
  endfunction

  function automatic logic [31:0] beat_word(int k, int sample, int beat);
    logic [31:0] w;
    for (int i = 0; i < 4; i++) w[8*i +: 8] = pixel_count(k, sample, beat, i);
    return w;
  endfunction

  // next beat of every channel, driven after the edge
  task automatic drive_streams();
    for (int k = 0; k < 4; k++) begin
      bit valid;
      valid = 0;
      if (gap_left[k] > 0) begin
        gap_left[k]--;
      end else if (stream_pause[k] || (!in_sample[k] && !stream_run[k])) begin
        valid = 0;
      end else begin
        if (!in_sample[k]) begin
          if (plan[k].size() > 0) current[k] = plan[k].pop_front();
          else begin
            current[k].beats       = 256;
            current[k].last        = 1;
            current[k].gap         = stream_gap[k];
            current[k].bright_beat = -1;
          end
          in_sample[k]  = 1;
          beat_index[k] = 0;
          beat0_cycle[k] = cyc;
        end
        valid = 1;
        cnt_tdata[k] <= beat_word(k, sample_index[k], beat_index[k]);
        cnt_tlast[k] <= (beat_index[k] == current[k].beats - 1) && current[k].last;
        beats_sent[k]++;
        if (beat_index[k] == current[k].beats - 1) begin
          in_sample[k] = 0;
          sample_index[k]++;
          gap_left[k] = current[k].gap;
        end else begin
          beat_index[k]++;
        end
      end
      cnt_tvalid[k] <= valid;
      if (!valid) begin
        cnt_tdata[k] <= '0;
        cnt_tlast[k] <= 1'b0;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Reference model candidates
  // ----------------------------------------------------------------------------

  // Where the ports leave a decision open (an enable change meeting a tick or a
  // sample boundary, a record meeting a full FIFO), the model forks, and every
  // record seen on the link removes the candidates that it contradicts.
  pca_model cands [$];
  string    last_death;
  int       max_cands;

  typedef struct {
    logic [63:0] value;
    longint      cycle;
    bit          open_before;
  } observed_t;

  observed_t obs [$];
  longint    obs_taken;

  longint cyc;
  longint core_edge_ps;
  real    edge_ns;
  longint release_cycle;
  bit     core_was_reset;

  function automatic int slot_phase();
    return int'((cyc - release_cycle) % 256);
  endfunction

  task automatic model_step();
    core_pins_t p;
    pca_model work [$];
    pca_model done [$];
    bit forked;
    p.cycle      = cyc;
    p.rst_core_n = rst_core_n;
    for (int k = 0; k < 4; k++) begin
      p.valid[k] = cnt_tvalid[k];
      p.data[k]  = cnt_tdata[k];
      p.last[k]  = cnt_tlast[k];
    end
    p.radius = radius;

    foreach (cands[i]) begin
      cands[i].taken_now = obs_taken;
      work.push_back(cands[i]);
    end
    forked = 0;
    while (work.size() > 0) begin
      pca_model m;
      m = work.pop_front();
      if (m.step(p)) begin
        forked = 1;
        for (int a = 1; a < m.alternatives; a++) begin
          pca_model c;
          c        = m.copy();
          c.choice = a;
          work.push_back(c);
        end
        m.choice = 0;
        work.push_back(m);
      end else begin
        done.push_back(m);
      end
    end

    // Merge candidates that will behave alike. The comparison reaches into
    // every accumulator, so candidates that stay apart are compared again only
    // every 64 cycles.
    cands.delete();
    if (forked || cyc % 64 == 0) begin
      foreach (done[i]) begin
        bit dup;
        dup = 0;
        foreach (cands[j]) if (!dup && cands[j].same(done[i])) dup = 1;
        if (!dup) cands.push_back(done[i]);
      end
    end else begin
      cands = done;
    end
    if (cands.size() > max_cands) max_cands = cands.size();
    if (cands.size() > MAX_CANDIDATES)
      fail($sformatf("%0d model candidates; the stimulus leaves too much open", cands.size()));

    match_all();
  endtask

  task automatic match_all();
    pca_model alive [$];
    foreach (cands[i]) begin
      pca_model m;
      bit dead;
      m    = cands[i];
      dead = 0;
      while (!dead && m.obs_pos < obs.size()) begin
        int r;
        r = m.match(obs[m.obs_pos].value, obs[m.obs_pos].open_before, obs[m.obs_pos].cycle);
        if (r > 0) begin
          m.obs_pos++;
        end else if (r < 0) begin
          dead = 1;
        end else begin
          if (cyc - obs[m.obs_pos].cycle > MATCH_WAIT) begin
            m.death = $sformatf("seen %s at cycle %0d, not expected %s",
                                record_text(obs[m.obs_pos].value), obs[m.obs_pos].cycle, m.death);
            dead = 1;
          end
          break;
        end
      end
      if (!dead && ready_mode == READY_HIGH) begin
        string late;
        late = m.overdue(2000);
        if (late != "") begin
          m.death = late;
          dead    = 1;
        end
      end
      if (dead) last_death = m.death;
      else alive.push_back(m);
    end
    if (alive.size() == 0) begin
      fail($sformatf("record stream differs from the model: %s", last_death));
      return;
    end
    cands = alive;
  endtask

  // ----------------------------------------------------------------------------
  // Core clock: model, then the next beats
  // ----------------------------------------------------------------------------

  always @(posedge clk_core) begin
    cyc++;
    edge_ns      = $realtime;
    core_edge_ps = longint'(edge_ns * 1000.0);
    if (rst_core_n && core_was_reset) begin
      core_was_reset = 0;
      release_cycle  = cyc;
    end
    if (!rst_core_n) core_was_reset = 1;
    model_step();
    drive_streams();
  end

  // ----------------------------------------------------------------------------
  // Inbound link master
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [31:0] data;
    bit          last;
  } rx_word_t;

  rx_word_t rx_q [$];
  int       rx_sent;
  bit       rx_stall;

  // One word can be aimed: it is held until its handshake falls on the link
  // edge after which the next link edge lands in core cycle rx_aim. If that
  // cycle is passed over, the aim moves on by a sample. rx_crossed records
  // the core cycle of that next link edge.
  int       rx_aim_word = -1;
  longint   rx_aim;
  int       rx_aim_retries;
  bit       rx_aim_taken;
  longint   rx_crossed;

  // core cycle at the link edge two link cycles from now
  // $realtime loses its fraction inside an expression in this simulator, so
  // it is read into a real first.
  function automatic longint core_cycle_in_two_link_cycles();
    real    now_ns;
    longint now_ps;
    longint next_core_ps;
    longint period_ps;
    now_ns       = $realtime;
    now_ps       = longint'(now_ns * 1000.0);
    period_ps    = longint'(period_ns * 1000.0);
    next_core_ps = core_edge_ps + period_ps;
    if (now_ps + 20000 < next_core_ps) return cyc;
    return cyc + 1 + (now_ps + 20000 - next_core_ps) / period_ps;
  endfunction

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_rx_tvalid <= 1'b0;
      link_rx_tdata  <= '0;
      link_rx_tlast  <= 1'b0;
    end else begin
      if (rx_aim_taken) begin
        rx_crossed   = cyc;
        rx_aim_taken = 0;
      end
      if (link_rx_tvalid && link_rx_tready) begin
        if (trace) $display("trace %0d word %h%s model line %0d, %0d candidates%s", cyc, link_rx_tdata, link_rx_tlast ? " last" : "",
                            cands[0].line_no, cands.size(), cands[0].in_reset ? " in reset" : "");
        foreach (cands[i]) cands[i].word_in(link_rx_tdata, link_rx_tlast, cyc);
        if (rx_sent == rx_aim_word) begin
          rx_aim_taken = 1;
          rx_aim_word  = -1;
        end
        rx_sent++;
      end
      if (rx_sent == rx_aim_word && rx_q.size() > 0 && (!link_rx_tvalid || link_rx_tready)) begin
        longint crossing;
        crossing = core_cycle_in_two_link_cycles();
        if (crossing > rx_aim) begin
          rx_aim += 256;
          rx_aim_retries++;
        end
      end
      if (!link_rx_tvalid || link_rx_tready) begin
        if (rx_q.size() > 0 && !rx_stall
            && (rx_sent != rx_aim_word || core_cycle_in_two_link_cycles() == rx_aim)) begin
          rx_word_t w;
          w = rx_q.pop_front();
          link_rx_tvalid <= 1'b1;
          link_rx_tdata  <= w.data;
          link_rx_tlast  <= w.last;
        end else begin
          link_rx_tvalid <= 1'b0;
        end
      end
    end
  end

  task automatic send(logic [31:0] header, logic [31:0] data [$]);
    rx_word_t w;
    w.data = header;
    w.last = (data.size() == 0);
    rx_q.push_back(w);
    foreach (data[i]) begin
      w.data = data[i];
      w.last = (i == data.size() - 1);
      rx_q.push_back(w);
    end
  endtask

  task automatic write(int addr, logic [31:0] data [$]);
    send({8'h01, 8'h00, addr[15:0]}, data);
  endtask

  task automatic write1(int addr, logic [31:0] value);
    logic [31:0] data [$];
    data.push_back(value);
    write(addr, data);
  endtask

  task automatic status_request();
    logic [31:0] none [$];
    send(32'h0200_0000, none);
  endtask

  function automatic int chan_addr(int k, int local_addr);
    return 16'h1000 + 16'h0400 * k + local_addr;
  endfunction

  // wait until every queued word has crossed the link
  task automatic rx_drain();
    int guard;
    guard = 0;
    while ((rx_q.size() > 0 || link_rx_tvalid) && !finished) begin
      @(posedge clk_link);
      guard++;
      if (guard > 200000) fail("inbound link stalled for good");
    end
  endtask

  // ----------------------------------------------------------------------------
  // Event link monitor
  // ----------------------------------------------------------------------------

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int       ready_mode;
  bit       packet_open;
  int       packet_line;
  int       line_records [int];
  bit [3:0] line_full [int];
  longint   line_first [int];
  int       events_seen;
  int       status_seen [4];

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_tx_tready <= 1'b0;
    end else begin
      if (link_tx_tvalid && link_tx_tready) record_seen(link_tx_tdata, link_tx_tlast);
      case (ready_mode)
        READY_HIGH: link_tx_tready <= 1'b1;
        READY_LOW:  link_tx_tready <= 1'b0;
        default:    link_tx_tready <= (rnd() % 4) != 0;
      endcase
    end
  end

  // port-level rules that hold whatever the model says
  task automatic record_seen(logic [63:0] r, bit last);
    observed_t o;
    int line;
    if (last != r[60]) fail($sformatf("tlast %0d on %s", last, record_text(r)));
    line = int'(r[59:40]);
    if (r[63:61] == 3'b001) begin
      if (r[20:18] != 0) fail($sformatf("reserved bits set in %s", record_text(r)));
      if (packet_open && line != packet_line)
        fail($sformatf("%s joins the open packet of line %0d", record_text(r), packet_line));
      events_seen++;
      if (!line_records.exists(line)) begin
        line_records[line] = 0;
        line_full[line]    = 4'hF;
        line_first[line]   = cyc;
      end
      line_records[line]++;
      line_full[line] &= r[26:23];
    end else if (r[63:61] == 3'b010) begin
      if (r[39:36] == 0 || r[39:36] > 3) fail($sformatf("status cause %0d", r[39:36]));
      if (packet_open && r[39:36] != CAUSE_RESET)
        fail($sformatf("%s inside the open packet of line %0d", record_text(r), packet_line));
      status_seen[r[39:36]]++;
    end else begin
      fail($sformatf("%s", record_text(r)));
    end
    if (trace)
      $display("trace %0d phase %3d seen %s", cyc, slot_phase(), record_text(r));
    o.value       = r;
    o.cycle       = cyc;
    o.open_before = packet_open;
    obs.push_back(o);
    obs_taken++;
    packet_open = !last;
    packet_line = line;
  endtask

  // ----------------------------------------------------------------------------
  // Link protocol and reset rules
  // ----------------------------------------------------------------------------

  tx_hold: assert property (@(posedge clk_link) disable iff (!rst_link_n)
      link_tx_tvalid && !link_tx_tready |=> link_tx_tvalid && $stable(link_tx_tdata) && $stable(link_tx_tlast))
    else $error("link_tx: tvalid, tdata or tlast changed before tready");

  rx_hold: assert property (@(posedge clk_link) disable iff (!rst_link_n)
      link_rx_tvalid && !link_rx_tready |=> link_rx_tvalid && $stable(link_rx_tdata) && $stable(link_rx_tlast))
    else $error("link_rx: tvalid, tdata or tlast changed before tready");

  tx_known: assert property (@(posedge clk_link) disable iff (!rst_link_n)
      !$isunknown(link_tx_tvalid) && !$isunknown(link_rx_tready))
    else $error("unknown tvalid or tready after reset");

  link_reset_quiet: assert property (@(posedge clk_link)
      !rst_link_n |-> !link_tx_tvalid && !link_rx_tready)
    else $error("link port active during rst_link_n");

  // The link side learns of a core reset through a synchronizer, so the rules
  // below hold from the fourth link edge of the reset on.
  int core_low_edges;

  always @(posedge clk_link or negedge rst_core_n) begin
    if (!rst_core_n) core_low_edges <= (core_low_edges < 1000) ? core_low_edges + 1 : core_low_edges;
    else core_low_edges <= 0;
  end

  core_reset_rx: assert property (@(posedge clk_link)
      !rst_core_n && core_low_edges >= 4 |-> !link_rx_tready)
    else $error("link_rx_tready high during rst_core_n");

  core_reset_tx: assert property (@(posedge clk_link) disable iff (!rst_link_n)
      !rst_core_n && core_low_edges >= 4 && (!link_tx_tvalid || link_tx_tready)
      |=> !link_tx_tvalid || rst_core_n)
    else $error("new record offered during rst_core_n");

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // ready must rise within 24 link cycles of the later release
  task automatic wait_ready();
    int n;
    n = 0;
    while (!link_rx_tready) begin
      @(posedge clk_link);
      n++;
      if (n > 24) fail("link_rx_tready not up 24 link cycles after reset");
    end
  endtask

  task automatic reset_both(real low_ns);
    #0.3;
    rst_core_n = 0;
    rst_link_n = 0;
    link_events_reset();
    #(low_ns);
    rst_link_n = 1;
    link_events_release();
    rst_core_n = 1;
  endtask

  task automatic link_events_reset();
    foreach (cands[i]) cands[i].link_reset(obs_taken);
    rx_q.delete();
    rx_aim_word = -1;
    packet_open = 0;
  endtask

  task automatic link_events_release();
    foreach (cands[i]) cands[i].link_release();
  endtask

  task automatic pulse_core(real low_ns);
    if (trace) $display("trace %0d core reset", cyc);
    rst_core_n = 0;
    #(low_ns);
    rst_core_n = 1;
  endtask

  task automatic pulse_link(real low_ns);
    if (trace) $display("trace %0d link reset", cyc);
    rst_link_n = 0;
    link_events_reset();
    #(low_ns);
    rst_link_n = 1;
    link_events_release();
  endtask

  // ----------------------------------------------------------------------------
  // Tasks shared by the runs
  // ----------------------------------------------------------------------------

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic to_phase(int phase);
    do @(posedge clk_core); while (slot_phase() != phase);
  endtask

  task automatic slots(int n);
    repeat (n) to_phase(STREAM_PHASE - 40);
  endtask

  // beat 0 of every selected stream lands on the given slot phase
  task automatic start_streams(bit [3:0] mask, int phase);
    to_phase((phase + 255) % 256);
    stream_run |= mask;
  endtask

  task automatic set_radius(int value);
    to_phase(STREAM_PHASE);
    radius <= value[15:0];
  endtask

  logic [7:0] threshold_code [4];
  bit   [7:0] gain_map [4][256][4];

  task automatic write_thresholds();
    logic [31:0] data [$];
    for (int z = 0; z < 256; z++)
      data.push_back({threshold_code[3], threshold_code[2], threshold_code[1], threshold_code[0]});
    write(16'h0100, data);
  endtask

  task automatic write_gains(int k, int style);
    logic [31:0] data [$];
    for (int n = 0; n < 256; n++) begin
      logic [31:0] w;
      for (int i = 0; i < 4; i++) begin
        case (style)
          0:       w[8*i +: 8] = 8'd128;
          1:       w[8*i +: 8] = 8'd112 + ((n * 3 + i * 5 + k) & 31);
          default: w[8*i +: 8] = hash4(k + 16 * style, n, i, 77)[7:0];
        endcase
        gain_map[k][n][i] = w[8*i +: 8];
      end
      data.push_back(w);
    end
    write(chan_addr(k, 0), data);
  endtask

  task automatic write_deadtime(int k, bit random_table);
    logic [31:0] data [$];
    for (int s = 0; s < 16; s++) begin
      int base;
      int slope;
      base  = 16 * s;
      slope = 1;
      // Random segments stay below about 1,700, so the accumulators seldom
      // saturate and every channel's residuals decide hits. Segment 15 of
      // channel 0 still reaches the 4,095 clamp.
      if (random_table) begin
        base  = int'(hash4(k, s, 5, 9) % 512) + 32 * s;
        slope = int'(hash4(k, s, 6, 9) % 48);
        if (s == 15 && k == 0) slope = 255;
      end
      data.push_back({8'h00, slope[7:0], 4'h0, base[11:0]});
    end
    write(chan_addr(k, 16'h100), data);
  endtask

  task automatic write_detect(int k, int haze_shift, int thr_shift);
    write1(chan_addr(k, 16'h110), {20'h0, thr_shift[3:0], 4'h0, haze_shift[3:0]});
  endtask

  task automatic write_enable(bit [3:0] mask);
    write1(16'h0000, {28'h0, mask});
  endtask

  // Bring the design out of reset and configure it. Streams start on the safe
  // slot phase and ticks are off until the run sets the radius.
  task automatic bring_up(int gain_style, bit random_deadtime, int haze_shift, int thr_shift);
    reset_both(RESET_NS);
    wait_ready();
    write1(16'h0001, OUTER_SCALE);
    write_thresholds();
    for (int k = 0; k < 4; k++) begin
      write_detect(k, haze_shift, thr_shift);
      write_deadtime(k, random_deadtime);
      write_gains(k, gain_style);
    end
    rx_drain();
    core_cycles(64);
  endtask

  // An enable change sent here reaches the channels well before their next
  // boundary and well after the slot's tick, so its outcome is fixed.
  task automatic enable_safely(bit [3:0] mask);
    to_phase(STREAM_PHASE + 12);
    write_enable(mask);
    rx_drain();
  endtask

  // ----------------------------------------------------------------------------
  // End of a run
  // ----------------------------------------------------------------------------

  task automatic finish_run();
    int wait_cycles;
    set_radius(0);
    ready_mode = READY_HIGH;
    slots(4);
    wait_cycles = 0;
    while (!finished) begin
      bit owed;
      owed = 1;
      foreach (cands[i]) if (cands[i].owed() == 0 && cands[i].obs_pos == obs.size()) owed = 0;
      if (!owed) break;
      core_cycles(16);
      wait_cycles += 16;
      if (wait_cycles > 4000) begin
        fail($sformatf("records still owed at the end, e.g. %s", cands[0].first_owed()));
      end
    end
    foreach (cands[i]) begin
      if (cands[i].hazards > 0)
        fail($sformatf("stimulus left a case that the ports cannot decide (%0d), first at %s",
                       cands[i].hazards, cands[i].hazard_note));
    end
    $display("summary %s: %0d event records, status %0d/%0d/%0d, %0d core cycles, %0d candidates at most",
             test, events_seen, status_seen[1], status_seen[2], status_seen[3], cyc, max_cands);
    $display("model %s: %0d lines closed, %0d with a channel missing, %0d records built, %0d dropped, %0d forks",
             test, cands[0].lines_closed, cands[0].lines_missing, cands[0].records_built,
             cands[0].records_dropped, cands[0].forks);
    finished = 1;
    if (failed) $display("BENCH FAIL %s: see above", test);
    else $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  `include "cunene_pca_runs.svh"

  // ----------------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------------

  initial begin
    pca_model first;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    trace      = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    rnd_state     = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rnd_state == 0) rnd_state = 1;
    link_phase_ns = 0.1 + real'(rnd() % 9800) / 1000.0;

    rst_core_n     = 1;
    rst_link_n     = 1;
    test_mode      = 0;
    radius         = '0;
    cnt_tvalid     = '0;
    cnt_tlast      = '0;
    for (int k = 0; k < 4; k++) begin
      cnt_tdata[k]    = '0;
      stream_gap[k]   = 0;
      gap_left[k]     = 0;
      beat_index[k]   = 0;
      sample_index[k] = 0;
      beats_sent[k]   = 0;
      beat0_cycle[k]  = 0;
      threshold_code[k] = 8'd1;
      bright_from[k]    = 0;
      bright_to[k]      = 0;
      current[k].bright_beat = -1;
    end
    stream_run     = '0;
    stream_pause   = '0;
    in_sample      = '0;
    data_mode      = DATA_RAMP;
    ready_mode     = READY_HIGH;
    packet_open    = 0;
    obs_taken      = 0;
    cyc            = 0;
    release_cycle  = 0;
    core_was_reset = 1;
    max_cands      = 1;
    first          = new();
    first.trace    = trace;
    cands.push_back(first);

    // Both resets fall before the first clock edge, so every flop, whatever
    // its start value, is reset before a clock reaches it.
    #0.05;
    rst_core_n = 0;
    rst_link_n = 0;

    #(20.0 * period_ns);
    case (test)
      "workload":     run_workload();
      "gains":        run_gains();
      "fill":         run_fill();
      "reconfig":     run_reconfig();
      "stall":        run_stall();
      "framing":      run_framing();
      "reset_core":   run_reset_core();
      "reset_link":   run_reset_link();
      "resets":       run_resets();
      "backpressure": run_backpressure();
      "ticks":        run_ticks();
      "packets":      run_packets();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: run did not end within 2 ms");
  end

endmodule

// ----------------------------------------------------------------------------
// cunene_pca_burst_tb.sv : top-level testbench for the merge's result burst
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cunene_pca_burst_tb;

  import pca_model_pkg::*;

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  int     seed;
  bit     trace;
  real    period_ns;
  real    link_phase_ns;

  localparam int  OUTER_RADIUS   = 16'hFFFF;
  localparam int  OUTER_SCALE    = 16'h0101;
  localparam int  STREAM_PHASE   = 128;
  localparam int  MAX_CANDIDATES = 64;
  localparam int  MATCH_WAIT     = 400;
  localparam real RESET_NS       = 160.0;

  localparam int  FILL_SLOTS     = 44;
  localparam int  BRIGHT_SAMPLE  = 36;
  localparam int  ROUNDS         = 4;
  localparam int  ROUND_SLOTS    = 6;

  // Shape of each round, one column per channel before the round's shuffle.
  // lead is the number of cycles from the beat that applies L+1 to the
  // arrival of tick L+2, and first is the first group of L in the burst
  // (the groups below it leave before the stall).
  localparam int  SHAPE_LEAD  [ROUNDS][4] = '{'{9, 12, 12, 14}, '{9, 11, 12, 14}, '{9, 12, 13, 13}, '{8, 7, 6, 5}};
  localparam int  SHAPE_FIRST [ROUNDS][4] = '{'{0, 0, 3, 0},    '{0, 1, 3, 5},    '{0, 0, 2, 4},    '{0, 0, 0, 0}};

  // Slot cycle in which a tick reaches the channels, counted the way the
  // model counts it (a count beat captured in that cycle already sees the
  // tick). The ports leave it open by a few cycles, so the value is the one
  // the RTL shows. The first round aims with it, and later rounds aim with
  // the arrival that the model has learned from the first round's records.
  localparam int  TICK_ARRIVAL   = 5;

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
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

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

  task automatic fail(string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL burst: %s (core cycle %0d, %0t)", text, cyc, $time);
      $fatal(1, "burst bench failed");
    end
  endtask

  int unsigned rnd_state;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  // ----------------------------------------------------------------------------
  // Count streams
  // ----------------------------------------------------------------------------

  // A piece is a run of beats in back-to-back cycles, from beat number first
  // of a sample. start is the capture cycle of its first beat, or 0 for the
  // cycle after the piece before. A channel with no piece queued sends full
  // samples back to back.
  typedef struct {
    longint start;
    int     first;
    int     beats;
    bit     last;
  } piece_t;

  bit [3:0] stream_run;
  piece_t   pieces [4][$];
  piece_t   piece [4];
  int       piece_left [4];
  int       piece_beat [4];
  int       sample_index [4];

  // Counts step up just after the 33rd line has loaded the haze, which a
  // haze shift of 8 lets follow only slowly. Every column of every line in
  // the rounds is then far over threshold, so a lost result beat changes
  // the records.
  function automatic logic [7:0] pixel_count(int k, int sample, int beat, int lane);
    int c;
    c = 24 + ((beat * 5 + lane * 3 + k * 7) & 15);
    if (sample >= BRIGHT_SAMPLE) c += 160 + 8 * k;
    return c[7:0];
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
      if (stream_run[k] && piece_left[k] == 0) begin
        if (pieces[k].size() == 0) begin
          piece[k]      = '{0, 0, 256, 1};
          piece_left[k] = 256;
          piece_beat[k] = 0;
        end else if (pieces[k][0].start <= cyc + 1) begin
          if (pieces[k][0].start != 0 && pieces[k][0].start != cyc + 1)
            fail($sformatf("channel %0d piece due at cycle %0d came late", k, pieces[k][0].start));
          piece[k]      = pieces[k].pop_front();
          piece_left[k] = piece[k].beats;
          piece_beat[k] = piece[k].first;
        end
      end
      if (piece_left[k] > 0) begin
        valid = 1;
        cnt_tdata[k] <= beat_word(k, sample_index[k], piece_beat[k]);
        cnt_tlast[k] <= (piece_left[k] == 1) && piece[k].last;
        piece_left[k]--;
        piece_beat[k]++;
        if (piece_left[k] == 0 && piece[k].last) sample_index[k]++;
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

  // Each candidate also counts the result beats that its model has the
  // channels deliver in every round's window.
  class candidate;
    pca_model model;
    int       beats [ROUNDS][4];
    longint   first [ROUNDS];
    longint   last [ROUNDS];

    function candidate twin();
      candidate c;
      c       = new();
      c.model = model.copy();
      c.beats = beats;
      c.first = first;
      c.last  = last;
      return c;
    endfunction
  endclass

  candidate cands [$];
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
  longint release_cycle;
  bit     core_was_reset;

  longint round_aim [ROUNDS];
  int     round_lead [ROUNDS][4];
  int     round_first [ROUNDS][4];
  bit     round_set [ROUNDS];

  function automatic int slot_phase();
    return int'((cyc - release_cycle) % 256);
  endfunction

  function automatic longint slot_start(longint slot);
    return release_cycle + 256 * slot;
  endfunction

  // result beats that leave line_* in this cycle, before the step files them
  function automatic void count_results(candidate c);
    for (int r = 0; r < ROUNDS; r++) begin
      if (!round_set[r] || cyc < round_aim[r] - 24 || cyc > round_aim[r] + 32) continue;
      for (int k = 0; k < CHANNELS; k++) begin
        foreach (c.model.ch[k].outq[i]) begin
          result_beat_t b;
          b = c.model.ch[k].outq[i];
          if (b.leave != cyc || (b.later >= 2 && b.leave > b.late_at)) continue;
          if (c.beats[r][0] + c.beats[r][1] + c.beats[r][2] + c.beats[r][3] == 0) c.first[r] = cyc;
          c.last[r] = cyc;
          c.beats[r][k]++;
        end
      end
    end
  endfunction

  task automatic model_step();
    core_pins_t p;
    candidate work [$];
    candidate done [$];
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
      cands[i].model.taken_now = obs_taken;
      count_results(cands[i]);
      work.push_back(cands[i]);
    end
    forked = 0;
    while (work.size() > 0) begin
      candidate c;
      c = work.pop_front();
      if (c.model.step(p)) begin
        forked = 1;
        for (int a = 1; a < c.model.alternatives; a++) begin
          candidate d;
          d              = c.twin();
          d.model.choice = a;
          work.push_back(d);
        end
        c.model.choice = 0;
        work.push_back(c);
      end else begin
        done.push_back(c);
      end
    end

    // Candidates that will behave alike are merged. The comparison reaches
    // into every accumulator, so it runs after a fork and every 64 cycles.
    cands.delete();
    if (forked || cyc % 64 == 0) begin
      foreach (done[i]) begin
        bit dup;
        dup = 0;
        foreach (cands[j]) if (!dup && cands[j].model.same(done[i].model)) dup = 1;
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
    candidate alive [$];
    foreach (cands[i]) begin
      pca_model m;
      bit dead;
      m    = cands[i].model;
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
      if (!dead) begin
        string late;
        late = m.overdue(2000);
        if (late != "") begin
          m.death = late;
          dead    = 1;
        end
      end
      if (dead) last_death = m.death;
      else alive.push_back(cands[i]);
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
    if (rst_core_n && core_was_reset) begin
      core_was_reset = 0;
      release_cycle  = cyc;
    end
    if (!rst_core_n) core_was_reset = 1;
    if (!finished) model_step();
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

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_rx_tvalid <= 1'b0;
      link_rx_tdata  <= '0;
      link_rx_tlast  <= 1'b0;
    end else begin
      if (link_rx_tvalid && link_rx_tready)
        foreach (cands[i]) cands[i].model.word_in(link_rx_tdata, link_rx_tlast, cyc);
      if (!link_rx_tvalid || link_rx_tready) begin
        if (rx_q.size() > 0) begin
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

  bit       packet_open;
  int       packet_line;
  int       events_seen;
  int       status_seen [4];

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_tx_tready <= 1'b0;
    end else begin
      if (link_tx_tvalid && link_tx_tready) record_seen(link_tx_tdata, link_tx_tlast);
      link_tx_tready <= 1'b1;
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
    end else if (r[63:61] == 3'b010) begin
      if (r[39:36] == 0 || r[39:36] > 3) fail($sformatf("status cause %0d", r[39:36]));
      if (packet_open) fail($sformatf("%s inside the open packet of line %0d", record_text(r), packet_line));
      status_seen[r[39:36]]++;
    end else begin
      fail($sformatf("%s", record_text(r)));
    end
    if (trace) $display("trace %0d phase %3d seen %s", cyc, slot_phase(), record_text(r));
    o.value       = r;
    o.cycle       = cyc;
    o.open_before = packet_open;
    obs.push_back(o);
    obs_taken++;
    packet_open = !last;
    packet_line = line;
  endtask

  // ----------------------------------------------------------------------------
  // Link protocol rules
  // ----------------------------------------------------------------------------

  tx_hold: assert property (@(posedge clk_link) disable iff (!rst_link_n)
      link_tx_tvalid && !link_tx_tready |=> link_tx_tvalid && $stable(link_tx_tdata) && $stable(link_tx_tlast))
    else $error("link_tx: tvalid, tdata or tlast changed before tready");

  tx_known: assert property (@(posedge clk_link) disable iff (!rst_link_n)
      !$isunknown(link_tx_tvalid) && !$isunknown(link_rx_tready))
    else $error("unknown tvalid or tready after reset");

  // ----------------------------------------------------------------------------
  // Bring-up
  // ----------------------------------------------------------------------------

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic to_phase(int phase);
    do @(posedge clk_core); while (slot_phase() != phase && !finished);
  endtask

  task automatic slots(int n);
    repeat (n) to_phase(STREAM_PHASE - 40);
  endtask

  task automatic set_radius(int value);
    to_phase(STREAM_PHASE);
    radius <= value[15:0];
  endtask

  task automatic bring_up();
    logic [31:0] data [$];
    #0.3;
    rst_core_n = 0;
    rst_link_n = 0;
    #(RESET_NS);
    rst_link_n = 1;
    rst_core_n = 1;
    begin
      int n;
      n = 0;
      while (!link_rx_tready) begin
        @(posedge clk_link);
        if (++n > 24) fail("link_rx_tready not up 24 link cycles after reset");
      end
    end

    // scale, thresholds, detector and gains
    write1(16'h0001, OUTER_SCALE);
    for (int z = 0; z < 256; z++) data.push_back(32'h0101_0101);
    write(16'h0100, data);
    for (int k = 0; k < 4; k++) begin
      write1(chan_addr(k, 16'h110), 32'h0000_0008);

      // The dead-time table is written although it resets to the identity,
      // because in two-state simulation the synchronized reset starts low
      // and the table's clock-gated entries then never see a reset edge.
      data.delete();
      for (int s = 0; s < 16; s++) data.push_back({8'h00, 8'd1, 4'h0, 12'(16 * s)});
      write(chan_addr(k, 16'h100), data);

      data.delete();
      for (int n = 0; n < 256; n++) begin
        logic [31:0] w;
        for (int i = 0; i < 4; i++) w[8*i +: 8] = 8'd112 + 8'((n * 3 + i * 5 + k) & 31);
        data.push_back(w);
      end
      write(chan_addr(k, 16'h000), data);
    end
    rx_drain();
    core_cycles(64);

    // streams from phase 128, then the enable and a tick every slot
    to_phase(60);
    for (int k = 0; k < 4; k++) pieces[k].push_back('{slot_start((cyc - release_cycle) / 256) + STREAM_PHASE, 0, 256, 1});
    stream_run = 4'hF;
    to_phase(STREAM_PHASE + 12);
    write1(16'h0000, 32'h0000_000F);
    rx_drain();
    set_radius(OUTER_RADIUS);
  endtask

  // ----------------------------------------------------------------------------
  // Burst rounds
  // ----------------------------------------------------------------------------

  // Line L is applied at beat 0 of a sample in slot s, and the channel stalls
  // in the release until tick L+1 is pending. The rest of L ends the sample
  // with a framing error, and an 8-beat sample releases L+1 at once. Tick
  // L+2 is then applied at the first sample boundary from its arrival on,
  // and one-beat samples bridge the cycles up to it. The channel sends the
  // groups of L that leave before that tick, L+1 and L+2 in one burst, and
  // the cut sample after it puts the stream back on its phase for L+3.
  //
  // A merge that joins the beats of one row only where they meet at the
  // heads of its queues drains quickly when the channels' rows are merely
  // offset at the ports, because the heads that run ahead wait until the
  // others catch up. The first three shapes bring the channels to the same
  // rows at different queue depths instead, which keeps the heads apart.
  // The last one is the densest burst of one channel, 23 beats in 24
  // cycles, in every channel one cycle after the next.
  task automatic burst_round(int r);
    longint slot;
    longint aim;
    int     arrival;
    int     order;
    slot    = (cyc - release_cycle) / 256 + 1;
    arrival = learned_arrival();
    aim     = slot_start(slot + 2) + arrival;
    order   = int'(rnd() % 24);
    to_phase(60);
    for (int k = 0; k < 4; k++) begin
      longint next_line;
      longint resume;
      int     lead;
      int     first;
      lead      = SHAPE_LEAD[r][permutation(order, k)];
      first     = SHAPE_FIRST[r][permutation(order, k)];
      next_line = aim - lead;
      resume    = (next_line + 8 > aim) ? next_line + 8 : aim;
      round_lead[r][k]  = lead;
      round_first[r][k] = first;
      pieces[k].push_back('{slot_start(slot) + STREAM_PHASE, 0, first + 1, 0});
      pieces[k].push_back('{next_line - 7 + first, first + 1, 7 - first, 1});
      pieces[k].push_back('{0, 0, 8, 1});
      for (longint t = next_line + 8; t < aim; t++) pieces[k].push_back('{0, 0, 1, 1});
      pieces[k].push_back('{0, 0, int'(slot_start(slot + 2) + STREAM_PHASE - resume), 1});
    end
    round_aim[r] = aim;
    round_set[r] = 1;
    if (trace)
      $display("trace %0d round %0d: slot %0d, tick L+2 expected at %0d (arrival %0d), leads %0d %0d %0d %0d",
               cyc, r, slot, aim, arrival, round_lead[r][0], round_lead[r][1], round_lead[r][2], round_lead[r][3]);
    slots(ROUND_SLOTS);
  endtask

  // result beats that a channel sends in the burst of a round
  function automatic int burst_beats(int lead, int first);
    int groups;
    groups = (lead > 8) ? 8 : lead - 1;
    return 16 + ((groups > first) ? groups - first : 0);
  endfunction

  // channel order of a round, one of 24
  function automatic int permutation(int order, int k);
    int left [$];
    int pick;
    left = '{0, 1, 2, 3};
    for (int i = 0; i <= k; i++) begin
      pick  = order % (4 - i);
      order = order / (4 - i);
      if (i == k) return left[pick];
      left.delete(pick);
    end
    return 0;
  endfunction

  // The arrival that every candidate has pinned to one cycle, else the
  // bench's own figure.
  function automatic int learned_arrival();
    int h;
    h = cands[0].model.h_hi;
    foreach (cands[i])
      if (cands[i].model.h_lo != cands[i].model.h_hi || cands[i].model.h_hi != h) return TICK_ARRIVAL;
    return 2 + h;
  endfunction

  // ----------------------------------------------------------------------------
  // End of the run
  // ----------------------------------------------------------------------------

  task automatic finish_run();
    int wait_cycles;
    int best;
    set_radius(0);
    slots(4);
    wait_cycles = 0;
    while (!finished) begin
      bit owed;
      owed = 1;
      foreach (cands[i]) if (cands[i].model.owed() == 0 && cands[i].model.obs_pos == obs.size()) owed = 0;
      if (!owed) break;
      core_cycles(16);
      wait_cycles += 16;
      if (wait_cycles > 4000) fail($sformatf("records still owed at the end, e.g. %s", cands[0].model.first_owed()));
    end
    foreach (cands[i]) begin
      if (cands[i].model.hazards > 0)
        fail($sformatf("stimulus left a case that the ports cannot decide (%0d), first at %s",
                       cands[i].model.hazards, cands[i].model.hazard_note));
    end

    // Every round after the first must reach the burst it aimed at, because
    // a round that misses it no longer loads the merge as intended.
    best = 0;
    for (int r = 0; r < ROUNDS; r++) begin
      int sum;
      int aimed;
      candidate c;
      c     = cands[0];
      sum   = c.beats[r][0] + c.beats[r][1] + c.beats[r][2] + c.beats[r][3];
      aimed = 0;
      for (int k = 0; k < 4; k++) aimed += burst_beats(round_lead[r][k], round_first[r][k]);
      $display("round %0d: %0d result beats in %0d cycles (channels %0d %0d %0d %0d, leads %0d %0d %0d %0d, first groups %0d %0d %0d %0d)",
               r, sum, c.last[r] - c.first[r] + 1, c.beats[r][0], c.beats[r][1], c.beats[r][2], c.beats[r][3],
               round_lead[r][0], round_lead[r][1], round_lead[r][2], round_lead[r][3],
               round_first[r][0], round_first[r][1], round_first[r][2], round_first[r][3]);
      if (r > 0 && sum != aimed)
        fail($sformatf("round %0d delivered %0d result beats where the stimulus aimed at %0d", r, sum, aimed));
      if (sum > best) best = sum;
    end
    $display("summary burst: %0d event records, status %0d/%0d/%0d, %0d core cycles, %0d candidates at most, burst of %0d beats",
             events_seen, status_seen[1], status_seen[2], status_seen[3], cyc, max_cands, best);
    $display("model burst: %0d lines closed, %0d with a channel missing, %0d records built, %0d dropped, %0d forks",
             cands[0].model.lines_closed, cands[0].model.lines_missing, cands[0].model.records_built,
             cands[0].model.records_dropped, cands[0].model.forks);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------------

  initial begin
    candidate start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    trace     = $test$plusargs("trace");
    rnd_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rnd_state == 0) rnd_state = 1;
    link_phase_ns = 0.1 + real'(rnd() % 9800) / 1000.0;

    rst_core_n     = 1;
    rst_link_n     = 1;
    radius         = '0;
    cnt_tvalid     = '0;
    cnt_tlast      = '0;
    for (int k = 0; k < 4; k++) begin
      cnt_tdata[k]    = '0;
      piece_left[k]   = 0;
      piece_beat[k]   = 0;
      sample_index[k] = 0;
    end
    stream_run     = '0;
    packet_open    = 0;
    obs_taken      = 0;
    cyc            = 0;
    release_cycle  = 0;
    core_was_reset = 1;
    max_cands      = 1;
    start          = new();
    start.model    = new();
    start.model.trace = trace;
    cands.push_back(start);

    // Both resets fall before the first clock edge, so every flop is reset
    // before a clock reaches it.
    #0.05;
    rst_core_n = 0;
    rst_link_n = 0;
    #(20.0 * period_ns);

    bring_up();
    slots(FILL_SLOTS);
    for (int r = 0; r < ROUNDS; r++) burst_round(r);

    // sticky bits after the rounds
    to_phase(STREAM_PHASE + 20);
    status_request();
    rx_drain();
    core_cycles(120);
    finish_run();
  end

  // watchdog
  initial begin
    #1_000_000;
    fail("watchdog: run did not end within 1 ms");
  end

endmodule

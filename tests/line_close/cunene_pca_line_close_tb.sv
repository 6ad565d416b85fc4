// ----------------------------------------------------------------------------
// cunene_pca_line_close_tb.sv : status requests against a closing line
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cunene_pca_line_close_tb;

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  int     seed;
  bit     trace;
  real    period_ns;
  real    link_phase_ns;

  localparam int  OUTER_RADIUS  = 16'hFFFF;
  localparam int  OUTER_SCALE   = 16'h0101;
  localparam int  STREAM_PHASE  = 128;
  localparam real RESET_NS      = 160.0;
  localparam int  FILL_SLOTS    = 44;
  localparam int  BRIGHT_SAMPLE = 36;
  localparam int  ATTEMPTS      = 16;

  // close cycle of interface specification, section 6.1
  localparam int  CLOSE_AFTER_BEAT = 6;
  localparam int  CLOSE_AFTER_TICK = 81;
  localparam int  WRITE_OUT        = 37;

  // offsets of the request's arrival at the merge against the close
  localparam int  OFFSETS [3] = '{-1, 0, 1};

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
      $display("BENCH FAIL line_close: %s (core cycle %0d, %0t)", text, cyc, $time);
      $fatal(1, "line close bench failed");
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

  // Full samples back to back, so every line closes at one slot phase. A
  // channel whose bit in stream_run is clear stops at its next sample end.
  longint cyc;
  longint release_cycle;
  bit     core_was_reset;

  bit [3:0] stream_run;
  int       stream_beat [4];
  bit [3:0] stream_live;
  int       sample_index [4];

  // Counts step up just after the 33rd line has loaded the haze, which a
  // haze shift of 8 follows only slowly, so every column of the lines in
  // the trials is over threshold and each line gives 32 event records.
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

  function automatic int slot_phase();
    return int'((cyc - release_cycle) % 256);
  endfunction

  function automatic longint slot_start(longint slot);
    return release_cycle + 256 * slot;
  endfunction

  task automatic drive_streams();
    for (int k = 0; k < 4; k++) begin
      if (!stream_live[k] && stream_run[k] && slot_phase() == STREAM_PHASE - 1) stream_live[k] = 1;
      if (stream_live[k]) begin
        cnt_tvalid[k] <= 1'b1;
        cnt_tdata[k]  <= beat_word(k, sample_index[k], stream_beat[k]);
        cnt_tlast[k]  <= (stream_beat[k] == 255);
        if (stream_beat[k] == 255) begin
          stream_beat[k] = 0;
          sample_index[k]++;
          if (!stream_run[k]) stream_live[k] = 0;
        end else begin
          stream_beat[k]++;
        end
      end else begin
        cnt_tvalid[k] <= 1'b0;
        cnt_tdata[k]  <= '0;
        cnt_tlast[k]  <= 1'b0;
      end
    end
  endtask

  always @(posedge clk_core) begin
    cyc++;
    if (rst_core_n && core_was_reset) begin
      core_was_reset = 0;
      release_cycle  = cyc;
    end
    if (!rst_core_n) core_was_reset = 1;
    drive_streams();
  end

  // ----------------------------------------------------------------------------
  // Probes
  // ----------------------------------------------------------------------------

  // The bench drives the ports only. These signals are read after each edge
  // to time the close, the tick and the request's arrival at the merge.
  logic [3:0] part_valid;
  logic [1:0] part_tag [4];
  logic [2:0] part_beat [4];

  assign part_valid   = {dut.chan3_line_valid, dut.chan2_line_valid, dut.chan1_line_valid, dut.chan0_line_valid};
  assign part_tag[0]  = dut.chan0_line_tag;
  assign part_tag[1]  = dut.chan1_line_tag;
  assign part_tag[2]  = dut.chan2_line_tag;
  assign part_tag[3]  = dut.chan3_line_tag;
  assign part_beat[0] = dut.chan0_line_beat;
  assign part_beat[1] = dut.chan1_line_beat;
  assign part_beat[2] = dut.chan2_line_beat;
  assign part_beat[3] = dut.chan3_line_beat;

  typedef struct {
    longint cycle;
    int     line;
    bit     by_tick;
    longint reference;
  } close_t;

  typedef struct {
    logic [63:0] value;
    longint      cycle;
  } pushed_t;

  close_t   closes [$];
  pushed_t  pushes [$];
  longint   tick_at [int];
  longint   last_beat [4][4];
  bit [1:0] state_before [3];
  bit       request_before;
  longint   request_at;
  int       requests;

  always @(negedge clk_core) begin
    if (!rst_core_n || finished) begin
      request_before = 0;
      for (int b = 0; b < 3; b++) state_before[b] = 0;
    end else begin
      if (dut.tick_valid) begin
        int line;
        line          = int'(dut.tick_line);
        tick_at[line] = cyc;
        for (int k = 0; k < 4; k++) last_beat[k][line & 3] = -1;
      end
      for (int k = 0; k < 4; k++)
        if (part_valid[k] && part_beat[k] == 3'd7) last_beat[k][part_tag[k]] = cyc;

      // close cycle against the last beats and the second later tick
      for (int b = 0; b < 3; b++) begin
        bit [1:0] state;
        state = dut.u_merge.line_state[b];
        if (state == 2'd2 && state_before[b] != 2'd2) begin
          close_t c;
          longint done;
          longint due;
          c.cycle = cyc;
          c.line  = int'(dut.u_merge.line_number[b]);
          done    = 0;
          for (int k = 0; k < 4; k++) begin
            if (last_beat[k][c.line & 3] < 0) done = -1;
            else if (done >= 0 && last_beat[k][c.line & 3] > done) done = last_beat[k][c.line & 3];
          end
          due = tick_at.exists(c.line + 2) ? tick_at[c.line + 2] + CLOSE_AFTER_TICK : -1;
          if (done >= 0 && (due < 0 || done + CLOSE_AFTER_BEAT <= due)) begin
            c.by_tick   = 0;
            c.reference = done;
            if (c.cycle != done + CLOSE_AFTER_BEAT)
              fail($sformatf("line %0d closed %0d cycles after its last result beat, section 6.1 gives %0d",
                             c.line, c.cycle - done, CLOSE_AFTER_BEAT));
          end else begin
            c.by_tick   = 1;
            c.reference = due - CLOSE_AFTER_TICK;
            if (due < 0 || c.cycle != due)
              fail($sformatf("line %0d closed at cycle %0d with a channel incomplete, section 6.1 gives tick L+2 + %0d",
                             c.line, c.cycle, CLOSE_AFTER_TICK));
          end
          if (trace)
            $display("trace %0d phase %3d line %0d closes, %0d cycles after %s at %0d", cyc, slot_phase(), c.line,
                     c.cycle - c.reference, c.by_tick ? "tick L+2 left the generator" : "its last result beat",
                     c.reference);
          closes.push_back(c);
        end
        state_before[b] = state;
      end

      if (dut.push) begin
        pushed_t w;
        w.value = dut.push_data;
        w.cycle = cyc;
        pushes.push_back(w);
      end

      // arrival of the request at the merge
      if (dut.u_merge.status_request && !request_before) begin
        request_at = cyc;
        requests++;
        if (trace) $display("trace %0d phase %3d status request reaches the merge", cyc, slot_phase());
      end
      request_before = dut.u_merge.status_request;
    end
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
    end else if (!link_rx_tvalid || link_rx_tready) begin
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

  typedef struct {
    logic [63:0] value;
    longint      cycle;
  } observed_t;

  observed_t obs [$];
  bit        packet_open;
  int        packet_line;
  int        status_seen [4];

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_tx_tready <= 1'b0;
    end else begin
      if (link_tx_tvalid && link_tx_tready) record_seen(link_tx_tdata, link_tx_tlast);
      link_tx_tready <= 1'b1;
    end
  end

  task automatic record_seen(logic [63:0] r, bit last);
    observed_t o;
    int line;
    if (last != r[60]) fail($sformatf("tlast %0d on a record with last bit %0d", last, r[60]));
    line = int'(r[59:40]);
    if (r[63:61] == 3'b001) begin
      if (packet_open && line != packet_line)
        fail($sformatf("event record of line %0d joins the open packet of line %0d", line, packet_line));
    end else if (r[63:61] == 3'b010) begin
      if (packet_open) fail($sformatf("status record inside the open packet of line %0d", packet_line));
      if (r[39:36] == 0 || r[39:36] > 3) fail($sformatf("status cause %0d", r[39:36]));
      status_seen[r[39:36]]++;
    end else begin
      fail($sformatf("record type %b", r[63:61]));
    end
    o.value = r;
    o.cycle = cyc;
    obs.push_back(o);
    packet_open = !last;
    packet_line = line;
  endtask

  // ----------------------------------------------------------------------------
  // Link protocol rules
  // ----------------------------------------------------------------------------

  tx_hold: assert property (@(posedge clk_link) disable iff (!rst_link_n)
      link_tx_tvalid && !link_tx_tready |=> link_tx_tvalid && $stable(link_tx_tdata) && $stable(link_tx_tlast))
    else $error("link_tx: tvalid, tdata or tlast changed before tready");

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
    stream_run = 4'hF;
    to_phase(STREAM_PHASE + 12);
    write1(16'h0000, 32'h0000_000F);
    rx_drain();
    to_phase(STREAM_PHASE);
    radius <= OUTER_RADIUS[15:0];
  endtask

  // ----------------------------------------------------------------------------
  // Trials
  // ----------------------------------------------------------------------------

  // Cycles from queuing a request to its arrival at the merge. It shifts
  // with the link clock's phase, so every attempt corrects it by its miss.
  int     latency;
  int     attempts;

  // Sends one request aimed at offset want from the next close, and checks
  // where its record falls among that line's records.
  task automatic trial(int want, bit by_tick, output bit hit);
    longint aim;
    longint sent;
    int     from;
    int     got;
    int     first;
    int     last;
    int     status;
    int     missing;
    string  kind;
    string  order;
    int     written_first;
    int     written_last;
    close_t c;
    bit     found;

    // The next close comes at the phase of the last one of the same kind.
    found = 0;
    for (int i = closes.size() - 1; i >= 0 && !found; i--) begin
      if (closes[i].by_tick == by_tick) begin
        c     = closes[i];
        found = 1;
      end
    end
    if (!found) fail("no earlier close to aim at");
    aim = c.cycle;
    while (aim - want - latency < cyc + 40) aim += 256;

    while (cyc < aim - want - latency && !finished) @(posedge clk_core);
    from   = obs.size();
    got    = requests;
    sent   = cyc;
    status_request();
    while (requests == got && !finished) begin
      @(posedge clk_core);
      if (cyc > sent + 200) fail("status request never reached the merge");
    end
    core_cycles(300);

    // the close nearest to the request
    found = 0;
    foreach (closes[i]) begin
      if (!found || (closes[i].cycle - request_at) ** 2 < (c.cycle - request_at) ** 2) c = closes[i];
      found = 1;
    end
    latency += int'((request_at - c.cycle) - want);
    hit = (request_at - c.cycle == want) && (c.by_tick == by_tick);
    attempts++;
    if (trace)
      $display("trace %0d request sent at %0d reached the merge at %0d, line %0d closed at %0d, offset %0d",
               cyc, sent, request_at, c.line, c.cycle, request_at - c.cycle);
    if (!hit) return;

    // the line's records and the requested record after the request
    first  = -1;
    last   = -1;
    status  = -1;
    missing = -1;
    for (int i = from; i < obs.size(); i++) begin
      logic [63:0] r;
      r = obs[i].value;
      if (r[63:61] == 3'b001 && int'(r[59:40]) == c.line) begin
        if (first < 0) first = i;
        last = i;
      end
      if (r[63:61] == 3'b010 && r[39:36] == 4'd1) begin
        if (status >= 0) fail("two requested status records for one request");
        status = i;
      end
      if (r[63:61] == 3'b010 && r[39:36] == 4'd2 && first >= 0 && missing < 0) missing = i;
    end
    if (status < 0) fail("requested status record not seen");
    if (first < 0) fail($sformatf("no event record of line %0d", c.line));
    if (last - first + 1 != 32 + ((status > first && status < last) ? 1 : 0))
      fail($sformatf("line %0d gave %0d records between its first and last, expected 32", c.line, last - first + 1));
    if (by_tick && missing < 0) fail($sformatf("no cause-2 record after line %0d", c.line));
    if (by_tick && missing > last) last = missing;
    // records of the line written to the event FIFO after its close
    written_first = -1;
    written_last  = -1;
    foreach (pushes[i]) begin
      logic [63:0] r;
      r = pushes[i].value;
      if (pushes[i].cycle < c.cycle || pushes[i].cycle > c.cycle + 100) continue;
      if ((r[63:61] == 3'b001 && int'(r[59:40]) == c.line) || (r[63:61] == 3'b010 && r[39:36] == 4'd2)) begin
        if (written_first < 0) written_first = pushes[i].cycle - c.cycle;
        written_last = pushes[i].cycle - c.cycle;
      end
    end
    if (written_last < 0 || written_last > WRITE_OUT)
      fail($sformatf("line %0d written out %0d cycles after its close, section 6.1 gives %0d at most",
                     c.line, written_last, WRITE_OUT));
    kind  = by_tick ? $sformatf("%0d cycles after tick L+2 at %0d", c.cycle - c.reference, c.reference)
                    : $sformatf("%0d cycles after its last result beat at %0d", c.cycle - c.reference, c.reference);
    order = (status < first) ? "status first, then the line's" : (status > last) ? "the line's, then status"
                                                               : "status inside the line";
    $display("trial offset %0d: line %0d closed at cycle %0d, %s, request at the merge at cycle %0d, records: %s, written %0d to %0d cycles after the close",
             want, c.line, c.cycle, kind, request_at, order, written_first, written_last);
    if (want <= 0 && status > first)
      fail($sformatf("record order differs from section 6.1: a request %0d cycles after the close of line %0d follows its records",
                     want, c.line));
    if (want >= 1 && status < last)
      fail($sformatf("record order differs from section 6.1: a request %0d cycles after the close of line %0d goes ahead of its records",
                     want, c.line));
  endtask

  task automatic offsets(bit by_tick);
    foreach (OFFSETS[i]) begin
      bit hit;
      int tries;
      hit   = 0;
      tries = 0;
      while (!hit && !finished) begin
        if (++tries > ATTEMPTS)
          fail($sformatf("request did not meet offset %0d in %0d attempts", OFFSETS[i], ATTEMPTS));
        trial(OFFSETS[i], by_tick, hit);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------------

  initial begin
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
      stream_beat[k]  = 0;
      sample_index[k] = 0;
    end
    stream_run     = '0;
    stream_live    = '0;
    packet_open    = 0;
    cyc            = 0;
    release_cycle  = 0;
    core_was_reset = 1;
    latency        = 8;
    requests       = 0;
    attempts       = 0;

    // Both resets fall before the first clock edge, so every flop is reset
    // before a clock reaches it.
    #0.05;
    rst_core_n = 0;
    rst_link_n = 0;
    #(20.0 * period_ns);

    bring_up();
    slots(FILL_SLOTS);
    offsets(0);

    // Channel 3 stops, so the following lines close at their second later
    // tick with channel 3 missing.
    stream_run[3] = 0;
    slots(3);
    offsets(1);

    slots(2);
    if (status_seen[2] == 0) fail("no cause-2 record after channel 3 stopped");
    $display("summary line_close: %0d records, status %0d/%0d/%0d, %0d lines closed, %0d attempts, %0d core cycles",
             obs.size(), status_seen[1], status_seen[2], status_seen[3], closes.size(), attempts, cyc);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1_000_000;
    fail("watchdog: run did not end within 1 ms");
  end

endmodule

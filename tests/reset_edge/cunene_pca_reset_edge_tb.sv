// ----------------------------------------------------------------------------
// cunene_pca_reset_edge_tb.sv : link ports at a core reset assertion
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cunene_pca_reset_edge_tb;

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  int     seed;
  bit     trace;
  real    period_ns;
  real    link_phase_ns;

  localparam real LINK_NS        = 10.0;
  localparam real RESET_NS       = 160.0;
  localparam int  READY_CYCLES   = 24;
  localparam int  RECORD_TIMEOUT = 2000;
  localparam int  BEATS_BEFORE   = 40;
  localparam int  FILL_RECORDS   = 24;
  localparam int  TAKEN_BEFORE   = 6;
  localparam int  QUIET_CYCLES   = 40;
  localparam int  PACKET_BEATS   = 8;

  // Assertion times after a clk_link rising edge. The bench expects exactly
  // 1 beat and 1 record taken after the assertion at every offset, not the
  // specified bound of 2. That bound covers an assertion that reaches the
  // port registers too late for the first edge, which takes the delay of
  // the reset path, and a zero-delay simulation has none.
  localparam real OFFSETS [4] = '{0.002, 1.0, 5.0, 9.0};
  localparam int  TAKEN_AFTER = 1;

  localparam int  CAUSE_REQUESTED = 1;
  localparam int  CAUSE_CLOSED    = 3;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_link;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        link_rx_tvalid;
  logic [31:0] link_rx_tdata;
  logic        link_rx_tlast;
  logic        link_rx_tready;
  logic        link_tx_tvalid;
  logic [63:0] link_tx_tdata;
  logic        link_tx_tlast;
  logic        link_tx_tready;
  logic [pca_pkg::SCAN_CHAINS-1:0] scan_out;

  // No count beats and a zero radius, so no tick comes and every record is
  // a status record.
  cunene_pca dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .cnt0_tvalid    (1'b0),
    .cnt0_tdata     ('0),
    .cnt0_tlast     (1'b0),
    .cnt1_tvalid    (1'b0),
    .cnt1_tdata     ('0),
    .cnt1_tlast     (1'b0),
    .cnt2_tvalid    (1'b0),
    .cnt2_tdata     ('0),
    .cnt2_tlast     (1'b0),
    .cnt3_tvalid    (1'b0),
    .cnt3_tdata     ('0),
    .cnt3_tlast     (1'b0),
    .radius         (16'h0000),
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
    forever #(LINK_NS / 2.0) clk_link = ~clk_link;
  end

  longint cyc;
  longint link_cyc;

  always @(posedge clk_core) cyc++;
  always @(posedge clk_link) link_cyc++;

  // ----------------------------------------------------------------------------
  // Failure and random numbers
  // ----------------------------------------------------------------------------

  // A rule miss is counted and the run goes on, so that one run lists every
  // case that fails. A stalled link ends the run at once.
  bit finished;
  int misses;

  task automatic miss(string text);
    misses++;
    $display("BENCH FAIL reset_edge: %s (link cycle %0d, %0t)", text, link_cyc, $time);
  endtask

  task automatic fail(string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL reset_edge: %s (link cycle %0d, %0t)", text, link_cyc, $time);
      $fatal(1, "reset edge bench failed");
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

  task automatic status_request();
    logic [31:0] none [$];
    send(32'h0200_0000, none);
  endtask

  task automatic rx_drain();
    int guard;
    guard = 0;
    while ((rx_q.size() > 0 || link_rx_tvalid) && !finished) begin
      @(posedge clk_link);
      guard++;
      if (guard > 20000) fail("inbound link stalled for good");
    end
  endtask

  // ----------------------------------------------------------------------------
  // Event link slave
  // ----------------------------------------------------------------------------

  bit          tx_ready;
  logic [63:0] records [$];

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_tx_tready <= 1'b0;
    end else begin
      if (link_tx_tvalid && link_tx_tready) begin
        if (link_tx_tlast != link_tx_tdata[60])
          fail($sformatf("tlast %0d on a record with last bit %0d", link_tx_tlast, link_tx_tdata[60]));
        if (link_tx_tdata[63:61] != 3'b010) fail($sformatf("record %h is not a status record", link_tx_tdata));
        records.push_back(link_tx_tdata);
      end
      link_tx_tready <= tx_ready;
    end
  end

  // An offered record stays, unchanged, until it is taken.
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      held_valid = 0;
    end else begin
      if (held_valid && (!link_tx_tvalid || link_tx_tdata != held_data || link_tx_tlast != held_last))
        miss("link_tx: tvalid, tdata or tlast changed before tready");
      held_valid = link_tx_tvalid && !link_tx_tready;
      held_data  = link_tx_tdata;
      held_last  = link_tx_tlast;
    end
  end

  task automatic next_record(output logic [63:0] r);
    int guard;
    guard = 0;
    while (records.size() == 0 && !finished) begin
      @(posedge clk_link);
      guard++;
      if (guard > RECORD_TIMEOUT) fail("status request not answered");
    end
    r = records.pop_front();
  endtask

  // ----------------------------------------------------------------------------
  // Edge monitor
  // ----------------------------------------------------------------------------

  // Values are sampled at each clk_link rising edge ahead of its updates, so
  // a transfer is tvalid && tready as sampled, and what an edge drives is
  // seen at the next one. Edge 1 is the first edge after the assertion.
  bit          watching;
  bit          in_reset;
  realtime     edge_time;
  realtime     assert_offset;
  int          edge_index;
  int          rx_beats;
  int          tx_taken;
  int          rx_taken_after;
  int          tx_taken_after;
  int          ready_edges;
  int          new_offers;
  int          first_ready_edge;
  int          first_offer_edge;
  logic [63:0] offered_at_assertion;
  bit          tx_valid_before;
  bit          tx_ready_before;
  bit          rx_taken_now;
  logic [31:0] rx_taken_data;
  logic [31:0] first_after_data;

  always @(posedge clk_link) begin
    bit rx_transfer;
    bit tx_transfer;
    bit new_offer;
    edge_time   = $realtime;
    rx_transfer = link_rx_tvalid && link_rx_tready && rst_link_n;
    tx_transfer = link_tx_tvalid && link_tx_tready && rst_link_n;
    new_offer   = link_tx_tvalid && (!tx_valid_before || tx_ready_before);
    if (rx_transfer) rx_beats++;
    if (tx_transfer) tx_taken++;
    rx_taken_now = rx_transfer;
    if (rx_transfer) rx_taken_data = link_rx_tdata;

    if (watching) begin
      edge_index++;
      if (rx_transfer) rx_taken_after++;
      if (rx_transfer && rx_taken_after == 1) first_after_data = link_rx_tdata;
      if (tx_transfer) tx_taken_after++;
      if (tx_transfer && trace) $display("trace edge %0d after the assertion takes %h", edge_index, link_tx_tdata);

      // ready and offers that edge 1 or a later one drove
      if (in_reset && edge_index >= 2 && link_rx_tready) begin
        ready_edges++;
        if (first_ready_edge < 0) first_ready_edge = edge_index - 1;
      end
      if (edge_index >= 2 && new_offer && link_tx_tdata[39:36] != CAUSE_CLOSED[3:0]) begin
        new_offers++;
        if (first_offer_edge < 0) first_offer_edge = edge_index - 1;
      end
    end

    tx_valid_before = link_tx_tvalid;
    tx_ready_before = link_tx_tready;
  end

  task automatic assert_core_reset(bit with_link);
    edge_index           = 0;
    rx_taken_after       = 0;
    tx_taken_after       = 0;
    ready_edges          = 0;
    new_offers           = 0;
    first_ready_edge     = -1;
    first_offer_edge     = -1;
    offered_at_assertion = link_tx_tdata;
    assert_offset        = $realtime - edge_time;
    rst_core_n           = 0;
    if (with_link) rst_link_n = 0;
    watching             = 1;
    in_reset             = 1;
  endtask

  task automatic release_resets();
    rst_core_n = 1;
    rst_link_n = 1;
    in_reset   = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------------

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic link_cycles(int n);
    repeat (n) @(posedge clk_link);
  endtask

  task automatic ready_after_release(string name);
    int n;
    n = 0;
    while (!link_rx_tready) begin
      @(posedge clk_link);
      n++;
      if (n > READY_CYCLES) begin
        miss($sformatf("%s: link_rx_tready not up %0d link cycles after the reset release", name, READY_CYCLES));
        return;
      end
    end
  endtask

  // The link works again when a request is answered by a requested record
  // with no packet error, which a beat of the cut packet taken as a header
  // would set.
  task automatic answered(string name);
    logic [63:0] r;
    rx_drain();
    status_request();
    next_record(r);
    if (r[39:36] != CAUSE_REQUESTED[3:0] || r[7])
      miss($sformatf("%s: record %h after the reset is not a requested record without packet error", name, r));
  endtask

  task automatic summary_lines(string name, bit with_rx);
    if (with_rx)
      $display("case %s: assertion at %.3f ns, %0d beats and %0d records taken after it, link_rx_tready high after %0d edges, %0d records newly offered",
               name, assert_offset, rx_taken_after, tx_taken_after, ready_edges, new_offers);
    else
      $display("case %s: assertion at %.3f ns, %0d records taken after it, %0d records newly offered",
               name, assert_offset, tx_taken_after, new_offers);
  endtask

  int cases;

  // ----------------------------------------------------------------------------
  // Inbound link at the assertion
  // ----------------------------------------------------------------------------

  // A threshold-table write of 256 beats keeps link_rx_tvalid high, and the
  // core reset falls at offset after the edge of a beat transfer, with ready
  // still high. Data beats carry opcode 0xA5, so any of them that the parser
  // took as a header after the reset would set the packet-error bit.
  task automatic rx_trial(real offset);
    logic [31:0] data [$];
    string       name;
    int          start;
    int          guard;

    name = $sformatf("link_rx, core reset %.3f ns after an edge", offset);
    for (int z = 0; z < 256; z++) data.push_back({8'hA5, 8'(z), 16'h0101});
    start = rx_beats;
    send(32'h0100_0100, data);

    guard = 0;
    forever begin
      @(posedge clk_link);
      #(offset);
      if (rx_beats - start >= BEATS_BEFORE && link_rx_tvalid && link_rx_tready) break;
      guard++;
      if (guard > 1000) fail($sformatf("%s: the write packet did not flow", name));
    end
    assert_core_reset(0);
    #(RESET_NS);
    release_resets();
    cases++;
    summary_lines(name, 1);

    if (rx_taken_after != TAKEN_AFTER)
      miss($sformatf("link ports differ from section 7: %s, %0d beats taken after the assertion, expected %0d",
                     name, rx_taken_after, TAKEN_AFTER));
    if (ready_edges > 0)
      miss($sformatf("link ports differ from section 7: %s, link_rx_tready high after edge %0d",
                     name, first_ready_edge));
    ready_after_release(name);
    watching = 0;
    if (new_offers > 0)
      miss($sformatf("link ports differ from section 7: %s, %0d records newly offered after edge %0d",
                     name, new_offers, first_offer_edge));
    answered(name);
  endtask

  // ----------------------------------------------------------------------------
  // Event link at the assertion
  // ----------------------------------------------------------------------------

  // Requests answered while tready is low fill the event FIFO, so that once
  // tready rises a record is offered in every cycle. The core reset falls at
  // offset after an edge with a record offered, and after it only that
  // record may be taken. With stall, tready is low at the assertion and for
  // a few cycles after it.
  task automatic tx_trial(real offset, bit stall, bit with_link);
    string       name;
    int          start;
    int          guard;

    name = "link_tx";
    if (stall) name = {name, " with tready low"};
    name = {name, with_link ? string'(", both resets") : string'(", core reset")};
    name = {name, $sformatf(" %.3f ns after an edge", offset)};
    tx_ready = 0;
    link_cycles(4);
    for (int i = 0; i < FILL_RECORDS; i++) status_request();
    rx_drain();
    core_cycles(40 * FILL_RECORDS);

    start    = tx_taken;
    tx_ready = 1;
    guard    = 0;
    forever begin
      @(posedge clk_link);
      if (stall && tx_taken - start >= TAKEN_BEFORE) tx_ready = 0;
      #(offset);
      if (tx_taken - start >= TAKEN_BEFORE && link_tx_tvalid && (link_tx_tready != stall)) break;
      guard++;
      if (guard > 1000) fail($sformatf("%s: records did not flow", name));
    end
    assert_core_reset(with_link);
    if (stall) begin
      link_cycles(5);
      tx_ready = 1;
    end
    #(RESET_NS);
    release_resets();

    // Nothing from before the reset is offered once it is released.
    ready_after_release(name);
    link_cycles(QUIET_CYCLES);
    watching = 0;
    cases++;
    summary_lines(name, 0);

    if (new_offers > 0)
      miss($sformatf("link ports differ from section 7: %s, %0d records newly offered after edge %0d",
                     name, new_offers, first_offer_edge));
    if (!with_link && tx_taken_after != TAKEN_AFTER)
      miss($sformatf("link ports differ from section 7: %s, %0d records taken after the assertion, expected %0d",
                     name, tx_taken_after, TAKEN_AFTER));
    if (!with_link && records.size() > 0 && records[records.size() - 1] != offered_at_assertion)
      miss($sformatf("link ports differ from section 7: %s, record %h taken after the assertion, %h was offered",
                     name, records[records.size() - 1], offered_at_assertion));
    records.delete();
    answered(name);
  endtask

  // ----------------------------------------------------------------------------
  // Packet state at the assertion
  // ----------------------------------------------------------------------------

  task automatic wait_record(output bit found, output logic [63:0] r);
    int guard;
    guard = 0;
    while (records.size() == 0 && guard < RECORD_TIMEOUT) begin
      @(posedge clk_link);
      guard++;
    end
    found = (records.size() > 0);
    if (found) r = records.pop_front();
  endtask

  // A write packet P ends with tlast at the last edge ahead of the assertion.
  // With cut, the header of a write Q to CHAN_ENABLE and TICK_SCALE is the
  // beat taken at the first edge after it, and Q's two data beats, offered
  // again after the flush, must be discarded up to and including Q's tlast.
  // Request R behind Q is then answered without packet error. Without cut,
  // P's tlast is the beat taken at the first edge, nothing is discarded, and
  // request Q behind P is answered. Data beats carry opcode 0xA5, so a data
  // beat taken as a header sets the packet error.
  task automatic packet_trial(bit cut, real offset);
    logic [31:0] data [$];
    logic [31:0] write_data [$];
    logic [31:0] trigger;
    logic [31:0] first;
    logic [63:0] r;
    string       name;
    int          guard;
    bit          found;

    name = cut ? "next header at the first edge" : "tlast at the first edge";
    name = {name, $sformatf(", core reset %.3f ns after an edge", offset)};
    records.delete();

    for (int z = 0; z < PACKET_BEATS; z++) data.push_back({8'hA5, 8'(z), 16'h0202});
    send(32'h0100_0180, data);
    if (cut) begin
      write_data.push_back({8'hA5, 8'h00, 16'h0000});
      write_data.push_back({8'hA5, 8'h01, 16'h0100});
      send(32'h0100_0000, write_data);
      trigger = data[PACKET_BEATS - 1];
      first   = 32'h0100_0000;
    end else begin
      trigger = data[PACKET_BEATS - 2];
      first   = data[PACKET_BEATS - 1];
    end
    status_request();

    // beat taken at this edge and beat offered for the next one
    guard = 0;
    forever begin
      @(posedge clk_link);
      #(offset);
      if (rx_taken_now && rx_taken_data == trigger && link_rx_tvalid && link_rx_tready
          && link_rx_tdata == first) break;
      guard++;
      if (guard > 1000) fail($sformatf("%s: the packets did not line up at the assertion", name));
    end
    assert_core_reset(0);
    #(RESET_NS);
    release_resets();
    if (rx_taken_after != TAKEN_AFTER)
      miss($sformatf("link ports differ from section 7: %s, %0d beats taken after the assertion, expected %0d",
                     name, rx_taken_after, TAKEN_AFTER));
    else if (first_after_data != first)
      fail($sformatf("%s: beat %h taken at the first edge, %h was offered", name, first_after_data, first));
    ready_after_release(name);
    watching = 0;

    wait_record(found, r);
    cases++;
    if (found)
      $display("case %s: %0d beats taken after the assertion, record %h (cause %0d, packet error %0d)",
               name, rx_taken_after, r, r[39:36], r[7]);
    else
      $display("case %s: %0d beats taken after the assertion, no record", name, rx_taken_after);

    if (!found)
      miss($sformatf("link ports differ from section 7: %s, the request behind %s was not answered",
                     name, cut ? "the cut packet" : "the ended packet"));
    else if (r[39:36] != CAUSE_REQUESTED[3:0] || r[7])
      miss($sformatf("link ports differ from section 7: %s, record %h is not a requested record without packet error",
                     name, r));
    answered(name);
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

    rst_core_n = 1;
    rst_link_n = 1;
    tx_ready   = 1;
    cyc        = 0;
    link_cyc   = 0;
    misses     = 0;
    cases      = 0;

    // Both resets fall before the first clock edge, so every flop is reset
    // before a clock reaches it.
    #0.05;
    rst_core_n = 0;
    rst_link_n = 0;
    #(RESET_NS);
    rst_core_n = 1;
    rst_link_n = 1;
    ready_after_release("bring-up");
    answered("bring-up");

    foreach (OFFSETS[i]) rx_trial(OFFSETS[i]);
    foreach (OFFSETS[i]) tx_trial(OFFSETS[i], 0, 0);
    tx_trial(5.0, 1, 0);
    tx_trial(5.0, 0, 1);
    packet_trial(1, 5.0);
    packet_trial(0, 1.0);

    $display("summary reset_edge: %0d cases, %0d misses, link phase %.3f ns, %0d link cycles",
             cases, misses, link_phase_ns, link_cyc);
    finished = 1;
    if (misses > 0) $fatal(1, "reset edge bench failed");
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: run did not end within 2 ms");
  end

endmodule

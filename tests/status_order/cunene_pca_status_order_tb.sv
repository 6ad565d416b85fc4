// ----------------------------------------------------------------------------
// cunene_pca_status_order_tb.sv : status records against neighbouring packets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cunene_pca_status_order_tb;

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  int     seed;
  bit     trace;
  real    period_ns;
  real    link_phase_ns;

  localparam real RESET_NS       = 160.0;
  localparam int  SECOND_REQUEST = 200;
  localparam int  RECORD_TIMEOUT = 2000;

  // event FIFO and the records that the link side holds beyond it
  localparam int  FIFO_RECORDS   = 256;
  localparam int  LINK_RECORDS   = 3;
  localparam int  FILL_REQUESTS  = FIFO_RECORDS + LINK_RECORDS + 3;
  localparam int  SCALE_WRITES   = 24;
  localparam int  FILL_TIMEOUT   = 20000;
  localparam int  QUIET_CYCLES   = 50;

  // record fields of interface specification, section 6.2
  localparam int  PACKET_ERROR_BIT = 7;
  localparam int  DROPPED_LOW      = 8;
  localparam int  CAUSE_REQUESTED  = 1;

  // packets placed next to a request
  typedef enum int { BAD_OPCODE, UNMAPPED_WRITE, STATUS_CLEAR, GAIN_WRITE } packet_t;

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

  // No count beats and a zero radius, so no tick comes and the records are
  // the requested ones alone.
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
    forever #5.0 clk_link = ~clk_link;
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
    $display("BENCH FAIL status_order: %s (core cycle %0d, %0t)", text, cyc, $time);
  endtask

  task automatic fail(string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL status_order: %s (core cycle %0d, %0t)", text, cyc, $time);
      $fatal(1, "status order bench failed");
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
  longint   header_at [$];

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

  // link cycle of every header transfer, to show how close the packets came
  bit rx_in_packet;

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rx_in_packet = 0;
    end else if (link_rx_tvalid && link_rx_tready) begin
      if (!rx_in_packet) header_at.push_back(link_cyc);
      rx_in_packet = !link_rx_tlast;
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

  function automatic int chan_addr(int k, int local_addr);
    return 16'h1000 + 16'h0400 * k + local_addr;
  endfunction

  task automatic status_request();
    logic [31:0] none [$];
    send(32'h0200_0000, none);
  endtask

  // Channel 0 is enabled, so a GAIN write to it is dropped and sets its
  // configuration-error bit. 0x00F0 is not in the address map.
  task automatic packet(packet_t kind);
    logic [31:0] none [$];
    case (kind)
      BAD_OPCODE:     send(32'hFF00_0000, none);
      UNMAPPED_WRITE: write1(16'h00F0, 32'h1234_5678);
      STATUS_CLEAR:   write1(chan_addr(0, 16'h111), 32'h0000_0007);
      GAIN_WRITE:     write1(chan_addr(0, 16'h000), 32'h4040_4040);
    endcase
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
  // Event link monitor
  // ----------------------------------------------------------------------------

  bit          tx_ready;
  logic [63:0] records [$];

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_tx_tready <= 1'b0;
    end else begin
      if (link_tx_tvalid && link_tx_tready) begin
        logic [63:0] r;
        r = link_tx_tdata;
        if (link_tx_tlast != r[60]) fail($sformatf("tlast %0d on a record with last bit %0d", link_tx_tlast, r[60]));
        if (r[63:61] != 3'b010 || r[39:36] != CAUSE_REQUESTED[3:0])
          fail($sformatf("record %h is not a requested status record", r));
        if (trace) $display("trace link %0d record %h", link_cyc, r);
        records.push_back(r);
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
        fail("link_tx: tvalid, tdata or tlast changed before tready");
      held_valid = link_tx_tvalid && !link_tx_tready;
      held_data  = link_tx_tdata;
      held_last  = link_tx_tlast;
    end
  end

  task automatic next_record(output logic [63:0] r);
    int guard;
    guard = 0;
    while (records.size() == 0 && !finished) begin
      @(posedge clk_core);
      guard++;
      if (guard > RECORD_TIMEOUT) fail("status request not answered");
    end
    r = records.pop_front();
  endtask

  // ----------------------------------------------------------------------------
  // Bring-up
  // ----------------------------------------------------------------------------

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic bring_up();
    logic [31:0] data [$];
    logic [63:0] r;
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
        n++;
        if (n > 24) fail("link_rx_tready not up 24 link cycles after reset");
      end
    end

    // thresholds, then channel 0's tables and its enable
    for (int z = 0; z < 256; z++) data.push_back(32'h4040_4040);
    write(16'h0100, data);

    // The dead-time table is written although it resets to the identity,
    // because in two-state simulation the synchronized reset starts low
    // and the table's clock-gated entries then never see a reset edge.
    data.delete();
    for (int s = 0; s < 16; s++) data.push_back({8'h00, 8'd1, 4'h0, 12'(16 * s)});
    write(chan_addr(0, 16'h100), data);
    data.delete();
    for (int n = 0; n < 256; n++) data.push_back(32'h8080_8080);
    write(chan_addr(0, 16'h000), data);
    write1(16'h0000, 32'h0000_0001);
    rx_drain();
    core_cycles(64);

    // A request after bring-up shows no error of any kind.
    status_request();
    next_record(r);
    if (r[PACKET_ERROR_BIT] || r[19:16] != 0)
      miss($sformatf("record %h after bring-up shows an error", r));
  endtask

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  function automatic string packet_name(packet_t kind);
    case (kind)
      BAD_OPCODE:     return "unknown opcode";
      UNMAPPED_WRITE: return "write to 0x00F0";
      STATUS_CLEAR:   return "STATUS_CLEAR write";
      default:        return "GAIN write to enabled channel 0";
    endcase
  endfunction

  // The bit that a packet moves: the packet-error bit, or the
  // configuration-error bit of channel 0 (record bit 16).
  function automatic bit moved_bit(packet_t kind, logic [63:0] r);
    return (kind == STATUS_CLEAR || kind == GAIN_WRITE) ? r[16] : r[PACKET_ERROR_BIT];
  endfunction

  int cases;

  // The packet moves the bit from old_value to new_value. A request with the
  // packet in the link cycle just ahead of or behind it, and a second request
  // about 200 cycles later, must give records that show only the packets
  // ahead of each request. The first requested record clears the packet-error
  // bit, and only STATUS_CLEAR clears the configuration error.
  task automatic trial(packet_t kind, bit ahead);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] r;
    bit          old_value;
    bit          new_value;
    bit          want_first;
    bit          want_second;
    bit          sticky;
    longint      gap;
    int          headers;
    string       name;

    sticky      = (kind == STATUS_CLEAR || kind == GAIN_WRITE);
    old_value   = (kind == STATUS_CLEAR);
    new_value   = (kind != STATUS_CLEAR);
    want_first  = ahead ? new_value : old_value;
    want_second = (ahead && !sticky) ? 1'b0 : new_value;
    name        = {packet_name(kind), ahead ? string'(" ahead of") : string'(" behind"), " the request"};

    // known starting bits, read back by a request that clears the packet error
    write1(chan_addr(0, 16'h111), 32'h0000_0007);
    if (old_value) packet(GAIN_WRITE);
    rx_drain();
    core_cycles(20);
    status_request();
    next_record(r);
    if (r[16] != old_value || r[PACKET_ERROR_BIT])
      fail($sformatf("record %h does not show the starting bits (configuration error %0d, packet error 0)",
                     r, old_value));
    core_cycles(40);

    // packet and request in consecutive link cycles
    headers = header_at.size();
    if (ahead) packet(kind);
    status_request();
    if (!ahead) packet(kind);
    rx_drain();
    if (header_at.size() != headers + 2) fail("a header transfer was not seen");
    gap = header_at[headers + 1] - header_at[headers];
    if (ahead && kind != BAD_OPCODE) gap--;
    if (gap != 1) fail($sformatf("packet and request were %0d link cycles apart, not 1", gap));
    core_cycles(SECOND_REQUEST);
    status_request();
    next_record(first);
    next_record(second);
    cases++;

    $display("case %s: first record %h (bit %0d), second record %h (bit %0d)",
             name, first, moved_bit(kind, first), second, moved_bit(kind, second));
    if (moved_bit(kind, first) != want_first)
      miss($sformatf("record differs from section 6.2: with the %s, the first record gives %0d, expected %0d",
                     name, moved_bit(kind, first), want_first));
    if (moved_bit(kind, second) != want_second)
      miss($sformatf("record differs from section 6.2: with the %s, the second record gives %0d, expected %0d",
                     name, moved_bit(kind, second), want_second));
    core_cycles(40);
  endtask

  // ----------------------------------------------------------------------------
  // Request at a full event FIFO
  // ----------------------------------------------------------------------------

  function automatic int dropped_count(logic [63:0] r);
    return int'(r[DROPPED_LOW +: 8]);
  endfunction

  // Requests answered while link_tx_tready is low fill the event FIFO and the
  // link side, and three more are dropped so that the FIFO is surely full.
  // An unknown opcode then sets the packet error, and a request meets the
  // full FIFO with a STATUS_CLEAR write and a second request behind it. Both
  // requests' records are dropped, so neither clears the packet error or the
  // dropped count, and the STATUS_CLEAR still clears the configuration error
  // that a GAIN write set before the fill. The TICK_SCALE writes behind them
  // are more beats than the inbound FIFO holds, so they are all taken only
  // if the parser moves on while the FIFO is still full.
  task automatic full_fifo_trial();
    logic [63:0] last_stored;
    logic [63:0] answer;
    logic [63:0] next;
    int          stored;
    int          want_dropped;
    int          guard;
    int          quiet;
    string       name;

    name = "request, STATUS_CLEAR write and request at a full event FIFO";

    // configuration error of channel 0 set, packet error cleared
    packet(GAIN_WRITE);
    rx_drain();
    core_cycles(20);
    status_request();
    next_record(answer);
    if (!answer[16] || answer[PACKET_ERROR_BIT] || dropped_count(answer) != 0)
      fail($sformatf("record %h does not show the starting bits (configuration error 1, packet error 0, none dropped)",
                     answer));
    core_cycles(40);

    // fill, then the packets that meet the full FIFO
    tx_ready = 0;
    repeat (4) @(posedge clk_link);
    for (int i = 0; i < FILL_REQUESTS; i++) status_request();
    packet(BAD_OPCODE);
    status_request();
    packet(STATUS_CLEAR);
    status_request();
    for (int i = 0; i < SCALE_WRITES; i++) write1(16'h0001, 32'h0000_0100);

    guard = 0;
    while ((rx_q.size() > 0 || link_rx_tvalid) && guard < FILL_TIMEOUT) begin
      @(posedge clk_link);
      guard++;
    end
    if (guard >= FILL_TIMEOUT)
      miss($sformatf("record differs from section 6.2: %s, the parser stalled with %0d beats still to send",
                     name, rx_q.size() + link_rx_tvalid));
    core_cycles(100);
    if (records.size() != 0) fail("records were taken while link_tx_tready was low");

    // drain
    tx_ready = 1;
    quiet    = 0;
    while (quiet < QUIET_CYCLES) begin
      int count;
      count = records.size();
      @(posedge clk_link);
      quiet = (records.size() == count) ? quiet + 1 : 0;
    end
    stored = records.size();
    if (stored < FIFO_RECORDS || stored > FIFO_RECORDS + LINK_RECORDS)
      miss($sformatf("event FIFO differs from section 6.3: %s, %0d records stored with link_tx_tready low",
                     name, stored));
    if (stored == 0) fail("no record was stored with link_tx_tready low");
    last_stored = records[stored - 1];
    records.delete();
    if (!last_stored[16] || last_stored[PACKET_ERROR_BIT] || dropped_count(last_stored) != 0)
      miss($sformatf("record differs from section 6.2: %s, last stored record %h shows a later packet",
                     name, last_stored));

    // answers after the drain
    want_dropped = FILL_REQUESTS - stored + 2;
    status_request();
    next_record(answer);
    status_request();
    next_record(next);
    cases++;

    $display("case %s: %0d records stored, last %h, answer %h (dropped %0d, packet error %0d, configuration error %0d), next %h",
             name, stored, last_stored, answer, dropped_count(answer), answer[PACKET_ERROR_BIT], answer[16], next);
    if (dropped_count(answer) != want_dropped)
      miss($sformatf("record differs from section 6.2: %s, the answer after the drain counts %0d dropped, expected %0d",
                     name, dropped_count(answer), want_dropped));
    if (!answer[PACKET_ERROR_BIT])
      miss($sformatf("record differs from section 6.2: %s, the answer after the drain shows no packet error", name));
    if (answer[16])
      miss($sformatf("record differs from section 6.2: %s, the STATUS_CLEAR write behind the request did not take effect",
                     name));
    if (dropped_count(next) != 0 || next[PACKET_ERROR_BIT])
      miss($sformatf("record differs from section 6.2: %s, the next record %h was not cleared by the answer", name, next));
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
    #(20.0 * period_ns);

    bring_up();
    for (int ahead = 0; ahead < 2; ahead++) begin
      trial(BAD_OPCODE, ahead);
      trial(UNMAPPED_WRITE, ahead);
      trial(STATUS_CLEAR, ahead);
      trial(GAIN_WRITE, ahead);
    end
    full_fifo_trial();

    $display("summary status_order: %0d cases, %0d misses, link phase %.3f ns, %0d core cycles",
             cases, misses, link_phase_ns, cyc);
    finished = 1;
    if (misses > 0) $fatal(1, "status order bench failed");
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1_000_000;
    fail("watchdog: run did not end within 1 ms");
  end

endmodule

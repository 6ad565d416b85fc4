// ----------------------------------------------------------------------------
// cunene_pca_runs.svh : runs of the top-level testbench
// ----------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Shared steps
  // ----------------------------------------------------------------------------

  // reset, configure, stream on all channels, enable and tick every slot
  task automatic start_detection(int gain_style, bit random_deadtime,
                                 int haze_shift, int thr_shift);
    bring_up(gain_style, random_deadtime, haze_shift, thr_shift);
    start_streams(4'hF, STREAM_PHASE);
    enable_safely(4'hF);
    set_radius(OUTER_RADIUS);
  endtask

  // A status request read between two sample boundaries of the streams. The
  // next packet waits until the record has surely been built, because the
  // model knows that time only to within 112 cycles and would otherwise let
  // the record show the next packet's effect.
  task automatic status_between_boundaries();
    to_phase(STREAM_PHASE + 20);
    status_request();
    rx_drain();
    core_cycles(120);
  endtask

  task automatic clear_status(int k, int bits);
    write1(chan_addr(k, 16'h111), bits);
  endtask

  task automatic queue_sample(int k, int beats, bit last, int gap);
    sample_plan_t s;
    s.beats       = beats;
    s.last        = last;
    s.gap         = gap;
    s.bright_beat = -1;
    plan[k].push_back(s);
  endtask

  // ----------------------------------------------------------------------------
  // test=workload
  // ----------------------------------------------------------------------------

  // The sample period is measured at the event link: every line answered by all
  // four channels at all 32 columns is one completed sample per channel, and
  // sample_cycles is the core cycles between the first records of the first
  // and last such lines over the number of completed lines between them.
  task automatic run_workload();
    int first_line;
    int last_line;
    int complete;
    longint span;
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(36);
    first_line = -1;
    foreach (line_first[l]) if (line_full[l] == 4'hF && line_records[l] == 32) first_line = l;
    slots(40);
    if (first_line < 0) fail("no line with every column over threshold after the fill");
    last_line = first_line;
    complete  = 0;
    foreach (line_first[l]) begin
      if (l > first_line && line_full[l] == 4'hF && line_records[l] == 32) begin
        complete++;
        if (l > last_line) last_line = l;
      end
    end
    if (complete < 30) fail($sformatf("only %0d complete lines in 40 slots", complete));
    span = line_first[last_line] - line_first[first_line];
    $display("FIGURE sample_cycles %0d", (span + complete / 2) / complete);
  endtask

  // ----------------------------------------------------------------------------
  // test=gains
  // ----------------------------------------------------------------------------

  // Gains and dead-time segments differ by beat, lane and channel. Then
  // DETECT is rewritten while a line is being released; the line keeps the
  // value it took at its first word.
  task automatic run_gains();
    int haze_shift [4];
    int thr_shift [4];
    haze_shift = '{2, 1, 5, 0};
    thr_shift  = '{7, 7, 7, 7};
    data_mode = DATA_RANDOM;
    for (int k = 0; k < 4; k++) threshold_code[k] = 8'd8 + 8'd9 * k;
    bring_up(2, 1, haze_shift[0], thr_shift[0]);
    for (int k = 1; k < 4; k++) write_detect(k, haze_shift[k], thr_shift[k]);

    // one segment rewritten alone, after the segments above it
    for (int k = 0; k < 4; k++) write1(chan_addr(k, 16'h108), {8'h00, 8'd40 + 8'(k), 4'h0, 12'd300});
    rx_drain();
    start_streams(4'hF, STREAM_PHASE);
    enable_safely(4'hF);
    set_radius(OUTER_RADIUS);
    slots(40);

    for (int round = 0; round < 8; round++) begin
      int k;
      k = round % 4;
      to_phase(STREAM_PHASE + 6);
      write_detect(k, haze_shift[k], (round < 4) ? 0 : thr_shift[k]);
      rx_drain();
      slots(1);
    end

    // channel 1 stops for a slot after the first words of a release, and the
    // write lands before the rest of the line
    to_phase(STREAM_PHASE + 1);
    stream_pause[1] = 1;
    write_detect(1, haze_shift[1], 0);
    rx_drain();
    to_phase(STREAM_PHASE + 1);
    stream_pause[1] = 0;
    slots(3);
    write_detect(1, haze_shift[1], thr_shift[1]);
    rx_drain();
    slots(3);

    // Bright patch on channels 0 and 1. Channel 0's segment 15 reaches the
    // 4,095 clamp, so with gains above 64 its accumulators saturate at 65,535
    // and the clipped integrals pass through the haze and the sums.
    for (int k = 0; k < 2; k++) begin
      bright_from[k] = sample_index[k] + 1;
      bright_to[k]   = sample_index[k] + 25;
    end
    slots(60);

    // Each channel in turn stops for a slot after the first words of a
    // release, and the sample is then cut after beat 7. The channel sends the
    // rest of the line and the whole next line as one burst of 14 result
    // beats, while the other three channels send the next line, and every
    // beat must be filed.
    for (int k = 0; k < 4; k++) begin
      to_phase(STREAM_PHASE + 1);
      stream_pause[k] = 1;
      current[k].beats = 8;
      core_cycles(8);
      to_phase(STREAM_PHASE + 1);
      stream_pause[k] = 0;
      slots(4);
    end
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=fill
  // ----------------------------------------------------------------------------

  task automatic run_fill();
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(38);

    // Disable and enable again, four times. Each round takes 37 ticks, so
    // the 33rd line of every refill lands in each of the channel's four line
    // slots once.
    for (int round = 0; round < 4; round++) begin
      enable_safely(4'h0);
      slots(3);
      enable_safely(4'hF);
      slots(37);
    end
    slots(1);

    // core reset alone; thresholds and gains are kept
    set_radius(0);
    stream_run = '0;
    slots(2);
    to_phase(60);
    #0.7;
    pulse_core(RESET_NS);
    wait_ready();
    write1(16'h0001, OUTER_SCALE);
    for (int k = 0; k < 4; k++) write_detect(k, 4, 0);
    rx_drain();
    start_streams(4'hF, STREAM_PHASE);
    enable_safely(4'hF);
    set_radius(OUTER_RADIUS);
    slots(38);
  endtask

  // ----------------------------------------------------------------------------
  // test=reconfig
  // ----------------------------------------------------------------------------

  task automatic run_reconfig();
    int        offset;
    int        skip;
    bit [16:0] reached;
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(2);

    // a gain write to an enabled channel is dropped and flagged
    write1(chan_addr(0, 5), 32'h0102_0304);
    rx_drain();
    status_between_boundaries();
    clear_status(0, 4);
    status_between_boundaries();

    // Channels 2 and 3 stop in mid-sample, then are disabled. Both stay
    // applied through the first 1,024 idle cycles. The held write completes
    // once the idle time has applied the disable.
    to_phase(STREAM_PHASE + 100);
    stream_pause[3] = 1;
    stream_pause[2] = 1;
    enable_safely(4'h3);
    core_cycles(400);
    status_request();
    rx_drain();
    write1(chan_addr(3, 7), 32'h4050_6070);
    status_request();
    rx_drain();
    core_cycles(1300);
    status_between_boundaries();
    to_phase(STREAM_PHASE + 99);
    stream_pause[3] = 0;
    stream_pause[2] = 0;

    // Disable, 256 gain words and enable back to back, at eight phases of the
    // sample, then with the disable word reaching the channel in each cycle
    // from 8 before to 8 after its sample boundary. The round turns through
    // channels 0 to 2, so each new map is used for more than 34 lines, past
    // the fill, before the channel is rewritten.
    if (!$value$plusargs("sweep_skip=%d", skip)) skip = 99;
    reached = '0;
    for (int j = 0; j < 25; j++) begin
      int k;
      int d;
      longint boundary;
      k = j % 3;
      d = j - 16;
      if (j < 8) begin
        to_phase((STREAM_PHASE + 32 * j) % 256);
      end else if (d == skip) begin
        continue;
      end else begin
        to_phase(int'((beat0_cycle[k] - release_cycle + 256 - 60) % 256));
        boundary = beat0_cycle[k];
        while (boundary <= cyc) boundary += 256;
        rx_aim      = boundary + d - ENABLE_CROSSING;
        rx_aim_word = rx_sent + 1;
      end
      write_enable(4'h7 & ~(4'h1 << k));
      write_gains(k, 3 + j);
      write_enable(4'h7);
      rx_drain();
      if (j >= 8) begin
        boundary = rx_aim - d + ENABLE_CROSSING;
        if ((boundary - beat0_cycle[k]) % 256 != 0)
          fail($sformatf("aimed boundary %0d is not one of channel %0d", boundary, k));
        offset = int'(rx_crossed + ENABLE_CROSSING - boundary);
        if (trace) $display("trace %0d disable word of channel %0d at boundary %0d offset %0d", cyc, k, boundary, offset);
        if (offset >= -8 && offset <= 8) reached[offset + 8] = 1;
      end
      status_between_boundaries();
      slots(10);
    end
    $display("reconfig: disable word at %0d of 17 cycles round the boundary, %0d aims moved on a sample",
             $countones(reached), rx_aim_retries);
    if (reached != '1)
      fail($sformatf("disable word missed boundary offsets %b (bit 0 is 8 cycles before)", ~reached));
    slots(24);
    enable_safely(4'hF);
    status_between_boundaries();
    slots(38);
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=stall
  // ----------------------------------------------------------------------------

  task automatic run_stall();
    int gap_start;
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);

    // channel 0 enabled and disabled at random phases, then next to the tick
    for (int i = 0; i < 4; i++) begin
      to_phase(rnd_range(0, 255));
      write_enable((i % 2 == 0) ? 4'hE : 4'hF);
      rx_drain();
      status_between_boundaries();
      slots(1);
    end
    to_phase(256 - 16);
    write_enable(4'hE);
    rx_drain();
    status_between_boundaries();
    slots(1);
    to_phase(256 - 12);
    write_enable(4'hF);
    rx_drain();
    status_between_boundaries();
    slots(36);

    // channel 1 stalled for 300 cycles in mid-sample
    to_phase(200);
    stream_pause[1] = 1;
    core_cycles(300);
    stream_pause[1] = 0;
    slots(4);
    status_between_boundaries();
    clear_status(1, 1);

    // Channel 3 stopped while enabled; its lines close at the second later
    // tick. It stays stopped until the tag of its pending line is open again
    // for a newer line, which must not take the late results. The stop is
    // repeated so that the late line falls in each of the channel's four
    // line slots, which turn by one for every five slots between stops.
    for (int stop = 0; stop < 4; stop++) begin
      to_phase(200);
      stream_pause[3] = 1;
      core_cycles(956);
      to_phase(199);
      stream_pause[3] = 0;
      slots(5);
    end

    // channel 1 paused for 1,100 cycles with a tick pending
    to_phase(60);
    stream_pause[1] = 1;
    core_cycles(1100);
    stream_pause[1] = 0;
    slots(4);
    status_between_boundaries();

    // Channel 2 moved ahead of the tick, then one idle cycle after each of 300
    // samples. It drifts a cycle a sample against the ticks, so the boundary
    // passes the tick once and the channel reports an overrun again.
    to_phase(STREAM_PHASE - 1);
    stream_pause[2] = 1;
    core_cycles(120);
    stream_pause[2] = 0;
    slots(2);
    status_between_boundaries();
    clear_status(2, 1);
    status_between_boundaries();
    stream_gap[2] = 1;
    gap_start     = sample_index[2];
    while (sample_index[2] < gap_start + 300 && !finished) slots(1);
    stream_gap[2] = 0;
    slots(3);
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=framing
  // ----------------------------------------------------------------------------

  // short samples: beats 0 and 1 with a tick applied at their start, beats
  // 248 to 250 with the next tick pending at their end; then the same with
  // no tick in the slot
  task automatic framing_round(int b0, int b1, int b2, int b3, int gap);
    to_phase(60);
    queue_sample(0, b0 + 1, 1, gap);
    queue_sample(1, b1 + 1, 1, gap);
    queue_sample(2, b2 + 1, 1, gap);
    queue_sample(3, b3 + 1, 1, gap);
    slots(3);
  endtask

  // A line released across 61 short samples, so the next tick waits while
  // five of its words are still to be released. A thr_shift of 0 to 15 is
  // written to DETECT after the line's first word and must apply only from
  // the next line, although group 0 passes again in every short sample.
  task automatic framing_long_release(int k, int thr_shift);
    to_phase(60);
    for (int n = 0; n < 60; n++) queue_sample(k, 3, 1, 0);
    queue_sample(k, 76, 1, 0);
    if (thr_shift >= 0) begin
      to_phase(STREAM_PHASE + 24);
      write_detect(k, 4, thr_shift);
      rx_drain();
    end
    slots(3);
    if (thr_shift >= 0) begin
      to_phase(STREAM_PHASE + 20);
      write_detect(k, 4, 0);
      rx_drain();
      slots(1);
    end
  endtask

  // Line tails against the second later tick. In each round a channel
  // releases groups 0 to 5 of line L in a 6-beat sample and stays idle while
  // tick L+1 arrives. An 8-beat sample then releases groups 6 and 7, with its
  // last beat captured `tail` cycles before the slot of tick L+2, and the
  // next beat applies L+1 at once, so L+2 is taken while the last results of
  // L are still in the detector. Stage 31 of L is bright, so a tail that left
  // with the tag of L+2 would raise the peak sums of L+2. A short sample
  // brings the channel back to its phase for the next round. Over 20 rounds
  // each channel takes every tail from -6 to 13 once, in an order of its own.
  task automatic framing_late_tails();
    localparam int ROUNDS = 20;
    longint slot_start;
    longint beat0 [4];
    to_phase(60);
    slot_start = cyc - 60;

    // beat 0 of the first 6-beat sample, after the running sample and the
    // bright one
    for (int k = 0; k < 4; k++) beat0[k] = beat0_cycle[k] + 2 * SLOT;

    // The 8-beat sample's last beat is captured 6 + idle + 8 cycles after
    // the 6-beat sample's beat 0 is driven. Each round lasts four slots.
    for (int r = 0; r < ROUNDS; r++) begin
      for (int k = 0; k < 4; k++) begin
        int tail;
        int idle;
        tail = (r + 5 * k) % ROUNDS - 6;
        idle = int'(slot_start + 3 * SLOT - tail - beat0[k]) - 14;
        if (trace)
          $display("trace %0d round %0d channel %0d: tail %0d, last word at %0d", cyc, r, k, tail,
                   slot_start + 4 * SLOT * r + 3 * SLOT - tail);
        queue_sample(k, 256, 1, 0);
        plan[k][plan[k].size() - 1].bright_beat = 248;
        queue_sample(k, 6, 1, idle);
        queue_sample(k, 8, 1, 0);
        queue_sample(k, 256, 1, 0);
        queue_sample(k, 3 * SLOT - (6 + idle + 8 + 256), 1, 0);
      end
    end
    slots(4 * ROUNDS + 2);
    status_between_boundaries();
    for (int k = 0; k < 4; k++) clear_status(k, 3);
    status_between_boundaries();
  endtask

  task automatic run_framing();
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(36);
    framing_late_tails();

    framing_round(0, 1, 248, 249, 1);
    framing_round(250, 0, 1, 248, 0);
    framing_round(249, 250, 0, 1, 1);
    framing_round(249, 249, 249, 249, 0);
    framing_round(248, 248, 248, 248, 0);
    framing_round(250, 250, 250, 250, 1);
    framing_round(1, 1, 0, 0, 0);
    framing_long_release(2, -1);
    framing_long_release(0, 15);

    // a DETECT write carries ones in the bits that STATUS_CLEAR uses
    write_detect(3, 7, 0);
    rx_drain();
    status_between_boundaries();
    for (int k = 0; k < 4; k++) clear_status(k, 2);

    // no tick in the slots of the short samples
    set_radius(0);
    framing_round(0, 1, 248, 249, 1);
    set_radius(OUTER_RADIUS);
    slots(2);
    set_radius(0);
    framing_round(250, 249, 1, 0, 0);
    set_radius(OUTER_RADIUS);
    slots(4);
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=reset_core
  // ----------------------------------------------------------------------------

  task automatic run_reset_core();
    logic [31:0] none [$];
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(36);

    // sticky bits set in three channels, for the reset to clear
    to_phase(200);
    stream_pause[2] = 1;
    core_cycles(512);
    stream_pause[2] = 0;
    queue_sample(1, 100, 1, 0);
    queue_sample(1, 156, 1, 0);
    write1(chan_addr(0, 5), 32'h0102_0304);
    rx_drain();
    slots(3);
    status_between_boundaries();

    // inbound packet open (header sent, data held), outbound line half sent
    set_radius(0);
    to_phase(STREAM_PHASE + 6);
    send({8'h01, 8'h00, 16'h1110}, none);
    rx_drain();
    rx_stall = 1;
    rx_q.push_back('{32'h0200_0004, 1'b1});
    to_phase(STREAM_PHASE + 50);
    ready_mode = READY_LOW;
    stream_run = '0;
    core_cycles(8);
    if (!link_tx_tvalid) fail("no record offered before the core reset");
    if (!packet_open) fail("no open line on the link before the core reset");
    #1.3;
    pulse_core(RESET_NS);

    // beat 0 of channel 0 in the first cycle the synchronizer lets through
    rx_stall = 0;
    @(posedge clk_core);
    #0.1;
    if (release_cycle != cyc) fail("release cycle not seen");
    queue_sample(0, 256, 1, 127);
    stream_run[0] = 1;
    core_cycles(40);
    ready_mode = READY_HIGH;
    status_request();
    rx_drain();

    // registers are back at reset values; TICK_SCALE stays at 0x0100
    write_detect(0, 4, 0);
    write_detect(2, 4, 0);
    write_detect(3, 4, 0);
    rx_drain();
    start_streams(4'hE, STREAM_PHASE);
    enable_safely(4'hF);
    set_radius(OUTER_RADIUS);
    slots(38);
    status_between_boundaries();

    // In test mode the reset synchronizers are bypassed, so the count beat in
    // the first core cycle after the release is taken as beat 0. A beat lost
    // there would show as a framing error of channel 0.
    set_radius(0);
    stream_run = '0;
    slots(2);
    test_mode = 1;
    foreach (cands[i]) cands[i].first_beat = 0;
    to_phase(60);
    #0.7;
    rst_core_n = 0;
    #(RESET_NS);
    @(posedge clk_core);
    #0.1;
    queue_sample(0, 256, 1, 127);
    stream_run[0] = 1;
    @(posedge clk_core);
    #0.7;
    if (!cnt_tvalid[0]) fail("beat 0 not offered for the first cycle after the test-mode release");
    rst_core_n = 1;
    @(posedge clk_core);
    #0.1;
    if (release_cycle != cyc) fail("test-mode release cycle not seen");
    core_cycles(300);
    wait_ready();
    status_request();
    rx_drain();
    status_between_boundaries();
    test_mode = 0;
    foreach (cands[i]) cands[i].first_beat = 2;
  endtask

  // ----------------------------------------------------------------------------
  // test=reset_link
  // ----------------------------------------------------------------------------

  task automatic run_reset_link();
    logic [31:0] none [$];
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(36);

    // requests answered, so the inbound FIFO is empty
    for (int i = 0; i < 3; i++) status_request();
    rx_drain();
    slots(1);

    to_phase(STREAM_PHASE + 6);
    send({8'h01, 8'h00, 16'h1110}, none);
    rx_drain();
    rx_stall = 1;
    rx_q.push_back('{32'h0200_0004, 1'b1});
    to_phase(STREAM_PHASE + 30);
    ready_mode = READY_LOW;
    core_cycles(8);
    if (!link_tx_tvalid) fail("no record offered before the link reset");
    #2.1;
    rst_link_n = 0;
    link_events_reset();
    rx_stall = 0;
    status_request();
    #(RESET_NS);
    rst_link_n = 1;
    link_events_release();
    ready_mode = READY_HIGH;
    wait_ready();
    rx_drain();
    slots(6);
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=resets
  // ----------------------------------------------------------------------------

  // Each event cuts a word in a different cycle of its crossing, with reset
  // edges at a different phase of the other clock. Only status requests and
  // writes that change nothing are in flight, so a word lost to a reset and a
  // word taken before it give the same state.
  task automatic run_resets();
    int kind;
    data_mode = DATA_RANDOM;
    bring_up(0, 0, 0, 0);
    start_streams(4'hF, STREAM_PHASE);
    enable_safely(4'hF);
    set_radius(OUTER_RADIUS);
    slots(2);
    for (int i = 0; i < 18; i++) begin
      int sent;
      kind = i % 3;
      sent = rx_sent;
      status_request();
      write1(chan_addr(i % 4, 16'h110), 32'h0200_0000);
      while (rx_sent == sent) @(posedge clk_link);
      repeat (i % 6) @(posedge clk_link);
      #(0.4 + 9.2 * real'((i * 7) % 18) / 18.0);
      case (kind)
        0: pulse_core(RESET_NS);
        1: pulse_link(RESET_NS);
        default: begin
          if (trace) $display("trace %0d both resets", cyc);
          rst_core_n = 0;
          rst_link_n = 0;
          link_events_reset();
          #(RESET_NS);
          rst_link_n = 1;
          link_events_release();
          #(0.37 * real'(i));
          rst_core_n = 1;
        end
      endcase
      wait_ready();
      core_cycles(rnd_range(20, 300));
    end
    rx_drain();
    core_cycles(200);
    status_request();
    write1(16'h0001, OUTER_SCALE);
    rx_drain();
    status_between_boundaries();
    enable_safely(4'h5);
    slots(3);
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=backpressure
  // ----------------------------------------------------------------------------

  task automatic run_backpressure();
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(35);

    // hold tready low past a full FIFO, then let it drain
    to_phase(60);
    ready_mode = READY_LOW;
    slots(12);
    to_phase(60);
    ready_mode = READY_HIGH;
    slots(3);
    status_between_boundaries();

    // random tready with the FIFO far from full
    ready_mode = READY_RANDOM;
    slots(4);
    to_phase(60);
    ready_mode = READY_HIGH;
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=ticks
  // ----------------------------------------------------------------------------

  // tick generator at several radii, zones and scales; the zone of each line
  // selects its own threshold codes
  task automatic run_ticks();
    logic [31:0] data [$];
    data_mode = DATA_RAMP;
    start_detection(1, 0, 4, 0);
    slots(36);

    for (int z = 0; z < 256; z++) data.push_back((z % 3 == 0) ? 32'hFFFF_FFFF : {z[7:0], 8'd1, 8'd2, z[7:0]});
    set_radius(0);
    slots(2);
    write(16'h0100, data);
    for (int k = 0; k < 4; k++) write_detect(k, 4, 3);
    rx_drain();
    set_radius(16'h8123);
    slots(6);
    set_radius(16'h40FF);
    slots(8);
    to_phase(STREAM_PHASE);
    write1(16'h0001, 16'h0300);
    rx_drain();
    slots(8);
    set_radius(16'hC000);
    slots(6);
    set_radius(16'h0010);
    slots(3);
    status_between_boundaries();
  endtask

  // ----------------------------------------------------------------------------
  // test=packets
  // ----------------------------------------------------------------------------

  // unknown opcodes, unmapped addresses, empty writes and long status requests
  task automatic run_packets();
    logic [31:0] data [$];
    logic [31:0] none [$];
    data_mode = DATA_RAMP;
    bring_up(1, 0, 4, 0);
    start_streams(4'hF, STREAM_PHASE);
    send(32'h0300_0000, none);
    status_between_boundaries();
    status_between_boundaries();

    // each error in a status period of its own
    data = '{32'h1, 32'h2, 32'h3};
    send(32'h7F00_0000, data);
    status_between_boundaries();
    write1(16'h0002, 32'h0);
    status_between_boundaries();
    write1(16'h0FFF, 32'h0);
    status_between_boundaries();
    write1(chan_addr(2, 16'h112), 32'h0);
    status_between_boundaries();
    write1(chan_addr(3, 16'h3FF), 32'h0);
    write(16'h0000, none);
    status_between_boundaries();
    send(32'h0200_0000, data);
    write1(16'h1110, 32'h0000_0304);
    write1(16'h01FF, 32'h0);
    data = '{32'h0000_0404, 32'h0000_0007};
    write(chan_addr(1, 16'h110), data);
    status_between_boundaries();
    enable_safely(4'hF);
    set_radius(OUTER_RADIUS);
    slots(4);
    write1(chan_addr(1, 16'h100), 32'h0001_0000);
    write1(chan_addr(2, 16'h0FF), 32'h0);
    status_between_boundaries();
    for (int k = 0; k < 4; k++) clear_status(k, 7);
    status_between_boundaries();
  endtask

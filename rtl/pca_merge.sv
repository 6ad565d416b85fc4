// ----------------------------------------------------------------------------
// pca_merge.sv : cross-channel merge and event record builder
// ----------------------------------------------------------------------------
module pca_merge
  import pca_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_core_n,
  input  logic                               scan_en,

  input  logic                               tick_valid,
  input  logic [LINE_BITS-1:0]               tick_line,
  input  logic [7:0]                         tick_zone,
  input  logic [CHANNELS-1:0]                chan_enable,

  input  logic [CHANNELS-1:0]                line_valid,
  input  logic [CHANNELS*TAG_BITS-1:0]       line_tag,
  input  logic [CHANNELS*GROUP_BITS-1:0]     line_beat,
  input  logic [CHANNELS*LANES-1:0]          line_hit,
  input  logic [CHANNELS*LANES*SUM_BITS-1:0] line_sum,
  input  logic [CHANNELS*4-1:0]              sts,

  input  logic                               status_request,
  output logic                               status_taken,
  output logic                               status_written,
  input  logic                               packet_error,
  output logic                               packet_error_clear,

  output logic                               push,
  output logic [63:0]                        push_data,
  input  logic                               push_taken,
  input  logic [7:0]                         dropped,
  output logic                               dropped_clear
);

  // A line closes at most 80 cycles after the second tick after it, and its
  // records take at most 37 cycles more with a status record that goes ahead,
  // while the third tick after it comes 256 cycles after the second. Three buffers therefore hold every line that
  // can be open or waiting to be written, and they are used in turn.
  localparam int BUFFERS      = 3;
  localparam int BUFFER_BITS  = 2;

  // The partition sends the last beat of line L at most 4 cycles after tick
  // L+2 reaches it, 2 cycles after the generator, so a close 80 cycles after
  // the tick leaves a wide margin.
  localparam int CLOSE_DELAY  = 80;

  // A channel that has delivered every beat is seen complete this many cycles
  // after its last beat, so that a line closes in the cycle that the record
  // windows of the interface specification give.
  localparam int DONE_DELAY   = 3;

  localparam int ENTRY_BITS   = LANES + LANES * SUM_BITS;
  localparam int SELECT_BITS  = BUFFERS * GROUPS;
  localparam int TIMER_BITS   = $clog2(CLOSE_DELAY);

  // record fields
  localparam logic [2:0] TYPE_EVENT      = 3'b001;
  localparam logic [2:0] TYPE_STATUS     = 3'b010;
  localparam logic [3:0] CAUSE_REQUESTED = 4'd1;
  localparam logic [3:0] CAUSE_MISSING   = 4'd2;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    OPEN   = 2'd1,
    CLOSED = 2'd2
  } line_state_t;

  line_state_t          line_state [BUFFERS];
  logic [LINE_BITS-1:0] line_number [BUFFERS];
  logic [7:0]           line_zone [BUFFERS];
  logic [CHANNELS-1:0]  expected [BUFFERS];
  logic [CHANNELS-1:0]  complete [BUFFERS];
  logic [CHANNELS-1:0]  complete_seen [BUFFERS];

  // result store: per buffer, channel and column group the beat as it came
  logic [ENTRY_BITS-1:0] entry [BUFFERS][CHANNELS][GROUPS];
  logic [GROUPS-1:0]     written [BUFFERS][CHANNELS];

  logic [BUFFER_BITS-1:0] open_buffer;
  logic [BUFFER_BITS-1:0] build_buffer;
  logic                   build_free;

  // ----------------------------------------------------------------------------
  // Result beats
  // ----------------------------------------------------------------------------

  logic [TAG_BITS-1:0]   beat_tag [CHANNELS];
  logic [GROUP_BITS-1:0] beat_group [CHANNELS];
  logic [ENTRY_BITS-1:0] beat_data [CHANNELS];

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      beat_tag[chan]   = line_tag[chan*TAG_BITS +: TAG_BITS];
      beat_group[chan] = line_beat[chan*GROUP_BITS +: GROUP_BITS];
      beat_data[chan]  = {line_hit[chan*LANES +: LANES], line_sum[chan*LANES*SUM_BITS +: LANES*SUM_BITS]};
    end
  end

  // Each channel's beat goes straight into its own entry of its line, so
  // beats of every channel are taken in the cycle they arrive.
  logic [CHANNELS-1:0] file [BUFFERS];

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_file
    for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_chan
      assign file[buffer][chan] = line_valid[chan]
                               && line_state[buffer] == OPEN
                               && line_number[buffer][TAG_BITS-1:0] == beat_tag[chan]
                               && expected[buffer][chan];

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic                  entry_clk;
        logic [ENTRY_BITS-1:0] held;

        pca_clock_gate u_gate (
          .clk       (clk_core),
          .enable    (file[buffer][chan] && beat_group[chan] == GROUP_BITS'(group)),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          held <= beat_data[chan];
        end

        assign entry[buffer][chan][group] = held;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Close timer
  // ----------------------------------------------------------------------------

  logic                   timer_active;
  logic [TIMER_BITS-1:0]  timer;
  logic [BUFFER_BITS-1:0] close_buffer;
  logic                   close_expire;

  // tick L+2 closes line L, held in the buffer after the one it opens
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      timer_active <= 1'b0;
      timer        <= '0;
      close_buffer <= '0;
    end else if (tick_valid) begin
      timer_active <= 1'b1;
      timer        <= TIMER_BITS'(CLOSE_DELAY - 1);
      close_buffer <= (open_buffer == BUFFER_BITS'(BUFFERS - 1)) ? '0 : open_buffer + 1'b1;
    end else if (timer_active) begin
      timer        <= timer - 1'b1;
      timer_active <= (timer != '0);
    end
  end

  assign close_expire = timer_active && (timer == '0);

  // ----------------------------------------------------------------------------
  // Line buffers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_buffer <= '0;
    end else if (tick_valid) begin
      open_buffer <= (open_buffer == BUFFER_BITS'(BUFFERS - 1)) ? '0 : open_buffer + 1'b1;
    end
  end

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic                  open;
    logic                  header_clk;
    logic [CHANNELS-1:0]   seen_delay [DONE_DELAY];

    assign open = tick_valid && (open_buffer == BUFFER_BITS'(buffer));

    for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_complete
      assign complete[buffer][chan] = &written[buffer][chan];
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        line_state[buffer] <= IDLE;
      end else if (open) begin
        line_state[buffer] <= OPEN;
      end else if (line_state[buffer] == OPEN
                   && ((expected[buffer] & ~complete_seen[buffer]) == '0
                       || (close_expire && close_buffer == BUFFER_BITS'(buffer)))) begin
        line_state[buffer] <= CLOSED;
      end else if (build_free && build_buffer == BUFFER_BITS'(buffer)) begin
        line_state[buffer] <= IDLE;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        for (int chan = 0; chan < CHANNELS; chan++) begin
          written[buffer][chan] <= '0;
        end
      end else if (open) begin
        for (int chan = 0; chan < CHANNELS; chan++) begin
          written[buffer][chan] <= '0;
        end
      end else begin
        for (int chan = 0; chan < CHANNELS; chan++) begin
          if (file[buffer][chan]) begin
            written[buffer][chan][beat_group[chan]] <= 1'b1;
          end
        end
      end
    end

    // completion delay, emptied when the buffer opens again
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        for (int stage = 0; stage < DONE_DELAY; stage++) begin
          seen_delay[stage] <= '0;
        end
      end else if (open) begin
        for (int stage = 0; stage < DONE_DELAY; stage++) begin
          seen_delay[stage] <= '0;
        end
      end else begin
        seen_delay[0] <= complete[buffer];
        for (int stage = 1; stage < DONE_DELAY; stage++) begin
          seen_delay[stage] <= seen_delay[stage - 1];
        end
      end
    end

    assign complete_seen[buffer] = seen_delay[DONE_DELAY - 1];

    pca_clock_gate u_header_gate (
      .clk       (clk_core),
      .enable    (open),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    logic [LINE_BITS-1:0] held_line;
    logic [7:0]           held_zone;
    logic [CHANNELS-1:0]  held_expected;

    always_ff @(posedge header_clk) begin
      held_line     <= tick_line;
      held_zone     <= tick_zone;
      held_expected <= chan_enable;
    end

    assign line_number[buffer] = held_line;
    assign line_zone[buffer]   = held_zone;
    assign expected[buffer]    = held_expected;
  end

  // ----------------------------------------------------------------------------
  // Record builder: pick the next record
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PICK_EVENT     = 2'd0,
    PICK_REQUESTED = 2'd1,
    PICK_MISSING   = 2'd2
  } pick_kind_t;

  logic                       building;
  logic [COLUMNS-1:0]         hit_columns;
  logic [COLUMNS-1:0]         remaining;
  logic [CHANNELS-1:0]        missing;
  logic [$clog2(COLUMNS)-1:0] first_column;

  logic                       pick_valid;
  pick_kind_t                 pick_kind;
  logic [$clog2(COLUMNS)-1:0] pick_column;
  logic                       pick_last;
  logic [CHANNELS-1:0]        pick_missing;
  logic [BUFFER_BITS-1:0]     pick_buffer;
  logic [SELECT_BITS-1:0]     pick_select;

  // columns of the line to build that hold a hit in any channel
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      hit_columns[column] = 1'b0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int chan = 0; chan < CHANNELS; chan++) begin
          if (build_buffer == BUFFER_BITS'(buffer)
              && written[buffer][chan][column / LANES]
              && entry[buffer][chan][column / LANES][LANES * SUM_BITS + column % LANES]) begin
            hit_columns[column] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    first_column = '0;
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (remaining[column]) begin
        first_column = 5'(column);
      end
    end
  end

  // A request waits in the parser, which takes no packet until it is served.
  // It goes ahead of a closed line that is not yet being written.
  assign build_free   = building && remaining == '0 && missing == '0;
  assign status_taken = !building && status_request;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      building     <= 1'b0;
      build_buffer <= '0;
      remaining    <= '0;
      missing      <= '0;
      pick_valid   <= 1'b0;
      pick_kind    <= PICK_EVENT;
      pick_column  <= '0;
      pick_last    <= 1'b0;
      pick_missing <= '0;
      pick_buffer  <= '0;
      pick_select  <= '0;
    end else begin
      pick_valid <= 1'b0;

      if (!building) begin
        if (status_request) begin
          pick_valid <= 1'b1;
          pick_kind  <= PICK_REQUESTED;
        end else if (line_state[build_buffer] == CLOSED) begin
          building  <= 1'b1;
          remaining <= hit_columns;
          missing   <= expected[build_buffer] & ~complete[build_buffer];
        end
      end else if (remaining != '0) begin
        pick_valid  <= 1'b1;
        pick_kind   <= PICK_EVENT;
        pick_column <= first_column;
        pick_last   <= (remaining & (remaining - 1'b1)) == '0;
        pick_buffer <= build_buffer;
        pick_select <= SELECT_BITS'(1) << (build_buffer * GROUPS + first_column / LANES);
        remaining   <= remaining & (remaining - 1'b1);
      end else if (missing != '0) begin
        pick_valid   <= 1'b1;
        pick_kind    <= PICK_MISSING;
        pick_missing <= missing;
        missing      <= '0;
      end else begin
        building     <= 1'b0;
        build_buffer <= (build_buffer == BUFFER_BITS'(BUFFERS - 1)) ? '0 : build_buffer + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record builder: merge the picked column
  // ----------------------------------------------------------------------------

  // The column's beats are read as an AND-OR over a registered one-hot
  // select of buffer and group, because an encoded select fans out to every
  // entry of the store. The read and the ranking take a cycle each, since
  // the select spans the whole store.
  logic [CHANNELS-1:0] selected_hit;
  logic [SUM_BITS-1:0] selected_sum [CHANNELS];

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      logic [ENTRY_BITS-1:0] selected;
      logic                  selected_written;

      selected         = '0;
      selected_written = 1'b0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (pick_select[buffer * GROUPS + group]) begin
            selected         = selected | entry[buffer][chan][group];
            selected_written = selected_written | written[buffer][chan][group];
          end
        end
      end

      selected_hit[chan] = selected_written && selected[LANES * SUM_BITS + pick_column[1:0]];
      selected_sum[chan] = selected[pick_column[1:0] * SUM_BITS +: SUM_BITS];
    end
  end

  logic                       column_valid;
  pick_kind_t                 column_kind;
  logic [$clog2(COLUMNS)-1:0] column_index;
  logic                       column_last;
  logic [CHANNELS-1:0]        column_missing;
  logic [BUFFER_BITS-1:0]     column_buffer;
  logic [CHANNELS-1:0]        column_hit;
  logic [SUM_BITS-1:0]        column_sum [CHANNELS];
  logic                       column_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= pick_valid;
    end
  end

  pca_clock_gate u_column_gate (
    .clk       (clk_core),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_kind    <= pick_kind;
    column_index   <= pick_column;
    column_last    <= pick_last;
    column_missing <= pick_missing;
    column_buffer  <= pick_buffer;
    column_hit     <= selected_hit;
    for (int chan = 0; chan < CHANNELS; chan++) begin
      column_sum[chan] <= selected_sum[chan];
    end
  end

  // Rank: the largest sum among hit channels, and the lowest channel on a
  // tie, so the result does not depend on which channel arrived first.
  logic [CHANNELS-1:0] winner;
  logic [SUM_BITS-1:0] peak_sum;
  logic [1:0]          peak_chan;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      winner[chan] = column_hit[chan];
      for (int other = 0; other < CHANNELS; other++) begin
        if (other < chan) begin
          winner[chan] = winner[chan] && (!column_hit[other] || column_sum[chan] > column_sum[other]);
        end else if (other > chan) begin
          winner[chan] = winner[chan] && (!column_hit[other] || column_sum[chan] >= column_sum[other]);
        end
      end
    end

    peak_sum  = '0;
    peak_chan = '0;
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (winner[chan]) begin
        peak_sum  = peak_sum | column_sum[chan];
        peak_chan = peak_chan | 2'(chan);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record builder: form the record
  // ----------------------------------------------------------------------------

  logic                         record_valid;
  logic                         record_status;
  logic                         record_requested;
  logic [63:0]                  record;
  logic [63:0]                  record_next;
  logic [CHANNELS-1:0]          sts_enabled;
  logic [CHANNELS-1:0]          sts_overrun;
  logic [CHANNELS-1:0]          sts_frame_err;
  logic [CHANNELS-1:0]          sts_cfg_err;
  logic                         record_clk;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      sts_enabled[chan]   = sts[chan*4 + 0];
      sts_overrun[chan]   = sts[chan*4 + 1];
      sts_frame_err[chan] = sts[chan*4 + 2];
      sts_cfg_err[chan]   = sts[chan*4 + 3];
    end
  end

  always_comb begin
    if (column_kind == PICK_EVENT) begin
      record_next = {TYPE_EVENT,
                     column_last,
                     line_number[column_buffer],
                     line_zone[column_buffer],
                     column_index,
                     column_hit,
                     peak_chan,
                     3'b000,
                     peak_sum};
    end else begin
      record_next = {TYPE_STATUS,
                     1'b1,
                     tick_line,
                     (column_kind == PICK_REQUESTED) ? CAUSE_REQUESTED : CAUSE_MISSING,
                     (column_kind == PICK_MISSING) ? column_missing : 4'b0000,
                     sts_enabled,
                     sts_overrun,
                     sts_frame_err,
                     sts_cfg_err,
                     8'h00,
                     1'b0,
                     7'b0000000};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_valid     <= 1'b0;
      record_status    <= 1'b0;
      record_requested <= 1'b0;
    end else begin
      record_valid     <= column_valid;
      record_status    <= column_valid && (column_kind != PICK_EVENT);
      record_requested <= column_valid && (column_kind == PICK_REQUESTED);
    end
  end

  pca_clock_gate u_record_gate (
    .clk       (clk_core),
    .enable    (column_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= record_next;
  end

  // ----------------------------------------------------------------------------
  // Event FIFO write
  // ----------------------------------------------------------------------------

  // The dropped count and the packet error enter a status record in the cycle
  // it is stored, so a drop or an error in the cycle before is not lost by the clear.
  assign push      = record_valid;
  assign push_data = record_status ? {record[63:16], dropped, packet_error, record[6:0]} : record;

  assign status_written     = record_valid && record_requested;
  assign dropped_clear      = push_taken && record_requested;
  assign packet_error_clear = dropped_clear;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  logic checked;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      checked <= 1'b0;
    end else begin
      checked <= 1'b1;
    end
  end

  // an open line never finds its buffer still taken by an older line
  always @(posedge clk_core) begin
    if (checked && tick_valid) begin
      buffer_written_out : assert (line_state[open_buffer] == IDLE);
    end
  end

  // A beat is filed in one line at most, since open lines hold distinct
  // tags, and a line never takes a second beat of one group from one channel.
  logic [CHANNELS-1:0] filed_twice;
  logic [CHANNELS-1:0] group_again;

  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      filed_twice[chan] = (file[0][chan] && file[1][chan])
                       || (file[0][chan] && file[2][chan])
                       || (file[1][chan] && file[2][chan]);
      group_again[chan] = 1'b0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (file[buffer][chan] && written[buffer][chan][beat_group[chan]]) begin
          group_again[chan] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (checked) begin
      beat_filed_once : assert (filed_twice == '0);
      group_once      : assert (group_again == '0);
    end
  end

  // the one-hot column select follows the picked buffer and column
  always @(posedge clk_core) begin
    if (checked && pick_valid && pick_kind == PICK_EVENT) begin
      pick_one_hot : assert (pick_select == SELECT_BITS'(1) << (pick_buffer * GROUPS + pick_column / LANES));
    end
  end

endmodule

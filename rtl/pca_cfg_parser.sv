// ----------------------------------------------------------------------------
// pca_cfg_parser.sv : configuration packet parser and global registers
// ----------------------------------------------------------------------------
module pca_cfg_parser
  import pca_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  input  logic                      beat_valid,
  input  logic [31:0]               beat_data,
  input  logic                      beat_last,
  output logic                      beat_ready,
  input  logic                      restart,

  input  logic [CHANNELS-1:0]       sts_enabled,
  output logic [CHANNELS-1:0]       chan_enable,
  output logic [15:0]               tick_scale,

  output logic                      thr_write,
  output logic [7:0]                thr_addr,
  input  logic                      thr_busy,

  output logic [CHANNELS-1:0]       cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  output logic [31:0]               write_data,

  output logic                      status_request,
  input  logic                      status_taken,
  input  logic                      status_written,
  output logic                      packet_error,
  input  logic                      packet_error_clear,

  input  logic                      scan_en
);

  // packet opcodes
  localparam logic [7:0] OP_WRITE  = 8'h01;
  localparam logic [7:0] OP_STATUS = 8'h02;

  // global addresses
  localparam logic [15:0] ADDR_CHAN_ENABLE = 16'h0000;
  localparam logic [15:0] ADDR_TICK_SCALE  = 16'h0001;
  localparam logic [7:0]  PAGE_THRESHOLD   = 8'h01;
  localparam logic [3:0]  PAGE_CHANNEL     = 4'h1;
  localparam logic [9:0]  CHANNEL_LAST     = 10'h111;

  // An enable bit reaches the partition's input register three cycles after
  // it is written here, and an applied enable that rose just before it returns
  // through the partition's status register and the port register, so the
  // applied enable seen here is up to five cycles late. A channel write shows
  // in the status bits here six cycles after it is taken, one cycle before a
  // status record that waited out the same count reads them.
  localparam int          SETTLE_CYCLES    = 5;

  typedef enum logic [1:0] {
    HEADER  = 2'd0,
    WRITE   = 2'd1,
    DISCARD = 2'd2
  } state_t;

  state_t      state;
  logic [15:0] address;

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  logic       is_enable;
  logic       is_scale;
  logic       is_threshold;
  logic       is_channel;
  logic       is_held_class;
  logic [1:0] channel;
  logic       enable_settling;
  logic       status_settling;
  logic       status_pending;
  logic       status_building;
  logic       held;
  logic       can_take;

  assign is_enable     = (address == ADDR_CHAN_ENABLE);
  assign is_scale      = (address == ADDR_TICK_SCALE);
  assign is_threshold  = (address[15:8] == PAGE_THRESHOLD);
  assign is_channel    = (address[15:12] == PAGE_CHANNEL) && (address[9:0] <= CHANNEL_LAST);
  assign is_held_class = is_channel && (address[8:0] < CFG_DETECT);
  assign channel       = address[11:10];

  // GAIN and DEADTIME wait while the channel's disable is written but not yet
  // applied, and just after an enable write, until the applied enable is current.
  assign held = is_held_class && !chan_enable[channel] && (sts_enabled[channel] || enable_settling);

  // A table write that meets the slot read stays one more cycle in its
  // register, and the shared data register must not move under it. A status
  // request holds the packets behind it until its record is written to the
  // event FIFO, because the packet error and the dropped count enter the
  // record only then.
  assign can_take = !(thr_write && thr_busy)
                 && !(state == WRITE && held)
                 && !status_pending;

  assign beat_ready = can_take;

  // ----------------------------------------------------------------------------
  // Packet state
  // ----------------------------------------------------------------------------

  logic accept;
  logic data_accept;
  logic [7:0] opcode;

  assign accept      = beat_valid && can_take && !restart;
  assign data_accept = accept && (state == WRITE);
  assign opcode      = beat_data[31:24];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state   <= HEADER;
      address <= '0;
    end else if (restart) begin
      state <= HEADER;
    end else if (accept) begin
      case (state)
        HEADER: begin
          address <= beat_data[15:0];
          if (beat_last) begin
            state <= HEADER;
          end else if (opcode == OP_WRITE) begin
            state <= WRITE;
          end else begin
            state <= DISCARD;
          end
        end
        WRITE: begin
          address <= address + 1'b1;
          if (beat_last) begin
            state <= HEADER;
          end
        end
        default: begin
          if (beat_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Global registers and packet error
  // ----------------------------------------------------------------------------

  logic header_accept;
  logic error_set;

  assign header_accept = accept && (state == HEADER);
  assign error_set     = (header_accept && opcode != OP_WRITE && opcode != OP_STATUS)
                      || (data_accept && !is_enable && !is_scale && !is_threshold && !is_channel);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chan_enable    <= '0;
      tick_scale     <= 16'h0100;
      status_pending  <= 1'b0;
      status_building <= 1'b0;
      packet_error    <= 1'b0;
    end else begin
      if (data_accept && is_enable) begin
        chan_enable <= beat_data[CHANNELS-1:0];
      end
      if (data_accept && is_scale) begin
        tick_scale <= beat_data[15:0];
      end
      if (header_accept && opcode == OP_STATUS) begin
        status_pending <= 1'b1;
      end else if (status_written) begin
        status_pending <= 1'b0;
      end
      if (status_taken) begin
        status_building <= 1'b1;
      end else if (status_written) begin
        status_building <= 1'b0;
      end
      packet_error <= error_set || (packet_error && !packet_error_clear);
    end
  end

  // ----------------------------------------------------------------------------
  // Settle time after enable and channel writes
  // ----------------------------------------------------------------------------

  logic [2:0] enable_count;
  logic [2:0] status_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_count <= '0;
      status_count <= '0;
    end else begin
      if (data_accept && is_enable) begin
        enable_count <= 3'(SETTLE_CYCLES);
      end else if (enable_settling) begin
        enable_count <= enable_count - 1'b1;
      end
      if (data_accept && (is_enable || is_channel)) begin
        status_count <= 3'(SETTLE_CYCLES);
      end else if (status_settling) begin
        status_count <= status_count - 1'b1;
      end
    end
  end

  assign enable_settling = (enable_count != '0);
  assign status_settling = (status_count != '0);
  assign status_request  = status_pending && !status_building && !status_settling;

  // ----------------------------------------------------------------------------
  // Table and channel writes
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      thr_write <= 1'b0;
      cfg_valid <= '0;
    end else begin
      if (data_accept && is_threshold) begin
        thr_write <= 1'b1;
      end else if (!thr_busy) begin
        thr_write <= 1'b0;
      end
      for (int index = 0; index < CHANNELS; index++) begin
        cfg_valid[index] <= data_accept && is_channel && (channel == 2'(index));
      end
    end
  end

  logic data_clk;

  pca_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (data_accept && (is_threshold || is_channel)),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    thr_addr   <= address[7:0];
    cfg_addr   <= address[CFG_ADDR_BITS-1:0];
    write_data <= beat_data;
  end

endmodule

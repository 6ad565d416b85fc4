// ----------------------------------------------------------------------------
// pca_tick_gen.sv : line-tick generator and threshold table
// ----------------------------------------------------------------------------
module pca_tick_gen
  import pca_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic [15:0]           radius,
  input  logic [15:0]           tick_scale,

  input  logic                  thr_write,
  input  logic [7:0]            thr_addr,
  input  logic [31:0]           thr_wdata,
  output logic                  thr_busy,

  output logic                  tick_valid,
  output logic [LINE_BITS-1:0]  tick_line,
  output logic [7:0]            tick_zone,
  output logic [31:0]           tick_code,

  input  logic                  scan_en
);

  localparam int SLOT_BITS = $clog2(BEATS);

  // slot cycles that carry work
  localparam logic [SLOT_BITS-1:0] SAMPLE_CYCLE   = 8'd0;
  localparam logic [SLOT_BITS-1:0] LOAD_CYCLE     = 8'd1;
  localparam logic [SLOT_BITS-1:0] MULTIPLY_FIRST = 8'd2;
  localparam logic [SLOT_BITS-1:0] MULTIPLY_LAST  = 8'd17;
  localparam logic [SLOT_BITS-1:0] SETTLED_CYCLE  = 8'd18;
  localparam logic [SLOT_BITS-1:0] LAST_CYCLE     = 8'(BEATS - 1);

  // ----------------------------------------------------------------------------
  // Radius port register and slot counter
  // ----------------------------------------------------------------------------

  logic [15:0]          radius_pin;
  logic [SLOT_BITS-1:0] slot;

  always_ff @(posedge clk_core) begin
    radius_pin <= radius;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot samples
  // ----------------------------------------------------------------------------

  // The pin register holds the radius of the slot's first cycle during the
  // second cycle, so the radius is taken one cycle after TICK_SCALE.
  logic [15:0] scale_sample;
  logic [7:0]  zone_sample;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scale_sample <= '0;
      zone_sample  <= '0;
    end else begin
      if (slot == SAMPLE_CYCLE) begin
        scale_sample <= tick_scale;
      end
      if (slot == LOAD_CYCLE) begin
        zone_sample <= radius_pin[15:8];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Increment: radius x TICK_SCALE, one multiplier bit a cycle
  // ----------------------------------------------------------------------------

  logic [15:0] product_high;
  logic [15:0] product_low;
  logic [16:0] partial;
  logic        multiply_step;

  assign multiply_step = (slot >= MULTIPLY_FIRST) && (slot <= MULTIPLY_LAST);
  assign partial       = product_low[0] ? ({1'b0, product_high} + {1'b0, scale_sample})
                                        : {1'b0, product_high};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else if (slot == LOAD_CYCLE) begin
      product_high <= '0;
      product_low  <= radius_pin;
    end else if (multiply_step) begin
      product_high <= partial[16:1];
      product_low  <= {partial[0], product_low[15:1]};
    end
  end

  // inc = min(floor(radius x scale / 256), 65536)
  logic [16:0] increment;
  logic [17:0] phase_sum;
  logic [15:0] phase;

  logic saturate;

  assign saturate  = (product_high[15:8] > 8'd1)
                   || (product_high[15:8] == 8'd1 && {product_high[7:0], product_low[15:8]} != 16'd0);
  assign increment = saturate ? 17'h10000 : {product_high[8:0], product_low[15:8]};
  assign phase_sum = {2'b00, phase} + {1'b0, increment};

  // ----------------------------------------------------------------------------
  // Phase accumulator, tick and line number
  // ----------------------------------------------------------------------------

  // The product is complete after the last multiply step and the phase moves
  // only in the slot's last cycle, so the next phase, the tick and the next
  // line number are registered in the cycle after the multiply and applied
  // at the slot's end, off the slot-end timing path.
  logic                 next_tick;
  logic [15:0]          next_phase;
  logic [LINE_BITS-1:0] next_line;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_tick  <= 1'b0;
      next_phase <= '0;
      next_line  <= '0;
    end else if (slot == SETTLED_CYCLE) begin
      next_tick  <= (phase_sum[17:16] != 2'b00);
      next_phase <= phase_sum[15:0];
      next_line  <= tick_line + 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase      <= '0;
      tick_valid <= 1'b0;
      tick_line  <= '0;
      tick_zone  <= '0;
    end else if (slot == LAST_CYCLE) begin
      phase      <= next_phase;
      tick_valid <= next_tick;
      tick_line  <= next_tick ? next_line : tick_line;
      tick_zone  <= zone_sample;
    end else begin
      tick_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Threshold table
  // ----------------------------------------------------------------------------

  // The table is read once a slot at the sampled zone, and a write that meets
  // the read waits one cycle in the parser.
  logic        read_cycle;
  logic        read_pending;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic        code_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_cycle   <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_cycle   <= (slot == LOAD_CYCLE);
      read_pending <= read_cycle;
    end
  end

  assign thr_busy     = read_cycle;
  assign table_write  = thr_write & !read_cycle;
  assign table_enable = read_cycle | thr_write;
  assign table_addr   = read_cycle ? zone_sample : thr_addr;

  pca_sram_1p u_threshold (
    .clk    (clk_core),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (thr_wdata),
    .rdata  (table_rdata)
  );

  pca_clock_gate u_code_gate (
    .clk       (clk_core),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk) begin
    tick_code <= table_rdata;
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  logic       code_loaded;
  logic [7:0] code_zone;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code_loaded <= 1'b0;
      code_zone   <= '0;
    end else if (read_pending) begin
      code_loaded <= 1'b1;
      code_zone   <= zone_sample;
    end
  end

  // The code leaves with the tick and is captured in the distribution's first
  // stage, so it must stand, read at the tick's zone, in the tick's cycle.
  always @(posedge clk_core) begin
    if (tick_valid) begin
      code_with_tick : assert (code_loaded && code_zone == tick_zone && !read_pending);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// pca_link_tx.sv : outbound 64-bit AXI4-Stream master
// ----------------------------------------------------------------------------
module pca_link_tx (
  input  logic        clk_link,
  input  logic        rst_link_n,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_ready,
  input  logic        fifo_flush,
  input  logic        core_active,

  output logic        link_tx_tvalid,
  output logic [63:0] link_tx_tdata,
  output logic        link_tx_tlast,
  input  logic        link_tx_tready
);

  localparam int         LAST_BIT     = 60;
  localparam logic [63:0] CLOSE_RECORD = {3'b010, 1'b1, 20'h00000, 4'd3, 36'h0_0000_0000};

  logic open_line;
  logic open_line_next;
  logic interrupted;
  logic slot_free;
  logic close_line;
  logic load;

  // ----------------------------------------------------------------------------
  // Line tracking
  // ----------------------------------------------------------------------------

  // A flush that is not the link's own reset comes from a core reset. If the
  // last record sent left its line open, a cause-3 record closes it once the
  // flush has finished and the offered record is taken. From the first edge of
  // a core reset no record is offered, and one taken from the FIFO before the
  // flush arrives is lost with the FIFO's contents.
  assign slot_free      = !link_tx_tvalid || link_tx_tready;
  assign open_line_next = (link_tx_tvalid && link_tx_tready) ? !link_tx_tlast : open_line;
  assign close_line     = interrupted && !fifo_flush && slot_free && open_line_next;
  assign load           = !interrupted && !fifo_flush && slot_free && fifo_valid;
  assign fifo_ready     = !interrupted && !fifo_flush && slot_free;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      open_line   <= 1'b0;
      interrupted <= 1'b0;
    end else begin
      open_line <= open_line_next;
      if (fifo_flush) begin
        interrupted <= 1'b1;
      end else if (slot_free) begin
        interrupted <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_tx_tvalid <= 1'b0;
      link_tx_tlast  <= 1'b0;
    end else if (slot_free) begin
      link_tx_tvalid <= (load || close_line) && core_active;
      link_tx_tlast  <= close_line || (load && fifo_data[LAST_BIT]);
    end
  end

  always_ff @(posedge clk_link) begin
    if (load || close_line) begin
      link_tx_tdata <= close_line ? CLOSE_RECORD : fifo_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  logic checked;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      checked <= 1'b0;
    end else begin
      checked <= 1'b1;
    end
  end

  // no new offer after an edge that saw the core in reset
  always @(posedge clk_link) begin
    if (checked && !$past(core_active) && $past(slot_free)) begin
      no_offer_in_core_reset : assert (!link_tx_tvalid);
    end
  end

  // an offered record stays, unchanged, until it is taken
  always @(posedge clk_link) begin
    if (checked && $past(link_tx_tvalid && !link_tx_tready)) begin
      offer_held : assert (link_tx_tvalid
                           && link_tx_tdata == $past(link_tx_tdata)
                           && link_tx_tlast == $past(link_tx_tlast));
    end
  end

endmodule

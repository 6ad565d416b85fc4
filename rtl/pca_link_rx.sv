// ----------------------------------------------------------------------------
// pca_link_rx.sv : inbound AXI4-Stream slave and FIFO into the core
// ----------------------------------------------------------------------------
module pca_link_rx (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        link_rx_tvalid,
  input  logic [31:0] link_rx_tdata,
  input  logic        link_rx_tlast,
  output logic        link_rx_tready,
  input  logic        core_active,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready,
  output logic        core_flush,

  input  logic        scan_en
);

  localparam int DEPTH      = 16;
  localparam int PTR_BITS   = 5;
  localparam int ENTRY_BITS = 33;

  logic                  link_request;
  logic                  link_ack;
  logic                  link_flush;
  logic                  core_request;
  logic                  core_ack;

  logic [ENTRY_BITS-1:0] entry [DEPTH];

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   write_gray;
  logic [PTR_BITS-1:0]   write_gray_core;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   read_gray;
  logic [PTR_BITS-1:0]   read_gray_link;
  logic [PTR_BITS-1:0]   read_ptr_link;

  // ----------------------------------------------------------------------------
  // Flush handshake
  // ----------------------------------------------------------------------------

  pca_flush_handshake u_flush_link (
    .clk         (clk_link),
    .rst_n       (rst_link_n),
    .far_request (core_request),
    .far_ack     (core_ack),
    .request     (link_request),
    .ack         (link_ack),
    .flush       (link_flush)
  );

  pca_flush_handshake u_flush_core (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .far_request (link_request),
    .far_ack     (link_ack),
    .request     (core_request),
    .ack         (core_ack),
    .flush       (core_flush)
  );

  // ----------------------------------------------------------------------------
  // Link side: port registers
  // ----------------------------------------------------------------------------

  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_last;
  logic        ready_next;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rx_valid       <= 1'b0;
      link_rx_tready <= 1'b0;
    end else begin
      rx_valid       <= link_rx_tvalid & link_rx_tready;
      link_rx_tready <= ready_next & core_active;
    end
  end

  always_ff @(posedge clk_link) begin
    rx_data <= link_rx_tdata;
    rx_last <= link_rx_tlast;
  end

  // ----------------------------------------------------------------------------
  // Link side: packet tracking
  // ----------------------------------------------------------------------------

  logic in_packet;
  logic in_packet_next;
  logic discard;
  logic write;

  assign in_packet_next = rx_valid ? !rx_last : in_packet;

  // Only the link reset clears the packet flag. A flush that meets an open
  // packet drops the rest of it, so the parser never takes a data beat as a
  // header. A packet that ends during the flush leaves nothing to drop.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (link_flush) begin
        discard <= in_packet_next;
      end else if (rx_valid && rx_last) begin
        discard <= 1'b0;
      end
    end
  end

  assign write = rx_valid & !link_flush & !discard;

  // ----------------------------------------------------------------------------
  // Link side: write pointer and entries
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (link_flush) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= (write_ptr + 1'b1) ^ ((write_ptr + 1'b1) >> 1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] held;

    assign entry_write = write && (write_ptr[PTR_BITS-2:0] == index);

    pca_clock_gate u_gate (
      .clk       (clk_link),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= {rx_last, rx_data};
    end

    assign entry[index] = held;
  end

  // ----------------------------------------------------------------------------
  // Link side: space check
  // ----------------------------------------------------------------------------

  logic [PTR_BITS-1:0] used;
  logic [PTR_BITS:0]   committed;

  // The read pointer passes one more synchronizer stage than the flush request,
  // so a pointer that jumps to 0 on a core reset never arrives ahead of it.
  pca_gray_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_read_sync (
    .clk      (clk_link),
    .rst_n    (rst_link_n),
    .gray_in  (read_gray),
    .gray_out (read_gray_link)
  );

  always_comb begin
    read_ptr_link[PTR_BITS-1] = read_gray_link[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      read_ptr_link[bit_index] = read_ptr_link[bit_index+1] ^ read_gray_link[bit_index];
    end
  end

  // Ready is a port register, so the beat in the port register and the beat
  // that may arrive under the current ready are both counted against the space.
  // A core reset drops it at the next edge without waiting for the flush. It
  // changes only at clock edges, so the host and this side always agree on
  // which beats were taken.
  assign used       = write_ptr - read_ptr_link;
  assign committed  = {1'b0, used} + rx_valid + link_rx_tready;
  assign ready_next = !link_flush && (committed < (PTR_BITS + 1)'(DEPTH));

  // ----------------------------------------------------------------------------
  // Core side: read pointer
  // ----------------------------------------------------------------------------

  logic empty;
  logic load;

  pca_gray_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_write_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .gray_in  (write_gray),
    .gray_out (write_gray_core)
  );

  assign empty = (read_gray == write_gray_core);
  assign load  = !core_flush && !empty && (!beat_valid || beat_ready);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_ptr   <= '0;
      read_gray  <= '0;
      beat_valid <= 1'b0;
    end else if (core_flush) begin
      read_ptr   <= '0;
      read_gray  <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (load) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
      end
      if (load) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Core side: output register
  // ----------------------------------------------------------------------------

  // Entries are written in the link domain and read here only after the write
  // pointer has passed the synchronizer, so they are stable when sampled.
  always_ff @(posedge clk_core) begin
    if (load) begin
      {beat_last, beat_data} <= entry[read_ptr[PTR_BITS-2:0]];
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  logic link_checked;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_checked <= 1'b0;
    end else begin
      link_checked <= 1'b1;
    end
  end

  // no ready after an edge that saw the core in reset
  always @(posedge clk_link) begin
    if (link_checked && !$past(core_active)) begin
      ready_low_in_core_reset : assert (!link_rx_tready);
    end
  end

  // A beat is written only over an entry that has been read. The read pointer
  // seen here is late, so the space is never less than this.
  always @(posedge clk_link) begin
    if (link_checked && write) begin
      entry_free : assert (used < PTR_BITS'(DEPTH));
    end
  end

  // A synchronized pointer moves at most two steps in a cycle, so one that
  // moves further was reset by the other domain. It must arrive a cycle after
  // the flush has blocked this side, so that a pointer bit that resolves a
  // cycle early still finds it blocked.
  logic                core_checked;
  logic [PTR_BITS-1:0] write_ptr_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_checked <= 1'b0;
    end else begin
      core_checked <= 1'b1;
    end
  end

  always_comb begin
    write_ptr_core[PTR_BITS-1] = write_gray_core[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      write_ptr_core[bit_index] = write_ptr_core[bit_index+1] ^ write_gray_core[bit_index];
    end
  end

  always @(posedge clk_core) begin
    if (core_checked && $past(core_checked)
        && PTR_BITS'(write_ptr_core - $past(write_ptr_core)) > PTR_BITS'(2)) begin
      write_reset_after_flush : assert ($past(core_flush));
    end
  end

  always @(posedge clk_link) begin
    if (link_checked && $past(link_checked)
        && PTR_BITS'(read_ptr_link - $past(read_ptr_link)) > PTR_BITS'(2)) begin
      read_reset_after_flush : assert ($past(link_flush));
    end
  end

endmodule

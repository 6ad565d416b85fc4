// ----------------------------------------------------------------------------
// pca_event_fifo.sv : 256 x 64 event FIFO from core to link
// ----------------------------------------------------------------------------
module pca_event_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        push_taken,
  output logic [7:0]  dropped,
  input  logic        dropped_clear,

  input  logic        clk_link,
  input  logic        rst_link_n,
  output logic        pop_valid,
  output logic [63:0] pop_data,
  input  logic        pop_ready,
  output logic        link_flush,

  input  logic        scan_en
);

  localparam int PTR_BITS = 9;
  localparam int DEPTH    = 256;
  localparam int LAST_BIT = 60;

  logic                core_request;
  logic                core_ack;
  logic                core_flush;
  logic                link_request;
  logic                link_ack;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_link;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_core;
  logic [PTR_BITS-1:0] read_ptr_core;

  logic                read_issue;
  logic [63:0]         read_data;

  // ----------------------------------------------------------------------------
  // Flush handshake
  // ----------------------------------------------------------------------------

  pca_flush_handshake u_flush_core (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .far_request (link_request),
    .far_ack     (link_ack),
    .request     (core_request),
    .ack         (core_ack),
    .flush       (core_flush)
  );

  pca_flush_handshake u_flush_link (
    .clk         (clk_link),
    .rst_n       (rst_link_n),
    .far_request (core_request),
    .far_ack     (core_ack),
    .request     (link_request),
    .ack         (link_ack),
    .flush       (link_flush)
  );

  // ----------------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------------

  pca_sram_2p u_ram_low (
    .a_clk   (clk_core),
    .a_write (push_taken),
    .a_addr  (write_ptr[7:0]),
    .a_wdata (push_data[31:0]),
    .b_clk   (clk_link),
    .b_read  (read_issue),
    .b_addr  (read_ptr[7:0]),
    .b_rdata (read_data[31:0])
  );

  pca_sram_2p u_ram_high (
    .a_clk   (clk_core),
    .a_write (push_taken),
    .a_addr  (write_ptr[7:0]),
    .a_wdata (push_data[63:32]),
    .b_clk   (clk_link),
    .b_read  (read_issue),
    .b_addr  (read_ptr[7:0]),
    .b_rdata (read_data[63:32])
  );

  // ----------------------------------------------------------------------------
  // Core side: space and write pointer
  // ----------------------------------------------------------------------------

  logic                space_one;
  logic                space_two;
  logic [PTR_BITS-1:0] write_next;
  logic [PTR_BITS-1:0] used_next;

  // A record that does not end its line needs room for the line's last record
  // too, so every packet that starts in the FIFO also ends there.
  assign push_taken = push && !core_flush && (push_data[LAST_BIT] ? space_one : space_two);

  pca_gray_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_read_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .gray_in  (read_gray),
    .gray_out (read_gray_core)
  );

  always_comb begin
    read_ptr_core[PTR_BITS-1] = read_gray_core[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      read_ptr_core[bit_index] = read_ptr_core[bit_index+1] ^ read_gray_core[bit_index];
    end
  end

  // the space flags use the synchronized read pointer of this cycle, one cycle conservative
  assign write_next = write_ptr + PTR_BITS'(push_taken);
  assign used_next  = write_next - read_ptr_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
      space_one  <= 1'b0;
      space_two  <= 1'b0;
    end else if (core_flush) begin
      write_ptr  <= '0;
      write_gray <= '0;
      space_one  <= 1'b0;
      space_two  <= 1'b0;
    end else begin
      write_ptr  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      space_one  <= (used_next <= PTR_BITS'(DEPTH - 1));
      space_two  <= (used_next <= PTR_BITS'(DEPTH - 2));
    end
  end

  // ----------------------------------------------------------------------------
  // Core side: dropped records
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped <= '0;
    end else if (dropped_clear) begin
      dropped <= '0;
    end else if (push && !push_taken && dropped != 8'hFF) begin
      dropped <= dropped + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Link side: read pointer and output registers
  // ----------------------------------------------------------------------------

  // Two output registers take the reads in turn. A read is issued while one of
  // them is free for its data a cycle later, counting the record that leaves in
  // this cycle, so a record can leave in every cycle.
  logic       empty;
  logic       read_pending;
  logic [1:0] held_count;
  logic [1:0] in_flight;
  logic       land_select;
  logic       pop_select;
  logic       pop;
  logic       room;

  pca_gray_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_write_sync (
    .clk      (clk_link),
    .rst_n    (rst_link_n),
    .gray_in  (write_gray),
    .gray_out (write_gray_link)
  );

  assign empty      = (read_gray == write_gray_link);
  assign pop_valid  = (held_count != 2'd0);
  assign pop        = pop_valid && pop_ready;
  assign in_flight  = held_count + {1'b0, read_pending};
  assign room       = (in_flight < 2'd2) || pop;
  assign read_issue = !link_flush && !empty && room;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_ptr     <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
      held_count   <= '0;
      land_select  <= 1'b0;
      pop_select   <= 1'b0;
    end else if (link_flush) begin
      read_ptr     <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
      held_count   <= '0;
      land_select  <= 1'b0;
      pop_select   <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
      end
      read_pending <= read_issue;
      held_count   <= held_count + {1'b0, read_pending} - {1'b0, pop};
      if (read_pending) begin
        land_select <= !land_select;
      end
      if (pop) begin
        pop_select <= !pop_select;
      end
    end
  end

  // The read data goes straight into flops clocked only after a read, because
  // the macro's clock-to-output takes more than half the link period at slow.
  logic [63:0] held_data [2];

  for (genvar index = 0; index < 2; index++) begin : g_output
    logic        capture_clk;
    logic [63:0] held;

    pca_clock_gate u_capture_gate (
      .clk       (clk_link),
      .enable    (read_pending && (land_select == index[0])),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held <= read_data;
    end

    assign held_data[index] = held;
  end

  assign pop_data = held_data[pop_select];

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  logic                core_checked;
  logic                link_checked;
  logic [PTR_BITS-1:0] used_now;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_checked <= 1'b0;
    end else begin
      core_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_checked <= 1'b0;
    end else begin
      link_checked <= 1'b1;
    end
  end

  // A stored record leaves room for the last record of its line. The read
  // pointer seen here is late, so the room is never less than this.
  assign used_now = write_ptr - read_ptr_core;

  always @(posedge clk_core) begin
    if (core_checked && push_taken) begin
      room_for_last : assert (push_data[LAST_BIT] ? (used_now <= PTR_BITS'(DEPTH - 1))
                                                  : (used_now <= PTR_BITS'(DEPTH - 2)));
    end
  end

  always @(posedge clk_link) begin
    if (link_checked) begin
      output_registers : assert (in_flight <= 2'd2);
    end
  end

  // A synchronized pointer moves at most two steps in a cycle, so one that
  // moves further was reset by the other domain. It must arrive a cycle after
  // the flush has blocked this side, so that a pointer bit that resolves a
  // cycle early still finds it blocked.
  logic [PTR_BITS-1:0] write_ptr_link;

  always_comb begin
    write_ptr_link[PTR_BITS-1] = write_gray_link[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      write_ptr_link[bit_index] = write_ptr_link[bit_index+1] ^ write_gray_link[bit_index];
    end
  end

  always @(posedge clk_core) begin
    if (core_checked && $past(core_checked)
        && PTR_BITS'(read_ptr_core - $past(read_ptr_core)) > PTR_BITS'(2)) begin
      read_reset_after_flush : assert ($past(core_flush));
    end
  end

  always @(posedge clk_link) begin
    if (link_checked && $past(link_checked)
        && PTR_BITS'(write_ptr_link - $past(write_ptr_link)) > PTR_BITS'(2)) begin
      write_reset_after_flush : assert ($past(link_flush));
    end
  end

endmodule

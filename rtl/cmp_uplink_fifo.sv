// Uplink FIFO, clk_core to clk_mac

module cmp_uplink_fifo (
  input  logic        clk_wr,
  input  logic        rst_wr_n,
  input  logic        clk_rd,
  input  logic        rst_rd_n,

  input  logic        uw_valid,
  output logic        uw_ready,
  input  logic [63:0] uw_data,
  input  logic        uw_last,
  output logic        uplink_flushing,

  output logic        up_valid,
  input  logic        up_ready,
  output logic [63:0] up_data,
  output logic        up_last
);

  localparam int DEPTH       = 128;
  localparam int ADDR_BITS   = 7;
  localparam int PTR_BITS    = ADDR_BITS + 1;
  localparam int FRAME_BITS  = 7;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [FRAME_BITS-1:0] frames_to_gray(input logic [FRAME_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FRAME_BITS-1:0] frames_from_gray(input logic [FRAME_BITS-1:0] gray);
    logic [FRAME_BITS-1:0] value;
    value[FRAME_BITS-1] = gray[FRAME_BITS-1];
    for (int i = FRAME_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Run the flush handshake on both sides; the mac side finishes a started
  // frame before it acknowledges a request
  logic write_req;
  logic write_ack;
  logic write_clear;
  logic write_active;
  logic read_req;
  logic read_ack;
  logic read_clear;
  logic read_active;
  logic in_frame;
  logic frame_started;
  logic read_hold;

  cmp_fifo_flush u_write_flush (
    .clk      (clk_wr),
    .rst_n    (rst_wr_n),
    .hold_ack (1'b0),
    .req_in   (read_req),
    .ack_in   (read_ack),
    .req_out  (write_req),
    .ack_out  (write_ack),
    .clear    (write_clear),
    .active   (write_active)
  );

  cmp_fifo_flush u_read_flush (
    .clk      (clk_rd),
    .rst_n    (rst_rd_n),
    .hold_ack (read_hold),
    .req_in   (write_req),
    .ack_in   (write_ack),
    .req_out  (read_req),
    .ack_out  (read_ack),
    .clear    (read_clear),
    .active   (read_active)
  );

  // The frame count crosses in Gray code through one more stage than the flush
  // request, so that a count cleared by a reset is never seen before the
  // request. A read pointer seen early only affects writes that the same
  // flush discards, so it takes two stages
  logic [FRAME_BITS-1:0] frames_written;
  logic [FRAME_BITS-1:0] frames_written_next;
  logic [FRAME_BITS-1:0] frames_gray;
  logic [FRAME_BITS-1:0] frames_gray_seen;
  logic [PTR_BITS-1:0]   wr_ptr;
  logic [PTR_BITS-1:0]   wr_ptr_next;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [PTR_BITS-1:0]   rd_ptr_next;
  logic [PTR_BITS-1:0]   rd_gray;
  logic [PTR_BITS-1:0]   rd_gray_seen;

  cmp_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (2)
  ) u_rd_ptr_sync (
    .clk (clk_wr),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  cmp_sync #(
    .WIDTH  (FRAME_BITS),
    .STAGES (3)
  ) u_frames_sync (
    .clk (clk_rd),
    .d   (frames_gray),
    .q   (frames_gray_seen)
  );

  // Write a word while there is room; the read pointer is decoded a cycle
  // early to keep uw_ready short
  logic                write;
  logic [PTR_BITS-1:0] rd_ptr_seen;

  always_ff @(posedge clk_wr) begin
    rd_ptr_seen <= from_gray(rd_gray_seen);
  end

  assign uw_ready            = write_active && ((wr_ptr ^ rd_ptr_seen) != PTR_BITS'(DEPTH));
  assign write               = uw_valid && uw_ready;
  assign wr_ptr_next         = wr_ptr + PTR_BITS'(write);
  assign frames_written_next = frames_written + FRAME_BITS'(write && uw_last);
  assign uplink_flushing     = !write_active;

  always_ff @(posedge clk_wr) begin
    if (write_clear) begin
      wr_ptr         <= '0;
      frames_written <= '0;
      frames_gray    <= '0;
    end else begin
      wr_ptr         <= wr_ptr_next;
      frames_written <= frames_written_next;
      frames_gray    <= frames_to_gray(frames_written_next);
    end
  end

  // Keep the last flag of every entry in flops
  logic [DEPTH-1:0] last_flag;

  always_ff @(posedge clk_wr) begin
    if (write) begin
      last_flag[wr_ptr[ADDR_BITS-1:0]] <= uw_last;
    end
  end

  // Store the words
  logic        read_issue;
  logic [63:0] read_word;

  cmp_regfile_128x64 u_store (
    .clk_wr     (clk_wr),
    .write_en   (write),
    .write_addr (wr_ptr[ADDR_BITS-1:0]),
    .write_data (uw_data),
    .clk_rd     (clk_rd),
    .read_en    (read_issue),
    .read_addr  (rd_ptr[ADDR_BITS-1:0]),
    .read_data  (read_word)
  );

  // Start a frame only when it is stored whole, then read one word per cycle
  // while the port register and the skid register keep room for it.
  // The next frame is read ahead while the last word waits on the port, so
  // frames go back to back
  logic [FRAME_BITS-1:0] frames_read;
  logic [FRAME_BITS-1:0] frames_read_next;
  logic                  frame_stored;
  logic                  issue_last;
  logic                  read_pending;
  logic                  pending_last;
  logic                  port_valid;
  logic                  skid_valid;
  logic                  skid_last;
  logic [63:0]           skid_data;
  logic                  send;
  logic                  port_free;
  logic [1:0]            held_after;

  assign frame_stored     = frames_from_gray(frames_gray_seen) != frames_read;
  assign issue_last       = last_flag[rd_ptr[ADDR_BITS-1:0]];
  assign send             = up_valid && up_ready;
  assign port_free        = !port_valid || send;
  assign held_after       = 2'(port_valid) + 2'(skid_valid) + 2'(read_pending) - 2'(send);
  assign read_issue       = read_active && (in_frame || frame_stored) && (held_after < 2'd2);
  assign rd_ptr_next      = rd_ptr + PTR_BITS'(read_issue);
  assign frames_read_next = frames_read + FRAME_BITS'(read_issue && issue_last);

  always_ff @(posedge clk_rd) begin
    if (read_clear) begin
      rd_ptr      <= '0;
      rd_gray     <= '0;
      frames_read <= '0;
    end else begin
      rd_ptr      <= rd_ptr_next;
      rd_gray     <= to_gray(rd_ptr_next);
      frames_read <= frames_read_next;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (!rst_rd_n) begin
      in_frame     <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      in_frame     <= read_issue ? !issue_last : (in_frame && read_active);
      read_pending <= read_issue;
    end
  end

  // A frame counts as started once its first word is on up_*. Hold the flush
  // only while the words still to read belong to that frame; a word read
  // ahead of a frame not yet presented is dropped by the flush.
  // The port never empties inside a frame, because the frame is stored whole
  // before its first read.
  logic ahead_kept;
  logic skid_kept;
  logic pending_kept;

  assign frame_started = port_valid && !up_last;
  assign read_hold     = in_frame && frame_started;
  assign ahead_kept    = read_active || frame_started;
  assign skid_kept     = skid_valid && ahead_kept;
  assign pending_kept  = read_pending && ahead_kept;

  always_ff @(posedge clk_rd) begin
    if (read_issue) begin
      pending_last <= issue_last;
    end
  end

  // Move words through the skid register into the port register
  always_ff @(posedge clk_rd) begin
    if (!rst_rd_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      port_valid <= skid_kept || pending_kept;
      skid_valid <= skid_kept && pending_kept;
    end else begin
      skid_valid <= skid_kept || pending_kept;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (port_free && skid_valid) begin
      up_data <= skid_data;
    end else if (port_free && read_pending) begin
      up_data <= read_word;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (!rst_rd_n) begin
      up_last <= 1'b0;
    end else if (port_free && skid_kept) begin
      up_last <= skid_last;
    end else if (port_free && pending_kept) begin
      up_last <= pending_last;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (read_pending && (skid_valid || !port_free)) begin
      skid_data <= read_word;
      skid_last <= pending_last;
    end
  end

  // Force up_valid low as soon as rst_mac_n asserts
  assign up_valid = port_valid && rst_rd_n;

endmodule

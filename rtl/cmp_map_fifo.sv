// MAP FIFO, clk_mac to clk_core

module cmp_map_fifo (
  input  logic        clk_wr,
  input  logic        rst_wr_n,
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        map_valid,
  output logic        map_ready,
  input  logic [63:0] map_data,

  output logic        grant_valid,
  input  logic        grant_ready,
  output logic [63:0] grant_data,
  output logic        map_flushing
);

  localparam int DEPTH     = 8;
  localparam int ADDR_BITS = 3;
  localparam int PTR_BITS  = ADDR_BITS + 1;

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

  // Run the flush handshake on both sides
  logic write_req;
  logic write_ack;
  logic write_clear;
  logic write_active;
  logic read_req;
  logic read_ack;
  logic read_clear;
  logic read_active;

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
    .hold_ack (1'b0),
    .req_in   (write_req),
    .ack_in   (write_ack),
    .req_out  (read_req),
    .ack_out  (read_ack),
    .clear    (read_clear),
    .active   (read_active)
  );

  // Bring the core reset into clk_mac, so that map_ready falls with rst_core_n
  // and rises only on a clk_mac edge
  logic core_running_n;

  cmp_reset_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk       (clk_wr),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_running_n)
  );

  // Write pointers cross in Gray code through one more stage than the flush
  // request, so that a pointer cleared by a reset is never seen before the
  // request. A read pointer seen early only affects writes that the same
  // flush discards, so it takes two stages
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_seen;

  cmp_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (2)
  ) u_rd_ptr_sync (
    .clk (clk_wr),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  cmp_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_wr_ptr_sync (
    .clk (clk_rd),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  // Take a grant word into the capture register
  logic        ready;
  logic        accept;
  logic        capture_valid;
  logic        capture_clk;
  logic [63:0] capture_data;

  assign map_ready = ready && write_active && core_running_n;
  assign accept    = map_valid && map_ready;

  always_ff @(posedge clk_wr) begin
    if (!rst_wr_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  cmp_clock_gate u_capture_gate (
    .clk         (clk_wr),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= map_data;
  end

  // Write the captured word into the next entry
  logic                write;
  logic [PTR_BITS-1:0] rd_ptr_seen;
  logic [PTR_BITS-1:0] used_next;

  assign write       = capture_valid && write_active;
  assign wr_ptr_next = wr_ptr + PTR_BITS'(write);
  assign rd_ptr_seen = from_gray(rd_gray_seen);
  assign used_next   = wr_ptr_next - rd_ptr_seen + PTR_BITS'(accept);

  always_ff @(posedge clk_wr) begin
    if (write_clear) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // Offer room only when an entry stays free for the word captured next
  always_ff @(posedge clk_wr) begin
    if (write_clear) begin
      ready <= 1'b0;
    end else begin
      ready <= write_active && (used_next < PTR_BITS'(DEPTH));
    end
  end

  logic [63:0] entry [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_entry
    logic        row_clk;
    logic [63:0] word;

    cmp_clock_gate u_row_gate (
      .clk         (clk_wr),
      .enable      (write && (wr_ptr[ADDR_BITS-1:0] == ADDR_BITS'(row))),
      .test_enable (scan_en),
      .clk_gated   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= capture_data;
    end

    assign entry[row] = word;
  end

  // Read an entry into the output register once its write pointer has crossed
  logic [PTR_BITS-1:0] wr_ptr_seen;
  logic                load;
  logic                out_clk;

  assign wr_ptr_seen = from_gray(wr_gray_seen);
  assign load        = read_active && (rd_ptr != wr_ptr_seen) && (!grant_valid || grant_ready);
  assign rd_ptr_next = rd_ptr + PTR_BITS'(load);

  always_ff @(posedge clk_rd) begin
    if (read_clear) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

  // Drop the word in the output register with the flush, so that every
  // word the pool has not taken is lost
  always_ff @(posedge clk_rd) begin
    if (read_clear) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= load || (grant_valid && !grant_ready);
    end
  end

  cmp_clock_gate u_out_gate (
    .clk         (clk_rd),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    grant_data <= entry[rd_ptr[ADDR_BITS-1:0]];
  end

  assign map_flushing = !read_active;

endmodule

// Register file and AXI4-Lite slave

module cmp_csr #(
  parameter int FRAME_SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         core_en,
  output logic         loop_en,
  output logic         shape_en,
  output logic         mon_en,
  output logic [16:0]  rate_inc,
  output logic [15:0]  bucket_capacity,
  output logic [10:0]  loop_setpoint,
  output logic [7:0]   loop_kp,
  output logic [7:0]   loop_ki,
  output logic [4:0]   loop_shift,
  output logic [3:0]   loop_base,
  output logic [15:0]  override_en,
  output logic [63:0]  override_depth,

  input  logic         ingress_flushing,
  input  logic         map_flushing,
  input  logic         uplink_flushing,
  input  logic [8:0]   entries_used,
  input  logic [7:0]   free_slots,
  input  logic [63:0]  loop_depth,
  input  logic [175:0] loop_fill,

  output logic [6:0]   counter_index,
  input  logic [31:0]  counter_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4143_4D50;

  localparam logic [15:0] REVISION = 16'h0201;

  localparam logic [31:0] BLOCK_CONFIG = {8'd0, 8'd16, 8'(1024 / FRAME_SLOTS), 8'(FRAME_SLOTS)};

  // Reset the loop's set point to a quarter of the closed-slot space of a channel, (FRAME_SLOTS - 16) / 16
  // slots of 1024 / FRAME_SLOTS words, because 16 slots are always open and the rest is the loop's margin
  localparam logic [10:0] SETPOINT_RESET = 11'(16 - 256 / FRAME_SLOTS);

  // Words that a write changes: CONTROL, RATE, CAPACITY, SETPOINT, GAIN, BASE and the 16 overrides
  function automatic logic writable(input logic [9:0] word);
    return word == 10'h002 || word == 10'h004 || word == 10'h005 || word == 10'h008 || word == 10'h009 ||
           word == 10'h00A || (word >= 10'h010 && word <= 10'h01F);
  endfunction

  // Words that a read answers with OKAY: the registers, the monitors and the counters but the hole at 0x21C
  function automatic logic readable(input logic [9:0] word);
    return word <= 10'h006 || (word >= 10'h008 && word <= 10'h00A) || (word >= 10'h010 && word <= 10'h02F) ||
           (word >= 10'h040 && word <= 10'h086) || (word >= 10'h088 && word <= 10'h08B);
  endfunction

  // Merge the strobed bytes of a write into a register value
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return value;
  endfunction

  // Take the write address and data in either order
  logic        awready;
  logic        wready;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        response_due;
  logic        bvalid;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        perform;

  assign s_axi_awready = awready && rst_n;
  assign s_axi_wready  = wready && rst_n;
  assign s_axi_bvalid  = bvalid && rst_n;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign b_take  = s_axi_bvalid && s_axi_bready;
  assign perform = aw_held && w_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready      <= 1'b1;
      wready       <= 1'b1;
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      response_due <= 1'b0;
      bvalid       <= 1'b0;
    end else begin
      awready      <= b_take || (awready && !aw_take);
      wready       <= b_take || (wready && !w_take);
      aw_held      <= aw_take || (aw_held && !perform);
      w_held       <= w_take || (w_held && !perform);
      response_due <= perform;
      bvalid       <= response_due || (bvalid && !b_take);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Answer SLVERR to a write that changes no register
  // The response is decoded on the edge after the write, while write_word still holds the address,
  // and bit 1 is ANDed with the valid output, which carries the reset at once.
  logic write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (response_due) begin
      write_error <= !writable(write_word);
    end
  end

  assign s_axi_bresp = {write_error && s_axi_bvalid, 1'b0};

  // Hold the registers
  logic [3:0]  control;
  logic [16:0] rate;
  logic [15:0] capacity;
  logic [10:0] setpoint;
  logic [20:0] gain;
  logic [3:0]  base;
  logic [4:0]  override [16];
  logic [31:0] control_word;
  logic [31:0] rate_word;
  logic [31:0] capacity_word;
  logic [31:0] setpoint_word;
  logic [31:0] gain_word;
  logic [31:0] base_word;

  assign control_word  = {28'd0, control};
  assign rate_word     = {15'd0, rate};
  assign capacity_word = {16'd0, capacity};
  assign setpoint_word = {21'd0, setpoint};
  assign gain_word     = {11'd0, gain};
  assign base_word     = {28'd0, base};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control  <= 4'd0;
      rate     <= 17'd0;
      capacity <= 16'h0080;
      setpoint <= SETPOINT_RESET;
      gain     <= 21'h0A_0140;
      base     <= 4'd4;
    end else if (perform) begin
      case (write_word)
        10'h002: control  <= 4'(merge(control_word, write_data, write_strobe));
        10'h004: rate     <= 17'(merge(rate_word, write_data, write_strobe));
        10'h005: capacity <= 16'(merge(capacity_word, write_data, write_strobe));
        10'h008: setpoint <= 11'(merge(setpoint_word, write_data, write_strobe));
        10'h009: gain     <= 21'(merge(gain_word, write_data, write_strobe));
        10'h00A: base     <= 4'(merge(base_word, write_data, write_strobe));
        default: ;
      endcase
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_override
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        override[t] <= 5'd0;
      end else if (perform && (write_word == 10'h010 + 10'(t))) begin
        override[t] <= 5'(merge({27'd0, override[t]}, write_data, write_strobe));
      end
    end

    assign override_en[t]          = override[t][4];
    assign override_depth[4*t +: 4] = override[t][3:0];
  end

  assign core_en         = control[0];
  assign loop_en         = control[1];
  assign shape_en        = control[2];
  assign mon_en          = control[3];
  assign rate_inc        = rate;
  assign bucket_capacity = capacity;
  assign loop_setpoint   = setpoint;
  assign loop_kp         = gain[7:0];
  assign loop_ki         = gain[15:8];
  assign loop_shift      = gain[20:16];
  assign loop_base       = base;

  // Take the read address; the counter index is registered on the same edge,
  // so that the counter value is registered in clk_core before the read data
  logic        arready;
  logic        read_due;
  logic        rvalid;
  logic [9:0]  read_word;
  logic        ar_take;
  logic        r_take;

  assign s_axi_arready = arready && rst_n;
  assign s_axi_rvalid  = rvalid && rst_n;

  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign r_take  = s_axi_rvalid && s_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready  <= 1'b1;
      read_due <= 1'b0;
      rvalid   <= 1'b0;
    end else begin
      arready  <= r_take || (arready && !ar_take);
      read_due <= ar_take;
      rvalid   <= read_due || (rvalid && !r_take);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_word     <= s_axi_araddr[11:2];
      counter_index <= {s_axi_araddr[9], s_axi_araddr[7:2]};
    end
  end

  // Tie the revision bits
  // Both cells of a bit stay in the netlist, so that a later revision moves the bit's net to the other cell
  // with metal and vias alone. Synthesis keeps every kit cell, so the read logic never sees a constant.
  logic [15:0] revision;

  for (genvar b = 0; b < 16; b++) begin : g_revision
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (.H(high));
    TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[b] = REVISION[b] ? high : low;
  end

  // Hold the AXI error flag
  // A SLVERR handshake on the edge that loads the read data of STATUS sets the flag again, so that no
  // error between two reads of STATUS is lost.
  logic axi_error;
  logic axi_error_set;
  logic axi_error_clear;

  assign axi_error_set   = (b_take && s_axi_bresp[1]) || (r_take && s_axi_rresp[1]);
  assign axi_error_clear = read_due && (read_word == 10'h003);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= axi_error_set || (axi_error && !axi_error_clear);
    end
  end

  // Select the read data
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {7'd0, entries_used, free_slots, 3'd0, axi_error, entries_used[8], uplink_flushing, map_flushing,
                        ingress_flushing};

  always_comb begin
    read_value = 32'd0;
    case (read_word[9:6])
      4'h0: begin
        case (read_word[5:4])
          2'd0: begin
            case (read_word[3:0])
              4'h0: read_value = BLOCK_ID;
              4'h1: read_value = BLOCK_CONFIG;
              4'h2: read_value = control_word;
              4'h3: read_value = status_word;
              4'h4: read_value = rate_word;
              4'h5: read_value = capacity_word;
              4'h6: read_value = {16'd0, revision};
              4'h8: read_value = setpoint_word;
              4'h9: read_value = gain_word;
              4'hA: read_value = base_word;
              default: read_value = 32'd0;
            endcase
          end
          2'd1: read_value = {27'd0, override[read_word[3:0]]};
          2'd2: read_value = {5'd0, loop_fill[11*read_word[3:0] +: 11], 12'd0, loop_depth[4*read_word[3:0] +: 4]};
          default: read_value = 32'd0;
        endcase
      end
      4'h1, 4'h2: read_value = counter_data;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_due) begin
      s_axi_rdata <= read_value;
    end
  end

  // Answer SLVERR to a read of an unmapped word, from the same decode cycle as the data
  // Every unmapped word already reads as 0. Bit 1 is ANDed with the valid output, which carries the reset.
  logic read_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else if (read_due) begin
      read_error <= !readable(read_word);
    end
  end

  assign s_axi_rresp = {read_error && s_axi_rvalid, 1'b0};

endmodule

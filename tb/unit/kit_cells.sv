// Kit cell models for the unit testbenches

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AND2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFHQNx1_ASAP7_75t_R (input logic CLK, input logic D, output logic QN);
  always_ff @(posedge CLK) begin
    QN <= ~D;
  end
endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic open;

  // Hold the enable through the high phase
  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;
endmodule

module TIEHIx1_ASAP7_75t_R (output logic H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output logic L);
  assign L = 1'b0;
endmodule

// Limit violations for the ECO's count
module eco_limits_case (in, out);
  input in;
  output out;
  wire middle;
  INVx1_ASAP7_75t_R u_first (.A(in), .Y(middle));
  INVx1_ASAP7_75t_R u_second (.A(middle), .Y(out));
  INVx1_ASAP7_75t_R u_third (.A(middle), .Y());
endmodule

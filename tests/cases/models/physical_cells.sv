// Physical cells of the LVT and SLVT fillers for netlist simulation
// The kit's empty models cover the RVT cells only.

module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

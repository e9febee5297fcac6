// ============================================================================
// sim_cells.v
// Clock gate and physical-only cells for netlist simulation
// ============================================================================
// Cells that Yosys cannot take from the Liberty files.

// ------------------------------------------------------------------ clock gates
// The latch is open while CLK is low, and GCLK is CLK and the latched
// ENA | SE, as in the kit's ICG.
module ndps_sim_icg (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ndps_sim_icg u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// ------------------------------------------------------------------ physical only
module TAPCELL_ASAP7_75t_L;
endmodule
module FILLER_ASAP7_75t_L;
endmodule
module FILLERxp5_ASAP7_75t_L;
endmodule
module FILLER_ASAP7_75t_SL;
endmodule
module FILLERxp5_ASAP7_75t_SL;
endmodule
module DECAPx1_ASAP7_75t_L;
endmodule
module DECAPx2_ASAP7_75t_L;
endmodule
module DECAPx4_ASAP7_75t_L;
endmodule
module DECAPx6_ASAP7_75t_L;
endmodule
module DECAPx10_ASAP7_75t_L;
endmodule

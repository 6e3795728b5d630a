// Simulation models of the kit clock gates that the netlists use
// (ICGx1_ASAP7_75t_R in the tile; ICGx3_ASAP7_75t_SL in the top's tree, and
// the larger ICGx4 and ICGx5 that the top's clock balance after routing
// may swap in), which the cell models read from Liberty leave out
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // The latch must also settle at time zero while the clock is low, or the
  // first rising edge is lost behind a gate that starts closed.
  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx3_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx5_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

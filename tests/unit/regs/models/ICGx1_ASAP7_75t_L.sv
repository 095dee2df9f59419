// Simulation model of the kit's latch-based clock gate

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_low;

  always_latch begin
    if (!CLK) begin
      enable_low = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_low;
endmodule

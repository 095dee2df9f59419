// Stand-in for the kit's clock gate that passes the clock through, unless KEEP is set

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_L #(
  parameter bit KEEP = 1'b0
) (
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

  assign GCLK = KEEP ? CLK & enable_low : CLK;
endmodule

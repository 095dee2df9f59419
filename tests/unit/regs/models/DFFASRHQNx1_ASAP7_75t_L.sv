// Simulation model of the kit flop with asynchronous set and clear, output inverted
//
// The kit's own model is built from UDPs without delays, and Verilator lets
// the next flop of a chain see its new output on the same edge. This one
// uses a nonblocking update like any RTL flop. SETN wins when both are low,
// as in the Liberty view.

`timescale 1ns / 1ps

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end
endmodule

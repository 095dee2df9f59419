// Reset synchronizer with an asynchronous port gate and a timed logic reset
//
// The port gate comes from two kit flops that are forced low together as soon
// as reset_in_n falls, and it releases on the second clock edge after the
// input rises. The logic reset is the port gate passed through two plain
// flops, so it asserts and releases on clock edges and always releases two
// cycles after the gate. rst_next is the value that the logic reset takes on
// the next edge. In test mode the outputs follow reset_in_n.

module inc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic gate_n,
  output logic rst,
  output logic rst_next
);
  logic release_first_n;
  logic gate_held_n;
  logic reset_first;
  logic reset_last;

  // Port gate
  // The flops store their data inverted (QN). The first is cleared while the
  // input is low, so its QN sits at 1; the second is set, so its QN sits at 0.
  DFFASRHQNx1_ASAP7_75t_L u_gate_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (release_first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_gate_last (
    .CLK    (clk),
    .D      (release_first_n),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (gate_held_n)
  );

  // Logic reset
  always_ff @(posedge clk) begin
    reset_first <= !gate_held_n;
    reset_last <= reset_first;
  end

  // Test bypass
  assign gate_n = test_mode ? reset_in_n : gate_held_n;
  assign rst = test_mode ? !reset_in_n : reset_last;
  assign rst_next = test_mode ? !reset_in_n : reset_first;
endmodule

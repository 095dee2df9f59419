// Timing checks on one inc_reset_sync instance
//
// The port gate must fall with the input and rise on the second clock edge
// after the input rises. The logic reset must be high two and three edges
// after the rise and low from the fourth. In test mode both outputs follow
// the input. The bench moves reset inputs away from clock edges, so the edge
// counts are exact.

`timescale 1ns / 1ps

module reset_sync_check #(
  parameter string NAME = "reset"
) (
  input logic clk,
  input logic reset_in_n,
  input logic test_mode,
  input logic gate_n,
  input logic rst,
  input logic enable
);
  int      edges_since_rise = 0;
  int      edges_since_fall = 0;
  int      errors = 0;
  int      releases = 0;
  realtime fall_time = -1.0;
  realtime rise_time = -1.0;
  realtime counted_fall = -1.0;
  realtime counted_rise = -1.0;

  always @(negedge reset_in_n) begin
    fall_time = $realtime;
    #0.001;
    if (enable && gate_n !== 1'b0) begin
      $display("FAIL at %0t ps %s: gate_n did not fall with the reset input", $time, NAME);
      errors++;
    end
  end

  always @(posedge reset_in_n) begin
    rise_time = $realtime;
  end

  always @(posedge clk) begin
    if (fall_time > counted_fall) begin
      edges_since_fall = 0;
      counted_fall = fall_time;
    end
    if (rise_time > counted_rise) begin
      edges_since_rise = 0;
      counted_rise = rise_time;
    end
    edges_since_fall++;
    if (reset_in_n) begin
      edges_since_rise++;
    end
  end

  // Edges counted since the latest fall and rise, also before the first
  // edge after them
  function automatic int after_fall();
    return (fall_time > counted_fall) ? 0 : edges_since_fall;
  endfunction

  function automatic int after_rise();
    return (rise_time > counted_rise) ? 0 : edges_since_rise;
  endfunction

  always @(negedge clk) begin
    if (enable && !test_mode && reset_in_n) begin
      if (after_rise() == 1 && gate_n !== 1'b0) begin
        $display("FAIL at %0t ps %s: gate_n released on the first edge", $time, NAME);
        errors++;
      end
      if (after_rise() >= 2 && gate_n !== 1'b1) begin
        $display("FAIL at %0t ps %s: gate_n still low %0d edges after the release", $time, NAME, after_rise());
        errors++;
      end
      if (after_rise() == 2) begin
        releases++;
      end
      if (after_fall() >= 2 && after_rise() >= 2 && after_rise() <= 3 && rst !== 1'b1) begin
        $display("FAIL at %0t ps %s: rst low %0d edges after the release", $time, NAME, after_rise());
        errors++;
      end
      if (after_rise() >= 4 && rst !== 1'b0) begin
        $display("FAIL at %0t ps %s: rst still high %0d edges after the release", $time, NAME, after_rise());
        errors++;
      end
    end
    if (enable && !test_mode && !reset_in_n && after_fall() >= 2 && rst !== 1'b1) begin
      $display("FAIL at %0t ps %s: rst low %0d edges into the reset (fell %0.3f, rose %0.3f)", $time, NAME, after_fall(), fall_time, rise_time);
      errors++;
    end
    if (enable && test_mode && (gate_n !== reset_in_n || rst !== !reset_in_n)) begin
      $display("FAIL at %0t ps %s: test mode does not pass the reset input through", $time, NAME);
      errors++;
    end
  end
endmodule

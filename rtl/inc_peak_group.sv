// Candidate of one group of four positions, two stages
//
// The first stage marks the local maxima above the threshold, from the four
// levels and their outer neighbours. The second keeps the strongest mark,
// the lower position winning a tie. Two neighbouring positions can never
// both be marked, so only the winners of the two pairs need comparing.

module inc_peak_group #(
  parameter logic UPPER = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [16:0] threshold,
  input  logic        job_valid,
  input  logic [7:0]  job_group,
  input  logic [16:0] left,
  input  logic [3:0][16:0] levels,
  input  logic [16:0] right,
  output logic        candidate_valid,
  output logic [10:0] candidate_position,
  output logic [16:0] candidate_level
);
  logic [3:0][16:0] left_of;
  logic [3:0][16:0] right_of;
  logic [3:0]  peak_next;

  logic        marked_valid;
  logic [7:0]  marked_group;
  logic [3:0]  marked;
  logic [3:0][16:0] marked_levels;

  logic        lower_found;
  logic        upper_found;
  logic [1:0]  lower_index;
  logic [1:0]  upper_index;
  logic [16:0] lower_level;
  logic [16:0] upper_level;
  logic        take_upper;

  // Local maxima
  always_comb begin
    left_of[0] = left;
    right_of[3] = right;
    for (int p = 1; p < 4; p++) begin
      left_of[p] = levels[p - 1];
    end
    for (int p = 0; p < 3; p++) begin
      right_of[p] = levels[p + 1];
    end
    for (int p = 0; p < 4; p++) begin
      peak_next[p] = (levels[p] > left_of[p]) & (levels[p] >= right_of[p]) & (levels[p] > threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      marked_valid <= 1'b0;
    end else begin
      marked_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    marked_group <= job_group;
    marked <= peak_next;
    marked_levels <= levels;
  end

  // Strongest mark
  assign lower_found = marked[0] | marked[1];
  assign upper_found = marked[2] | marked[3];
  assign lower_index = marked[0] ? 2'd0 : 2'd1;
  assign upper_index = marked[2] ? 2'd2 : 2'd3;
  assign lower_level = marked[0] ? marked_levels[0] : marked_levels[1];
  assign upper_level = marked[2] ? marked_levels[2] : marked_levels[3];
  assign take_upper = upper_found & (!lower_found | (upper_level > lower_level));

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= marked_valid & (lower_found | upper_found);
    end
  end

  always_ff @(posedge clk) begin
    candidate_position <= {UPPER, marked_group, take_upper ? upper_index : lower_index};
    candidate_level <= take_upper ? upper_level : lower_level;
  end
endmodule

// Four-entry peak list, taking a low and a high candidate a cycle
//
// Each step takes the low candidate and then the high one under the spacing
// and strength rules. The entries sit unsorted in four slots, with a matrix
// of which slot beats which, and every comparison a step needs is made a
// cycle ahead, so the step itself is only the take-and-evict decision. After
// the last step the slots are ranked and leave strongest first.

module inc_peak_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [7:0]  spacing,
  input  logic        next_last,
  input  logic        next_low_valid,
  input  logic [10:0] next_low_position,
  input  logic [16:0] next_low_level,
  input  logic        next_high_valid,
  input  logic [10:0] next_high_position,
  input  logic [16:0] next_high_level,
  output logic        done,
  output logic [2:0]  count,
  output logic [43:0] positions
);
  // Slots
  logic [3:0]        slot_valid;
  logic [3:0][10:0]  slot_position;
  logic [3:0][16:0]  slot_level;
  logic [3:0][3:0]   slot_beats;

  // Step register, with its comparisons against the slots
  logic              step_last;
  logic              low_valid;
  logic [10:0]       low_position;
  logic [16:0]       low_level;
  logic              high_valid;
  logic [10:0]       high_position;
  logic [16:0]       high_level;
  logic [3:0]        low_near;
  logic [3:0]        low_beaten;
  logic [3:0]        high_near;
  logic [3:0]        high_beaten;
  logic              pair_near;
  logic              low_beats_high;

  // Step decision
  logic [3:0]        low_hit;
  logic [3:0]        low_free;
  logic              low_taken;
  logic              low_enters;
  logic [3:0]        low_target;
  logic [3:0]        low_slot;
  logic [3:0]        valid_after_low;
  logic [3:0][3:0]   beats_after_low;
  logic [3:0]        high_near_after_low;
  logic [3:0]        high_beaten_after_low;
  logic [3:0]        high_hit;
  logic [3:0]        high_free;
  logic              high_taken;
  logic              high_enters;
  logic [3:0]        high_target;
  logic [3:0]        high_slot;
  logic [3:0]        valid_after_high;
  logic [3:0][3:0]   beats_after_high;

  // Comparisons for the next step
  logic [3:0]        next_low_near;
  logic [3:0]        next_low_beaten;
  logic [3:0]        next_high_near;
  logic [3:0]        next_high_beaten;

  // Result
  logic              finishing;
  logic [3:0][1:0]   rank;
  logic [43:0]       ordered;

  function automatic logic is_near(input logic [10:0] first, input logic [10:0] second, input logic [7:0] distance);
    logic [10:0] forward;
    logic [10:0] backward;
    forward = first - second;
    backward = second - first;
    is_near = ((forward[10:8] == 3'd0) & (forward[7:0] < distance)) | ((backward[10:8] == 3'd0) & (backward[7:0] < distance));
  endfunction

  function automatic logic beats(input logic [16:0] first_level, input logic [10:0] first_position,
                                 input logic [16:0] second_level, input logic [10:0] second_position);
    beats = (first_level > second_level) | ((first_level == second_level) & (first_position < second_position));
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    lowest = bits & (~bits + 4'd1);
  endfunction

  function automatic logic [3:0] weakest(input logic [3:0][3:0] matrix);
    for (int i = 0; i < 4; i++) begin
      weakest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          weakest[i] = weakest[i] & matrix[j][i];
        end
      end
    end
  endfunction

  // Low candidate
  // A full list with no near entry takes the candidate into the weakest slot,
  // unless every entry beats it, which is the same as taking and evicting it.
  always_comb begin
    low_hit = slot_valid & low_near;
    low_free = ~slot_valid | low_hit;
    low_taken = low_valid & ((low_hit & low_beaten) == 4'd0);
    low_enters = low_taken & ((low_free != 4'd0) | (~low_beaten != 4'd0));
    low_target = (low_free != 4'd0) ? lowest(low_free) : weakest(slot_beats);
    low_slot = low_enters ? low_target : 4'd0;
    valid_after_low = (slot_valid & ~(low_taken ? low_hit : 4'd0)) | low_slot;

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (low_slot[i]) begin
          beats_after_low[i][j] = !low_beaten[j];
        end else if (low_slot[j]) begin
          beats_after_low[i][j] = low_beaten[i];
        end else begin
          beats_after_low[i][j] = slot_beats[i][j];
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      high_near_after_low[i] = low_slot[i] ? pair_near : high_near[i];
      high_beaten_after_low[i] = low_slot[i] ? low_beats_high : high_beaten[i];
    end
  end

  // High candidate
  always_comb begin
    high_hit = valid_after_low & high_near_after_low;
    high_free = ~valid_after_low | high_hit;
    high_taken = high_valid & ((high_hit & high_beaten_after_low) == 4'd0);
    high_enters = high_taken & ((high_free != 4'd0) | (~high_beaten_after_low != 4'd0));
    high_target = (high_free != 4'd0) ? lowest(high_free) : weakest(beats_after_low);
    high_slot = high_enters ? high_target : 4'd0;
    valid_after_high = (valid_after_low & ~(high_taken ? high_hit : 4'd0)) | high_slot;

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (high_slot[i]) begin
          beats_after_high[i][j] = !high_beaten_after_low[j];
        end else if (high_slot[j]) begin
          beats_after_high[i][j] = high_beaten_after_low[i];
        end else begin
          beats_after_high[i][j] = beats_after_low[i][j];
        end
      end
    end
  end

  // Comparisons for the next pair
  // Each slot ends the step holding its old entry, the low candidate or the
  // high one, so all three comparisons are made and the step picks one.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (high_slot[i]) begin
        next_low_near[i] = is_near(next_low_position, high_position, spacing);
        next_low_beaten[i] = beats(high_level, high_position, next_low_level, next_low_position);
        next_high_near[i] = is_near(next_high_position, high_position, spacing);
        next_high_beaten[i] = beats(high_level, high_position, next_high_level, next_high_position);
      end else if (low_slot[i]) begin
        next_low_near[i] = is_near(next_low_position, low_position, spacing);
        next_low_beaten[i] = beats(low_level, low_position, next_low_level, next_low_position);
        next_high_near[i] = is_near(next_high_position, low_position, spacing);
        next_high_beaten[i] = beats(low_level, low_position, next_high_level, next_high_position);
      end else begin
        next_low_near[i] = is_near(next_low_position, slot_position[i], spacing);
        next_low_beaten[i] = beats(slot_level[i], slot_position[i], next_low_level, next_low_position);
        next_high_near[i] = is_near(next_high_position, slot_position[i], spacing);
        next_high_beaten[i] = beats(slot_level[i], slot_position[i], next_high_level, next_high_position);
      end
    end
  end

  // Step register
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      step_last <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      step_last <= next_last;
      low_valid <= next_low_valid;
      high_valid <= next_high_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_position <= next_low_position;
    low_level <= next_low_level;
    high_position <= next_high_position;
    high_level <= next_high_level;
    low_near <= next_low_near;
    low_beaten <= next_low_beaten;
    high_near <= next_high_near;
    high_beaten <= next_high_beaten;
    pair_near <= is_near(next_high_position, next_low_position, spacing);
    low_beats_high <= beats(next_low_level, next_low_position, next_high_level, next_high_position);
  end

  // Slots
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      slot_valid <= 4'd0;
    end else begin
      slot_valid <= valid_after_high;
    end
  end

  always_ff @(posedge clk) begin
    slot_beats <= beats_after_high;
    for (int i = 0; i < 4; i++) begin
      if (high_slot[i]) begin
        slot_position[i] <= high_position;
        slot_level[i] <= high_level;
      end else if (low_slot[i]) begin
        slot_position[i] <= low_position;
        slot_level[i] <= low_level;
      end
    end
  end

  // Ranking
  // A slot's rank is the number of valid slots that beat it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          rank[i] = rank[i] + {1'b0, slot_valid[j] & slot_beats[j][i]};
        end
      end
    end

    ordered = 44'd0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        if (slot_valid[i] & (rank[i] == r[1:0])) begin
          ordered[11 * r +: 11] = ordered[11 * r +: 11] | slot_position[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      finishing <= 1'b0;
      done <= 1'b0;
      count <= 3'd0;
      positions <= 44'd0;
    end else begin
      finishing <= step_last;
      done <= finishing;
      if (finishing) begin
        count <= 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]) + 3'(slot_valid[3]);
        positions <= ordered;
      end
    end
  end
endmodule

// Signed 32 x 33 multiply-add in three stages. The 33-bit operand is cut
// into five unsigned 6-bit slices and a signed 3-bit top slice. The six
// slice products are formed in the first stage and summed in threes in the
// second. The third adds the two halves and, when chain is set, the previous
// result, so that two products in consecutive cycles give ac - bd or ad + bc.
module inc_fit_multiplier (
  input  logic               clk,
  input  logic signed [31:0] multiplicand,
  input  logic signed [32:0] multiplier,
  input  logic               chain,
  output logic signed [64:0] result
);

  logic signed [38:0] part [5];
  logic signed [34:0] part_top;
  logic signed [50:0] sum_low;
  logic signed [46:0] sum_high;
  logic signed [64:0] addend;

  // slice products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      part[i] <= 39'(multiplicand) * 39'($signed({1'b0, multiplier[6 * i +: 6]}));
    end
    part_top <= 35'(multiplicand) * 35'($signed(multiplier[32:30]));
  end

  // halves
  always_ff @(posedge clk) begin
    sum_low <= 51'(part[0]) + 51'($signed({part[1], 6'b0})) + $signed({part[2], 12'b0});
    sum_high <= 47'(part[3]) + 47'($signed({part[4], 6'b0})) + $signed({part_top, 12'b0});
  end

  // total, with the previous result on a chain
  always_comb begin
    if (chain) begin
      addend = result;
    end else begin
      addend = 65'sd0;
    end
  end

  always_ff @(posedge clk) begin
    result <= 65'(sum_low) + $signed({sum_high, 18'b0}) + addend;
  end

endmodule

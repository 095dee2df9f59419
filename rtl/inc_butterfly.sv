// Radix-2 butterfly lane with an exact complex multiplier
//
// Each of the four real 16x18 products takes radix-4 Booth digits of the
// twiddle, and a carry-save tree reduces its nine partial products to a sum
// and a carry word, which are registered. The next stage adds them into
// t = odd * W, and the two after form even << 16 +- t at full precision,
// shift by 16 plus the scale bit, round to nearest even and saturate.

module inc_butterfly (
  input  logic               clk,
  input  logic [31:0]        even,
  input  logic [31:0]        odd,
  input  logic signed [17:0] twiddle_re,
  input  logic signed [17:0] twiddle_im,
  input  logic               scale,
  output logic signed [34:0] product_re,
  output logic signed [34:0] product_im,
  output logic [31:0]        top,
  output logic [31:0]        bottom,
  output logic               saturated
);
  // Every Booth row carries -2^(17+2k) from its inverted sign bit. The sum
  // over the nine rows is added once per product, so it cancels in t_re and
  // appears twice in t_im.
  localparam logic [34:0] ROW_OFFSETS = 35'h7_FFFE_0000 * 35'd87381;

  logic [31:0] even_q;
  logic [31:0] odd_q;
  logic [31:0] even_d1;
  logic [31:0] even_d2;

  // Products re*Wr, im*Wi, re*Wi and im*Wr, in that order
  logic [15:0] factor_sample [4];
  logic [17:0] factor_twiddle [4];
  logic [34:0] product_sum [4];
  logic [34:0] product_carry [4];
  logic        product_last_negate [4];
  logic [34:0] product_partial [4];

  logic signed [35:0] top_re;
  logic signed [35:0] top_im;
  logic signed [35:0] bottom_re;
  logic signed [35:0] bottom_im;
  logic [16:0]        top_re_rounded;
  logic [16:0]        top_im_rounded;
  logic [16:0]        bottom_re_rounded;
  logic [16:0]        bottom_im_rounded;

  function automatic logic [69:0] compress(input logic [34:0] first,
                                           input logic [34:0] second,
                                           input logic [34:0] third);
    logic [34:0] sum;
    logic [33:0] carry;
    sum = first ^ second ^ third;
    carry = (first[33:0] & second[33:0]) | (first[33:0] & third[33:0]) | (second[33:0] & third[33:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Sample times twiddle as a sum and a carry word, both modulo 2^35, plus
  // the +1 of the last row's negation at bit 16 and the row offsets
  function automatic logic [70:0] booth_product(input logic [15:0] sample,
                                                input logic [17:0] twiddle);
    logic [34:0] rows [9];
    logic [34:0] level1 [6];
    logic [34:0] level2 [4];
    logic [34:0] level3 [3];
    logic [69:0] pair;
    logic [17:0] multiple;
    logic [17:0] row;
    logic        lower;
    logic        one;
    logic        two;
    logic        negate;
    logic        previous_negate;

    previous_negate = 1'b0;
    for (int k = 0; k < 9; k++) begin
      lower = k == 0 ? 1'b0 : twiddle[2*k-1];
      one = twiddle[2*k] ^ lower;
      two = (twiddle[2*k+1] & ~twiddle[2*k] & ~lower) | (~twiddle[2*k+1] & twiddle[2*k] & lower);
      negate = twiddle[2*k+1];
      multiple = ({18{one}} & {{2{sample[15]}}, sample}) | ({18{two}} & {sample[15], sample, 1'b0});
      row = multiple ^ {18{negate}};

      // The row's sign bit is inverted, and the previous row's negation is
      // completed by the bit just below this row.
      rows[k] = '0;
      rows[k][2*k +: 18] = {~row[17], row[16:0]};
      if (k > 0) begin
        rows[k][2*k-2] = previous_negate;
      end
      previous_negate = negate;
    end

    pair = compress(rows[0], rows[1], rows[2]);
    level1[0] = pair[34:0];
    level1[1] = pair[69:35];
    pair = compress(rows[3], rows[4], rows[5]);
    level1[2] = pair[34:0];
    level1[3] = pair[69:35];
    pair = compress(rows[6], rows[7], rows[8]);
    level1[4] = pair[34:0];
    level1[5] = pair[69:35];

    pair = compress(level1[0], level1[1], level1[2]);
    level2[0] = pair[34:0];
    level2[1] = pair[69:35];
    pair = compress(level1[3], level1[4], level1[5]);
    level2[2] = pair[34:0];
    level2[3] = pair[69:35];

    pair = compress(level2[0], level2[1], level2[2]);
    level3[0] = pair[34:0];
    level3[1] = pair[69:35];
    level3[2] = level2[3];

    pair = compress(level3[0], level3[1], level3[2]);
    return {previous_negate, pair};
  endfunction

  // Shift by 16 or 17, round to nearest even, saturate; bit 16 flags a clip
  function automatic logic [16:0] round_saturate(input logic signed [35:0] value,
                                                 input logic scale_bit);
    logic [19:0] quotient;
    logic        guard;
    logic        sticky;
    logic [20:0] rounded;
    logic        over;
    logic        under;
    quotient = scale_bit ? {value[35], value[35:17]} : value[35:16];
    guard = scale_bit ? value[16] : value[15];
    sticky = scale_bit ? |value[15:0] : |value[14:0];
    rounded = {quotient[19], quotient} + {20'd0, guard & (sticky | quotient[0])};
    over = ~rounded[20] & (|rounded[19:15]);
    under = rounded[20] & ~(&rounded[19:15]);
    if (over) begin
      return {1'b1, 16'h7fff};
    end
    if (under) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, rounded[15:0]};
  endfunction

  // Input registers
  always_ff @(posedge clk) begin
    even_q <= even;
    odd_q <= odd;
  end

  assign factor_sample[0] = odd_q[15:0];
  assign factor_sample[1] = odd_q[31:16];
  assign factor_sample[2] = odd_q[15:0];
  assign factor_sample[3] = odd_q[31:16];
  assign factor_twiddle[0] = twiddle_re;
  assign factor_twiddle[1] = twiddle_im;
  assign factor_twiddle[2] = twiddle_im;
  assign factor_twiddle[3] = twiddle_re;

  // Stage 1: partial products in carry-save form
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      {product_last_negate[k], product_carry[k], product_sum[k]} <= booth_product(factor_sample[k],
                                                                                 factor_twiddle[k]);
    end
    even_d1 <= even_q;
  end

  // Stage 2: t
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product_partial[k] = product_sum[k] + product_carry[k] + {18'd0, product_last_negate[k], 16'd0};
    end
  end

  always_ff @(posedge clk) begin
    product_re <= product_partial[0] - product_partial[1];
    product_im <= product_partial[2] + product_partial[3] + (ROW_OFFSETS << 1);
    even_d2 <= even_d1;
  end

  // Stage 3: full-precision sums
  always_ff @(posedge clk) begin
    top_re <= 36'($signed({even_d2[15:0], 16'd0})) + 36'(product_re);
    top_im <= 36'($signed({even_d2[31:16], 16'd0})) + 36'(product_im);
    bottom_re <= 36'($signed({even_d2[15:0], 16'd0})) - 36'(product_re);
    bottom_im <= 36'($signed({even_d2[31:16], 16'd0})) - 36'(product_im);
  end

  // Stage 4: round and saturate
  assign top_re_rounded = round_saturate(top_re, scale);
  assign top_im_rounded = round_saturate(top_im, scale);
  assign bottom_re_rounded = round_saturate(bottom_re, scale);
  assign bottom_im_rounded = round_saturate(bottom_im, scale);

  always_ff @(posedge clk) begin
    top <= {top_im_rounded[15:0], top_re_rounded[15:0]};
    bottom <= {bottom_im_rounded[15:0], bottom_re_rounded[15:0]};
    saturated <= top_re_rounded[16] | top_im_rounded[16] | bottom_re_rounded[16] | bottom_im_rounded[16];
  end
endmodule

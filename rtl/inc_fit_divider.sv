// Radix-4 restoring divider for floor(2^53 / divisor), two quotient bits a
// cycle. The dividend has a single set bit, so the partial remainder starts at
// 2^21 and only zeros are shifted in. The quotient is exact for divisors of
// 2^22 and above, the only ones whose result is used.
module inc_fit_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [31:0] quotient
);

  logic        preparing;
  logic [3:0]  step;
  logic [33:0] single;
  logic [33:0] double;
  logic [33:0] triple;
  logic [31:0] remainder;

  logic [34:0] shifted;
  logic [34:0] less_single;
  logic [34:0] less_double;
  logic [34:0] less_triple;
  logic [1:0]  digit;
  logic [31:0] next_remainder;
  logic        unused_remainder_bits;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      preparing <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        preparing <= 1'b1;
      end else if (preparing) begin
        preparing <= 1'b0;
        step <= 4'd0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // divisor multiples
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      single <= {2'b00, divisor};
      double <= {1'b0, divisor, 1'b0};
    end
    if (preparing) begin
      triple <= single + double;
      remainder <= 32'h0020_0000;
    end else if (busy) begin
      remainder <= next_remainder;
      quotient <= {quotient[29:0], digit};
    end
  end

  // A remainder below the divisor needs only 32 bits.
  assign unused_remainder_bits = ^{less_single[33:32], less_double[33:32], less_triple[33:32]};

  // quotient digit
  always_comb begin
    shifted = {1'b0, remainder, 2'b00};
    less_single = shifted - {1'b0, single};
    less_double = shifted - {1'b0, double};
    less_triple = shifted - {1'b0, triple};
    if (!less_triple[34]) begin
      digit = 2'd3;
      next_remainder = less_triple[31:0];
    end else if (!less_double[34]) begin
      digit = 2'd2;
      next_remainder = less_double[31:0];
    end else if (!less_single[34]) begin
      digit = 2'd1;
      next_remainder = less_single[31:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[31:0];
    end
  end

endmodule

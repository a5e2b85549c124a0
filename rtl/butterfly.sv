// Radix-2 butterfly of the IFFT with its twiddle multiply, three registers
// deep. The twiddle fold for exponents of 256 and more rotates the difference
// by +j before the multiply, which gives exactly the sums of the folded table
// values. Each product is split at the twiddle's low byte so that no cycle
// holds more than a 15 x 8 multiply or a four-term sum.
module butterfly (
  input  logic        clk,
  input  logic [13:0] a_re,
  input  logic [13:0] a_im,
  input  logic [13:0] b_re,
  input  logic [13:0] b_im,
  input  logic        rotate,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [31:0] sum,
  output logic [31:0] product
);

  logic signed [14:0] sum_re;
  logic signed [14:0] sum_im;
  logic signed [14:0] difference_re;
  logic signed [14:0] difference_im;

  logic signed [14:0] delay_re;
  logic signed [14:0] delay_im;
  logic signed [22:0] re_cosine_high;
  logic signed [22:0] im_sine_high;
  logic signed [22:0] re_sine_high;
  logic signed [22:0] im_cosine_high;
  logic signed [23:0] re_cosine_low;
  logic signed [23:0] im_sine_low;
  logic signed [23:0] re_sine_low;
  logic signed [23:0] im_cosine_low;

  logic signed [32:0] full_re;
  logic signed [32:0] full_im;

  // sum and rotated difference
  always_ff @(posedge clk) begin
    sum_re <= $signed(a_re) + $signed(b_re);
    sum_im <= $signed(a_im) + $signed(b_im);
    if (rotate) begin
      difference_re <= $signed(b_im) - $signed(a_im);
      difference_im <= $signed(a_re) - $signed(b_re);
    end else begin
      difference_re <= $signed(a_re) - $signed(b_re);
      difference_im <= $signed(a_im) - $signed(b_im);
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    delay_re <= sum_re;
    delay_im <= sum_im;
    re_cosine_high <= difference_re * $signed(cosine[15:8]);
    im_sine_high <= difference_im * $signed(sine[15:8]);
    re_sine_high <= difference_re * $signed(sine[15:8]);
    im_cosine_high <= difference_im * $signed(cosine[15:8]);
    re_cosine_low <= difference_re * $signed({1'b0, cosine[7:0]});
    im_sine_low <= difference_im * $signed({1'b0, sine[7:0]});
    re_sine_low <= difference_re * $signed({1'b0, sine[7:0]});
    im_cosine_low <= difference_im * $signed({1'b0, cosine[7:0]});
  end

  // product sum and rounding
  assign full_re = ((33'(re_cosine_high) - 33'(im_sine_high)) <<< 8)
                 + 33'(re_cosine_low) - 33'(im_sine_low) + 33'sd16384;
  assign full_im = ((33'(re_sine_high) + 33'(im_cosine_high)) <<< 8)
                 + 33'(re_sine_low) + 33'(im_cosine_low) + 33'sd16384;

  always_ff @(posedge clk) begin
    sum <= {16'(delay_im), 16'(delay_re)};
    product <= {full_im[30:15], full_re[30:15]};
  end

endmodule

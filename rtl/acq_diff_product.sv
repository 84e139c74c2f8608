// Differential product of the window samples

module acq_diff_product #(
  parameter int BUTTERFLY_WIDTH = 16
) (
  input  logic                       clk,
  input  logic                       engine_buffer,
  input  logic [31:0]                sb0_rdata,
  input  logic [31:0]                sb1_rdata,
  input  logic                       first,

  output logic [31:0]                sample_word,
  output logic [BUTTERFLY_WIDTH-1:0] diff_a_re,
  output logic [BUTTERFLY_WIDTH-1:0] diff_a_im,
  output logic [BUTTERFLY_WIDTH-1:0] diff_b_re,
  output logic [BUTTERFLY_WIDTH-1:0] diff_b_im
);

  localparam int W = BUTTERFLY_WIDTH;
  localparam int SHIFT = 19 - W;

  logic [31:0]        buffer0_capture;
  logic [31:0]        buffer1_capture;
  logic [31:0]        previous_word;

  logic signed [7:0]  now_low_re;
  logic signed [7:0]  now_low_im;
  logic signed [7:0]  now_high_re;
  logic signed [7:0]  now_high_im;
  logic signed [7:0]  before_low_re;
  logic signed [7:0]  before_low_im;
  logic signed [7:0]  before_high_re;
  logic signed [7:0]  before_high_im;

  logic signed [15:0] low_rr;
  logic signed [15:0] low_ii;
  logic signed [15:0] low_ir;
  logic signed [15:0] low_ri;
  logic signed [15:0] high_rr;
  logic signed [15:0] high_ii;
  logic signed [15:0] high_ir;
  logic signed [15:0] high_ri;

  logic signed [16:0] low_re;
  logic signed [16:0] low_im;
  logic signed [16:0] high_re;
  logic signed [16:0] high_im;

  // capture port 0 of both buffers with nothing in front of the flops
  always_ff @(posedge clk) begin
    buffer0_capture <= sb0_rdata;
    buffer1_capture <= sb1_rdata;
  end

  assign sample_word = engine_buffer ? buffer1_capture : buffer0_capture;

  // keep the word before, which holds samples k-1 and k+511
  always_ff @(posedge clk) begin
    previous_word <= sample_word;
  end

  // Word k holds samples k and k+512. For k = 0 the samples before them are
  // 1023 and 511, which word 511 holds the other way round.
  assign now_low_re = sample_word[7:0];
  assign now_low_im = sample_word[15:8];
  assign now_high_re = sample_word[23:16];
  assign now_high_im = sample_word[31:24];

  always_comb begin
    if (first) begin
      before_low_re = previous_word[23:16];
      before_low_im = previous_word[31:24];
      before_high_re = previous_word[7:0];
      before_high_im = previous_word[15:8];
    end else begin
      before_low_re = previous_word[7:0];
      before_low_im = previous_word[15:8];
      before_high_re = previous_word[23:16];
      before_high_im = previous_word[31:24];
    end
  end

  // multiply by the conjugate of the sample before
  always_ff @(posedge clk) begin
    low_rr <= now_low_re * before_low_re;
    low_ii <= now_low_im * before_low_im;
    low_ir <= now_low_im * before_low_re;
    low_ri <= now_low_re * before_low_im;
    high_rr <= now_high_re * before_high_re;
    high_ii <= now_high_im * before_high_im;
    high_ir <= now_high_im * before_high_re;
    high_ri <= now_high_re * before_high_im;
  end

  always_comb begin
    low_re = 17'(low_rr) + 17'(low_ii);
    low_im = 17'(low_ir) - 17'(low_ri);
    high_re = 17'(high_rr) + 17'(high_ii);
    high_im = 17'(high_ir) - 17'(high_ri);
  end

  // scale to the butterfly width
  always_ff @(posedge clk) begin
    diff_a_re <= W'(low_re >>> SHIFT);
    diff_a_im <= W'(low_im >>> SHIFT);
    diff_b_re <= W'(high_re >>> SHIFT);
    diff_b_im <= W'(high_im >>> SHIFT);
  end

endmodule

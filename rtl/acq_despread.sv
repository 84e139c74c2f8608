// Code wipe-off and partial sums for the Doppler FFT

module acq_despread #(
  parameter int BUTTERFLY_WIDTH = 16
) (
  input  logic                       clk,
  input  logic                       start,
  input  logic [9:0]                 code_phase,
  input  logic [1023:0]              chips,
  input  logic                       engine_buffer,
  input  logic [31:0]                sb0_rdata,
  input  logic [31:0]                sb1_rdata,
  input  logic [31:0]                sample_word,

  output logic [BUTTERFLY_WIDTH-1:0] sum_a_re,
  output logic [BUTTERFLY_WIDTH-1:0] sum_a_im,
  output logic [BUTTERFLY_WIDTH-1:0] sum_b_re,
  output logic [BUTTERFLY_WIDTH-1:0] sum_b_im
);

  localparam int W = BUTTERFLY_WIDTH;

  logic [9:0]         chip_index;
  logic [9:0]         next_index;
  logic [511:0]       chips_low;
  logic [511:0]       chips_high;
  logic [3:0]         chip_sign;
  logic               second_pair;

  logic [31:0]        buffer0_capture;
  logic [31:0]        buffer1_capture;
  logic [31:0]        second_word;

  logic signed [8:0]  wiped_re [4];
  logic signed [8:0]  wiped_im [4];
  logic signed [9:0]  half_low_re;
  logic signed [9:0]  half_low_im;
  logic signed [9:0]  half_high_re;
  logic signed [9:0]  half_high_im;
  logic signed [9:0]  earlier_low_re;
  logic signed [9:0]  earlier_low_im;
  logic signed [9:0]  earlier_high_re;
  logic signed [9:0]  earlier_high_im;
  logic signed [10:0] total_low_re;
  logic signed [10:0] total_low_im;
  logic signed [10:0] total_high_re;
  logic signed [10:0] total_high_im;

  // Walk the chip index (n - phase) two samples per cycle. It reaches 2q - phase
  // in the cycle before the data of read pair q arrives.
  always_ff @(posedge clk) begin
    if (start) begin
      chip_index <= 10'd0 - code_phase - 10'd2;
      second_pair <= 1'b1;
    end else begin
      chip_index <= chip_index + 10'd2;
      second_pair <= ~second_pair;
    end
  end

  // Chip i and chip i + 512 sit at the same place of the two halves, so two
  // 512-way selects give all four chips of a cycle.
  assign chips_low = chips[511:0];
  assign chips_high = chips[1023:512];
  assign next_index = chip_index + 10'd1;

  always_ff @(posedge clk) begin
    chip_sign[0] <= chip_index[9] ? chips_high[chip_index[8:0]] : chips_low[chip_index[8:0]];
    chip_sign[1] <= next_index[9] ? chips_high[next_index[8:0]] : chips_low[next_index[8:0]];
    chip_sign[2] <= chip_index[9] ? chips_low[chip_index[8:0]] : chips_high[chip_index[8:0]];
    chip_sign[3] <= next_index[9] ? chips_low[next_index[8:0]] : chips_high[next_index[8:0]];
  end

  // capture port 1 of both buffers with nothing in front of the flops
  always_ff @(posedge clk) begin
    buffer0_capture <= sb0_rdata;
    buffer1_capture <= sb1_rdata;
  end

  assign second_word = engine_buffer ? buffer1_capture : buffer0_capture;

  // wipe the code off samples 2q, 2q+1, 2q+512 and 2q+513
  always_comb begin
    wiped_re[0] = chip_sign[0] ? -9'(signed'(sample_word[7:0])) : 9'(signed'(sample_word[7:0]));
    wiped_im[0] = chip_sign[0] ? -9'(signed'(sample_word[15:8])) : 9'(signed'(sample_word[15:8]));
    wiped_re[1] = chip_sign[1] ? -9'(signed'(second_word[7:0])) : 9'(signed'(second_word[7:0]));
    wiped_im[1] = chip_sign[1] ? -9'(signed'(second_word[15:8])) : 9'(signed'(second_word[15:8]));
    wiped_re[2] = chip_sign[2] ? -9'(signed'(sample_word[23:16])) : 9'(signed'(sample_word[23:16]));
    wiped_im[2] = chip_sign[2] ? -9'(signed'(sample_word[31:24])) : 9'(signed'(sample_word[31:24]));
    wiped_re[3] = chip_sign[3] ? -9'(signed'(second_word[23:16])) : 9'(signed'(second_word[23:16]));
    wiped_im[3] = chip_sign[3] ? -9'(signed'(second_word[31:24])) : 9'(signed'(second_word[31:24]));
  end

  // add the two samples of each half, then the two cycles of each sum
  always_ff @(posedge clk) begin
    half_low_re <= 10'(wiped_re[0]) + 10'(wiped_re[1]);
    half_low_im <= 10'(wiped_im[0]) + 10'(wiped_im[1]);
    half_high_re <= 10'(wiped_re[2]) + 10'(wiped_re[3]);
    half_high_im <= 10'(wiped_im[2]) + 10'(wiped_im[3]);
    earlier_low_re <= half_low_re;
    earlier_low_im <= half_low_im;
    earlier_high_re <= half_high_re;
    earlier_high_im <= half_high_im;
  end

  always_comb begin
    total_low_re = 11'(half_low_re) + 11'(earlier_low_re);
    total_low_im = 11'(half_low_im) + 11'(earlier_low_im);
    total_high_re = 11'(half_high_re) + 11'(earlier_high_re);
    total_high_im = 11'(half_high_im) + 11'(earlier_high_im);
  end

  // Load a sum after the second read pair of each group of four words, and
  // hold it for the two cycles in which the butterfly can take it.
  always_ff @(posedge clk) begin
    if (second_pair) begin
      sum_a_re <= W'(total_low_re);
      sum_a_im <= W'(total_low_im);
      sum_b_re <= W'(total_high_re);
      sum_b_im <= W'(total_high_im);
    end
  end

endmodule

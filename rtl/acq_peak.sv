// Peak search and threshold test

module acq_peak #(
  parameter int BUTTERFLY_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [7:0]                  threshold,

  input  logic                        valid,
  input  logic                        first,
  input  logic                        swap,
  input  logic [31:0]                 data_even,
  input  logic [31:0]                 data_odd,

  output logic [BUTTERFLY_WIDTH:0]    peak_magnitude,
  output logic [9:0]                  peak_position,
  output logic [BUTTERFLY_WIDTH+10:0] magnitude_sum,
  output logic                        detected
);

  localparam int W = BUTTERFLY_WIDTH;
  localparam int MW = W + 1;
  localparam int TW = W + 11;

  logic [31:0]    word_a;
  logic [31:0]    word_b;
  logic [W-1:0]   value_a_re;
  logic [W-1:0]   value_a_im;
  logic [W-1:0]   value_b_re;
  logic [W-1:0]   value_b_im;

  logic [3:1]     stage_valid;
  logic [3:1]     stage_first;
  logic [W-1:0]   absolute_a_re;
  logic [W-1:0]   absolute_a_im;
  logic [W-1:0]   absolute_b_re;
  logic [W-1:0]   absolute_b_im;
  logic [MW-1:0]  magnitude_a;
  logic [MW-1:0]  magnitude_b;
  logic [8:0]     butterfly_count;
  logic [8:0]     butterfly_index;
  logic           b_wins;
  logic [MW-1:0]  best_magnitude;
  logic           best_is_b;
  logic [8:0]     best_index;
  logic [MW:0]    pair_sum;

  logic [MW-1:0]  decision_peak_0;
  logic [MW-1:0]  decision_peak_1;
  logic [TW+3:0]  product_low;
  logic [TW+3:0]  product_high;
  logic [TW+7:0]  product;

  // split the written word pair back into out_a and out_b
  assign word_a = swap ? data_odd : data_even;
  assign word_b = swap ? data_even : data_odd;
  assign value_a_re = word_a[W-1:0];
  assign value_a_im = word_a[16 +: W];
  assign value_b_re = word_b[W-1:0];
  assign value_b_im = word_b[16 +: W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[2:1], valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[2:1], first};
  end

  // magnitudes |re| + |im|
  always_ff @(posedge clk) begin
    absolute_a_re <= value_a_re[W-1] ? W'(0) - value_a_re : value_a_re;
    absolute_a_im <= value_a_im[W-1] ? W'(0) - value_a_im : value_a_im;
    absolute_b_re <= value_b_re[W-1] ? W'(0) - value_b_re : value_b_re;
    absolute_b_im <= value_b_im[W-1] ? W'(0) - value_b_im : value_b_im;
  end

  always_ff @(posedge clk) begin
    magnitude_a <= MW'(absolute_a_re) + MW'(absolute_a_im);
    magnitude_b <= MW'(absolute_b_re) + MW'(absolute_b_im);
  end

  // count the butterflies of the searched stage
  assign butterfly_index = stage_first[2] ? 9'd0 : butterfly_count;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      butterfly_count <= butterfly_index + 9'd1;
    end
  end

  // Take b from a pair only if it is strictly larger, since a is written first.
  assign b_wins = (magnitude_b > magnitude_a);

  always_ff @(posedge clk) begin
    best_magnitude <= b_wins ? magnitude_b : magnitude_a;
    best_is_b <= b_wins;
    best_index <= butterfly_index;
    pair_sum <= (MW+1)'(magnitude_a) + (MW+1)'(magnitude_b);
  end

  // keep the first largest value and the sum of all
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (stage_first[3] || (best_magnitude > peak_magnitude)) begin
        peak_magnitude <= best_magnitude;
        peak_position <= {best_index, best_is_b};
      end
      if (stage_first[3]) begin
        magnitude_sum <= TW'(pair_sum);
      end else begin
        magnitude_sum <= magnitude_sum + TW'(pair_sum);
      end
    end
  end

  // Test peak * 2^14 > THRESHOLD * sum over three cycles, with the threshold
  // split into nibbles for the multiply.
  always_ff @(posedge clk) begin
    product_low <= magnitude_sum * threshold[3:0];
    product_high <= magnitude_sum * threshold[7:4];
    decision_peak_0 <= peak_magnitude;
    product <= (TW+8)'(product_low) + ((TW+8)'(product_high) << 4);
    decision_peak_1 <= decision_peak_0;
    detected <= ((TW+8)'(decision_peak_1) << 14) > product;
  end

endmodule

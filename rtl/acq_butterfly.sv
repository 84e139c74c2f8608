// Radix-2 butterfly with block floating point

module acq_butterfly #(
  parameter int BUTTERFLY_WIDTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       issue,
  input  logic [1:0]                 issue_kind,
  input  logic                       issue_pair,
  input  logic                       issue_parity,
  input  logic                       issue_first,
  input  logic                       issue_chain_start,
  input  logic                       issue_doppler,
  input  logic                       issue_peak,

  input  logic [31:0]                bank0_rdata,
  input  logic [31:0]                bank1_rdata,
  input  logic [31:0]                bank2_rdata,
  input  logic [31:0]                bank3_rdata,

  input  logic [BUTTERFLY_WIDTH-1:0] diff_a_re,
  input  logic [BUTTERFLY_WIDTH-1:0] diff_a_im,
  input  logic [BUTTERFLY_WIDTH-1:0] diff_b_re,
  input  logic [BUTTERFLY_WIDTH-1:0] diff_b_im,
  input  logic [BUTTERFLY_WIDTH-1:0] despread_a_re,
  input  logic [BUTTERFLY_WIDTH-1:0] despread_a_im,
  input  logic [BUTTERFLY_WIDTH-1:0] despread_b_re,
  input  logic [BUTTERFLY_WIDTH-1:0] despread_b_im,

  input  logic [15:0]                twiddle_re,
  input  logic [15:0]                twiddle_im,

  output logic [31:0]                write_data_even,
  output logic [31:0]                write_data_odd,

  output logic                       peak_valid,
  output logic                       peak_first,
  output logic                       peak_swap,

  output logic [5:0]                 correlation_exponent,
  output logic [5:0]                 doppler_exponent
);

  localparam int W = BUTTERFLY_WIDTH;
  localparam int SW = W + 1;
  localparam int PW = W + 10;
  localparam int VW = W + 17;
  localparam int UW = W + 3;

  localparam logic signed [UW-1:0] UNIT_SCALED = 1;
  localparam logic signed [SW:0] UNIT_SUM = 1;
  localparam logic signed [SW:0] TWO_SUM = 2;

  localparam logic [1:0] KIND_PRODUCT = 2'd1;
  localparam logic [1:0] KIND_DIFF = 2'd2;
  localparam logic [1:0] KIND_DESPREAD = 2'd3;

  // control, one bit per cycle after issue
  logic [6:1]       control_valid;
  logic [6:1][1:0]  control_kind;
  logic [2:1]       control_pair;
  logic [6:1]       control_parity;
  logic [6:1]       control_first;
  logic [6:1]       control_chain_start;
  logic [6:1]       control_doppler;
  logic [6:1]       control_peak;

  // read data captures
  logic [3:0][2*W-1:0] bank_capture;

  // operand select and add
  logic [1:0]             source_a;
  logic [1:0]             source_b;
  logic signed [W-1:0]    operand_a_re;
  logic signed [W-1:0]    operand_a_im;
  logic signed [W-1:0]    operand_b_re;
  logic signed [W-1:0]    operand_b_im;
  logic signed [SW-1:0]   sum_re_3;
  logic signed [SW-1:0]   sum_im_3;
  logic signed [SW-1:0]   diff_re_3;
  logic signed [SW-1:0]   diff_im_3;

  // partial products
  logic signed [7:0]      twiddle_re_high;
  logic signed [8:0]      twiddle_re_low;
  logic signed [7:0]      twiddle_im_high;
  logic signed [8:0]      twiddle_im_low;
  logic signed [PW-1:0]   product_rr_high;
  logic signed [PW-1:0]   product_rr_low;
  logic signed [PW-1:0]   product_ii_high;
  logic signed [PW-1:0]   product_ii_low;
  logic signed [PW-1:0]   product_ri_high;
  logic signed [PW-1:0]   product_ri_low;
  logic signed [PW-1:0]   product_ir_high;
  logic signed [PW-1:0]   product_ir_low;
  logic signed [SW-1:0]   sum_re_4;
  logic signed [SW-1:0]   sum_im_4;

  // product sums
  logic signed [VW-1:0]   total_re;
  logic signed [VW-1:0]   total_im;
  logic signed [UW-1:0]   scaled_re_5;
  logic signed [UW-1:0]   scaled_im_5;
  logic signed [SW-1:0]   sum_re_5;
  logic signed [SW-1:0]   sum_im_5;

  // rounding candidates for shifts 0, 1 and 2
  logic [2:0][W-1:0]      round_b_re;
  logic [2:0][W-1:0]      round_b_im;
  logic [2:0][W-1:0]      round_a_re;
  logic [2:0][W-1:0]      round_a_im;
  logic                   even_takes_b;
  logic                   odd_takes_b;
  logic [2:0][W-1:0]      even_re_6;
  logic [2:0][W-1:0]      even_im_6;
  logic [2:0][W-1:0]      odd_re_6;
  logic [2:0][W-1:0]      odd_im_6;

  // block floating point
  logic                   write_valid;
  logic                   write_even;
  logic                   write_odd;
  logic                   write_first;
  logic                   write_peak;
  logic                   write_parity;
  logic [W-1:0]           write_even_re;
  logic [W-1:0]           write_even_im;
  logic [W-1:0]           write_odd_re;
  logic [W-1:0]           write_odd_im;
  logic                   growth_outer;
  logic                   growth_inner;
  logic                   stage_outer;
  logic                   stage_inner;
  logic                   total_outer;
  logic                   total_inner;
  logic [1:0]             new_shift;
  logic [1:0]             stage_shift;
  logic [1:0]             shift;
  logic                   stage_turn;

  // carry the slot description down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= '0;
    end else begin
      control_valid <= {control_valid[5:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    control_kind <= {control_kind[5:1], issue_kind};
    control_pair <= {control_pair[1], issue_pair};
    control_parity <= {control_parity[5:1], issue_parity};
    control_first <= {control_first[5:1], issue_first};
    control_chain_start <= {control_chain_start[5:1], issue_chain_start};
    control_doppler <= {control_doppler[5:1], issue_doppler};
    control_peak <= {control_peak[5:1], issue_peak};
  end

  // capture the work-bank reads with nothing in front of the flops
  always_ff @(posedge clk) begin
    bank_capture[0] <= {bank0_rdata[16 +: W], bank0_rdata[0 +: W]};
    bank_capture[1] <= {bank1_rdata[16 +: W], bank1_rdata[0 +: W]};
    bank_capture[2] <= {bank2_rdata[16 +: W], bank2_rdata[0 +: W]};
    bank_capture[3] <= {bank3_rdata[16 +: W], bank3_rdata[0 +: W]};
  end

  // select the operands of the slot
  assign source_a = {control_pair[2], control_parity[2]};
  assign source_b = {control_pair[2], ~control_parity[2]};

  always_comb begin
    case (control_kind[2])
      KIND_DIFF: begin
        operand_a_re = diff_a_re;
        operand_a_im = diff_a_im;
        operand_b_re = diff_b_re;
        operand_b_im = diff_b_im;
      end
      KIND_DESPREAD: begin
        operand_a_re = despread_a_re;
        operand_a_im = despread_a_im;
        operand_b_re = despread_b_re;
        operand_b_im = despread_b_im;
      end
      KIND_PRODUCT: begin
        operand_a_re = bank_capture[source_a][W-1:0];
        operand_a_im = bank_capture[source_a][2*W-1:W];
        operand_b_re = '0;
        operand_b_im = '0;
      end
      default: begin
        operand_a_re = bank_capture[source_a][W-1:0];
        operand_a_im = bank_capture[source_a][2*W-1:W];
        operand_b_re = bank_capture[source_b][W-1:0];
        operand_b_im = bank_capture[source_b][2*W-1:W];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sum_re_3 <= SW'(operand_a_re) + SW'(operand_b_re);
    sum_im_3 <= SW'(operand_a_im) + SW'(operand_b_im);
    diff_re_3 <= SW'(operand_a_re) - SW'(operand_b_re);
    diff_im_3 <= SW'(operand_a_im) - SW'(operand_b_im);
  end

  // Split each twiddle component into a signed high byte and an unsigned low
  // byte, so that every partial product fits in one cycle.
  assign twiddle_re_high = twiddle_re[15:8];
  assign twiddle_re_low = {1'b0, twiddle_re[7:0]};
  assign twiddle_im_high = twiddle_im[15:8];
  assign twiddle_im_low = {1'b0, twiddle_im[7:0]};

  always_ff @(posedge clk) begin
    product_rr_high <= diff_re_3 * twiddle_re_high;
    product_rr_low <= diff_re_3 * twiddle_re_low;
    product_ii_high <= diff_im_3 * twiddle_im_high;
    product_ii_low <= diff_im_3 * twiddle_im_low;
    product_ri_high <= diff_re_3 * twiddle_im_high;
    product_ri_low <= diff_re_3 * twiddle_im_low;
    product_ir_high <= diff_im_3 * twiddle_re_high;
    product_ir_low <= diff_im_3 * twiddle_re_low;
    sum_re_4 <= sum_re_3;
    sum_im_4 <= sum_im_3;
  end

  // Add the partial products modulo 2^VW and keep bits 14 and up, which are
  // all that the rounding to W bits needs for shifts up to 2.
  always_comb begin
    total_re = ((VW'(product_rr_high) - VW'(product_ii_high)) <<< 8) + VW'(product_rr_low) - VW'(product_ii_low);
    total_im = ((VW'(product_ri_high) + VW'(product_ir_high)) <<< 8) + VW'(product_ri_low) + VW'(product_ir_low);
  end

  always_ff @(posedge clk) begin
    scaled_re_5 <= total_re[VW-1:14];
    scaled_im_5 <= total_im[VW-1:14];
    sum_re_5 <= sum_re_4;
    sum_im_5 <= sum_im_4;
  end

  // form the three rounded results of each output
  always_comb begin
    logic signed [UW-1:0] shifted_re;
    logic signed [UW-1:0] shifted_im;
    logic signed [UW-1:0] rounded_re;
    logic signed [UW-1:0] rounded_im;
    logic signed [SW:0]   widened_re;
    logic signed [SW:0]   widened_im;
    logic signed [SW:0]   biased_re;
    logic signed [SW:0]   biased_im;
    for (int k = 0; k < 3; k++) begin
      shifted_re = scaled_re_5 >>> k;
      shifted_im = scaled_im_5 >>> k;
      rounded_re = shifted_re + UNIT_SCALED;
      rounded_im = shifted_im + UNIT_SCALED;
      round_b_re[k] = rounded_re[W:1];
      round_b_im[k] = rounded_im[W:1];
    end
    widened_re = (SW+1)'(sum_re_5);
    widened_im = (SW+1)'(sum_im_5);
    round_a_re[0] = widened_re[W-1:0];
    round_a_im[0] = widened_im[W-1:0];
    biased_re = widened_re + UNIT_SUM;
    biased_im = widened_im + UNIT_SUM;
    round_a_re[1] = biased_re[W:1];
    round_a_im[1] = biased_im[W:1];
    biased_re = widened_re + TWO_SUM;
    biased_im = widened_im + TWO_SUM;
    round_a_re[2] = biased_re[W+1:2];
    round_a_im[2] = biased_im[W+1:2];
  end

  // Route a and b to the even and odd banks. The product pass writes only its
  // product, to the bank of its own parity.
  assign even_takes_b = control_parity[5] | (control_kind[5] == KIND_PRODUCT);
  assign odd_takes_b = ~control_parity[5] | (control_kind[5] == KIND_PRODUCT);

  always_ff @(posedge clk) begin
    even_re_6 <= even_takes_b ? round_b_re : round_a_re;
    even_im_6 <= even_takes_b ? round_b_im : round_a_im;
    odd_re_6 <= odd_takes_b ? round_b_re : round_a_re;
    odd_im_6 <= odd_takes_b ? round_b_im : round_a_im;
  end

  // Watch the growth of every value being written. A stage's monitor is
  // complete in the cycle in which the next stage's first result is shifted.
  always_comb begin
    logic outer_even;
    logic outer_odd;
    logic inner_even;
    logic inner_odd;
    outer_even = (write_even_re[W-1] ^ write_even_re[W-2]) | (write_even_im[W-1] ^ write_even_im[W-2]);
    outer_odd = (write_odd_re[W-1] ^ write_odd_re[W-2]) | (write_odd_im[W-1] ^ write_odd_im[W-2]);
    inner_even = outer_even | (write_even_re[W-2] ^ write_even_re[W-3]) | (write_even_im[W-2] ^ write_even_im[W-3]);
    inner_odd = outer_odd | (write_odd_re[W-2] ^ write_odd_re[W-3]) | (write_odd_im[W-2] ^ write_odd_im[W-3]);
    growth_outer = (write_even & outer_even) | (write_odd & outer_odd);
    growth_inner = (write_even & inner_even) | (write_odd & inner_odd);
  end

  always_comb begin
    if (write_valid & write_first) begin
      total_outer = growth_outer;
      total_inner = growth_inner;
    end else begin
      total_outer = stage_outer | growth_outer;
      total_inner = stage_inner | growth_inner;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_outer <= 1'b0;
      stage_inner <= 1'b0;
    end else begin
      stage_outer <= total_outer;
      stage_inner <= total_inner;
    end
  end

  // shift by the previous stage's monitor, or by 0 at a chain start
  assign stage_turn = control_valid[6] & control_first[6];

  always_comb begin
    if (control_chain_start[6]) begin
      new_shift = 2'd0;
    end else if (total_outer) begin
      new_shift = 2'd2;
    end else if (total_inner) begin
      new_shift = 2'd1;
    end else begin
      new_shift = 2'd0;
    end
  end

  assign shift = stage_turn ? new_shift : stage_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_shift <= 2'd0;
      correlation_exponent <= 6'd0;
      doppler_exponent <= 6'd0;
    end else if (stage_turn) begin
      stage_shift <= new_shift;
      if (control_doppler[6]) begin
        doppler_exponent <= control_chain_start[6] ? 6'd0 : doppler_exponent + 6'(new_shift);
      end else begin
        correlation_exponent <= control_chain_start[6] ? 6'd0 : correlation_exponent + 6'(new_shift);
      end
    end
  end

  // shift and register the write data
  always_ff @(posedge clk) begin
    case (shift)
      2'd2: begin
        write_even_re <= even_re_6[2];
        write_even_im <= even_im_6[2];
        write_odd_re <= odd_re_6[2];
        write_odd_im <= odd_im_6[2];
      end
      2'd1: begin
        write_even_re <= even_re_6[1];
        write_even_im <= even_im_6[1];
        write_odd_re <= odd_re_6[1];
        write_odd_im <= odd_im_6[1];
      end
      default: begin
        write_even_re <= even_re_6[0];
        write_even_im <= even_im_6[0];
        write_odd_re <= odd_re_6[0];
        write_odd_im <= odd_im_6[0];
      end
    endcase
    write_first <= control_first[6];
    write_peak <= control_peak[6];
    write_parity <= control_parity[6];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      write_valid <= control_valid[6];
      write_even <= control_valid[6] & ((control_kind[6] != KIND_PRODUCT) | ~control_parity[6]);
      write_odd <= control_valid[6] & ((control_kind[6] != KIND_PRODUCT) | control_parity[6]);
    end
  end

  // words for port 0, each component sign-extended to 16 bits
  assign write_data_even = {16'($signed(write_even_im)), 16'($signed(write_even_re))};
  assign write_data_odd = {16'($signed(write_odd_im)), 16'($signed(write_odd_re))};

  // values of the last stage for the peak detector, in the cycle of their write
  assign peak_valid = write_valid & write_peak;
  assign peak_first = write_first;
  assign peak_swap = write_parity;

endmodule

// Twiddle and code-spectrum operand fetch

module acq_twiddle (
  input  logic        clk,

  input  logic [1:0]  quadrant,
  input  logic        conjugate,
  input  logic        spectrum,
  input  logic        spectrum_upper,

  input  logic [31:0] tw_rdata,
  input  logic [31:0] cs0_rdata,
  input  logic [31:0] cs1_rdata,

  output logic [15:0] twiddle_re,
  output logic [15:0] twiddle_im
);

  logic [1:0]  quadrant_1;
  logic [1:0]  quadrant_2;
  logic        conjugate_1;
  logic        conjugate_2;
  logic        spectrum_1;
  logic        spectrum_2;
  logic        upper_1;
  logic        upper_2;

  logic [31:0] table_capture;
  logic [31:0] spectrum0_capture;
  logic [31:0] spectrum1_capture;

  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] cosine_negated;
  logic [15:0] sine_negated;
  logic [15:0] folded_re;
  logic [15:0] folded_im;
  logic [31:0] spectrum_word;

  // follow the read to its data
  always_ff @(posedge clk) begin
    quadrant_1 <= quadrant;
    quadrant_2 <= quadrant_1;
    conjugate_1 <= conjugate;
    conjugate_2 <= conjugate_1;
    spectrum_1 <= spectrum;
    spectrum_2 <= spectrum_1;
    upper_1 <= spectrum_upper;
    upper_2 <= upper_1;
  end

  // capture the table reads with nothing in front of the flops
  always_ff @(posedge clk) begin
    table_capture <= tw_rdata;
    spectrum0_capture <= cs0_rdata;
    spectrum1_capture <= cs1_rdata;
  end

  // Fold the quarter-wave entry onto the full circle. The negations wrap at
  // -32768 as 16-bit values, and negating wi for the IFFT only swaps which of
  // the two signed forms is taken.
  assign cosine = table_capture[15:0];
  assign sine = table_capture[31:16];
  assign cosine_negated = 16'd0 - cosine;
  assign sine_negated = 16'd0 - sine;

  always_comb begin
    case (quadrant_2)
      2'd0: begin
        folded_re = cosine;
        folded_im = conjugate_2 ? sine : sine_negated;
      end
      2'd1: begin
        folded_re = sine_negated;
        folded_im = conjugate_2 ? cosine : cosine_negated;
      end
      2'd2: begin
        folded_re = cosine_negated;
        folded_im = conjugate_2 ? sine_negated : sine;
      end
      default: begin
        folded_re = sine;
        folded_im = conjugate_2 ? cosine_negated : cosine;
      end
    endcase
  end

  // the product pass takes the code-spectrum word instead
  assign spectrum_word = upper_2 ? spectrum1_capture : spectrum0_capture;

  always_ff @(posedge clk) begin
    if (spectrum_2) begin
      twiddle_re <= spectrum_word[15:0];
      twiddle_im <= spectrum_word[31:16];
    end else begin
      twiddle_re <= folded_re;
      twiddle_im <= folded_im;
    end
  end

endmodule

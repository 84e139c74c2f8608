// Window sequencer

module acq_sequencer #(
  parameter int BUTTERFLY_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        window_ready,
  output logic                        engine_busy,
  output logic                        engine_start,
  output logic [7:0]                  window_count,

  input  logic                        correlation_last,
  input  logic                        doppler_last,
  input  logic                        peak_start,
  output logic                        despread_start,
  output logic [9:0]                  code_phase,

  input  logic                        detected,
  input  logic [BUTTERFLY_WIDTH:0]    peak_magnitude,
  input  logic [9:0]                  peak_position,
  input  logic [BUTTERFLY_WIDTH+10:0] magnitude_sum,
  input  logic [5:0]                  correlation_exponent,
  input  logic [5:0]                  doppler_exponent,

  output logic                        push,
  output logic [63:0]                 word_a,
  output logic [63:0]                 word_b,

  output logic                        datapath_enable,
  output logic                        despread_enable,
  output logic                        peak_enable
);

  localparam int W = BUTTERFLY_WIDTH;

  // The last write comes 7 cycles after the last issue and the peak test
  // 7 cycles after that.
  localparam logic [3:0] DECISION_DELAY = 4'd14;

  logic       draining;
  logic [3:0] drain_count;
  logic       doppler_pass;
  logic       decision;
  logic       despread_active;
  logic       peak_active;
  logic [7:0] window_number;

  logic       result_detected;
  logic [5:0] result_exponent;
  logic [9:0] result_phase;
  logic [16:0] result_peak;
  logic [16:0] result_mean;
  logic [7:0] result_bin;
  logic [5:0] result_doppler_exponent;
  logic [16:0] result_doppler_peak;
  logic [16:0] result_doppler_mean;

  logic [9:0] reversed_position;

  // count the cycles from the last issue of a pass to its decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= 4'd0;
    end else if (correlation_last | doppler_last) begin
      draining <= 1'b1;
      drain_count <= 4'd1;
    end else if (decision) begin
      draining <= 1'b0;
      drain_count <= 4'd0;
    end else if (draining) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  assign decision = draining & (drain_count == DECISION_DELAY);
  assign despread_start = decision & ~doppler_pass & detected;

  // run the window from the handover to the result push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_start <= 1'b0;
      doppler_pass <= 1'b0;
      push <= 1'b0;
      window_count <= 8'd0;
      window_number <= 8'd0;
    end else begin
      engine_start <= window_ready;
      push <= decision & (doppler_pass | ~detected);
      if (window_ready) begin
        engine_busy <= 1'b1;
        doppler_pass <= 1'b0;
        window_number <= window_count;
        window_count <= window_count + 8'd1;
      end else if (push) begin
        engine_busy <= 1'b0;
      end
      if (despread_start) begin
        doppler_pass <= 1'b1;
      end
    end
  end

  // enable the gated clocks only while their units work
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_active <= 1'b0;
      peak_active <= 1'b0;
    end else begin
      if (despread_start) begin
        despread_active <= 1'b1;
      end else if (push) begin
        despread_active <= 1'b0;
      end
      if (peak_start) begin
        peak_active <= 1'b1;
      end else if (decision) begin
        peak_active <= 1'b0;
      end
    end
  end

  assign code_phase = reversed_position;

  assign datapath_enable = engine_busy;
  assign despread_enable = despread_active | despread_start;
  assign peak_enable = peak_active;

  // hold the fields of both result words from their decisions
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      reversed_position[i] = peak_position[9-i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_detected <= 1'b0;
      result_exponent <= 6'd0;
      result_phase <= 10'd0;
      result_peak <= 17'd0;
      result_mean <= 17'd0;
      result_bin <= 8'd0;
      result_doppler_exponent <= 6'd0;
      result_doppler_peak <= 17'd0;
      result_doppler_mean <= 17'd0;
    end else if (window_ready) begin
      result_bin <= 8'd0;
      result_doppler_exponent <= 6'd0;
      result_doppler_peak <= 17'd0;
      result_doppler_mean <= 17'd0;
    end else if (decision & ~doppler_pass) begin
      result_detected <= detected;
      result_exponent <= correlation_exponent;
      result_phase <= reversed_position;
      result_peak <= 17'(peak_magnitude);
      result_mean <= 17'(magnitude_sum[W+10:10]);
    end else if (decision) begin
      result_bin <= reversed_position[9:2];
      result_doppler_exponent <= doppler_exponent;
      result_doppler_peak <= 17'(peak_magnitude);
      result_doppler_mean <= 17'(magnitude_sum[W+10:8]);
    end
  end

  assign word_a = {2'b01, window_number, result_detected, 3'b000, result_exponent, result_phase,
                   result_peak, result_mean};
  assign word_b = {2'b10, window_number, result_bin, result_doppler_exponent, result_doppler_peak,
                   6'b000000, result_doppler_mean};

endmodule

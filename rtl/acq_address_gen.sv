// Engine address generation

module acq_address_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       despread_start,
  input  logic       stall,
  input  logic       issue,

  output logic       slot_valid,
  output logic       slot_reads,
  output logic [1:0] slot_kind,
  output logic       slot_first,
  output logic       slot_chain_start,
  output logic       slot_doppler,
  output logic       slot_peak,
  output logic       slot_parity,
  output logic       diff_first,

  output logic [3:0] read_banks,
  output logic       read_pair,
  output logic       read_use_a,
  output logic       read_use_b,
  output logic [9:0] read_position_a,
  output logic [9:0] read_position_b,
  output logic       write_pair,
  output logic       write_use_a,
  output logic       write_use_b,
  output logic [9:0] write_position_a,
  output logic [9:0] write_position_b,

  output logic       twiddle_conjugate,
  output logic [1:0] twiddle_quadrant,
  output logic       spectrum_upper,
  output logic       eng_tw_en,
  output logic [7:0] eng_tw_addr,
  output logic       eng_cs_en,
  output logic [9:0] eng_cs_addr,

  output logic       eng_rd0_en,
  output logic [8:0] eng_rd0_addr,
  output logic       eng_rd1_en,
  output logic [8:0] eng_rd1_addr,

  output logic [8:0] bank_read_addr_even,
  output logic [8:0] bank_read_addr_odd,
  input  logic       pending_pair,
  input  logic       pending_use_a,
  input  logic       pending_use_b,
  input  logic [9:0] pending_position_a,
  input  logic [9:0] pending_position_b,
  output logic [3:0] bank_write_select,
  output logic [8:0] bank_write_addr_even,
  output logic [8:0] bank_write_addr_odd,

  output logic       correlation_last,
  output logic       doppler_last,
  output logic       peak_start
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PRIME,
    PHASE_FFT,
    PHASE_PRODUCT,
    PHASE_IFFT,
    PHASE_DESPREAD,
    PHASE_DOPPLER
  } phase_t;

  localparam logic [1:0] KIND_BANK = 2'd0;
  localparam logic [1:0] KIND_PRODUCT = 2'd1;
  localparam logic [1:0] KIND_DIFF = 2'd2;
  localparam logic [1:0] KIND_DESPREAD = 2'd3;

  // Doppler stage 1 issues in every other despread slot, from slot 4 to slot 258
  localparam logic [9:0] DESPREAD_FIRST_ISSUE = 10'd4;
  localparam logic [9:0] DESPREAD_LAST_SLOT = 10'd258;

  phase_t     phase;
  logic [3:0] stage;
  logic [9:0] count;
  logic [9:0] span;
  logic [9:0] position_a;
  logic [9:0] position_b;
  logic       parity_a;
  logic [9:0] exponent;
  logic       pair;

  phase_t     next_phase;
  logic [3:0] next_stage;
  logic [9:0] next_count;
  logic [9:0] next_span;
  logic [9:0] next_position_a;
  logic [9:0] next_position_b;
  logic [9:0] next_exponent;
  logic       next_pair;

  logic       next_valid;
  logic       next_reads;
  logic [1:0] next_kind;
  logic       next_first;
  logic       next_chain_start;
  logic       next_conjugate;
  logic       next_doppler;
  logic       next_peak;
  logic       next_correlation_last;
  logic       next_doppler_last;
  logic       next_diff_first;
  logic       next_twiddle;
  logic       next_spectrum;
  logic       next_sample0;
  logic [8:0] next_sample0_addr;
  logic       next_sample1;
  logic [8:0] next_sample1_addr;
  logic       next_parity;
  logic [3:0] next_read_banks;
  logic [8:0] next_read_even;
  logic [8:0] next_read_odd;

  logic       slot_conjugate;
  logic       slot_correlation_last;
  logic       slot_doppler_last;
  logic       sample0_enable;
  logic [8:0] sample0_addr;
  logic       sample1_enable;
  logic [8:0] sample1_addr;

  logic [9:0] stepped_position;
  logic [9:0] step;
  logic [9:0] stage_last;
  logic       stage_done;
  logic       final_stage;
  logic [9:0] half_span;

  logic       pending_parity_a;
  logic       pending_parity_b;
  logic       even_from_a;
  logic       even_from_b;
  logic       odd_from_a;
  logic       odd_from_b;

  // Setting the span bit before the increment carries past it, so
  // ((a | span) + 1) & ~span is the next butterfly of the group or the first of the next.
  assign stepped_position = ((position_a | span) + 10'd1) & ~span;

  // the twiddle exponent advances by 512 / span
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      step[i] = span[9-i];
    end
  end

  assign half_span = span >> 1;
  assign stage_last = (phase == PHASE_DOPPLER) ? 10'd127 : 10'd511;
  assign stage_done = (count == stage_last);
  assign final_stage = ((phase == PHASE_DOPPLER) && (stage == 4'd8)) || (stage == 4'd10);

  // step the pass, stage and positions by one slot
  always_comb begin
    next_phase = phase;
    next_stage = stage;
    next_count = count + 10'd1;
    next_span = span;
    next_position_a = position_a;
    next_position_b = position_b;
    next_exponent = exponent;
    next_pair = pair;

    case (phase)
      PHASE_PRIME: begin
        if (count == 10'd2) begin
          next_phase = PHASE_FFT;
          next_stage = 4'd1;
          next_count = 10'd0;
          next_span = 10'd512;
          next_position_a = 10'd0;
          next_position_b = 10'd512;
          next_exponent = 10'd0;
          next_pair = 1'b0;
        end
      end

      PHASE_FFT, PHASE_IFFT, PHASE_DOPPLER: begin
        if (!stage_done) begin
          next_position_a = stepped_position;
          next_position_b = stepped_position | span;
          next_exponent = ((stepped_position & (span - 10'd1)) == 10'd0) ? 10'd0 : exponent + step;
        end else if (!final_stage) begin
          next_stage = stage + 4'd1;
          next_count = 10'd0;
          next_span = half_span;
          next_position_a = 10'd0;
          next_position_b = half_span;
          next_exponent = 10'd0;
          next_pair = ~pair;
        end else if (phase == PHASE_FFT) begin
          next_phase = PHASE_PRODUCT;
          next_count = 10'd0;
          next_position_a = 10'd0;
          next_position_b = 10'd0;
          next_pair = ~pair;
        end else begin
          next_phase = PHASE_IDLE;
          next_count = 10'd0;
        end
      end

      PHASE_PRODUCT: begin
        if (count == 10'd1023) begin
          next_phase = PHASE_IFFT;
          next_stage = 4'd1;
          next_count = 10'd0;
          next_span = 10'd512;
          next_position_a = 10'd0;
          next_position_b = 10'd512;
          next_exponent = 10'd0;
          next_pair = ~pair;
        end else begin
          next_position_a = position_a + 10'd1;
          next_position_b = position_a + 10'd1;
        end
      end

      PHASE_DESPREAD: begin
        if (count == DESPREAD_LAST_SLOT) begin
          next_phase = PHASE_DOPPLER;
          next_stage = 4'd2;
          next_count = 10'd0;
          next_span = 10'd64;
          next_position_a = 10'd0;
          next_position_b = 10'd64;
          next_exponent = 10'd0;
          next_pair = ~pair;
        end else if (slot_valid) begin
          next_position_a = stepped_position;
          next_position_b = stepped_position | span;
          next_exponent = exponent + step;
        end
      end

      default: begin
        next_count = 10'd0;
      end
    endcase
  end

  // describe the next slot
  always_comb begin
    next_valid = 1'b0;
    next_reads = 1'b0;
    next_kind = KIND_BANK;
    next_first = (next_count == 10'd0);
    next_chain_start = 1'b0;
    next_conjugate = 1'b0;
    next_doppler = 1'b0;
    next_peak = 1'b0;
    next_correlation_last = 1'b0;
    next_doppler_last = 1'b0;
    next_diff_first = 1'b0;
    next_spectrum = 1'b0;
    next_sample0 = 1'b0;
    next_sample0_addr = 9'd0;
    next_sample1 = 1'b0;
    next_sample1_addr = 9'd0;

    case (next_phase)
      PHASE_PRIME: begin
        next_sample0 = 1'b1;
        next_sample0_addr = next_count[8:0] - 9'd1;
      end

      PHASE_FFT: begin
        next_valid = 1'b1;
        next_reads = (next_stage != 4'd1);
        if (next_stage == 4'd1) begin
          next_kind = KIND_DIFF;
          next_chain_start = (next_count == 10'd0);
          next_diff_first = (next_count == 10'd0);
          next_sample0 = (next_count <= 10'd509);
          next_sample0_addr = next_count[8:0] + 9'd2;
        end
      end

      PHASE_PRODUCT: begin
        next_valid = 1'b1;
        next_reads = 1'b1;
        next_kind = KIND_PRODUCT;
        next_spectrum = 1'b1;
      end

      PHASE_IFFT: begin
        next_valid = 1'b1;
        next_reads = 1'b1;
        next_conjugate = 1'b1;
        next_peak = (next_stage == 4'd10);
        next_correlation_last = (next_stage == 4'd10) && (next_count == 10'd511);
      end

      PHASE_DESPREAD: begin
        next_valid = (next_count >= DESPREAD_FIRST_ISSUE) && !next_count[0];
        next_kind = KIND_DESPREAD;
        next_first = (next_count == DESPREAD_FIRST_ISSUE);
        next_chain_start = (next_count == DESPREAD_FIRST_ISSUE);
        next_doppler = 1'b1;
        next_sample0 = (next_count <= 10'd255);
        next_sample0_addr = {next_count[7:0], 1'b0};
        next_sample1 = (next_count <= 10'd255);
        next_sample1_addr = {next_count[7:0], 1'b1};
      end

      PHASE_DOPPLER: begin
        next_valid = 1'b1;
        next_reads = 1'b1;
        next_doppler = 1'b1;
        next_peak = (next_stage == 4'd8);
        next_doppler_last = (next_stage == 4'd8) && (next_count == 10'd127);
      end

      default: begin
        next_first = 1'b0;
      end
    endcase

    next_twiddle = next_valid & (next_kind != KIND_PRODUCT);
  end

  // select the banks and words that the next slot reads
  always_comb begin
    next_parity = ^next_position_a;
    next_read_banks = 4'b0000;
    if (next_reads) begin
      if (next_kind == KIND_PRODUCT) begin
        next_read_banks[{~next_pair, next_parity}] = 1'b1;
      end else if (next_pair) begin
        next_read_banks = 4'b0011;
      end else begin
        next_read_banks = 4'b1100;
      end
    end
    next_read_even = next_parity ? next_position_b[8:0] : next_position_a[8:0];
    next_read_odd = next_parity ? next_position_a[8:0] : next_position_b[8:0];
  end

  // Hold every register of the slot while the hazard unit stalls it. The slot
  // after a start is the second of the window: the first reads sample word 511
  // straight from the start pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      stage <= 4'd0;
      count <= 10'd0;
      pair <= 1'b0;
      slot_valid <= 1'b0;
      slot_reads <= 1'b0;
      slot_first <= 1'b0;
      slot_chain_start <= 1'b0;
      slot_doppler <= 1'b0;
      slot_peak <= 1'b0;
      slot_correlation_last <= 1'b0;
      slot_doppler_last <= 1'b0;
      diff_first <= 1'b0;
      read_banks <= 4'b0000;
      eng_tw_en <= 1'b0;
      eng_cs_en <= 1'b0;
      sample0_enable <= 1'b0;
      sample1_enable <= 1'b0;
      sample0_addr <= 9'd0;
      sample1_addr <= 9'd0;
    end else if (start) begin
      phase <= PHASE_PRIME;
      count <= 10'd1;
      slot_valid <= 1'b0;
      slot_reads <= 1'b0;
      slot_first <= 1'b0;
      slot_chain_start <= 1'b0;
      slot_doppler <= 1'b0;
      slot_peak <= 1'b0;
      slot_correlation_last <= 1'b0;
      slot_doppler_last <= 1'b0;
      diff_first <= 1'b0;
      read_banks <= 4'b0000;
      eng_tw_en <= 1'b0;
      eng_cs_en <= 1'b0;
      sample0_enable <= 1'b1;
      sample0_addr <= 9'd0;
      sample1_enable <= 1'b0;
      sample1_addr <= 9'd0;
    end else if (despread_start) begin
      phase <= PHASE_DESPREAD;
      stage <= 4'd1;
      count <= 10'd0;
      pair <= 1'b1;
      slot_valid <= 1'b0;
      slot_reads <= 1'b0;
      slot_first <= 1'b0;
      slot_chain_start <= 1'b0;
      slot_doppler <= 1'b1;
      slot_peak <= 1'b0;
      slot_correlation_last <= 1'b0;
      slot_doppler_last <= 1'b0;
      diff_first <= 1'b0;
      read_banks <= 4'b0000;
      eng_tw_en <= 1'b0;
      eng_cs_en <= 1'b0;
      sample0_enable <= 1'b1;
      sample0_addr <= 9'd0;
      sample1_enable <= 1'b1;
      sample1_addr <= 9'd1;
    end else if (!stall) begin
      phase <= next_phase;
      stage <= next_stage;
      count <= next_count;
      pair <= next_pair;
      slot_valid <= next_valid;
      slot_reads <= next_reads;
      slot_first <= next_first;
      slot_chain_start <= next_chain_start;
      slot_doppler <= next_doppler;
      slot_peak <= next_peak;
      slot_correlation_last <= next_correlation_last;
      slot_doppler_last <= next_doppler_last;
      diff_first <= next_diff_first;
      read_banks <= next_read_banks;
      eng_tw_en <= next_twiddle;
      eng_cs_en <= next_spectrum;
      sample0_enable <= next_sample0;
      sample0_addr <= next_sample0_addr;
      sample1_enable <= next_sample1;
      sample1_addr <= next_sample1_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (despread_start) begin
      span <= 10'd128;
      position_a <= 10'd0;
      position_b <= 10'd128;
      parity_a <= 1'b0;
      exponent <= 10'd0;
      slot_kind <= KIND_DESPREAD;
      slot_conjugate <= 1'b0;
    end else if (!stall) begin
      span <= next_span;
      position_a <= next_position_a;
      position_b <= next_position_b;
      parity_a <= next_parity;
      exponent <= next_exponent;
      slot_kind <= next_kind;
      slot_conjugate <= next_conjugate;
      bank_read_addr_even <= next_read_even;
      bank_read_addr_odd <= next_read_odd;
    end
  end

  // slot fields for the hazard unit, the butterfly and the twiddle fetch
  assign slot_parity = parity_a;
  assign read_pair = ~pair;
  assign read_use_a = 1'b1;
  assign read_use_b = (slot_kind != KIND_PRODUCT);
  assign read_position_a = position_a;
  assign read_position_b = position_b;
  assign write_pair = pair;
  assign write_use_a = (slot_kind != KIND_PRODUCT);
  assign write_use_b = 1'b1;
  assign write_position_a = position_a;

  // the product pass writes position p to bitrev10(p)
  always_comb begin
    if (slot_kind == KIND_PRODUCT) begin
      for (int i = 0; i < 10; i++) begin
        write_position_b[i] = position_a[9-i];
      end
    end else begin
      write_position_b = position_b;
    end
  end

  assign twiddle_conjugate = slot_conjugate;
  assign twiddle_quadrant = exponent[9:8];
  assign eng_tw_addr = exponent[7:0];
  assign spectrum_upper = position_a[9];
  assign eng_cs_addr = position_a;

  // word 511 is read in the start cycle itself, for the sample before sample 0
  assign eng_rd0_en = start | sample0_enable;
  assign eng_rd0_addr = start ? 9'd511 : sample0_addr;
  assign eng_rd1_en = sample1_enable;
  assign eng_rd1_addr = sample1_addr;

  // events for the sequencer
  assign correlation_last = issue & slot_correlation_last;
  assign doppler_last = issue & slot_doppler_last;
  assign peak_start = issue & slot_peak & slot_first;

  // register the write port of the bank that each result goes to
  assign pending_parity_a = ^pending_position_a;
  assign pending_parity_b = ^pending_position_b;
  assign even_from_a = pending_use_a & ~pending_parity_a;
  assign even_from_b = pending_use_b & ~pending_parity_b;
  assign odd_from_a = pending_use_a & pending_parity_a;
  assign odd_from_b = pending_use_b & pending_parity_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_select <= 4'b0000;
    end else begin
      if (pending_pair) begin
        bank_write_select <= {odd_from_a | odd_from_b, even_from_a | even_from_b, 2'b00};
      end else begin
        bank_write_select <= {2'b00, odd_from_a | odd_from_b, even_from_a | even_from_b};
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_write_addr_even <= even_from_a ? pending_position_a[8:0] : pending_position_b[8:0];
    bank_write_addr_odd <= odd_from_a ? pending_position_a[8:0] : pending_position_b[8:0];
  end

endmodule

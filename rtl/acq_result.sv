// Result queue and link

module acq_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] word_a,
  input  logic [63:0] word_b,
  input  logic        overrun_event,
  input  logic        code_write_event,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        result_event,
  output logic        drop_event,
  output logic [3:0]  queue_words,
  output logic        code_changed_pending
);

  logic [63:0] entries [8];
  logic [2:0]  write_pointer;
  logic [2:0]  second_pointer;
  logic [2:0]  read_pointer;
  logic        queue_empty;
  logic        room;
  logic        load;
  logic        pop;

  logic        flag_overrun;
  logic        flag_dropped;
  logic        flag_code_changed;
  logic [63:0] word_a_flagged;

  // accept a whole result or drop it
  assign room = (queue_words <= 4'd6);
  assign result_event = push & room;
  assign drop_event = push & ~room;

  // merge the sticky flags into word A
  always_comb begin
    word_a_flagged = word_a;
    word_a_flagged[52] = flag_code_changed;
    word_a_flagged[51] = flag_overrun;
    word_a_flagged[50] = flag_dropped;
  end

  // store both words
  assign second_pointer = write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (result_event) begin
      entries[write_pointer] <= word_a_flagged;
      entries[second_pointer] <= word_b;
    end
  end

  // load the output register whenever it is empty or being taken
  assign queue_empty = (queue_words == 4'd0);
  assign load = ~res_valid | res_ready;
  assign pop = load & ~queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= ~queue_empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
    end else if (pop) begin
      res_data <= entries[read_pointer];
    end
  end

  // move the pointers and the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_words <= 4'd0;
    end else begin
      if (result_event) begin
        write_pointer <= write_pointer + 3'd2;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_words <= queue_words + (result_event ? 4'd2 : 4'd0) - (pop ? 4'd1 : 4'd0);
    end
  end

  // Clear each flag when a result takes it, but keep an event of the same cycle for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_overrun <= 1'b0;
      flag_dropped <= 1'b0;
      flag_code_changed <= 1'b0;
    end else begin
      flag_overrun <= (flag_overrun & ~result_event) | overrun_event;
      flag_dropped <= (flag_dropped & ~result_event) | drop_event;
      flag_code_changed <= (flag_code_changed & ~result_event) | code_write_event;
    end
  end

  assign code_changed_pending = flag_code_changed;

endmodule

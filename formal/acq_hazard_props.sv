// Hazard unit properties

module acq_hazard_props (
  input logic       clk,
  input logic       rst_n,
  input logic       slot_valid,
  input logic       slot_reads,
  input logic [3:0] read_banks,
  input logic       read_pair,
  input logic       read_use_a,
  input logic       read_use_b,
  input logic [9:0] read_position_a,
  input logic [9:0] read_position_b,
  input logic       write_pair,
  input logic       write_use_a,
  input logic       write_use_b,
  input logic [9:0] write_position_a,
  input logic [9:0] write_position_b
);

  logic       stall;
  logic       issue;
  logic [3:0] read_select;
  logic       pending_pair;
  logic       pending_use_a;
  logic       pending_use_b;
  logic [9:0] pending_position_a;
  logic [9:0] pending_position_b;

  acq_hazard u_hazard (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_valid         (slot_valid),
    .slot_reads         (slot_reads),
    .read_banks         (read_banks),
    .read_pair          (read_pair),
    .read_use_a         (read_use_a),
    .read_use_b         (read_use_b),
    .read_position_a    (read_position_a),
    .read_position_b    (read_position_b),
    .write_pair         (write_pair),
    .write_use_a        (write_use_a),
    .write_use_b        (write_use_b),
    .write_position_a   (write_position_a),
    .write_position_b   (write_position_b),
    .stall              (stall),
    .issue              (issue),
    .read_select        (read_select),
    .pending_pair       (pending_pair),
    .pending_use_a      (pending_use_a),
    .pending_use_b      (pending_use_b),
    .pending_position_a (pending_position_a),
    .pending_position_b (pending_position_b)
  );

  // Keep an independent record of the writes in flight, by age. A write of
  // age k was issued k cycles ago; its data reaches port 0 at age 7 and is
  // written at the falling edge after that, together with a read issued then.
  logic [7:1]       record_use_a;
  logic [7:1]       record_use_b;
  logic [7:1]       record_pair;
  logic [9:0]       record_position_a [1:7];
  logic [9:0]       record_position_b [1:7];
  logic [7:1]       record_hit;
  logic             conflict;
  logic             read_wanted;
  logic             started = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_use_a <= 7'd0;
      record_use_b <= 7'd0;
    end else begin
      record_use_a <= {record_use_a[6:1], issue & write_use_a};
      record_use_b <= {record_use_b[6:1], issue & write_use_b};
    end
  end

  always_ff @(posedge clk) begin
    record_pair <= {record_pair[6:1], write_pair};
    record_position_a[1] <= write_position_a;
    record_position_b[1] <= write_position_b;
    for (int age = 2; age <= 7; age++) begin
      record_position_a[age] <= record_position_a[age-1];
      record_position_b[age] <= record_position_b[age-1];
    end
  end

  // find every recorded write that the slot's read would see too early
  function automatic logic written(input int age, input logic [9:0] position);
    written = (record_use_a[age] && (record_position_a[age] == position))
           || (record_use_b[age] && (record_position_b[age] == position));
  endfunction

  always_comb begin
    for (int age = 1; age <= 7; age++) begin
      record_hit[age] = (record_pair[age] == read_pair)
                     && ((read_use_a && written(age, read_position_a))
                      || (read_use_b && written(age, read_position_b)));
    end
  end

  assign read_wanted = slot_valid && slot_reads;
  assign conflict = read_wanted && (record_hit != 7'd0);

  // Measure, at the first cycle of a stall, how long the youngest matching
  // write still needs: a write of age k reaches port 0 after 7 - k more cycles,
  // and the read may issue in the cycle after that.
  logic [3:0] youngest_wait;
  logic [3:0] wait_left;
  logic       waiting;
  logic [3:0] stall_run;

  always_comb begin
    youngest_wait = 4'd0;
    for (int age = 7; age >= 1; age--) begin
      if (record_hit[age]) begin
        youngest_wait = 4'd8 - 4'(age);
      end
    end
  end

  initial begin
    assume (!rst_n);
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_left <= 4'd0;
      stall_run <= 4'd0;
    end else begin
      if (stall && !waiting) begin
        waiting <= 1'b1;
        wait_left <= youngest_wait - 4'd1;
      end else if (waiting && stall) begin
        wait_left <= wait_left - 4'd1;
      end else begin
        waiting <= 1'b0;
      end
      stall_run <= stall ? stall_run + 4'd1 : 4'd0;
    end
  end

  // the slot waits unchanged while it is stalled, as the address generator holds it
  always_ff @(posedge clk) begin
    if (started && rst_n && $past(rst_n) && $past(stall)) begin
      assume (slot_valid == $past(slot_valid));
      assume (slot_reads == $past(slot_reads));
      assume (read_banks == $past(read_banks));
      assume (read_pair == $past(read_pair));
      assume (read_use_a == $past(read_use_a));
      assume (read_use_b == $past(read_use_b));
      assume (read_position_a == $past(read_position_a));
      assume (read_position_b == $past(read_position_b));
    end
  end

  always_comb begin
    if (started) begin
      assume (rst_n);
    end
  end

  // check the read selects and the stall in every cycle
  always_comb begin
    if (started && rst_n) begin
      // a matching read deasserts all four selects in its own cycle
      if (conflict) begin
        assert (stall);
        assert (!issue);
        assert (read_select == 4'b0000);
      end
      // no stall without a match
      if (!conflict) begin
        assert (!stall);
        assert (issue == slot_valid);
      end
      // no read reaches a bank while a matching write is in flight
      if (read_select != 4'b0000) begin
        assert (read_wanted && (record_hit == 7'd0));
        assert (read_select == read_banks);
      end
      if (read_wanted && !conflict) begin
        assert (read_select == read_banks);
      end
      if (!read_wanted) begin
        assert (read_select == 4'b0000);
      end
      // the held read issues in the cycle after the last matching write reaches port 0
      if (waiting) begin
        assert (stall == (wait_left != 4'd0));
      end
      assert (stall_run <= 4'd7);
      // the write side never stalls: the entry of age 6 is what was issued 6 cycles ago
      assert (pending_use_a == record_use_a[6]);
      assert (pending_use_b == record_use_b[6]);
      if (pending_use_a || pending_use_b) begin
        assert (pending_pair == record_pair[6]);
      end
      if (pending_use_a) begin
        assert (pending_position_a == record_position_a[6]);
      end
      if (pending_use_b) begin
        assert (pending_position_b == record_position_b[6]);
      end
    end
  end

`ifdef HAZARD_COVER
  // Narrow the positions for the cover search alone. A witness needs only one
  // trace, and the solver finds it far sooner among a few positions.
  always_comb begin
    assume (read_position_a[9:2] == 8'd0);
    assume (read_position_b[9:2] == 8'd0);
    assume (write_position_a[9:2] == 8'd0);
    assume (write_position_b[9:2] == 8'd0);
  end
`endif

  // show that a stall happens and ends in an issue
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      cover ($past(stall) && issue && slot_reads);
      cover (stall_run == 4'd7);
    end
  end

endmodule

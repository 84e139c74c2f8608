// Internal checks of the engine

// Select a code-spectrum macro only for a host access to it or an engine read of one of its
// words, since a select that no read uses costs a macro read cycle.
module acq_select_check (
  input logic       clk,
  input logic       rst_n,
  input logic       host_spectrum0,
  input logic       host_spectrum1,
  input logic       eng_cs_en,
  input logic [9:0] eng_cs_addr,
  input logic       cs0_p0_cs,
  input logic       cs1_p0_cs
);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!cs0_p0_cs || host_spectrum0 || (eng_cs_en && !eng_cs_addr[9]))
        else $error("u_code_spectrum0 selected without an access to its words, engine word %0d", eng_cs_addr);
      assert (!cs1_p0_cs || host_spectrum1 || (eng_cs_en && eng_cs_addr[9]))
        else $error("u_code_spectrum1 selected without an access to its words, engine word %0d", eng_cs_addr);
    end
  end

endmodule

// Find the issue slot empty when the core reset is released. The engine clock is gated off
// through a reset, so the check is made at the release. It waits for a falling edge of the
// reset, because the two-state simulator may start with the reset low and take no edge.
module acq_slot_reset_check (
  input logic rst_n,
  input logic slot_valid
);

  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always @(posedge rst_n) begin
    if (reset_seen) begin
      assert (!slot_valid)
        else $error("slot_valid high at the release of the core reset");
    end
  end

endmodule

bind acq_registers acq_select_check u_select_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .host_spectrum0 (host_spectrum0),
  .host_spectrum1 (host_spectrum1),
  .eng_cs_en      (eng_cs_en),
  .eng_cs_addr    (eng_cs_addr),
  .cs0_p0_cs      (cs0_p0_cs),
  .cs1_p0_cs      (cs1_p0_cs)
);

bind acq_address_gen acq_slot_reset_check u_slot_reset_check (
  .rst_n      (rst_n),
  .slot_valid (slot_valid)
);

// Work-bank hazard unit

module acq_hazard (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slot_valid,
  input  logic       slot_reads,
  input  logic [3:0] read_banks,
  input  logic       read_pair,
  input  logic       read_use_a,
  input  logic       read_use_b,
  input  logic [9:0] read_position_a,
  input  logic [9:0] read_position_b,
  input  logic       write_pair,
  input  logic       write_use_a,
  input  logic       write_use_b,
  input  logic [9:0] write_position_a,
  input  logic [9:0] write_position_b,

  output logic       stall,
  output logic       issue,
  output logic [3:0] read_select,

  output logic       pending_pair,
  output logic       pending_use_a,
  output logic       pending_use_b,
  output logic [9:0] pending_position_a,
  output logic [9:0] pending_position_b
);

  // Entry k holds the writes of the butterfly issued k cycles ago. Its data reaches port 0
  // in cycle 7, so entries 1 to 7 are all in flight for a read issued now.
  localparam int DEPTH = 7;

  logic [DEPTH:1]       entry_pair;
  logic [DEPTH:1]       entry_use_a;
  logic [DEPTH:1]       entry_use_b;
  logic [DEPTH:1][9:0]  entry_position_a;
  logic [DEPTH:1][9:0]  entry_position_b;

  logic [DEPTH:1] entry_match;
  logic           conflict;
  logic           read_wanted;

  // compare the registered read positions with every write in flight
  always_comb begin
    for (int k = 1; k <= DEPTH; k++) begin
      entry_match[k] = (entry_pair[k] == read_pair)
                     & ((entry_use_a[k] & read_use_a & (entry_position_a[k] == read_position_a))
                      | (entry_use_a[k] & read_use_b & (entry_position_a[k] == read_position_b))
                      | (entry_use_b[k] & read_use_a & (entry_position_b[k] == read_position_a))
                      | (entry_use_b[k] & read_use_b & (entry_position_b[k] == read_position_b)));
    end
  end

  assign conflict = |entry_match;
  assign read_wanted = slot_valid & slot_reads;

  // stall in the same cycle, with all four read selects low
  assign stall = read_wanted & conflict;
  assign issue = slot_valid & ~stall;
  assign read_select = (read_wanted & ~conflict) ? read_banks : 4'b0000;

  // age the writes, with a bubble for a stalled slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_use_a <= '0;
      entry_use_b <= '0;
    end else begin
      entry_use_a[1] <= issue & write_use_a;
      entry_use_b[1] <= issue & write_use_b;
      for (int k = 2; k <= DEPTH; k++) begin
        entry_use_a[k] <= entry_use_a[k-1];
        entry_use_b[k] <= entry_use_b[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_pair[1] <= write_pair;
    entry_position_a[1] <= write_position_a;
    entry_position_b[1] <= write_position_b;
    for (int k = 2; k <= DEPTH; k++) begin
      entry_pair[k] <= entry_pair[k-1];
      entry_position_a[k] <= entry_position_a[k-1];
      entry_position_b[k] <= entry_position_b[k-1];
    end
  end

  // hand the entry of the write cycle's predecessor to the port registers
  assign pending_pair = entry_pair[DEPTH-1];
  assign pending_use_a = entry_use_a[DEPTH-1];
  assign pending_use_b = entry_use_b[DEPTH-1];
  assign pending_position_a = entry_position_a[DEPTH-1];
  assign pending_position_b = entry_position_b[DEPTH-1];

endmodule

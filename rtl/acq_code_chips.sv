// Code chip store

module acq_code_chips (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          wr_en,
  input  logic [4:0]    wr_index,
  input  logic [31:0]   wr_data,
  input  logic [4:0]    rd_index,
  output logic [31:0]   rd_data,
  output logic [1023:0] chips
);

  logic [31:0] words [32];

  // write one word of 32 chips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        words[i] <= 32'd0;
      end
    end else if (wr_en) begin
      words[wr_index] <= wr_data;
    end
  end

  // flatten for the despreader
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      chips[32*i +: 32] = words[i];
    end
  end

  assign rd_data = words[rd_index];

endmodule

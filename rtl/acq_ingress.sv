// Sample ingress

module acq_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        engine_busy,
  output logic        window_ready,
  output logic        engine_buffer,
  output logic        overrun,
  input  logic        eng_rd0_en,
  input  logic [8:0]  eng_rd0_addr,
  input  logic        eng_rd1_en,
  input  logic [8:0]  eng_rd1_addr,
  output logic        sb0_p0_cs,
  output logic        sb0_p0_we,
  output logic [3:0]  sb0_p0_wmask,
  output logic [8:0]  sb0_p0_addr,
  output logic [31:0] sb0_p0_wdata,
  output logic        sb0_p1_cs,
  output logic [8:0]  sb0_p1_addr,
  output logic        sb1_p0_cs,
  output logic        sb1_p0_we,
  output logic [3:0]  sb1_p0_wmask,
  output logic [8:0]  sb1_p0_addr,
  output logic [31:0] sb1_p0_wdata,
  output logic        sb1_p1_cs,
  output logic [8:0]  sb1_p1_addr
);

  logic       port_valid;
  logic [7:0] port_i;
  logic [7:0] port_q;

  logic [9:0] position;
  logic       accept;

  logic       stage_valid;
  logic       stage_last;
  logic       stage_upper;
  logic [8:0] stage_addr;
  logic [7:0] stage_i;
  logic [7:0] stage_q;

  logic       write_valid;
  logic [3:0] write_mask;
  logic [8:0] write_addr;
  logic [7:0] write_i;
  logic [7:0] write_q;
  logic [31:0] write_data;

  logic window_full;
  logic fill_is_0;
  logic fill_is_1;

  // register the sample port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= smp_i;
    port_q <= smp_q;
  end

  // count accepted samples of the window
  assign accept = port_valid & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 10'd0;
    end else if (!enable) begin
      position <= 10'd0;
    end else if (accept) begin
      position <= position + 10'd1;
    end
  end

  // place the sample in its buffer word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= accept;
      stage_last <= accept & (position == 10'd1023);
    end
  end

  always_ff @(posedge clk) begin
    stage_upper <= position[9];
    stage_addr <= position[8:0];
    stage_i <= port_i;
    stage_q <= port_q;
  end

  // Write one stage later than the position count, so that the samples after a full window
  // reach the SRAM only once the engine_buffer register shows the outcome of the handover.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      window_full <= 1'b0;
    end else begin
      write_valid <= stage_valid;
      window_full <= stage_valid & stage_last;
    end
  end

  always_ff @(posedge clk) begin
    write_mask <= stage_upper ? 4'b1100 : 4'b0011;
    write_addr <= stage_addr;
    write_i <= stage_i;
    write_q <= stage_q;
  end

  assign write_data = {write_q, write_i, write_q, write_i};

  // hand the full buffer over or discard the window
  assign window_ready = window_full & ~engine_busy;
  assign overrun = window_full & engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_buffer <= 1'b1;
    end else if (window_ready) begin
      engine_buffer <= ~engine_buffer;
    end
  end

  // give port 0 of the filling buffer to ingress and the rest to the engine
  assign fill_is_0 = engine_buffer;
  assign fill_is_1 = ~engine_buffer;

  assign sb0_p0_cs = fill_is_0 ? write_valid : eng_rd0_en;
  assign sb0_p0_we = fill_is_0 & write_valid;
  assign sb0_p0_wmask = write_mask;
  assign sb0_p0_addr = fill_is_0 ? write_addr : eng_rd0_addr;
  assign sb0_p0_wdata = write_data;
  assign sb0_p1_cs = fill_is_1 & eng_rd1_en;
  assign sb0_p1_addr = eng_rd1_addr;

  assign sb1_p0_cs = fill_is_1 ? write_valid : eng_rd0_en;
  assign sb1_p0_we = fill_is_1 & write_valid;
  assign sb1_p0_wmask = write_mask;
  assign sb1_p0_addr = fill_is_1 ? write_addr : eng_rd0_addr;
  assign sb1_p0_wdata = write_data;
  assign sb1_p1_cs = fill_is_0 & eng_rd1_en;
  assign sb1_p1_addr = eng_rd1_addr;

endmodule

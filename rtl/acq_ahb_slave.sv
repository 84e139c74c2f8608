// AHB-Lite slave

module acq_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // NONSEQ and SEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        f_req,
  output logic        f_write,
  output logic [15:0] f_addr,
  output logic [31:0] f_wdata,
  input  logic        f_done,
  input  logic        f_error,
  input  logic [31:0] f_rdata,
  input  logic        f_ready,

  input  logic        irq_level_sync,
  output logic        irq
);

  typedef enum logic [2:0] {
    RESET,
    IDLE,
    FIRST,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        start;
  logic [2:0]  size;
  logic        refuse;
  logic        irq_sync;

  // take a transfer when the bus is ready and it is NONSEQ or SEQ
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];

  // refuse other sizes and a bridge that is not up
  assign refuse = (size != 3'b010) | ~f_ready;

  always_comb begin
    case (state)
      RESET: next_state = ERROR_FIRST;
      FIRST: next_state = refuse ? ERROR_FIRST : WAIT;
      WAIT: next_state = f_done ? (f_error ? ERROR_FIRST : IDLE) : WAIT;
      ERROR_FIRST: next_state = start ? ERROR_FIRST : ERROR_LAST;
      default: next_state = start ? FIRST : IDLE;
    endcase
  end

  // Drive the response from registers. Only the transfer controls and the state decide the
  // next hreadyout and hresp, because the data phase must answer in its first cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      state <= next_state;
      ahb_hreadyout <= (next_state == IDLE) | (next_state == ERROR_LAST);
      ahb_hresp <= (next_state == ERROR_FIRST) | (next_state == ERROR_LAST);
    end
  end

  // register the address phase
  always_ff @(posedge clk) begin
    if (start) begin
      f_addr <= ahb_haddr;
      f_write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // register the write data in the first data cycle
  always_ff @(posedge clk) begin
    if (state == FIRST) begin
      f_wdata <= ahb_hwdata;
    end
  end

  // ask the bridge once the write data is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_req <= 1'b0;
    end else begin
      f_req <= (state == FIRST) & ~refuse;
    end
  end

  // return read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (f_done & ~f_write) begin
      ahb_hrdata <= f_rdata;
    end
  end

  // synchronize the interrupt
  acq_sync u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_level_sync),
    .q     (irq_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule

// Control and status registers

module acq_registers #(
  parameter int BUTTERFLY_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,

  input  logic        engine_busy,
  input  logic        window_ready,
  input  logic [7:0]  window_count,
  output logic        enable,
  output logic [7:0]  threshold,

  input  logic        result_event,
  input  logic        drop_event,
  input  logic        overrun_event,
  input  logic [3:0]  queue_words,
  input  logic        code_changed_pending,
  output logic        irq_level,
  output logic        code_write_event,

  output logic        chip_wr_en,
  output logic [4:0]  chip_wr_index,
  output logic [31:0] chip_wr_data,
  output logic [4:0]  chip_rd_index,
  input  logic [31:0] chip_rd_data,

  input  logic        eng_tw_en,
  input  logic [7:0]  eng_tw_addr,
  output logic        tw_p0_cs,
  output logic        tw_p0_we,
  output logic [3:0]  tw_p0_wmask,
  output logic [7:0]  tw_p0_addr,
  output logic [31:0] tw_p0_wdata,
  input  logic [31:0] tw_rdata,

  input  logic        eng_cs_en,
  input  logic [9:0]  eng_cs_addr,
  output logic        cs0_p0_cs,
  output logic        cs0_p0_we,
  output logic [3:0]  cs0_p0_wmask,
  output logic [8:0]  cs0_p0_addr,
  output logic [31:0] cs0_p0_wdata,
  output logic        cs1_p0_cs,
  output logic        cs1_p0_we,
  output logic [3:0]  cs1_p0_wmask,
  output logic [8:0]  cs1_p0_addr,
  output logic [31:0] cs1_p0_wdata,
  input  logic [31:0] cs0_rdata,
  input  logic [31:0] cs1_rdata
);

  localparam logic [7:0] WIDTH_CODE = 8'(BUTTERFLY_WIDTH);

  logic        aligned;
  logic        hit_id;
  logic        hit_control;
  logic        hit_threshold;
  logic        hit_status;
  logic        hit_irq_enable;
  logic        hit_irq_status;
  logic        hit_register;
  logic        hit_chips;
  logic        hit_twiddle;
  logic        hit_spectrum;
  logic        window_running;
  logic        refused;
  logic        access_error;
  logic        write_register;
  logic        memory_access;
  logic        memory_read;
  logic [31:0] register_rdata;

  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [2:0]  irq_clear;

  logic        host_twiddle;
  logic        host_spectrum0;
  logic        host_spectrum1;
  logic        host_write;
  logic        read_wait;
  logic        read_capture;
  logic [1:0]  read_source;
  logic [1:0]  wait_source;
  logic [31:0] tw_capture;
  logic [31:0] cs0_capture;
  logic [31:0] cs1_capture;
  logic [31:0] memory_rdata;
  logic        engine_spectrum0;
  logic        engine_spectrum1;

  // decode the map, words only
  assign aligned = (req_addr[1:0] == 2'b00);
  assign hit_id = (req_addr[15:2] == 14'h0000);
  assign hit_control = (req_addr[15:2] == 14'h0001);
  assign hit_threshold = (req_addr[15:2] == 14'h0002);
  assign hit_status = (req_addr[15:2] == 14'h0003);
  assign hit_irq_enable = (req_addr[15:2] == 14'h0004);
  assign hit_irq_status = (req_addr[15:2] == 14'h0005);
  assign hit_register = hit_id | hit_control | hit_threshold | hit_status | hit_irq_enable | hit_irq_status;
  assign hit_chips = (req_addr[15:7] == 9'b0000_0001_0);
  assign hit_twiddle = (req_addr[15:10] == 6'b0000_01);
  assign hit_spectrum = (req_addr[15:12] == 4'b0001);

  // refuse what the running window owns
  assign window_running = engine_busy | window_ready;
  assign refused = window_running & (hit_twiddle | hit_spectrum | (hit_chips & req_write));
  assign access_error = ~aligned | ~(hit_register | hit_chips | hit_twiddle | hit_spectrum) | refused;

  assign write_register = req & req_write & ~access_error;
  assign memory_access = req & ~access_error & (hit_twiddle | hit_spectrum);
  assign memory_read = memory_access & ~req_write;

  // write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold <= 8'h40;
      irq_enable <= 3'd0;
    end else begin
      if (write_register & hit_control) begin
        enable <= req_wdata[0];
      end
      if (write_register & hit_threshold) begin
        threshold <= req_wdata[7:0];
      end
      if (write_register & hit_irq_enable) begin
        irq_enable <= req_wdata[2:0];
      end
    end
  end

  // collect interrupt events, cleared by writing ones
  assign irq_clear = (write_register & hit_irq_status) ? req_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {drop_event, overrun_event, result_event};
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // write code chips
  assign chip_rd_index = req_addr[6:2];
  assign chip_wr_index = req_addr[6:2];
  assign chip_wr_data = req_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_wr_en <= 1'b0;
    end else begin
      chip_wr_en <= write_register & hit_chips;
    end
  end

  // read registers and chips
  always_comb begin
    register_rdata = 32'd0;
    if (hit_id) begin
      register_rdata = {16'hAC01, WIDTH_CODE, 8'h01};
    end
    if (hit_control) begin
      register_rdata[0] = enable;
    end
    if (hit_threshold) begin
      register_rdata[7:0] = threshold;
    end
    if (hit_status) begin
      register_rdata[0] = engine_busy;
      register_rdata[1] = (queue_words != 4'd0);
      register_rdata[2] = code_changed_pending;
      register_rdata[11:8] = queue_words;
      register_rdata[23:16] = window_count;
    end
    if (hit_irq_enable) begin
      register_rdata[2:0] = irq_enable;
    end
    if (hit_irq_status) begin
      register_rdata[2:0] = irq_status;
    end
    if (hit_chips) begin
      register_rdata = chip_rd_data;
    end
  end

  // claim port 0 of a table for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_twiddle <= 1'b0;
      host_spectrum0 <= 1'b0;
      host_spectrum1 <= 1'b0;
      host_write <= 1'b0;
      code_write_event <= 1'b0;
    end else begin
      host_twiddle <= memory_access & hit_twiddle;
      host_spectrum0 <= memory_access & hit_spectrum & ~req_addr[11];
      host_spectrum1 <= memory_access & hit_spectrum & req_addr[11];
      host_write <= req_write;
      code_write_event <= memory_access & hit_spectrum & req_write;
    end
  end

  assign engine_spectrum0 = eng_cs_en & ~eng_cs_addr[9];
  assign engine_spectrum1 = eng_cs_en & eng_cs_addr[9];

  assign tw_p0_cs = host_twiddle | eng_tw_en;
  assign tw_p0_we = host_twiddle & host_write;
  assign tw_p0_wmask = 4'b1111;
  assign tw_p0_addr = host_twiddle ? req_addr[9:2] : eng_tw_addr;
  assign tw_p0_wdata = req_wdata;

  assign cs0_p0_cs = host_spectrum0 | engine_spectrum0;
  assign cs0_p0_we = host_spectrum0 & host_write;
  assign cs0_p0_wmask = 4'b1111;
  assign cs0_p0_addr = host_spectrum0 ? req_addr[10:2] : eng_cs_addr[8:0];
  assign cs0_p0_wdata = req_wdata;

  assign cs1_p0_cs = host_spectrum1 | engine_spectrum1;
  assign cs1_p0_we = host_spectrum1 & host_write;
  assign cs1_p0_wmask = 4'b1111;
  assign cs1_p0_addr = host_spectrum1 ? req_addr[10:2] : eng_cs_addr[8:0];
  assign cs1_p0_wdata = req_wdata;

  // Capture every macro output at the rising edge after its read, with nothing in between,
  // because the read data arrives late in the cycle.
  always_ff @(posedge clk) begin
    tw_capture <= tw_rdata;
    cs0_capture <= cs0_rdata;
    cs1_capture <= cs1_rdata;
  end

  // follow a table read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      wait_source <= 2'd0;
      read_source <= 2'd0;
    end else begin
      read_wait <= (host_twiddle | host_spectrum0 | host_spectrum1) & ~host_write;
      read_capture <= read_wait;
      wait_source <= {host_spectrum1, host_spectrum0};
      read_source <= wait_source;
    end
  end

  always_comb begin
    case (read_source)
      2'b01: memory_rdata = cs0_capture;
      2'b10: memory_rdata = cs1_capture;
      default: memory_rdata = tw_capture;
    endcase
  end

  // answer the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_error <= 1'b0;
      done_rdata <= 32'd0;
    end else begin
      done <= (req & ~memory_read) | read_capture;
      if (req) begin
        done_error <= access_error;
      end
      if (req & ~req_write & ~memory_access) begin
        done_rdata <= register_rdata;
      end else if (read_capture) begin
        done_rdata <= memory_rdata;
      end
    end
  end

endmodule

// Dolomite-ACQ top level

module dolomite_acq #(
  parameter int BUTTERFLY_WIDTH = 16
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int W = BUTTERFLY_WIDTH;

  // resets
  logic        core_reset_n;
  logic        fabric_reset_n;

  // ingress and sample buffers
  logic        enable;
  logic        window_ready;
  logic        engine_buffer;
  logic        overrun;
  logic        eng_rd0_en;
  logic [8:0]  eng_rd0_addr;
  logic        eng_rd1_en;
  logic [8:0]  eng_rd1_addr;
  logic        sb0_p0_cs;
  logic        sb0_p0_we;
  logic [3:0]  sb0_p0_wmask;
  logic [8:0]  sb0_p0_addr;
  logic [31:0] sb0_p0_wdata;
  logic [31:0] sb0_p0_rdata;
  logic        sb0_p1_cs;
  logic [8:0]  sb0_p1_addr;
  logic [31:0] sb0_p1_rdata;
  logic        sb1_p0_cs;
  logic        sb1_p0_we;
  logic [3:0]  sb1_p0_wmask;
  logic [8:0]  sb1_p0_addr;
  logic [31:0] sb1_p0_wdata;
  logic [31:0] sb1_p0_rdata;
  logic        sb1_p1_cs;
  logic [8:0]  sb1_p1_addr;
  logic [31:0] sb1_p1_rdata;

  // registers, bridge and AHB slave
  logic        f_req;
  logic        f_write;
  logic [15:0] f_addr;
  logic [31:0] f_wdata;
  logic        f_done;
  logic        f_error;
  logic [31:0] f_rdata;
  logic        f_ready;
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        done;
  logic        done_error;
  logic [31:0] done_rdata;
  logic [7:0]  threshold;
  logic        irq_level;
  logic        code_write_event;
  logic        result_event;
  logic        drop_event;
  logic [3:0]  queue_words;
  logic        code_changed_pending;
  logic        chip_wr_en;
  logic [4:0]  chip_wr_index;
  logic [31:0] chip_wr_data;
  logic [4:0]  chip_rd_index;
  logic [31:0] chip_rd_data;
  logic [1023:0] chips;

  // twiddle table and code spectrum
  logic        eng_tw_en;
  logic [7:0]  eng_tw_addr;
  logic        tw_p0_cs;
  logic        tw_p0_we;
  logic [3:0]  tw_p0_wmask;
  logic [7:0]  tw_p0_addr;
  logic [31:0] tw_p0_wdata;
  logic [31:0] tw_rdata;
  logic [31:0] tw_p1_rdata;
  logic        eng_cs_en;
  logic [9:0]  eng_cs_addr;
  logic        cs0_p0_cs;
  logic        cs0_p0_we;
  logic [3:0]  cs0_p0_wmask;
  logic [8:0]  cs0_p0_addr;
  logic [31:0] cs0_p0_wdata;
  logic [31:0] cs0_rdata;
  logic [31:0] cs0_p1_rdata;
  logic        cs1_p0_cs;
  logic        cs1_p0_we;
  logic [3:0]  cs1_p0_wmask;
  logic [8:0]  cs1_p0_addr;
  logic [31:0] cs1_p0_wdata;
  logic [31:0] cs1_rdata;
  logic [31:0] cs1_p1_rdata;

  // sequencer and clock gates
  logic        engine_busy;
  logic        engine_start;
  logic [7:0]  window_count;
  logic        despread_start;
  logic [9:0]  code_phase;
  logic        push;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        datapath_enable;
  logic        despread_enable;
  logic        peak_enable;
  logic        datapath_clk;
  logic        despread_clk;
  logic        peak_clk;

  // issue slot and hazard
  logic        slot_valid;
  logic        slot_reads;
  logic [1:0]  slot_kind;
  logic        slot_first;
  logic        slot_chain_start;
  logic        slot_doppler;
  logic        slot_peak;
  logic        slot_parity;
  logic        diff_first;
  logic [3:0]  read_banks;
  logic        read_pair;
  logic        read_use_a;
  logic        read_use_b;
  logic [9:0]  read_position_a;
  logic [9:0]  read_position_b;
  logic        write_pair;
  logic        write_use_a;
  logic        write_use_b;
  logic [9:0]  write_position_a;
  logic [9:0]  write_position_b;
  logic        stall;
  logic        issue;
  logic [3:0]  read_select;
  logic        pending_pair;
  logic        pending_use_a;
  logic        pending_use_b;
  logic [9:0]  pending_position_a;
  logic [9:0]  pending_position_b;
  logic        correlation_last;
  logic        doppler_last;
  logic        peak_start;
  logic        twiddle_conjugate;
  logic [1:0]  twiddle_quadrant;
  logic        spectrum_upper;

  // work banks
  logic [8:0]  bank_read_addr_even;
  logic [8:0]  bank_read_addr_odd;
  logic [3:0]  bank_write_select;
  logic [8:0]  bank_write_addr_even;
  logic [8:0]  bank_write_addr_odd;
  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [31:0] bank2_rdata;
  logic [31:0] bank3_rdata;
  logic [31:0] bank0_p0_rdata;
  logic [31:0] bank1_p0_rdata;
  logic [31:0] bank2_p0_rdata;
  logic [31:0] bank3_p0_rdata;

  // datapath operands and results
  logic [31:0]  sample_word;
  logic [W-1:0] diff_a_re;
  logic [W-1:0] diff_a_im;
  logic [W-1:0] diff_b_re;
  logic [W-1:0] diff_b_im;
  logic [W-1:0] despread_a_re;
  logic [W-1:0] despread_a_im;
  logic [W-1:0] despread_b_re;
  logic [W-1:0] despread_b_im;
  logic [15:0]  twiddle_re;
  logic [15:0]  twiddle_im;
  logic [31:0]  write_data_even;
  logic [31:0]  write_data_odd;
  logic         peak_valid;
  logic         peak_first;
  logic         peak_swap;
  logic [5:0]   correlation_exponent;
  logic [5:0]   doppler_exponent;
  logic [W:0]   peak_magnitude;
  logic [9:0]   peak_position;
  logic [W+10:0] magnitude_sum;
  logic         detected;

  // Scan chains are stitched in the layout, which drives these outputs.
  assign scan_out = 8'h00;

  // reset synchronizers
  acq_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  acq_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  // AHB-Lite slave and bridge
  acq_ahb_slave u_ahb_slave (
    .clk            (clk_fabric),
    .rst_n          (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .f_req          (f_req),
    .f_write        (f_write),
    .f_addr         (f_addr),
    .f_wdata        (f_wdata),
    .f_done         (f_done),
    .f_error        (f_error),
    .f_rdata        (f_rdata),
    .f_ready        (f_ready),
    .irq_level_sync (irq_level),
    .irq            (irq)
  );

  acq_bridge u_bridge (
    .clk_core     (clk_core),
    .core_rst_n   (core_reset_n),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_reset_n),
    .f_req        (f_req),
    .f_write      (f_write),
    .f_addr       (f_addr),
    .f_wdata      (f_wdata),
    .f_done       (f_done),
    .f_error      (f_error),
    .f_rdata      (f_rdata),
    .f_ready      (f_ready),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .done         (done),
    .done_error   (done_error),
    .done_rdata   (done_rdata)
  );

  // registers and code chips
  acq_registers #(
    .BUTTERFLY_WIDTH (W)
  ) u_registers (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .done                 (done),
    .done_error           (done_error),
    .done_rdata           (done_rdata),
    .engine_busy          (engine_busy),
    .window_ready         (window_ready),
    .window_count         (window_count),
    .enable               (enable),
    .threshold            (threshold),
    .result_event         (result_event),
    .drop_event           (drop_event),
    .overrun_event        (overrun),
    .queue_words          (queue_words),
    .code_changed_pending (code_changed_pending),
    .irq_level            (irq_level),
    .code_write_event     (code_write_event),
    .chip_wr_en           (chip_wr_en),
    .chip_wr_index        (chip_wr_index),
    .chip_wr_data         (chip_wr_data),
    .chip_rd_index        (chip_rd_index),
    .chip_rd_data         (chip_rd_data),
    .eng_tw_en            (eng_tw_en),
    .eng_tw_addr          (eng_tw_addr),
    .tw_p0_cs             (tw_p0_cs),
    .tw_p0_we             (tw_p0_we),
    .tw_p0_wmask          (tw_p0_wmask),
    .tw_p0_addr           (tw_p0_addr),
    .tw_p0_wdata          (tw_p0_wdata),
    .tw_rdata             (tw_rdata),
    .eng_cs_en            (eng_cs_en),
    .eng_cs_addr          (eng_cs_addr),
    .cs0_p0_cs            (cs0_p0_cs),
    .cs0_p0_we            (cs0_p0_we),
    .cs0_p0_wmask         (cs0_p0_wmask),
    .cs0_p0_addr          (cs0_p0_addr),
    .cs0_p0_wdata         (cs0_p0_wdata),
    .cs1_p0_cs            (cs1_p0_cs),
    .cs1_p0_we            (cs1_p0_we),
    .cs1_p0_wmask         (cs1_p0_wmask),
    .cs1_p0_addr          (cs1_p0_addr),
    .cs1_p0_wdata         (cs1_p0_wdata),
    .cs0_rdata            (cs0_rdata),
    .cs1_rdata            (cs1_rdata)
  );

  acq_code_chips u_code_chips (
    .clk      (clk_core),
    .rst_n    (core_reset_n),
    .wr_en    (chip_wr_en),
    .wr_index (chip_wr_index),
    .wr_data  (chip_wr_data),
    .rd_index (chip_rd_index),
    .rd_data  (chip_rd_data),
    .chips    (chips)
  );

  // sample ingress and result link
  acq_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .enable        (enable),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .engine_busy   (engine_busy),
    .window_ready  (window_ready),
    .engine_buffer (engine_buffer),
    .overrun       (overrun),
    .eng_rd0_en    (eng_rd0_en),
    .eng_rd0_addr  (eng_rd0_addr),
    .eng_rd1_en    (eng_rd1_en),
    .eng_rd1_addr  (eng_rd1_addr),
    .sb0_p0_cs     (sb0_p0_cs),
    .sb0_p0_we     (sb0_p0_we),
    .sb0_p0_wmask  (sb0_p0_wmask),
    .sb0_p0_addr   (sb0_p0_addr),
    .sb0_p0_wdata  (sb0_p0_wdata),
    .sb0_p1_cs     (sb0_p1_cs),
    .sb0_p1_addr   (sb0_p1_addr),
    .sb1_p0_cs     (sb1_p0_cs),
    .sb1_p0_we     (sb1_p0_we),
    .sb1_p0_wmask  (sb1_p0_wmask),
    .sb1_p0_addr   (sb1_p0_addr),
    .sb1_p0_wdata  (sb1_p0_wdata),
    .sb1_p1_cs     (sb1_p1_cs),
    .sb1_p1_addr   (sb1_p1_addr)
  );

  acq_result u_result (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .push                 (push),
    .word_a               (word_a),
    .word_b               (word_b),
    .overrun_event        (overrun),
    .code_write_event     (code_write_event),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .res_ready            (res_ready),
    .result_event         (result_event),
    .drop_event           (drop_event),
    .queue_words          (queue_words),
    .code_changed_pending (code_changed_pending)
  );

  // memories
  acq_sram_512x32 u_sample_buffer0 (
    .clk      (clk_core),
    .p0_cs    (sb0_p0_cs),
    .p0_we    (sb0_p0_we),
    .p0_wmask (sb0_p0_wmask),
    .p0_addr  (sb0_p0_addr),
    .p0_wdata (sb0_p0_wdata),
    .p0_rdata (sb0_p0_rdata),
    .p1_cs    (sb0_p1_cs),
    .p1_addr  (sb0_p1_addr),
    .p1_rdata (sb0_p1_rdata)
  );

  acq_sram_512x32 u_sample_buffer1 (
    .clk      (clk_core),
    .p0_cs    (sb1_p0_cs),
    .p0_we    (sb1_p0_we),
    .p0_wmask (sb1_p0_wmask),
    .p0_addr  (sb1_p0_addr),
    .p0_wdata (sb1_p0_wdata),
    .p0_rdata (sb1_p0_rdata),
    .p1_cs    (sb1_p1_cs),
    .p1_addr  (sb1_p1_addr),
    .p1_rdata (sb1_p1_rdata)
  );

  acq_sram_512x32 u_work_bank0 (
    .clk      (clk_core),
    .p0_cs    (bank_write_select[0]),
    .p0_we    (1'b1),
    .p0_wmask (4'b1111),
    .p0_addr  (bank_write_addr_even),
    .p0_wdata (write_data_even),
    .p0_rdata (bank0_p0_rdata),
    .p1_cs    (read_select[0]),
    .p1_addr  (bank_read_addr_even),
    .p1_rdata (bank0_rdata)
  );

  acq_sram_512x32 u_work_bank1 (
    .clk      (clk_core),
    .p0_cs    (bank_write_select[1]),
    .p0_we    (1'b1),
    .p0_wmask (4'b1111),
    .p0_addr  (bank_write_addr_odd),
    .p0_wdata (write_data_odd),
    .p0_rdata (bank1_p0_rdata),
    .p1_cs    (read_select[1]),
    .p1_addr  (bank_read_addr_odd),
    .p1_rdata (bank1_rdata)
  );

  acq_sram_512x32 u_work_bank2 (
    .clk      (clk_core),
    .p0_cs    (bank_write_select[2]),
    .p0_we    (1'b1),
    .p0_wmask (4'b1111),
    .p0_addr  (bank_write_addr_even),
    .p0_wdata (write_data_even),
    .p0_rdata (bank2_p0_rdata),
    .p1_cs    (read_select[2]),
    .p1_addr  (bank_read_addr_even),
    .p1_rdata (bank2_rdata)
  );

  acq_sram_512x32 u_work_bank3 (
    .clk      (clk_core),
    .p0_cs    (bank_write_select[3]),
    .p0_we    (1'b1),
    .p0_wmask (4'b1111),
    .p0_addr  (bank_write_addr_odd),
    .p0_wdata (write_data_odd),
    .p0_rdata (bank3_p0_rdata),
    .p1_cs    (read_select[3]),
    .p1_addr  (bank_read_addr_odd),
    .p1_rdata (bank3_rdata)
  );

  acq_sram_512x32 #(.PORT1_USED(1'b0)) u_code_spectrum0 (
    .clk      (clk_core),
    .p0_cs    (cs0_p0_cs),
    .p0_we    (cs0_p0_we),
    .p0_wmask (cs0_p0_wmask),
    .p0_addr  (cs0_p0_addr),
    .p0_wdata (cs0_p0_wdata),
    .p0_rdata (cs0_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (cs0_p1_rdata)
  );

  acq_sram_512x32 #(.PORT1_USED(1'b0)) u_code_spectrum1 (
    .clk      (clk_core),
    .p0_cs    (cs1_p0_cs),
    .p0_we    (cs1_p0_we),
    .p0_wmask (cs1_p0_wmask),
    .p0_addr  (cs1_p0_addr),
    .p0_wdata (cs1_p0_wdata),
    .p0_rdata (cs1_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (cs1_p1_rdata)
  );

  acq_sram_256x32 #(.PORT1_USED(1'b0)) u_twiddle (
    .clk      (clk_core),
    .p0_cs    (tw_p0_cs),
    .p0_we    (tw_p0_we),
    .p0_wmask (tw_p0_wmask),
    .p0_addr  (tw_p0_addr),
    .p0_wdata (tw_p0_wdata),
    .p0_rdata (tw_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata (tw_p1_rdata)
  );

  // window sequencer and engine clock gates
  acq_sequencer #(
    .BUTTERFLY_WIDTH (W)
  ) u_sequencer (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .window_ready         (window_ready),
    .engine_busy          (engine_busy),
    .engine_start         (engine_start),
    .window_count         (window_count),
    .correlation_last     (correlation_last),
    .doppler_last         (doppler_last),
    .peak_start           (peak_start),
    .despread_start       (despread_start),
    .code_phase           (code_phase),
    .detected             (detected),
    .peak_magnitude       (peak_magnitude),
    .peak_position        (peak_position),
    .magnitude_sum        (magnitude_sum),
    .correlation_exponent (correlation_exponent),
    .doppler_exponent     (doppler_exponent),
    .push                 (push),
    .word_a               (word_a),
    .word_b               (word_b),
    .datapath_enable      (datapath_enable),
    .despread_enable      (despread_enable),
    .peak_enable          (peak_enable)
  );

  acq_clock_gate u_datapath_gate (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  acq_clock_gate u_despread_gate (
    .clk         (clk_core),
    .enable      (despread_enable),
    .test_enable (scan_en),
    .gated_clk   (despread_clk)
  );

  acq_clock_gate u_peak_gate (
    .clk         (clk_core),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // engine datapath
  acq_address_gen u_address_gen (
    .clk                  (datapath_clk),
    .rst_n                (core_reset_n),
    .start                (engine_start),
    .despread_start       (despread_start),
    .stall                (stall),
    .issue                (issue),
    .slot_valid           (slot_valid),
    .slot_reads           (slot_reads),
    .slot_kind            (slot_kind),
    .slot_first           (slot_first),
    .slot_chain_start     (slot_chain_start),
    .slot_doppler         (slot_doppler),
    .slot_peak            (slot_peak),
    .slot_parity          (slot_parity),
    .diff_first           (diff_first),
    .read_banks           (read_banks),
    .read_pair            (read_pair),
    .read_use_a           (read_use_a),
    .read_use_b           (read_use_b),
    .read_position_a      (read_position_a),
    .read_position_b      (read_position_b),
    .write_pair           (write_pair),
    .write_use_a          (write_use_a),
    .write_use_b          (write_use_b),
    .write_position_a     (write_position_a),
    .write_position_b     (write_position_b),
    .twiddle_conjugate    (twiddle_conjugate),
    .twiddle_quadrant     (twiddle_quadrant),
    .spectrum_upper       (spectrum_upper),
    .eng_tw_en            (eng_tw_en),
    .eng_tw_addr          (eng_tw_addr),
    .eng_cs_en            (eng_cs_en),
    .eng_cs_addr          (eng_cs_addr),
    .eng_rd0_en           (eng_rd0_en),
    .eng_rd0_addr         (eng_rd0_addr),
    .eng_rd1_en           (eng_rd1_en),
    .eng_rd1_addr         (eng_rd1_addr),
    .bank_read_addr_even  (bank_read_addr_even),
    .bank_read_addr_odd   (bank_read_addr_odd),
    .pending_pair         (pending_pair),
    .pending_use_a        (pending_use_a),
    .pending_use_b        (pending_use_b),
    .pending_position_a   (pending_position_a),
    .pending_position_b   (pending_position_b),
    .bank_write_select    (bank_write_select),
    .bank_write_addr_even (bank_write_addr_even),
    .bank_write_addr_odd  (bank_write_addr_odd),
    .correlation_last     (correlation_last),
    .doppler_last         (doppler_last),
    .peak_start           (peak_start)
  );

  acq_hazard u_hazard (
    .clk                (datapath_clk),
    .rst_n              (core_reset_n),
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

  acq_twiddle u_twiddle_fetch (
    .clk            (datapath_clk),
    .quadrant       (twiddle_quadrant),
    .conjugate      (twiddle_conjugate),
    .spectrum       (eng_cs_en),
    .spectrum_upper (spectrum_upper),
    .tw_rdata       (tw_rdata),
    .cs0_rdata      (cs0_rdata),
    .cs1_rdata      (cs1_rdata),
    .twiddle_re     (twiddle_re),
    .twiddle_im     (twiddle_im)
  );

  acq_diff_product #(
    .BUTTERFLY_WIDTH (W)
  ) u_diff_product (
    .clk           (datapath_clk),
    .engine_buffer (engine_buffer),
    .sb0_rdata     (sb0_p0_rdata),
    .sb1_rdata     (sb1_p0_rdata),
    .first         (diff_first),
    .sample_word   (sample_word),
    .diff_a_re     (diff_a_re),
    .diff_a_im     (diff_a_im),
    .diff_b_re     (diff_b_re),
    .diff_b_im     (diff_b_im)
  );

  acq_despread #(
    .BUTTERFLY_WIDTH (W)
  ) u_despread (
    .clk           (despread_clk),
    .start         (despread_start),
    .code_phase    (code_phase),
    .chips         (chips),
    .engine_buffer (engine_buffer),
    .sb0_rdata     (sb0_p1_rdata),
    .sb1_rdata     (sb1_p1_rdata),
    .sample_word   (sample_word),
    .sum_a_re      (despread_a_re),
    .sum_a_im      (despread_a_im),
    .sum_b_re      (despread_b_re),
    .sum_b_im      (despread_b_im)
  );

  acq_butterfly #(
    .BUTTERFLY_WIDTH (W)
  ) u_butterfly (
    .clk                  (datapath_clk),
    .rst_n                (core_reset_n),
    .issue                (issue),
    .issue_kind           (slot_kind),
    .issue_pair           (read_pair),
    .issue_parity         (slot_parity),
    .issue_first          (slot_first),
    .issue_chain_start    (slot_chain_start),
    .issue_doppler        (slot_doppler),
    .issue_peak           (slot_peak),
    .bank0_rdata          (bank0_rdata),
    .bank1_rdata          (bank1_rdata),
    .bank2_rdata          (bank2_rdata),
    .bank3_rdata          (bank3_rdata),
    .diff_a_re            (diff_a_re),
    .diff_a_im            (diff_a_im),
    .diff_b_re            (diff_b_re),
    .diff_b_im            (diff_b_im),
    .despread_a_re        (despread_a_re),
    .despread_a_im        (despread_a_im),
    .despread_b_re        (despread_b_re),
    .despread_b_im        (despread_b_im),
    .twiddle_re           (twiddle_re),
    .twiddle_im           (twiddle_im),
    .write_data_even      (write_data_even),
    .write_data_odd       (write_data_odd),
    .peak_valid           (peak_valid),
    .peak_first           (peak_first),
    .peak_swap            (peak_swap),
    .correlation_exponent (correlation_exponent),
    .doppler_exponent     (doppler_exponent)
  );

  acq_peak #(
    .BUTTERFLY_WIDTH (W)
  ) u_peak (
    .clk            (peak_clk),
    .rst_n          (core_reset_n),
    .threshold      (threshold),
    .valid          (peak_valid),
    .first          (peak_first),
    .swap           (peak_swap),
    .data_even      (write_data_even),
    .data_odd       (write_data_odd),
    .peak_magnitude (peak_magnitude),
    .peak_position  (peak_position),
    .magnitude_sum  (magnitude_sum),
    .detected       (detected)
  );

endmodule

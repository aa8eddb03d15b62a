// Persimmon-RWC core

module persimmon_core #(
  parameter int TAPS = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       adc_clk,
  input  logic [7:0] adc_data0,
  input  logic [7:0] adc_data1,
  output logic       ld_clk,
  output logic       ld_enable,
  output logic [5:0] ld_code0,
  output logic [5:0] ld_code1,
  output logic       enc_clk,
  input  logic       enc_gate,
  input  logic [3:0] enc_data,
  output logic       det_clk,
  output logic       det_valid,
  output logic [3:0] det_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  // Clocks and resets
  logic clk_core;
  logic clk_adc_t;
  logic clk_spi_t;
  logic clk_div2_t;
  logic clk_div4_t;
  logic rst_core_n;
  logic rst_adc_n;

  // ADC capture and FIFO
  logic [15:0] adc_pair;
  logic        fifo_valid;
  logic [15:0] fifo_pair;
  logic        fifo_pop;
  logic        fifo_overflow_event;
  logic [3:0]  fifo_level;

  // Read path
  logic        adv;
  logic [9:0]  x;
  logic [9:0]  y;
  logic        y_valid;
  logic [17:0] step;
  logic        bhat;
  logic        bhat_valid;

  // Control registers
  logic        read_enable;
  logic        write_enable;
  logic        adapt_enable;
  logic        loop_enable;
  logic        edge_enable;
  logic [1:0]  layer;
  logic [17:0] nominal_step;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [3:0]  mu;
  logic        acc_swap_req;
  logic        table_swap_req;
  logic        bist_start;
  logic [5:0]  bist_mask;

  // Status and events
  logic        acc_saturated_event;
  logic        short_run_event;
  logic        dropped_edge_event;
  logic        acc_swap_busy;
  logic        acc_init_busy;
  logic        acc_page;
  logic        table_swap_busy;
  logic        table_valid;
  logic        table_page;
  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_fail;
  logic        acc_bist_done;
  logic        table_bist_done;

  // Register bus
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        acc_sel;
  logic        tbl_sel;
  logic        tap_sel;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        tap_ack;
  logic [31:0] tap_rdata;

  // Accumulator memory ports
  logic [3:0]       acc_a_men;
  logic [3:0]       acc_a_ren;
  logic [3:0][7:0]  acc_a_addr;
  logic [3:0][31:0] acc_a_dout;
  logic [3:0]       acc_b_men;
  logic [3:0]       acc_b_wen;
  logic [3:0][7:0]  acc_b_addr;
  logic [3:0][31:0] acc_b_din;

  // Table memory ports
  logic [1:0]       table_men;
  logic [1:0]       table_wen;
  logic [1:0]       table_ren;
  logic [1:0][7:0]  table_addr;
  logic [1:0][63:0] table_din;
  logic [1:0][63:0] table_bm;
  logic [1:0][63:0] table_dout;

  // BIST ports
  logic [5:0]       bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic [63:0]      bist_din;
  logic [3:0][31:0] acc_a_dout_held;
  logic [1:0][63:0] table_dout_held;

  clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_clk     (adc_clk),
    .spi_sclk    (spi_sclk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_core    (clk_core),
    .clk_adc_t   (clk_adc_t),
    .clk_spi_t   (clk_spi_t),
    .clk_div2_t  (clk_div2_t),
    .clk_div4_t  (clk_div4_t),
    .rst_core_n  (rst_core_n),
    .rst_adc_n   (rst_adc_n),
    .ld_clk_out  (ld_clk),
    .enc_clk_out (enc_clk),
    .det_clk_out (det_clk)
  );

  adc_capture u_adc_capture (
    .clk       (clk_adc_t),
    .rst_n     (rst_adc_n),
    .adc_data0 (adc_data0),
    .adc_data1 (adc_data1),
    .pair      (adc_pair)
  );

  adc_fifo u_adc_fifo (
    .wr_clk         (clk_adc_t),
    .wr_rst_n       (rst_adc_n),
    .wr_pair        (adc_pair),
    .rd_clk         (clk_core),
    .rd_rst_n       (rst_core_n),
    .rd_valid       (fifo_valid),
    .rd_pair        (fifo_pair),
    .rd_pop         (fifo_pop),
    .overflow_event (fifo_overflow_event),
    .level          (fifo_level)
  );

  timing_recovery u_timing_recovery (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .read_enable  (read_enable),
    .loop_enable  (loop_enable),
    .nominal_step (nominal_step),
    .kp           (kp),
    .ki           (ki),
    .fifo_valid   (fifo_valid),
    .fifo_pair    (fifo_pair),
    .fifo_pop     (fifo_pop),
    .adv          (adv),
    .x            (x),
    .y            (y),
    .y_valid      (y_valid),
    .step         (step)
  );

  equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .adapt_enable (adapt_enable),
    .mu           (mu),
    .adv          (adv),
    .x            (x),
    .y            (y),
    .y_valid      (y_valid),
    .bhat         (bhat),
    .bhat_valid   (bhat_valid),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr[3:0]),
    .bus_wdata    (bus_wdata),
    .tap_sel      (tap_sel),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata)
  );

  viterbi u_viterbi (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .adv        (adv),
    .y          (y),
    .y_valid    (y_valid),
    .bhat       (bhat),
    .bhat_valid (bhat_valid)
  );

  edge_monitor u_edge_monitor (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .adv                 (adv),
    .y                   (y),
    .y_valid             (y_valid),
    .bhat                (bhat),
    .bhat_valid          (bhat_valid),
    .edge_enable         (edge_enable),
    .layer               (layer),
    .acc_swap_req        (acc_swap_req),
    .acc_init_req        (acc_bist_done),
    .acc_swap_busy       (acc_swap_busy),
    .acc_init_busy       (acc_init_busy),
    .acc_page            (acc_page),
    .acc_saturated_event (acc_saturated_event),
    .short_run_event     (short_run_event),
    .dropped_edge_event  (dropped_edge_event),
    .bus_req             (bus_req),
    .bus_addr            (bus_addr[8:0]),
    .acc_sel             (acc_sel),
    .acc_ack             (acc_ack),
    .acc_rdata           (acc_rdata),
    .a_men               (acc_a_men),
    .a_ren               (acc_a_ren),
    .a_addr              (acc_a_addr),
    .a_dout              (acc_a_dout),
    .a_dout_held         (acc_a_dout_held),
    .b_men               (acc_b_men),
    .b_wen               (acc_b_wen),
    .b_addr              (acc_b_addr),
    .b_din               (acc_b_din)
  );

  det_output u_det_output (
    .clk        (clk_core),
    .clk_div4   (clk_div4_t),
    .rst_n      (rst_core_n),
    .adv        (adv),
    .bhat       (bhat),
    .bhat_valid (bhat_valid),
    .det_valid  (det_valid),
    .det_data   (det_data)
  );

  wsg u_wsg (
    .clk             (clk_core),
    .clk_div2        (clk_div2_t),
    .clk_div4        (clk_div4_t),
    .rst_n           (rst_core_n),
    .enc_gate        (enc_gate),
    .enc_data        (enc_data),
    .write_enable    (write_enable),
    .layer0          (layer[0]),
    .table_swap_req  (table_swap_req),
    .table_bist_done (table_bist_done),
    .ld_enable       (ld_enable),
    .ld_code0        (ld_code0),
    .ld_code1        (ld_code1),
    .table_swap_busy (table_swap_busy),
    .table_valid     (table_valid),
    .table_page      (table_page),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr[8:0]),
    .bus_wdata       (bus_wdata),
    .tbl_sel         (tbl_sel),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .men             (table_men),
    .wen             (table_wen),
    .ren             (table_ren),
    .addr            (table_addr),
    .din             (table_din),
    .bm              (table_bm),
    .dout            (table_dout),
    .dout_held       (table_dout_held)
  );

  spi_regs u_spi_regs (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .spi_clk             (clk_spi_t),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .test_mode           (test_mode),
    .read_enable         (read_enable),
    .write_enable        (write_enable),
    .adapt_enable        (adapt_enable),
    .loop_enable         (loop_enable),
    .edge_enable         (edge_enable),
    .layer               (layer),
    .nominal_step        (nominal_step),
    .kp                  (kp),
    .ki                  (ki),
    .mu                  (mu),
    .acc_swap_req        (acc_swap_req),
    .table_swap_req      (table_swap_req),
    .bist_start          (bist_start),
    .bist_mask           (bist_mask),
    .fifo_overflow_event (fifo_overflow_event),
    .fifo_level          (fifo_level),
    .step                (step),
    .acc_saturated_event (acc_saturated_event),
    .short_run_event     (short_run_event),
    .dropped_edge_event  (dropped_edge_event),
    .acc_swap_busy       (acc_swap_busy),
    .acc_init_busy       (acc_init_busy),
    .acc_page            (acc_page),
    .table_swap_busy     (table_swap_busy),
    .table_valid         (table_valid),
    .table_page          (table_page),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bus_req             (bus_req),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .acc_sel             (acc_sel),
    .tbl_sel             (tbl_sel),
    .tap_sel             (tap_sel),
    .acc_ack             (acc_ack),
    .acc_rdata           (acc_rdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .tap_ack             (tap_ack),
    .tap_rdata           (tap_rdata)
  );

  mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .start           (bist_start),
    .mask            (bist_mask),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .acc_bist_done   (acc_bist_done),
    .table_bist_done (table_bist_done),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .tp_data         (acc_a_dout_held),
    .sp_data         (table_dout_held)
  );

  // Accumulator memories, placed by instance name
  sram_tp_256x32 u_acc_lead_sum (
    .clk       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_men     (acc_a_men[0]),
    .a_ren     (acc_a_ren[0]),
    .a_addr    (acc_a_addr[0]),
    .a_dout    (acc_a_dout[0]),
    .b_men     (acc_b_men[0]),
    .b_wen     (acc_b_wen[0]),
    .b_addr    (acc_b_addr[0]),
    .b_din     (acc_b_din[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_tp_256x32 u_acc_lead_count (
    .clk       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_men     (acc_a_men[1]),
    .a_ren     (acc_a_ren[1]),
    .a_addr    (acc_a_addr[1]),
    .a_dout    (acc_a_dout[1]),
    .b_men     (acc_b_men[1]),
    .b_wen     (acc_b_wen[1]),
    .b_addr    (acc_b_addr[1]),
    .b_din     (acc_b_din[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_tp_256x32 u_acc_trail_sum (
    .clk       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_men     (acc_a_men[2]),
    .a_ren     (acc_a_ren[2]),
    .a_addr    (acc_a_addr[2]),
    .a_dout    (acc_a_dout[2]),
    .b_men     (acc_b_men[2]),
    .b_wen     (acc_b_wen[2]),
    .b_addr    (acc_b_addr[2]),
    .b_din     (acc_b_din[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_tp_256x32 u_acc_trail_count (
    .clk       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_men     (acc_a_men[3]),
    .a_ren     (acc_a_ren[3]),
    .a_addr    (acc_a_addr[3]),
    .a_dout    (acc_a_dout[3]),
    .b_men     (acc_b_men[3]),
    .b_wen     (acc_b_wen[3]),
    .b_addr    (acc_b_addr[3]),
    .b_din     (acc_b_din[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  // Write-strategy table memories, placed by instance name
  sram_sp_256x64 u_table0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (table_men[0]),
    .wen       (table_wen[0]),
    .ren       (table_ren[0]),
    .addr      (table_addr[0]),
    .din       (table_din[0]),
    .bm        (table_bm[0]),
    .dout      (table_dout[0]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_sp_256x64 u_table1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (table_men[1]),
    .wen       (table_wen[1]),
    .ren       (table_ren[1]),
    .addr      (table_addr[1]),
    .din       (table_din[1]),
    .bm        (table_bm[1]),
    .dout      (table_dout[1]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule

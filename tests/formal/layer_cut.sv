// Write-strategy unit of release 1.4.1 against release 1.4, layer register cut

module layer_cut #(
  parameter bit MATCH_REGISTERS = 1'b1
) (
  input logic             clk,
  input logic             clk_div2,
  input logic             clk_div4,
  input logic             rst_n,
  input logic             enc_gate,
  input logic [3:0]       enc_data,
  input logic             write_enable,
  input logic             layer0,
  input logic             table_swap_req,
  input logic             table_bist_done,
  input logic             bus_req,
  input logic             bus_write,
  input logic [8:0]       bus_addr,
  input logic [31:0]      bus_wdata,
  input logic             tbl_sel,
  input logic [1:0][63:0] dout,
  input logic             layer_held_cut
);

  logic [1:0]             ld_enable;
  logic [5:0]             ld_code0 [2];
  logic [5:0]             ld_code1 [2];
  logic [1:0]             table_swap_busy;
  logic [1:0]             table_valid;
  logic [1:0]             table_page;
  logic [1:0]             tbl_ack;
  logic [31:0]            tbl_rdata [2];
  logic [1:0]             men [2];
  logic [1:0]             wen [2];
  logic [1:0]             ren [2];
  logic [1:0][7:0]        addr [2];
  logic [1:0][63:0]       din [2];
  logic [1:0][63:0]       bm [2];
  logic [1:0][63:0]       dout_held [2];

  wsg_spare spare (
    .*,
    .ld_enable(ld_enable[0]),
    .ld_code0(ld_code0[0]),
    .ld_code1(ld_code1[0]),
    .table_swap_busy(table_swap_busy[0]),
    .table_valid(table_valid[0]),
    .table_page(table_page[0]),
    .tbl_ack(tbl_ack[0]),
    .tbl_rdata(tbl_rdata[0]),
    .men(men[0]),
    .wen(wen[0]),
    .ren(ren[0]),
    .addr(addr[0]),
    .din(din[0]),
    .bm(bm[0]),
    .dout_held(dout_held[0])
  );

  wsg_metal metal (
    .*,
    .ld_enable(ld_enable[1]),
    .ld_code0(ld_code0[1]),
    .ld_code1(ld_code1[1]),
    .table_swap_busy(table_swap_busy[1]),
    .table_valid(table_valid[1]),
    .table_page(table_page[1]),
    .tbl_ack(tbl_ack[1]),
    .tbl_rdata(tbl_rdata[1]),
    .men(men[1]),
    .wen(wen[1]),
    .ren(ren[1]),
    .addr(addr[1]),
    .din(din[1]),
    .bm(bm[1]),
    .dout_held(dout_held[1])
  );

  // Start in reset, with the launch gate's latch alike in both copies
  // The reset is held to the first clk edge and is a free input after it. The latch has no
  // reset, so both copies start from one power-up state of it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
      latch_alike: assume (spare.u_launch_gate.u_gate.enable_latched
                           == metal.u_launch_gate.u_gate.enable_latched);
    end
  end

  // Check the cut
  // The proof's script drives the layer bit of the 1.4 index and the 1.4.1 layer register from
  // layer_held_cut.
  always_comb begin
    cut_placed: assert (spare.push_index[7] == layer_held_cut && metal.layer_held == layer_held_cut);
  end

  // Compare every output
  always_comb begin
    ld_enable_equal: assert (ld_enable[0] == ld_enable[1]);
    ld_code_equal: assert (ld_code0[0] == ld_code0[1] && ld_code1[0] == ld_code1[1]);
    table_state_equal: assert (table_swap_busy[0] == table_swap_busy[1] && table_valid[0] == table_valid[1]
                               && table_page[0] == table_page[1]);
    firmware_equal: assert (tbl_ack[0] == tbl_ack[1] && tbl_rdata[0] == tbl_rdata[1]);
    strobes_equal: assert (men[0] == men[1] && wen[0] == wen[1] && ren[0] == ren[1]);
    macro_data_equal: assert (addr[0] == addr[1] && din[0] == din[1] && bm[0] == bm[1]
                              && dout_held[0] == dout_held[1]);
  end

  // Match every other register with its twin
  // These make the comparison inductive. The bounded run leaves them out, so that its
  // counterexample shows at the ports.
  if (MATCH_REGISTERS) begin : g_match
    always_comb begin
      capture_match: assert (spare.capture_ready == metal.capture_ready
                             && spare.capture_toggle == metal.capture_toggle
                             && spare.capture_gate == metal.capture_gate
                             && spare.capture_data == metal.capture_data);
      serial_match: assert (spare.arrival_seen == metal.arrival_seen && spare.serial_data == metal.serial_data
                            && spare.serial_gate == metal.serial_gate && spare.serial_slot == metal.serial_slot);
      level_match: assert (spare.level_gate == metal.level_gate && spare.level_mark == metal.level_mark
                           && spare.delay_gate == metal.delay_gate && spare.delay_mark == metal.delay_mark);
      run_match: assert (spare.mark_length == metal.mark_length && spare.space_length == metal.space_length
                         && spare.before_class == metal.before_class && spare.mark_resolved == metal.mark_resolved
                         && spare.pending == metal.pending && spare.pending_mark_class == metal.pending_mark_class
                         && spare.pending_before_class == metal.pending_before_class);
      queue_match: assert (spare.queue == metal.queue && spare.write_pointer == metal.write_pointer
                           && spare.read_pointer == metal.read_pointer);
      firmware_match: assert (spare.firmware_data == metal.firmware_data
                              && spare.firmware_half == metal.firmware_half
                              && spare.firmware_write == metal.firmware_write
                              && spare.firmware_macro == metal.firmware_macro);
      access_match: assert (spare.data_hold == metal.data_hold && spare.read_access == metal.read_access
                            && spare.read_output == metal.read_output && spare.read_capture == metal.read_capture
                            && spare.read_access_page == metal.read_access_page
                            && spare.read_output_page == metal.read_output_page
                            && spare.read_capture_page == metal.read_capture_page
                            && spare.firmware_access == metal.firmware_access
                            && spare.firmware_output == metal.firmware_output
                            && spare.firmware_capture == metal.firmware_capture);
      table_match: assert (spare.macro_loaded == metal.macro_loaded && spare.word == metal.word);
      cell_match: assert (spare.previous_gate == metal.previous_gate && spare.previous_mark == metal.previous_mark
                          && spare.burst_has_mark == metal.burst_has_mark && spare.mark_phase == metal.mark_phase);
      type_match: assert (spare.type_lead == metal.type_lead && spare.type_first == metal.type_first
                          && spare.type_second == metal.type_second && spare.type_multi_a == metal.type_multi_a
                          && spare.type_multi_b == metal.type_multi_b && spare.type_last == metal.type_last
                          && spare.type_cooling == metal.type_cooling && spare.type_space == metal.type_space);
      code_match: assert (spare.first_code == metal.first_code && spare.pair_code0 == metal.pair_code0
                          && spare.pair_code1 == metal.pair_code1 && spare.held_code0 == metal.held_code0
                          && spare.held_code1 == metal.held_code1);
      launch_gate_match: assert (spare.u_launch_gate.u_gate.enable_latched
                                 == metal.u_launch_gate.u_gate.enable_latched);
    end
  end

endmodule

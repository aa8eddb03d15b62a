// Layer register of the release 1.4.1 write-strategy unit

module layer_hold #(
  parameter bit LEMMAS = 1'b1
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
  input logic [1:0][63:0] dout
);

  logic             ld_enable;
  logic [5:0]       ld_code0;
  logic [5:0]       ld_code1;
  logic             table_swap_busy;
  logic             table_valid;
  logic             table_page;
  logic             tbl_ack;
  logic [31:0]      tbl_rdata;
  logic [1:0]       men;
  logic [1:0]       wen;
  logic [1:0]       ren;
  logic [1:0][7:0]  addr;
  logic [1:0][63:0] din;
  logic [1:0][63:0] bm;
  logic [1:0][63:0] dout_held;

  wsg_metal dut (.*);

  // Start in reset
  // The reset is held to the first clk edge and is a free input after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
  end

  // Record the layer at each rise of the level stage's gate
  logic gate_before;
  logic rise;
  logic rise_seen;
  logic layer_at_rise;
  logic layer_expected;

  assign rise = dut.level_gate && !gate_before;
  assign layer_expected = rise ? layer0 : layer_at_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_before <= 1'b0;
      rise_seen <= 1'b0;
      layer_at_rise <= 1'b0;
    end else begin
      gate_before <= dut.level_gate;
      if (rise) begin
        rise_seen <= 1'b1;
        layer_at_rise <= layer0;
      end
    end
  end

  // Check the pushes
  // A push comes only while the gate is high or in the cycle after it falls, so every push
  // carries the layer of its own burst.
  always_comb begin
    load_without_push: assert (!(dut.level_gate && !dut.delay_gate[1] && dut.push));
    push_in_burst: assert (!dut.push || dut.level_gate || gate_before);
    push_after_rise: assert (!dut.push || rise || rise_seen);
    push_layer: assert (!dut.push || dut.push_index[7] == layer_expected);
  end

  // Prove the lemmas that close the induction
  // The clocks are free, so a run may go many steps without a clk edge, and these invariants make
  // the checks inductive over one edge. The bounded run leaves them out, so that its
  // counterexample shows at the pushes.
  if (LEMMAS) begin : g_lemma
    always_comb begin
      gate_delayed: assert (dut.delay_gate[1] == gate_before);
      mark_in_gate: assert (!dut.level_mark || dut.level_gate);
      marks_in_gates: assert ((dut.delay_mark & ~dut.delay_gate) == '0);
      pending_in_burst: assert (!dut.pending || (dut.delay_gate[1] && !dut.delay_mark[1]));
      idle_before_rise: assert (rise_seen || (!gate_before && dut.delay_gate == '0 && dut.delay_mark == '0
                                              && !dut.pending));
      held_layer: assert (dut.layer_held == layer_at_rise);
    end
  end

endmodule

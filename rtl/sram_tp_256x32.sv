// Two-port 256x32 SRAM

module sram_tp_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] port_a_dout;
  logic        shift_hold;
  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_b_wen;
  logic        macro_bist_men;
  logic        macro_bist_wen;

  // Hold both ports idle in scan shift
  // The random scan load would otherwise enable reads and writes on every group 0 shift edge.
  assign shift_hold = test_mode & scan_en;
  assign macro_a_men = a_men & !shift_hold;
  assign macro_b_men = b_men & !shift_hold;
  assign macro_b_wen = b_wen & !shift_hold;
  assign macro_bist_men = bist_men & !shift_hold;
  assign macro_bist_wen = bist_wen & !shift_hold;

  // Read on port A and write on port B, with BIST on port A and port B idle
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (macro_b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  assign a_dout = port_a_dout;

  // Keep both ports idle on every shift edge
  idle_in_shift: assert property (
    @(posedge clk) (test_mode && scan_en) |-> !macro_a_men && !macro_b_men && !macro_bist_men
  );

  // Never write through on a BIST read
  // With WEN and REN both high the macro returns the data in, not the stored word, which would hide a stuck bit.
  bist_read_only: assert property (
    @(posedge clk) (bist_en && macro_bist_men && bist_ren) |-> !macro_bist_wen
  );

  // The macro leaves a read and a write of one word in the same cycle undefined
  no_read_write_collision: assert property (
    @(posedge clk) disable iff (bist_en)
      !(a_men && a_ren && b_men && b_wen && (a_addr == b_addr))
  );

endmodule

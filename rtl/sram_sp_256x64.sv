// Single-port 256x64 SRAM

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic shift_hold;
  logic macro_men;
  logic macro_wen;
  logic macro_bist_men;
  logic macro_bist_wen;

  // Hold the macro idle in scan shift
  // The random scan load would otherwise enable reads and writes on every group 0 shift edge.
  assign shift_hold = test_mode & scan_en;
  assign macro_men = men & !shift_hold;
  assign macro_wen = wen & !shift_hold;
  assign macro_bist_men = bist_men & !shift_hold;
  assign macro_bist_wen = bist_wen & !shift_hold;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Keep the macro idle on every shift edge
  idle_in_shift: assert property (
    @(posedge clk) (test_mode && scan_en) |-> !macro_men && !macro_bist_men
  );

  // Never write through on a BIST read
  // With WEN and REN both high the macro returns the data in, not the stored word, which would hide a stuck bit.
  bist_read_only: assert property (
    @(posedge clk) (bist_en && macro_bist_men && bist_ren) |-> !macro_bist_wen
  );

endmodule

// Delay ring of release 1.4 against release 1.3

module ring_pointer #(
  parameter int LENGTH = 35,
  parameter int WIDTH = 10,
  parameter int GROUP = 5,
  parameter bit MATCH_REGISTERS = 1'b1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             advance,
  input logic [WIDTH-1:0] in
);

  logic [WIDTH-1:0] base_out;
  logic [WIDTH-1:0] spare_out;
  logic             started = 1'b0;

  delay_ring_base #(
    .LENGTH(LENGTH),
    .WIDTH(WIDTH),
    .GROUP(GROUP)
  ) base (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .in(in),
    .out(base_out)
  );

  delay_ring_spare #(
    .LENGTH(LENGTH),
    .WIDTH(WIDTH),
    .GROUP(GROUP)
  ) spare (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .in(in),
    .out(spare_out)
  );

  // Start in reset
  // The reset stays a free input after the first step, so it may also fall in mid-run.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
  end

  // Compare the output
  always_comb begin
    out_equal: assert (base_out == spare_out);
  end

  // Match the pointer and every row
  if (MATCH_REGISTERS) begin : g_match
    always_comb begin
      pointer_match: assert (base.pointer == spare.pointer);
    end

    for (genvar r = 0; r < LENGTH; r++) begin : g_row
      always_comb begin
        row_match: assert (base.row[r] == spare.row[r]);
      end
    end
  end

endmodule

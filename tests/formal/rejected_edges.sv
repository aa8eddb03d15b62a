// REJECTED_EDGES counter properties

  // The proof script inserts this block before the end of spi_regs, where it reads the module's
  // own signals. A clear is decoded from the access state and the registered bus rather than taken
  // from write_strobe, because a refused or misdecoded write to the counter must fail the proof.
  logic proof_started = 1'b0;
  logic proof_clear;
  logic proof_read;
  logic proof_event;
  logic proof_full;

  // Name the requests on the counter
  assign proof_clear = (access_state == ACCESS_DECODE) && bus_write && (bus_addr == 16'h0022);
  assign proof_read = (access_state == ACCESS_DECODE) && !bus_write && (bus_addr == 16'h0022);
  assign proof_event = rejected_edge_event;
  assign proof_full = (rejected_edge_count == 32'hFFFF_FFFF);

  // Skip the first step, which has no past
  always @(posedge clk) begin
    proof_started <= 1'b1;
  end

  // Check each core cycle against the one before, out of reset
  always @(posedge clk) begin
    if (proof_started && $past(rst_n) && rst_n) begin
      if ($past(proof_full && proof_event && !proof_clear)) begin
        full_event_holds: assert (rejected_edge_count == 32'hFFFF_FFFF);
      end

      if ($past(proof_clear && !proof_event)) begin
        clear_gives_zero: assert (rejected_edge_count == 32'd0);
      end

      if ($past(proof_clear && proof_event)) begin
        clear_keeps_event: assert (rejected_edge_count == 32'd1);
      end

      if ($past(!proof_full && proof_event && !proof_clear)) begin
        event_adds_one: assert (rejected_edge_count == $past(rejected_edge_count) + 32'd1);
      end

      if ($past(!proof_event && !proof_clear)) begin
        idle_holds: assert (rejected_edge_count == $past(rejected_edge_count));
      end

      if ($past(proof_read)) begin
        read_returns_count: assert (read_word == $past(rejected_edge_count));
      end
    end
  end

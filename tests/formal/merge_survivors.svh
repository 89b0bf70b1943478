// Shadow of the merge control survivor, included before endmodule

`ifdef FORMAL
  // root_slot as the mutant holds it, with the JOIN update applied in every state
  logic [7:0] root_slot_every_state;
  logic       started = 1'b0;

  // The negative control inverts the slot of a new root, which the first assertion must catch.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset) begin
      if (!root_valid)
`ifdef NEGATIVE_CONTROL
        root_slot_every_state <= ~found_slot;
`else
        root_slot_every_state <= found_slot;
`endif
      else if (find_label != root_label && command_room && found_wins)
        root_slot_every_state <= found_slot;
    end
  end

  always @(*) begin
    if (!started)
      assume (reset);
  end

  // Parent memory
  // A root read back holds the rank and slot last written for it, and union by rank over 1,024
  // labels keeps every rank at 10 or below. The stub macros return any data, so both are assumed.
  always @(*) begin
    if (started && !reset && state == MERGE_FIND_TEST && parent_root) begin
      assume (parent_rank <= 4'd10);
      if (root_valid && find_label == root_label)
        assume (parent_link[7:0] == root_slot && parent_rank == root_rank);
    end
    if (started && !reset && root_valid)
      assume (root_rank <= 4'd10);
  end

  // Stixel path
  // The two copies agree, and the first root found never loses to a stale rank.
  always @(*) begin
    if (started && !reset && root_valid && !sweeping) begin
      assert (root_slot_every_state == root_slot);
      if (state != MERGE_JOIN)
        assert (found_rank <= root_rank);
    end
  end
`endif

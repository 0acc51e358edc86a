module reload_state_check (
  input logic        clk,
  input logic        reset,
  input logic        pop,
  input logic [3:0]  reload_valid,
  input logic [35:0] reload_state [4],
  input logic        reload_busy,
  input logic [1:0]  reload_index,
  input logic [3:0]  reload_expected,
  input logic [63:0] reload_word,
  input logic [3:0]  park_bypass,
  input logic [35:0] park_write_state,
  input logic        head_reload_valid,
  input logic [35:0] head_reload_state
);

  // reload_state as the mutant keeps it, with any value in entry 3 after a pop
  (* anyseq *) logic [35:0] popped_value;
  logic [35:0] shadow [4];
  logic [35:0] shadow_updated [4];
  logic        started = 1'b0;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      shadow_updated[entry] = shadow[entry];
      if (reload_busy && (reload_index == 2'(entry)) && reload_expected[entry])
        shadow_updated[entry] = reload_word[35:0];
      if (park_bypass[entry])
        shadow_updated[entry] = park_write_state;
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
      if (reset)
        shadow[entry] <= '0;
      else if (pop && entry < 3)
        shadow[entry] <= shadow_updated[entry + 1];
      else if (pop)
        shadow[entry] <= popped_value;
      else
        shadow[entry] <= shadow_updated[entry];
    end
  end

  // start from any state of the context in which both copies agree
  always_comb
    if (!started)
      for (int entry = 0; entry < 4; entry++)
        assume (shadow[entry] == reload_state[entry]);

  always_comb begin
    for (int entry = 0; entry < 4; entry++)
      if (reload_valid[entry])
        assert (shadow[entry] == reload_state[entry]);
    if (head_reload_valid)
      assert (head_reload_state == shadow[0]);
  end

endmodule

bind rxdp_qp_context reload_state_check u_reload_state_check (
  .clk               (clk),
  .reset             (reset),
  .pop               (pop),
  .reload_valid      (reload_valid),
  .reload_state      (reload_state),
  .reload_busy       (reload_busy),
  .reload_index      (reload_index),
  .reload_expected   (reload_expected),
  .reload_word       (reload_word),
  .park_bypass       (park_bypass),
  .park_write_state  (park_write_state),
  .head_reload_valid (head_reload_valid),
  .head_reload_state (head_reload_state)
);

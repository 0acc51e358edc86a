module reset_sync_check (
  input logic reset_n
);

  // The pin may change in any step of the global clock. clk toggles every
  // second step, and a register takes the value its input had in the step
  // before clk rose.
  logic [1:0] phase = '0;
  logic       clk;
  logic       clock_edge;
  logic       reset;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign clk = phase[1];
  assign clock_edge = phase == 2'd2;

  rxdp_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_mode (1'b0),
    .reset     (reset)
  );

  // pin and reset per clock cycle
  logic       started = 1'b0;
  logic       reset_before;
  logic       low_so_far = 1'b0;
  logic [4:0] low_cycles = '0;
  logic [1:0] reset_seen = '0;
  logic [2:0] edges = '0;

  always @($global_clock) begin
    started <= 1'b1;
    reset_before <= reset;
    low_so_far <= clock_edge ? !reset_n : (low_so_far || !reset_n);
  end

  always @(posedge clk) begin
    low_cycles <= {low_cycles[3:0], low_so_far || !reset_n};
    reset_seen <= {reset_seen[0], reset};
    if (edges != 3'd7)
      edges <= edges + 3'd1;
  end

  always @(*) begin
    if (started && !clock_edge)
      assert (reset == reset_before);
    if (edges >= 3'd4 && low_cycles[3])
      assert (reset_seen == 2'b11);
    if (edges >= 3'd5 && low_cycles[4:1] == '0)
      assert (!reset_seen[0]);
  end

endmodule

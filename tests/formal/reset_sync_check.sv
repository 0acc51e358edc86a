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
  logic       ports_open;
  logic       requests_open;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign clk = phase[1];
  assign clock_edge = phase == 2'd2;

  rxdp_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_mode (1'b0),
    .reset         (reset),
    .ports_open    (ports_open),
    .requests_open (requests_open)
  );

  // pin and reset per clock cycle
  logic       started = 1'b0;
  logic       reset_before;
  logic       requests_open_before;
  logic       low_so_far = 1'b0;
  logic [7:0] low_cycles = '0;
  logic [4:0] reset_seen = '0;
  logic [3:0] edges = '0;

  always @($global_clock) begin
    started <= 1'b1;
    reset_before <= reset;
    requests_open_before <= requests_open;
    low_so_far <= clock_edge ? !reset_n : (low_so_far || !reset_n);
  end

  // A pin low since the last edge at which reset reached the registers keeps
  // the ports closed; the edge that gives them reset clears it.
  logic closing = 1'b0;
  logic closing_now;

  assign closing_now = !reset_n || (closing && !(clock_edge && reset_before));

  always @($global_clock) begin
    closing <= closing_now;
  end

  always @(posedge clk) begin
    low_cycles <= {low_cycles[6:0], low_so_far || !reset_n};
    reset_seen <= {reset_seen[3:0], reset};
    if (edges != 4'd15)
      edges <= edges + 4'd1;
  end

  // Judged after the no-reset stages have lost their initial values. A pin
  // low in a cycle gives reset at the second and third edges after it, reset
  // lasts at least four edges, and it is gone by the fifth edge after a long
  // reset and the sixth after any.
  always @(*) begin
    if (started && !clock_edge)
      assert (reset == reset_before);
    if (edges >= 4'd12 && low_cycles[3])
      assert (reset_seen[1:0] == 2'b11);
    if (edges >= 4'd12 && !reset_seen[0] && reset_seen[1])
      assert (reset_seen[4:1] == 4'b1111);
    if (edges >= 4'd12 && low_cycles[7:5] == 3'b111 && low_cycles[4:1] == '0)
      assert (!reset_seen[0]);
    if (edges >= 4'd12 && low_cycles[5:1] == '0)
      assert (!reset_seen[0]);
    // Ports are closed from the pin's fall until reset has reached the
    // registers, and while reset is asserted. They are open again once the
    // pin has been high for six cycles, when reset is gone.
    if (edges >= 4'd12 && closing_now)
      assert (!ports_open);
    if (edges >= 4'd12 && reset)
      assert (!ports_open);
    if (edges >= 4'd12 && !clock_edge && low_cycles[5:0] == '0 && !low_so_far && reset_n)
      assert (ports_open);
    // The request gate changes only at a clock edge. It is closed from the
    // first edge after the pin was low and while reset is asserted, and open
    // once the pin has been high for six cycles.
    if (started && !clock_edge)
      assert (requests_open == requests_open_before);
    if (edges >= 4'd12 && low_cycles[0])
      assert (!requests_open);
    if (edges >= 4'd12 && reset)
      assert (!requests_open);
    if (edges >= 4'd12 && low_cycles[5:0] == '0)
      assert (requests_open);
  end

endmodule

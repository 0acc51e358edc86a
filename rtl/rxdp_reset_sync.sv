module rxdp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset,
  output logic ports_open,
  output logic requests_open
);

  logic [1:0]        release_sync_stage;
  logic [STAGES-1:0] sync_stage;
  logic [2:0]        asserted_sync_stage;
  logic              released_next;
  logic              ports_released;

  // release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_sync_stage <= '0;
    end else begin
      release_sync_stage <= {release_sync_stage[0], 1'b1};
    end
  end

  // The assertion is resynchronized as well, so that reset only changes just
  // after a clk edge and every register behind it sees it at the same edge.
  // These stages have no reset and rely on clk running during reset. The last
  // one holds reset until it has been seen at four edges. A pulse shorter than
  // a few cycles would otherwise give as little as one, while registers behind
  // a regional clock gate, which reset opens, need the edges after it.
  assign released_next = sync_stage[STAGES-2] && (sync_stage[STAGES-1] || &asserted_sync_stage);

  always_ff @(posedge clk) begin
    asserted_sync_stage <= {asserted_sync_stage[1:0], !sync_stage[STAGES-1]};
    sync_stage <= {sync_stage[STAGES-2:0], release_sync_stage[1]};
    sync_stage[STAGES-1] <= released_next;
  end

  // The domain's port handshakes pass only while ports_open is high. It falls
  // with the pin through the release stage, which the pin clears at once, and
  // rises at the edge where reset is released, so from the pin's fall until
  // then no transfer is shown or taken, whatever the pulse's width: the
  // registers behind reset see it only at the third edge after the pin falls.
  // Only the release chain's last stage leaves the chain, as for any
  // synchronizer. ports_released also takes that stage, so that it is already
  // low when the stage rises again and the AND cannot glitch high.
  always_ff @(posedge clk) begin
    ports_released <= release_sync_stage[1] && released_next;
  end

  assign ports_open = release_sync_stage[1] && ports_released;

  // An input that a group of the domain's registers samples together is
  // closed by ports_released alone, which changes only just after a clk edge:
  // it falls at the first edge after the pin falls (the second if the fall
  // comes too near that edge for it to be seen) and rises at the edge where
  // reset is released. ports_open, which the pin clears between edges, would
  // reach some of those registers before an edge and others after it.
  assign requests_open = ports_released;

  // scan_mode hands reset to the tester
  assign reset = scan_mode ? !reset_n : !sync_stage[STAGES-1];

endmodule

module rxdp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0]        release_sync_stage;
  logic [STAGES-1:0] sync_stage;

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
  // These stages have no reset and rely on clk running during reset. Together
  // with the release stages they hold reset for four edges after release, so
  // registers behind a regional clock gate, which reset opens, still see edges
  // while in reset.
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[STAGES-2:0], release_sync_stage[1]};
  end

  // scan_mode hands reset to the tester
  assign reset = scan_mode ? !reset_n : !sync_stage[STAGES-1];

endmodule

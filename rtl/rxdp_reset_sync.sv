module rxdp_reset_sync #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [STAGES-1:0] sync_stage;

  // Four stages rather than two keep reset asserted for four edges after
  // release, so registers behind a regional clock gate, which reset opens,
  // still see edges while in reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], 1'b1};
    end
  end

  // scan_mode hands reset to the tester
  assign reset = scan_mode ? !reset_n : !sync_stage[STAGES-1];

endmodule

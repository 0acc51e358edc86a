// The write response register's next value from rxdp_response_ready against the expression that defines it in the
// write egress, for every input value. The inputs are free and the check is combinational.
module response_ready_check (
  input logic       clk,
  input logic       init_done,
  input logic       bvalid,
  input logic       bready,
  input logic [1:0] bresp,
  input logic [4:0] count,
  input logic       issue_valid,
  input logic       head_qp_error,
  input logic       error_waiting,
  input logic [1:0] record_space
);

  logic       ready_next;
  logic       accept;
  logic [4:0] count_next;
  logic       error_next;
  logic       record_valid;

  rxdp_response_ready #(.COUNT_WIDTH(5)) u_ready (
    .init_done     (init_done),
    .bvalid        (bvalid),
    .bready        (bready),
    .bresp         (bresp),
    .count         (count),
    .issue_valid   (issue_valid),
    .head_qp_error (head_qp_error),
    .error_waiting (error_waiting),
    .record_space  (record_space),
    .ready_next    (ready_next)
  );

  assign accept = bvalid && bready;
  assign count_next = count + 5'(issue_valid) - 5'(accept);
  assign error_next = (accept && bresp != 2'd0) || error_waiting;
  assign record_valid = accept && bresp == 2'd0 && !head_qp_error;

  always_comb begin
    assert (ready_next == (init_done && count_next != '0 && !error_next && (record_space > 2'(record_valid))));
  end

endmodule

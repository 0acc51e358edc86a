module rxdp_response_ready #(
  parameter int COUNT_WIDTH = 4
) (
  input  logic                   init_done,
  input  logic                   bvalid,
  input  logic                   bready,
  input  logic [1:0]             bresp,
  input  logic [COUNT_WIDTH-1:0] count,
  input  logic                   issue_valid,
  input  logic                   head_qp_error,
  input  logic                   error_waiting,
  input  logic [1:0]             record_space,
  output logic                   ready_next
);

  // The write response register's next value,
  //   init_done && count_next != 0 && !error_next && record_space > record_valid,
  // where count_next = count + issue_valid - accept, error_next = (accept && bresp != 0) || error_waiting,
  // record_valid = accept && bresp == 0 && !head_qp_error, and accept = bvalid && bready.
  // bvalid and bresp come from the port late in the cycle, so the terms that hang on the count, the queue pair's
  // error flag and the record space are formed from registers for both values of accept, and accept picks one.
  logic accept;
  logic stays_nonzero;
  logic drains_nonzero;
  logic no_accept_ready;
  logic accept_ready;

  assign accept = bvalid && bready;

  // count_next != 0: without a response, count + issue_valid; with one, count + issue_valid - 1
  assign stays_nonzero = issue_valid ? (count != '1) : (count != '0);
  assign drains_nonzero = issue_valid ? (count != '0) : (count != COUNT_WIDTH'(1));

  assign no_accept_ready = init_done && !error_waiting && stays_nonzero && (record_space != 2'd0);
  assign accept_ready = init_done && !error_waiting && drains_nonzero
                        && (head_qp_error ? (record_space != 2'd0) : record_space[1]);

  assign ready_next = accept ? (accept_ready && bresp == 2'd0) : no_accept_ready;

endmodule

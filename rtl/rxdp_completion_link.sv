module rxdp_completion_link (
  input  logic           clk,
  input  logic           reset,
  input  logic           init_done,

  input  logic           record_load,
  input  logic           record_valid,
  input  logic [7:0]     record_qp,
  input  logic [6:0]     record_block,
  input  logic [31:0]    record_tag,
  output logic [1:0]     record_space,

  input  logic           rec_err_valid,
  input  logic [7:0]     rec_err_qp,
  input  logic           rec_rsd_valid,
  input  logic [7:0]     rec_rsd_qp,
  input  logic           pend_clr_valid,
  input  logic [7:0]     pend_clr_qp,

  output logic           ctxq_req,
  output logic [7:0]     ctxq_qp,
  input  logic           ctxq_gnt,
  input  logic           ctxq_valid,
  input  logic [2:0]     ctxq_cause,
  input  logic [23:0]    ctxq_psn,

  output logic           rsd_take_valid,
  output logic [7:0]     rsd_take_qp,
  output logic           rsd_form_valid,
  output logic [7:0]     rsd_form_qp,
  output logic           rsd_presented_valid,
  output logic [7:0]     rsd_presented_qp,

  output logic           cpl_valid,
  output logic [63:0]    cpl_data,
  input  logic           cpl_ready
);

  localparam logic [1:0] KIND_BLOCK = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_RESEND = 2'd2;

  function automatic logic [15:0] first_set(input logic [15:0] request);
    logic [15:0] below;
    below = request;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~(below << 1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // block records from write responses
  logic [1:0][46:0]   block_entry;
  logic               block_head;
  logic               block_tail;
  logic [1:0]         block_count;
  logic               block_pop;

  // pending error and resend records
  logic [255:0]       error_pending;
  logic [255:0]       resend_pending;
  logic [3:0]         error_group;
  logic [4:0]         error_from;
  logic [3:0]         resend_group;
  logic [4:0]         resend_from;
  logic               error_pick_valid;
  logic [7:0]         error_pick_qp;
  logic               resend_pick_valid;
  logic [7:0]         resend_pick_qp;
  logic [1:0]         last_kind;

  // record being formed
  logic               candidate_valid;
  logic [63:0]        candidate;
  logic [1:0]         form_kind;
  logic               form_cancelled;
  logic               lookup_granted;
  logic               lookup_due;
  logic               presented_stale;

  logic               candidate_move;
  logic               candidate_cancel;
  logic               select;
  logic [1:0]         kind;
  logic [15:0]        error_window;
  logic [15:0]        error_first;
  logic               error_hit;
  logic [7:0]         error_qp;
  logic [15:0]        resend_window;
  logic [15:0]        resend_first;
  logic               resend_hit;
  logic [7:0]         resend_qp;
  logic [7:0]         pick_qp;
  logic               start_lookup;
  logic               start_block;
  logic               cancel_now;
  logic               resend_looked_up;
  logic               resend_waiting;
  logic               resend_presented;
  logic               resend_merge;
  logic [255:0]       resend_request;
  logic [255:0]       error_clear;
  logic [255:0]       resend_clear;
  logic [255:0]       resend_taken;
  logic [255:0]       error_next;
  logic [255:0]       resend_next;

  assign record_space = 2'd2 - block_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_head <= 1'b0;
      block_tail <= 1'b0;
      block_count <= '0;
    end else begin
      if (record_valid) begin
        block_tail <= !block_tail;
      end
      if (block_pop) begin
        block_head <= !block_head;
      end
      block_count <= block_count + 2'(record_valid) - 2'(block_pop);
    end
  end

  // the entry is written on every accepted response and only the tail waits for the decision
  always_ff @(posedge clk) begin
    if (record_load) begin
      block_entry[block_tail] <= {record_qp, record_block, record_tag};
    end
  end

  // round robin over block, error and resend records
  always_comb begin
    logic [2:0] request;
    request = {resend_pick_valid, error_pick_valid, block_count != 2'd0};
    select = |request;
    case (last_kind)
      KIND_BLOCK: begin
        kind = request[1] ? KIND_ERROR : (request[2] ? KIND_RESEND : KIND_BLOCK);
      end
      KIND_ERROR: begin
        kind = request[2] ? KIND_RESEND : (request[0] ? KIND_BLOCK : KIND_ERROR);
      end
      default: begin
        kind = request[0] ? KIND_BLOCK : (request[1] ? KIND_ERROR : KIND_RESEND);
      end
    endcase
  end

  // Each map is scanned 16 queue pairs at a time, resuming where it stopped. The pick is
  // registered, and a pick taken or cleared is replaced while its lookup keeps the link busy.
  assign error_window = error_pending[16*error_group +: 16] & (16'hFFFF << error_from);
  assign error_first = first_set(error_window);
  assign error_hit = |error_window;
  assign error_qp = {error_group, encode(error_first)};
  assign resend_window = resend_pending[16*resend_group +: 16] & (16'hFFFF << resend_from);
  assign resend_first = first_set(resend_window);
  assign resend_hit = |resend_window;
  assign resend_qp = {resend_group, encode(resend_first)};
  assign pick_qp = (kind == KIND_ERROR) ? error_pick_qp : resend_pick_qp;

  // One record is formed at a time. A block record may follow the candidate out in the same
  // cycle, while a context lookup starts only once the candidate register is empty.
  assign candidate_move = candidate_valid && !candidate_cancel && init_done && (!cpl_valid || cpl_ready);
  assign start_block = select && kind == KIND_BLOCK && !ctxq_req && !lookup_granted && !lookup_due
                       && (!candidate_valid || candidate_move);
  assign start_lookup = select && kind != KIND_BLOCK && !ctxq_req && !lookup_granted && !lookup_due && !candidate_valid;
  assign block_pop = start_block;

  // A request of a queue pair whose resend record is on its way merges into it. Only a packet
  // judged in the cycle the record is taken gets past the commit stage's freeze and raises one.
  // A record that was presented when a QP_PSN write came belongs to the old stream and takes none.
  assign resend_looked_up = (ctxq_req || lookup_granted || lookup_due) && form_kind == KIND_RESEND
                            && !form_cancelled && ctxq_qp == rec_rsd_qp;
  assign resend_waiting = candidate_valid && candidate[63:62] == KIND_RESEND && candidate[61:54] == rec_rsd_qp;
  assign resend_presented = cpl_valid && !presented_stale && cpl_data[63:62] == KIND_RESEND
                            && cpl_data[61:54] == rec_rsd_qp;
  assign resend_merge = resend_looked_up || resend_waiting || resend_presented;

  // resend records still on their way in the next cycle, for the commit stage's freeze
  assign rsd_take_valid = start_lookup && kind == KIND_RESEND;
  assign rsd_take_qp = resend_pick_qp;
  assign rsd_form_valid = ((ctxq_req || lookup_granted || lookup_due) && form_kind == KIND_RESEND && !form_cancelled)
                          || (candidate_valid && candidate[63:62] == KIND_RESEND);
  assign rsd_form_qp = candidate_valid ? candidate[61:54] : ctxq_qp;
  // A presented record counts as on its way in the next cycle even if cpl_ready takes it now. The
  // packet frozen in that cycle was sent before the record left, so the sender sends it again, and
  // cpl_ready, which also enables the output register's clock gate, stays out of the control unit.
  assign rsd_presented_valid = cpl_valid && !presented_stale && cpl_data[63:62] == KIND_RESEND;
  assign rsd_presented_qp = cpl_data[61:54];

  // pending maps, where a new request wins over a QP_PSN write's clear in the same cycle, and
  // a start of lookup wins over a request of its own queue pair, which merges into it
  assign error_clear = (pend_clr_valid ? (256'd1 << pend_clr_qp) : '0)
                       | ((start_lookup && kind == KIND_ERROR) ? (256'd1 << error_pick_qp) : '0);
  assign resend_clear = pend_clr_valid ? (256'd1 << pend_clr_qp) : '0;
  assign resend_taken = (start_lookup && kind == KIND_RESEND) ? (256'd1 << resend_pick_qp) : '0;
  assign error_next = (error_pending & ~error_clear) | (rec_err_valid ? (256'd1 << rec_err_qp) : '0);
  assign resend_request = (rec_rsd_valid && !resend_merge) ? (256'd1 << rec_rsd_qp) : '0;
  assign resend_next = ((resend_pending & ~resend_clear) | resend_request) & ~resend_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_pending <= '0;
      resend_pending <= '0;
      error_group <= '0;
      error_from <= '0;
      resend_group <= '0;
      resend_from <= '0;
      error_pick_valid <= 1'b0;
      resend_pick_valid <= 1'b0;
      last_kind <= KIND_RESEND;
    end else begin
      error_pending <= error_next;
      resend_pending <= resend_next;
      error_pick_valid <= error_hit && !(pend_clr_valid && pend_clr_qp == error_qp);
      resend_pick_valid <= resend_hit && !(pend_clr_valid && pend_clr_qp == resend_qp);
      if (!error_hit) begin
        error_group <= error_group + 4'd1;
        error_from <= '0;
      end else if (start_lookup && kind == KIND_ERROR) begin
        error_from <= {1'b0, error_pick_qp[3:0]} + 5'd1;
      end
      if (!resend_hit) begin
        resend_group <= resend_group + 4'd1;
        resend_from <= '0;
      end else if (start_lookup && kind == KIND_RESEND) begin
        resend_from <= {1'b0, resend_pick_qp[3:0]} + 5'd1;
      end
      if (start_block || start_lookup) begin
        last_kind <= kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    error_pick_qp <= error_qp;
    resend_pick_qp <= resend_qp;
  end

  // context lookup for cause and PSN
  always_ff @(posedge clk) begin
    if (reset) begin
      ctxq_req <= 1'b0;
      lookup_granted <= 1'b0;
      lookup_due <= 1'b0;
    end else begin
      ctxq_req <= (ctxq_req && !ctxq_gnt) || start_lookup;
      lookup_granted <= ctxq_req && ctxq_gnt;
      lookup_due <= lookup_granted;
    end
  end

  // a QP_PSN write cancels its queue pair's error or resend record while the record is looked
  // up or waits in the candidate register, but not once it is presented
  assign cancel_now = pend_clr_valid && pend_clr_qp == ctxq_qp && form_kind != KIND_BLOCK;
  assign candidate_cancel = pend_clr_valid && candidate_valid && candidate[63:62] != KIND_BLOCK
                            && candidate[61:54] == pend_clr_qp;

  always_ff @(posedge clk) begin
    if (start_lookup) begin
      ctxq_qp <= pick_qp;
      form_kind <= kind;
      form_cancelled <= pend_clr_valid && pend_clr_qp == pick_qp;
    end else if (cancel_now) begin
      form_cancelled <= 1'b1;
    end
  end

  // candidate record
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (candidate_valid && !candidate_move && !candidate_cancel) || start_block || (ctxq_valid && !form_cancelled && !cancel_now);
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      candidate <= {KIND_BLOCK, block_entry[block_head][46:39], block_entry[block_head][38:32], 15'd0, block_entry[block_head][31:0]};
    end else if (ctxq_valid && form_kind == KIND_ERROR) begin
      candidate <= {KIND_ERROR, ctxq_qp, 3'd0, ctxq_cause, ctxq_psn, 24'd0};
    end else if (ctxq_valid) begin
      candidate <= {KIND_RESEND, ctxq_qp, 6'd0, ctxq_psn, 24'd0};
    end
  end

  // output register, stable while not accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
      presented_stale <= 1'b0;
    end else begin
      cpl_valid <= candidate_move || (cpl_valid && !cpl_ready);
      if (candidate_move) begin
        presented_stale <= 1'b0;
      end else if (pend_clr_valid && cpl_valid && cpl_data[61:54] == pend_clr_qp) begin
        presented_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_move) begin
      cpl_data <= candidate;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset && !$past(reset)) begin
      assert (!($past(cpl_valid && !cpl_ready) && !(cpl_valid && cpl_data == $past(cpl_data))))
        else $error("completion record changed while not accepted");
    end
    if (!reset) begin
      assert (!(record_load && block_count == 2'd2))
        else $error("block record queue overflow");
      assert (ctxq_valid == lookup_due)
        else $error("context word not 2 cycles after its grant");
      assert (!(ctxq_valid && candidate_valid))
        else $error("context word with the candidate register full");
    end
  end

endmodule

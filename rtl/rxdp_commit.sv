module rxdp_commit (
  input  logic         clk,
  input  logic         reset,
  input  logic [23:0]  match_psn,
  input  logic         item_valid,
  input  logic         item_first,
  input  logic         item_last,
  input  logic         item_icrc_ok,
  input  logic [7:0]   item_qp,
  input  logic [1:0]   item_opcode,
  input  logic         item_access,
  input  logic         item_no_match,
  input  logic         entry_miss,
  input  logic         entry_dropped,
  input  logic         entry_free,
  input  logic         reload_slot_used,
  input  logic         block_complete,
  input  logic         block_syndrome_bad,
  input  logic         block_tag_bad,
  input  logic         last_block_exists,
  input  logic         last_block_complete,
  input  logic [6:0]   last_block_slot,
  input  logic         parked_entry_exists,
  input  logic         pop,
  input  logic [7:0]   head_qp,
  input  logic [7:0]   head_qp_next,
  input  logic [63:0]  head_word,
  input  logic [63:0]  head_word_next,
  output logic         same_as_current,
  output logic         live,
  output logic         packet_live,
  output logic         apply,
  output logic         allocate,
  output logic         pool_take,
  output logic         commit_now,
  output logic         park_now,
  output logic         packet_end,
  output logic         unpark,
  output logic         purge_valid,
  output logic [7:0]   purge_qp,
  output logic         gen_valid,
  output logic [7:0]   gen_qp,
  output logic [63:0]  gen_word,
  output logic         parked_free_valid,
  output logic [6:0]   parked_free_slot,
  input  logic [2:0]   queue_count,
  input  logic         access_gen_req,
  input  logic [7:0]   access_qp,
  input  logic [1:0]   access_kind,
  input  logic [63:0]  access_word,
  input  logic         access_parked_valid,
  input  logic [6:0]   access_parked_slot,
  output logic         access_gen_gnt,
  output logic         current_active,
  output logic [7:0]   current_qp,
  output logic [63:0]  current_word,
  output logic [3:0]   current_allocs,
  output logic         rec_err_valid,
  output logic [7:0]   rec_err_qp,
  output logic         rec_rsd_valid,
  output logic [7:0]   rec_rsd_qp,
  output logic         pend_clr_valid,
  output logic [7:0]   pend_clr_qp,
  input  logic         rsd_take_valid,
  input  logic [7:0]   rsd_take_qp,
  input  logic         rsd_form_valid,
  input  logic [7:0]   rsd_form_qp,
  input  logic         rsd_presented_valid,
  input  logic [7:0]   rsd_presented_qp,
  output logic [255:0] qp_error_map
);

  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_ERROR = 2'd2;
  localparam logic [1:0] KIND_DMA_ERROR = 2'd0;
  localparam logic [1:0] KIND_PSN_WRITE = 2'd1;
  localparam logic [2:0] CAUSE_ICRC = 3'd1;
  localparam logic [2:0] CAUSE_GUARD = 3'd2;
  localparam logic [2:0] CAUSE_TAG = 3'd3;
  localparam logic [2:0] CAUSE_PSN = 3'd4;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd5;
  localparam logic [6:0] PARKING_PLACES = 7'd64;

  logic         accepted;
  logic [2:0]   packet_offset;
  logic         packet_in_order;
  logic         holds_place;
  logic         guard_failed;
  logic         tag_failed;
  logic [3:0]   allocs;
  logic [6:0]   parking_count;
  logic [2:0]   parking_released;
  logic         first_window;
  logic         first_before;
  logic [2:0]   first_offset;
  logic [23:0]  packet_psn;
  logic [10:0]  packet_low_up;
  logic [9:0]   packet_high_up;
  logic         packet_low_ones;

  logic [23:0]  context_psn;
  logic [7:0]   context_bitmap;
  logic [1:0]   context_state;
  logic         context_parked;
  logic [6:0]   context_parked_slot;
  logic [17:0]  context_base;
  logic         context_resend;

  logic         next_active;
  logic [7:0]   next_qp;
  logic         head_next;
  logic         current_next;
  logic         behind_next;
  logic         head_ahead;
  logic         current_ahead;
  logic         behind_ahead;
  logic         behind_below;
  logic [3:0]   behind_distance;
  logic         behind_near;
  logic [3:0]   shifted_distance;
  logic [2:0]   head_offset;
  logic [2:0]   current_offset;
  logic [2:0]   shifted_offset;
  logic         head_window;
  logic         current_window;
  logic         shifted_window;
  logic         head_before;
  logic         current_before;
  logic         shifted_before;
  logic         shift_view;

  logic         resend_frozen;
  logic         way_head;
  logic         way_current;
  logic         psn_write_now;
  logic         cleared_head;
  logic         cleared_current;

  logic         first;
  logic         in_window;
  logic [2:0]   offset;
  logic         in_order_now;
  logic         psn_bad;
  logic         duplicate;
  logic         discard;
  logic         state_active;
  logic         state_error;
  logic         may_park;
  logic         need_place;
  logic         no_place;
  logic         psn_error;
  logic         resend_drop;
  logic         resend_repeat;
  logic         accept_now;
  logic         reload_now;
  logic         overflow;
  logic         last_item;
  logic         guard_fail;
  logic         tag_fail;
  logic         last_error;
  logic         item_error;
  logic [2:0]   cause;
  logic         holds_now;
  logic         park_candidate;
  logic         orphan_free;

  logic [2:0]   offset_use;
  logic         in_order_use;
  logic [3:0]   run;
  logic [3:0]   advance;
  logic [3:0]   low_sum;
  logic [20:0]  upper_next;
  logic [23:0]  psn_advanced;
  logic [7:0]   bitmap_advanced;
  logic [7:0]   bitmap_marked;
  logic [7:0]   parked_keep;
  logic [7:0]   parked_new;
  logic [63:0]  commit_word;
  logic [63:0]  error_word;
  logic [63:0]  resend_word;

  logic         may_generate;
  logic         item_generate;
  logic         access_error;
  logic         access_purge;
  logic         access_hits_current;
  logic         error_event;
  logic         purge_now;
  logic         free_now;
  logic [6:0]   free_slot_now;
  logic         reserve;
  logic         release_commit;
  logic         release_item_error;
  logic         release_parked;
  logic         release_access;

  assign context_psn = current_word[23:0];
  assign context_bitmap = current_word[31:24];
  assign context_state = current_word[33:32];
  assign context_parked = current_word[37];
  assign context_parked_slot = current_word[44:38];
  assign context_base = current_word[62:45];
  assign context_resend = current_word[63];

  // view of the context for the item in the match stage; whether the head of
  // the first-beat queue belongs to the current packet's queue pair is kept in a flop
  assign next_active = pop || (current_active && !packet_end);
  assign next_qp = pop ? head_qp : current_qp;

  always_ff @(posedge clk) begin
    if (reset) begin
      same_as_current <= 1'b0;
    end else begin
      same_as_current <= next_active && (next_qp == head_qp_next);
    end
  end

  // distance of a first item below 8, checked in the match stage against the view
  // and against the expected PSN that the packet in the update stage commits
  rxdp_equals_next #(.WIDTH(21)) u_head_next (
    .value (match_psn[23:3]),
    .base  (head_word[23:3]),
    .equal (head_next)
  );

  rxdp_equals_next #(.WIDTH(21)) u_current_next (
    .value (match_psn[23:3]),
    .base  (context_psn[23:3]),
    .equal (current_next)
  );

  // against an in-order packet in the update stage: its own PSN plus its advance
  rxdp_equals_next #(.WIDTH(20)) u_behind_next (
    .value (match_psn[23:4]),
    .base  (packet_psn[23:4]),
    .equal (behind_next)
  );

  // the same compares the other way round find a PSN among the eight before E
  rxdp_equals_next #(.WIDTH(21)) u_head_ahead (
    .value (head_word[23:3]),
    .base  (match_psn[23:3]),
    .equal (head_ahead)
  );

  rxdp_equals_next #(.WIDTH(21)) u_current_ahead (
    .value (context_psn[23:3]),
    .base  (match_psn[23:3]),
    .equal (current_ahead)
  );

  rxdp_equals_next #(.WIDTH(20)) u_behind_ahead (
    .value (packet_psn[23:4]),
    .base  (match_psn[23:4]),
    .equal (behind_ahead)
  );

  assign head_offset = match_psn[2:0] - head_word[2:0];
  assign head_window = (match_psn[2:0] >= head_word[2:0]) ? (match_psn[23:3] == head_word[23:3]) : head_next;
  assign current_offset = match_psn[2:0] - context_psn[2:0];
  assign current_window = (match_psn[2:0] >= context_psn[2:0]) ? (match_psn[23:3] == context_psn[23:3]) : current_next;
  assign behind_distance = match_psn[3:0] - packet_psn[3:0];
  assign behind_near = (match_psn[3:0] >= packet_psn[3:0]) ? (match_psn[23:4] == packet_psn[23:4]) : behind_next;
  assign shifted_distance = behind_distance - advance;
  assign shifted_offset = shifted_distance[2:0];
  assign shifted_window = behind_near && (behind_distance >= advance) && !shifted_distance[3];
  assign head_before = (match_psn[2:0] >= head_word[2:0]) ? head_ahead : (match_psn[23:3] == head_word[23:3]);
  assign current_before = (match_psn[2:0] >= context_psn[2:0]) ? current_ahead : (match_psn[23:3] == context_psn[23:3]);
  assign shift_view = same_as_current && commit_now && in_order_use;

  // after an in-order commit a PSN before the new E lies less than the advance above
  // the packet's PSN or up to seven below it, so the 16 PSNs below the packet are compared too
  assign behind_below = (match_psn[3:0] >= packet_psn[3:0]) ? behind_ahead : (match_psn[23:4] == packet_psn[23:4]);
  assign shifted_before = behind_near ? (behind_distance < advance)
                                      : (behind_below && behind_distance[3] && ({1'b0, behind_distance[2:0]} >= advance));

  // While a resend record of the queue pair is on its way, its packets are discarded at the first
  // item and pend nothing, so E moves by at most one packet's advance before the record leaves.
  // The link's view of the next cycle is compared with the next packet's queue pair and registered,
  // which keeps the compares off the judgement. A QP_PSN write of this or the last cycle is masked
  // because the link takes it from pend_clr_valid and shows it a cycle later.
  assign way_head = (rsd_take_valid && rsd_take_qp == head_qp) || (rsd_form_valid && rsd_form_qp == head_qp)
                    || (rsd_presented_valid && rsd_presented_qp == head_qp);
  assign way_current = (rsd_take_valid && rsd_take_qp == current_qp) || (rsd_form_valid && rsd_form_qp == current_qp)
                       || (rsd_presented_valid && rsd_presented_qp == current_qp);
  assign psn_write_now = access_purge && !access_error;
  assign cleared_head = (psn_write_now && access_qp == head_qp) || (pend_clr_valid && pend_clr_qp == head_qp);
  assign cleared_current = (psn_write_now && access_qp == current_qp) || (pend_clr_valid && pend_clr_qp == current_qp);

  always_ff @(posedge clk) begin
    if (reset) begin
      resend_frozen <= 1'b0;
    end else if (pop) begin
      resend_frozen <= way_head && !cleared_head;
    end else begin
      resend_frozen <= way_current && !cleared_current;
    end
  end

  // first-item checks from the distance taken in the match stage
  assign first = item_valid && item_first;
  assign in_window = first_window;
  assign offset = first_offset;
  assign in_order_now = in_window && (offset == 3'd0);
  assign duplicate = first_before || (in_window && (offset != 3'd0) && context_bitmap[offset]);
  assign discard = duplicate || resend_frozen || (context_resend && !in_order_now);
  assign psn_bad = !in_window && !first_before && !context_resend && !resend_frozen;
  assign state_active = (context_state == STATE_ACTIVE);
  assign state_error = (context_state == STATE_ERROR);
  assign may_park = (item_opcode == 2'd0) || (item_opcode == 2'd1);
  assign need_place = in_order_now && may_park && !context_parked;
  assign no_place = need_place && (parking_count >= PARKING_PLACES);
  assign psn_error = first && !state_error && (!state_active || psn_bad);
  assign resend_drop = first && state_active && !psn_bad && !discard && no_place;
  assign resend_repeat = first && state_active && context_resend && !resend_frozen && !duplicate && !in_order_now;
  assign accept_now = first && state_active && !psn_bad && !discard && !no_place;
  assign reload_now = accept_now && in_order_now && context_parked;

  // entry updates do not wait for the error decision; a failing packet's
  // entries are removed by the purge in the next cycle
  assign packet_live = accepted && state_active;
  assign live = first ? accept_now : packet_live;
  assign apply = item_valid && live && item_access && !entry_dropped;
  assign overflow = apply && entry_miss && !entry_free;
  assign allocate = apply && entry_miss && entry_free;
  assign pool_take = allocate && !reload_slot_used;

  assign last_item = item_valid && item_last && live && !overflow;
  assign guard_fail = (!first && guard_failed) || (apply && block_complete && block_syndrome_bad);
  assign tag_fail = (!first && tag_failed) || (apply && block_complete && block_tag_bad);
  assign last_error = last_item && (!item_icrc_ok || guard_fail || tag_fail);
  assign commit_now = last_item && !last_error;
  assign item_error = psn_error || overflow || last_error;

  always_comb begin
    if (psn_error) begin
      cause = CAUSE_PSN;
    end else if (overflow) begin
      cause = CAUSE_OVERFLOW;
    end else if (!item_icrc_ok) begin
      cause = CAUSE_ICRC;
    end else if (guard_fail) begin
      cause = CAUSE_GUARD;
    end else begin
      cause = CAUSE_TAG;
    end
  end

  assign unpark = reload_now;
  assign orphan_free = reload_now && !(allocate && reload_slot_used) && !parked_entry_exists;
  assign holds_now = first ? ((need_place || reload_now) && accept_now) : holds_place;
  assign park_candidate = holds_now && last_block_exists && !last_block_complete;
  assign park_now = commit_now && park_candidate;
  assign packet_end = item_valid && item_last;

  // commit word
  assign offset_use = first ? offset : packet_offset;
  assign in_order_use = first ? in_order_now : packet_in_order;

  always_comb begin
    run = 4'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if ((run == 4'(bit_index - 1)) && context_bitmap[bit_index]) begin
        run = 4'(bit_index);
      end
    end
  end

  // an in-order packet carries the expected PSN; its increments were taken in
  // two halves at the first item, so no carry chain sits in this cycle
  assign advance = run + 4'd1;
  assign low_sum = {1'b0, packet_psn[2:0]} + advance;
  assign upper_next = {packet_low_ones ? packet_high_up : packet_psn[23:14], packet_low_up};
  assign psn_advanced = {low_sum[3] ? upper_next : packet_psn[23:3], low_sum[2:0]};
  assign bitmap_advanced = context_bitmap >> advance;
  assign bitmap_marked = context_bitmap | (8'd1 << offset_use);
  assign parked_keep = (first && reload_now) ? 8'd0 : {context_parked_slot, context_parked};
  assign parked_new = park_candidate ? {last_block_slot, 1'b1} : parked_keep;

  // R is cleared by the commit instead of a write at the first item. An accepted packet
  // found R clear or carried E, and the next first item of its queue pair comes after its last.
  assign commit_word = {1'b0, context_base, parked_new, 3'd0, STATE_ACTIVE,
                        in_order_use ? bitmap_advanced : bitmap_marked,
                        in_order_use ? psn_advanced : context_psn};
  assign error_word = {1'b0, context_base, 8'd0, cause, STATE_ERROR, context_bitmap, context_psn};
  assign resend_word = {1'b1, current_word[62:0]};

  // one context write per cycle, stage 4 first
  assign may_generate = item_valid && (item_first || item_last || item_no_match);
  assign item_generate = commit_now || item_error || resend_drop;
  assign access_gen_gnt = access_gen_req && !may_generate && (queue_count <= 3'd2);
  assign gen_valid = item_generate || access_gen_gnt;
  assign gen_qp = may_generate ? item_qp : access_qp;
  assign gen_word = may_generate ? (item_error ? error_word : (resend_drop ? resend_word : commit_word)) : access_word;

  assign access_error = access_gen_gnt && (access_kind == KIND_DMA_ERROR);
  assign access_purge = access_gen_gnt && ((access_kind == KIND_DMA_ERROR) || (access_kind == KIND_PSN_WRITE));
  assign access_hits_current = current_active && (current_qp == access_qp);
  assign error_event = item_error || access_error;
  assign purge_now = item_error || access_purge;

  // parked slot to free; a reloading packet has taken its parked block over
  always_comb begin
    if (access_purge) begin
      free_now = access_parked_valid;
      free_slot_now = access_parked_slot;
    end else begin
      free_now = (item_error && context_parked && !reload_now) || orphan_free;
      free_slot_now = context_parked_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      purge_valid <= 1'b0;
      purge_qp <= '0;
      parked_free_valid <= 1'b0;
      parked_free_slot <= '0;
    end else begin
      purge_valid <= purge_now;
      purge_qp <= gen_qp;
      parked_free_valid <= free_now;
      parked_free_slot <= free_slot_now;
    end
  end

  assign reserve = need_place && accept_now;
  assign release_commit = commit_now && holds_now && !park_now;
  assign release_item_error = item_error && holds_now;
  assign release_parked = free_now && !orphan_free;
  assign release_access = access_error && access_hits_current && holds_place;

  // releases reach the count one cycle late, keeping the late decisions off the
  // adder; a first item sees a released place from the second cycle on
  always_ff @(posedge clk) begin
    if (reset) begin
      parking_count <= '0;
      parking_released <= '0;
    end else begin
      parking_released <= 3'(release_commit) + 3'(release_item_error) + 3'(release_parked) + 3'(release_access);
      parking_count <= parking_count + 7'(reserve) - 7'(parking_released);
    end
  end

  // packet registers
  always_ff @(posedge clk) begin
    if (reset) begin
      current_active <= 1'b0;
      current_qp <= '0;
      current_word <= '0;
      first_window <= 1'b0;
      first_before <= 1'b0;
      first_offset <= '0;
      packet_psn <= '0;
      packet_low_up <= '0;
      packet_high_up <= '0;
      packet_low_ones <= 1'b0;
      accepted <= 1'b0;
      packet_offset <= '0;
      packet_in_order <= 1'b0;
      holds_place <= 1'b0;
      guard_failed <= 1'b0;
      tag_failed <= 1'b0;
      allocs <= '0;
    end else begin
      if (pop) begin
        current_word <= head_word_next;
      end else if (gen_valid && (gen_qp == current_qp)) begin
        current_word <= gen_word;
      end else if (unpark) begin
        current_word[37] <= 1'b0;
      end

      if (pop) begin
        current_active <= 1'b1;
        current_qp <= head_qp;
        if (shift_view) begin
          first_window <= shifted_window;
          first_before <= shifted_before;
          first_offset <= shifted_offset;
        end else if (same_as_current) begin
          first_window <= current_window;
          first_before <= current_before;
          first_offset <= current_offset;
        end else begin
          first_window <= head_window;
          first_before <= head_before;
          first_offset <= head_offset;
        end
        packet_psn <= match_psn;
        packet_low_up <= match_psn[13:3] + 11'd1;
        packet_high_up <= match_psn[23:14] + 10'd1;
        packet_low_ones <= &match_psn[13:3];
      end else if (packet_end) begin
        current_active <= 1'b0;
      end

      if (first) begin
        accepted <= accept_now && !item_error;
        packet_offset <= offset;
        packet_in_order <= in_order_now;
        guard_failed <= guard_fail;
        tag_failed <= tag_fail;
        allocs <= 4'(pool_take);
      end else if (item_valid) begin
        guard_failed <= guard_fail;
        tag_failed <= tag_fail;
        if (pool_take && (allocs != 4'd15)) begin
          allocs <= allocs + 4'd1;
        end
      end
      if (item_error) begin
        accepted <= 1'b0;
      end

      if (packet_end || item_error || release_access) begin
        holds_place <= 1'b0;
      end else if (first) begin
        holds_place <= holds_now;
      end
      if (packet_end) begin
        allocs <= '0;
      end
    end
  end

  assign current_allocs = current_active ? allocs : 4'd0;

  // records and error map
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_err_valid <= 1'b0;
      rec_err_qp <= '0;
      rec_rsd_valid <= 1'b0;
      rec_rsd_qp <= '0;
      pend_clr_valid <= 1'b0;
      pend_clr_qp <= '0;
      qp_error_map <= '0;
    end else begin
      rec_err_valid <= error_event;
      rec_rsd_valid <= resend_drop || resend_repeat;
      pend_clr_valid <= access_purge && !access_error;
      if (error_event) begin
        rec_err_qp <= gen_qp;
      end
      if (resend_drop || resend_repeat) begin
        rec_rsd_qp <= item_qp;
      end
      if (access_purge && !access_error) begin
        pend_clr_qp <= access_qp;
      end
      if (error_event) begin
        qp_error_map[gen_qp] <= 1'b1;
      end else if (access_purge) begin
        qp_error_map[gen_qp] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (parking_count <= PARKING_PLACES)
        else $error("parking count %0d above 64", parking_count);
      assert (!(reserve && no_place))
        else $error("parking place reserved beyond the limit");
      assert (!(allocate && reload_slot_used && !reload_now))
        else $error("parked slot taken by a packet that does not reload");
      assert (!item_valid || item_first || current_active)
        else $error("item outside a packet");
      assert (!first || (item_qp == current_qp))
        else $error("first item queue pair differs from its first beat");
      assert (!(item_generate && access_gen_gnt))
        else $error("two context writes in one cycle");
      assert (!(item_generate && !may_generate))
        else $error("context write from an item that may not write");
      assert (same_as_current == (current_active && (current_qp == head_qp)))
        else $error("registered queue-pair match of the first-beat head is wrong");
    end
  end

endmodule

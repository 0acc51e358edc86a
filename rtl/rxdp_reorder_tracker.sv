module rxdp_reorder_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         pl_valid,
  input  logic         pl_first,
  input  logic         pl_last,
  input  logic         pl_icrc_ok,
  input  logic [7:0]   pl_qp,
  input  logic [23:0]  pl_psn,
  input  logic [1:0]   pl_opcode,
  input  logic [6:0]   pl_block,
  input  logic [2:0]   pl_beat,
  input  logic [7:0]   pl_lanes,
  input  logic         pl_pi_valid,
  input  logic [15:0]  pl_app_tag,
  input  logic [31:0]  pl_ref_tag,
  input  logic [15:0]  pl_syndrome,
  input  logic [63:30] cfg_window,
  input  logic [15:0]  cfg_app_tag,
  input  logic [63:0]  head_word,
  input  logic [63:0]  current_word,
  input  logic         same_as_current,
  input  logic         head_reload_valid,
  input  logic [35:0]  head_reload_state,
  input  logic [6:0]   ready_slot [2],
  input  logic         pool_take,
  output logic         stg_wr_valid,
  output logic [6:0]   stg_wr_slot,
  output logic [2:0]   stg_wr_beat,
  output logic [7:0]   stg_wr_lanes,
  output logic         stg_wr_merge,
  output logic         item_valid,
  output logic         item_first,
  output logic         item_last,
  output logic         item_icrc_ok,
  output logic [7:0]   item_qp,
  output logic [1:0]   item_opcode,
  output logic         item_access,
  output logic         item_no_match,
  output logic [6:0]   item_slot,
  output logic         item_pool_index,
  output logic         entry_miss,
  output logic         entry_dropped,
  output logic         entry_free,
  output logic         reload_slot_used,
  output logic         block_complete,
  output logic         block_syndrome_bad,
  output logic         block_tag_bad,
  output logic         last_block_exists,
  output logic         last_block_complete,
  output logic [6:0]   last_block_slot,
  output logic         parked_entry_exists,
  input  logic         live,
  input  logic         packet_live,
  input  logic         apply,
  input  logic         allocate,
  input  logic         commit_now,
  input  logic         park_now,
  input  logic         packet_end,
  input  logic         unpark,
  input  logic         purge_valid,
  input  logic [7:0]   purge_qp,
  input  logic [7:0]   access_qp,
  output logic         access_verify_pending,
  input  logic         verify_ready,
  output logic         verify_write,
  output logic [6:0]   verify_slot,
  output logic [63:0]  verify_word,
  output logic         park_write,
  output logic [7:0]   park_qp,
  output logic [6:0]   park_slot,
  output logic [35:0]  park_state,
  input  logic         park_write_done,
  output logic         dead_valid,
  output logic [6:0]   dead_slot,
  output logic [5:0]   write_backlog
);

  localparam int N = TRACKER_ENTRIES;
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] VERIFIED = 3'd2;
  localparam logic [2:0] PARKED = 3'd3;
  localparam logic [2:0] PARK_WRITTEN = 3'd4;
  localparam logic [2:0] DEAD = 3'd5;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [2:0] WORD_VERIFIED = 3'd3;

  // entries; a block counts the 8-byte data words it still misses
  logic [2:0]   entry_state [N];
  logic [7:0]   entry_qp [N];
  logic [6:0]   entry_block [N];
  logic [6:0]   entry_slot [N];
  logic [20:0]  entry_dest [N];
  logic [15:0]  entry_syndrome [N];
  logic [6:0]   entry_missing [N];
  logic         entry_pi [N];
  logic         entry_tag_bad [N];
  logic         entry_split_valid [N];
  logic [2:0]   entry_split_beat [N];
  logic [N-1:0] touched;
  logic [N-1:0] last_entry;
  logic [6:0]   last_slot;
  logic [2:0]   state_next [N];

  logic [N-1:0] matchable;
  logic [N-1:0] parkish;
  logic [N-1:0] is_free;
  logic [N-1:0] is_verified;
  logic [N-1:0] is_parked;
  logic [N-1:0] is_dead;
  logic [N-1:0] complete;
  logic [N*36-1:0] state_data;
  logic [N*7-1:0]  slot_data;
  logic [N*36-1:0] identity_data;
  logic [N*8-1:0]  qp_data;

  // match stage
  logic         has_data;
  logic         access_now;
  logic [N-1:0] qp_equal;
  logic [N-1:0] match;
  logic         hit_now;
  logic         same_as_update;
  logic         bypass_now;
  logic         reload_now;
  logic [6:0]   reload_slot;
  logic [N-1:0] split_here;
  logic         match_merge;
  logic         merge_now;
  logic [6:0]   match_slot;
  logic [35:0]  match_state;
  logic [6:0]   pool_slot;
  logic         pool_index_now;
  logic         from_pool_now;
  logic         pool_index_kept;
  logic         item_from_pool;
  logic [6:0]   slot_now;
  logic         use_head;
  logic         head_may_reload;
  logic         current_may_reload;
  logic [4:0]   head_low_sum;
  logic [4:0]   current_low_sum;
  logic [4:0]   dest_low_sum;
  logic         head_tag_next;
  logic         current_tag_next;
  logic         head_tag_matches;
  logic         current_tag_matches;
  logic         ref_tag_matches;
  logic         tag_bad_now;
  logic [3:0]   words_now;

  // block state before the item in the match stage
  logic [35:0]  fresh_state;
  logic [35:0]  start_state;
  logic         chain;

  // update stage registers
  logic [6:0]   item_block;
  logic [2:0]   item_beat;
  logic         item_has_data;
  logic [7:0]   item_lanes;
  logic         item_merge;
  logic         item_partial;
  logic [3:0]   item_words;
  logic [15:0]  item_syndrome;
  logic         item_pi;
  logic         item_tag_bad;
  logic [13:0]  item_base_upper;
  logic [3:0]   item_dest_low;
  logic         item_dest_carry;
  logic [20:0]  item_dest;
  logic [N-1:0] item_match;
  logic [N-1:0] item_qp_equal;
  logic         item_bypass;
  logic         item_reload;
  logic [35:0]  item_start;
  logic [N-1:0] allocated_last;
  logic         allocated_any;
  logic [7:0]   allocated_last_qp;

  // block state after the item in the update stage
  logic [15:0]  syndrome_after;
  logic [6:0]   missing_after;
  logic         pi_after;
  logic         tag_bad_after;
  logic         split_valid_after;
  logic [2:0]   split_beat_after;
  logic [35:0]  after_state;

  // update stage
  logic [N-1:0] select_raw;
  logic [N-1:0] select;
  logic         entry_hit;
  logic         selected_any;
  logic [N-1:0] qp_equal_update;
  logic [N-1:0] access_equal;
  logic [N-1:0] purge_equal;
  logic [N-1:0] allocate_onehot;
  logic [N-1:0] target;
  logic [N-1:0] complete_now;
  logic [N-1:0] is_last;
  logic         item_applied_access;

  // drains
  logic         verify_found;
  logic         park_found;
  logic         dead_found;
  logic [N-1:0] verify_pick;
  logic [N-1:0] park_pick;
  logic [N-1:0] park_candidates;
  logic [N-1:0] park_entry;
  logic         park_pending;
  logic         park_still;
  logic [35:0]  park_pick_state;
  logic [7:0]   park_pick_qp;
  logic [6:0]   park_pick_slot;
  logic [N-1:0] dead_pick;
  logic [6:0]   dead_pick_slot;
  logic [20:0]  verify_dest;
  logic [6:0]   verify_block;
  logic [7:0]   verify_qp;
  logic [5:0]   backlog_count [5];
  logic [5:0]   backlog_group [5];

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      is_free[entry] = (entry_state[entry] == FREE);
      is_verified[entry] = (entry_state[entry] == VERIFIED);
      is_parked[entry] = (entry_state[entry] == PARKED);
      is_dead[entry] = (entry_state[entry] == DEAD);
      parkish[entry] = (entry_state[entry] == PARKED) || (entry_state[entry] == PARK_WRITTEN);
      matchable[entry] = (entry_state[entry] == FILLING) || parkish[entry];
      complete[entry] = (entry_missing[entry] == 7'd0) && entry_pi[entry];
    end
  end

  // block state word, also the parked-state word of the block tracker
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      state_data[entry*36 +: 36] = {entry_block[entry], entry_split_beat[entry], entry_split_valid[entry],
                                    entry_tag_bad[entry], entry_pi[entry], entry_missing[entry],
                                    entry_syndrome[entry]};
      identity_data[entry*36 +: 36] = {entry_dest[entry], entry_block[entry], entry_qp[entry]};
      slot_data[entry*7 +: 7] = entry_slot[entry];
      qp_data[entry*8 +: 8] = entry_qp[entry];
      split_here[entry] = entry_split_valid[entry] && (entry_split_beat[entry] == pl_beat);
    end
  end

  // match stage: compare, slot and merge flag for the staging write
  assign has_data = |pl_lanes;
  assign access_now = has_data || pl_pi_valid;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      qp_equal[entry] = (entry_qp[entry] == pl_qp);
      match[entry] = matchable[entry] && qp_equal[entry] && (entry_block[entry] == pl_block);
    end
  end

  assign hit_now = |match;
  assign same_as_update = item_valid && (item_qp == pl_qp) && (item_block == pl_block);

  // the block may be allocated by the item in the update stage. A later item of a
  // packet that is not live allocates nothing. A first item's verdict comes too late
  // for this path, but an item that follows it in its block shares that verdict.
  assign bypass_now = same_as_update && entry_miss && (item_first || packet_live) && !hit_now;

  rxdp_onehot_mux #(.WIDTH(7), .COUNT(N)) u_match_slot (
    .select (match),
    .data   (slot_data),
    .out    (match_slot)
  );

  rxdp_onehot_mux #(.WIDTH(36), .COUNT(N)) u_match_state (
    .select (match),
    .data   (state_data),
    .out    (match_state)
  );

  assign match_merge = |(match & split_here);

  // an in-order first item reloads a parked block that has left the tracker
  // the context of a first item is the head of the first-beat queue, or the
  // current packet's copy when that one belongs to the same queue pair; both are
  // evaluated and the result selected, to keep the wide select off the path
  assign use_head = pl_first && !same_as_current;
  assign head_may_reload = head_word[37] && (head_word[33:32] == STATE_ACTIVE) && (pl_psn == head_word[23:0]);
  assign current_may_reload = current_word[37] && (current_word[33:32] == STATE_ACTIVE) && (pl_psn == current_word[23:0]);
  assign reload_slot = use_head ? head_word[44:38] : current_word[44:38];
  assign reload_now = pl_valid && pl_first && head_reload_valid && (use_head ? head_may_reload : current_may_reload)
                      && !hit_now && !bypass_now;

  // a new block takes a ready slot that the item in the update stage has not reserved
  assign pool_index_now = item_valid && item_from_pool && !item_pool_index;
  assign pool_slot = ready_slot[pool_index_now];
  assign from_pool_now = !hit_now && (bypass_now ? (item_from_pool && !pool_take) : !reload_now);
  assign pool_index_kept = bypass_now ? item_pool_index : pool_index_now;

  always_comb begin
    if (hit_now) begin
      slot_now = match_slot;
    end else if (bypass_now) begin
      slot_now = item_slot;
    end else if (reload_now) begin
      slot_now = reload_slot;
    end else begin
      slot_now = pool_slot;
    end
  end

  // the item in the update stage may have written the other part of this beat
  assign merge_now = has_data && ((same_as_update && item_has_data && (item_beat == pl_beat))
                                  || (hit_now ? match_merge : (reload_now && !pl_lanes[0])));

  // reference tag against {window, base page * 8 + block}, the upper part
  // compared as equal or one above, so no carry chain is needed
  assign head_low_sum = {1'b0, head_word[48:45]} + {1'b0, pl_block[6:3]};
  assign current_low_sum = {1'b0, current_word[48:45]} + {1'b0, pl_block[6:3]};
  assign dest_low_sum = use_head ? head_low_sum : current_low_sum;

  rxdp_equals_next #(.WIDTH(14)) u_head_tag_upper (
    .value (pl_ref_tag[20:7]),
    .base  (head_word[62:49]),
    .equal (head_tag_next)
  );

  rxdp_equals_next #(.WIDTH(14)) u_current_tag_upper (
    .value (pl_ref_tag[20:7]),
    .base  (current_word[62:49]),
    .equal (current_tag_next)
  );

  assign head_tag_matches = (pl_ref_tag[6:3] == head_low_sum[3:0])
                            && (head_low_sum[4] ? head_tag_next : (pl_ref_tag[20:7] == head_word[62:49]));
  assign current_tag_matches = (pl_ref_tag[6:3] == current_low_sum[3:0])
                               && (current_low_sum[4] ? current_tag_next : (pl_ref_tag[20:7] == current_word[62:49]));
  assign ref_tag_matches = (pl_ref_tag[31:21] == cfg_window[40:30]) && (pl_ref_tag[2:0] == pl_block[2:0])
                           && (use_head ? head_tag_matches : current_tag_matches);
  assign tag_bad_now = pl_pi_valid && (pl_app_tag != 16'hffff) && ((pl_app_tag != cfg_app_tag) || !ref_tag_matches);

  always_comb begin
    words_now = '0;
    for (int lane = 0; lane < 8; lane++) begin
      words_now = words_now + 4'(pl_lanes[lane]);
    end
  end

  // block state the item starts from; when the item in the update stage works on
  // the same block, its result is the start, so no adder sits in the match stage
  assign fresh_state = {7'd0, 3'd0, 1'b0, 1'b0, 1'b0, 7'd64, 16'd0};
  assign chain = same_as_update && apply && !reload_now;

  always_comb begin
    if (chain) begin
      start_state = after_state;
    end else if (hit_now) begin
      start_state = match_state;
    end else if (reload_now) begin
      start_state = head_reload_state;
    end else begin
      start_state = fresh_state;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid <= 1'b0;
      item_first <= 1'b0;
      item_last <= 1'b0;
      item_icrc_ok <= 1'b0;
      item_qp <= '0;
      item_opcode <= '0;
      item_block <= '0;
      item_beat <= '0;
      item_access <= 1'b0;
      item_has_data <= 1'b0;
      item_lanes <= '0;
      item_merge <= 1'b0;
      item_partial <= 1'b0;
      item_words <= '0;
      item_syndrome <= '0;
      item_pi <= 1'b0;
      item_tag_bad <= 1'b0;
      item_base_upper <= '0;
      item_dest_low <= '0;
      item_dest_carry <= 1'b0;
      item_match <= '0;
      item_qp_equal <= '0;
      item_bypass <= 1'b0;
      item_reload <= 1'b0;
      item_no_match <= 1'b0;
      item_slot <= '0;
      item_from_pool <= 1'b0;
      item_pool_index <= 1'b0;
      item_start <= '0;
    end else begin
      item_valid <= pl_valid;
      item_first <= pl_first;
      item_last <= pl_last;
      item_icrc_ok <= pl_icrc_ok;
      item_qp <= pl_qp;
      item_opcode <= pl_opcode;
      item_block <= pl_block;
      item_beat <= pl_beat;
      item_access <= pl_valid && access_now;
      item_has_data <= has_data;
      item_lanes <= pl_lanes;
      item_merge <= merge_now;
      item_partial <= (pl_lanes != 8'hff);
      item_words <= words_now;
      item_syndrome <= pl_syndrome;
      item_pi <= pl_pi_valid;
      item_tag_bad <= tag_bad_now;
      item_base_upper <= use_head ? head_word[62:49] : current_word[62:49];
      item_dest_low <= dest_low_sum[3:0];
      item_dest_carry <= dest_low_sum[4];
      item_match <= match;
      item_qp_equal <= qp_equal;
      item_bypass <= bypass_now;
      item_reload <= reload_now;
      item_no_match <= !hit_now;
      item_slot <= slot_now;
      item_from_pool <= from_pool_now;
      item_pool_index <= pool_index_kept && !(pool_take && !item_pool_index);
      item_start <= start_state;
    end
  end

  // staging write from the update stage, where the packet's verdict is known, so that
  // a discarded or dropped packet never writes into a slot that a live block owns
  assign stg_wr_valid = item_valid && item_has_data && live;
  assign stg_wr_slot = item_slot;
  assign stg_wr_beat = item_beat;
  assign stg_wr_lanes = item_lanes;
  assign stg_wr_merge = item_merge;

  // destination block address of a new entry, base page * 8 + block
  assign item_dest = {item_dest_carry ? (item_base_upper + 14'd1) : item_base_upper, item_dest_low, item_block[2:0]};

  // block state after the item
  assign syndrome_after = item_start[15:0] ^ item_syndrome;
  assign missing_after = item_start[22:16] - 7'(item_words);
  assign pi_after = item_start[23] || item_pi;
  assign tag_bad_after = item_start[24] || item_tag_bad;

  always_comb begin
    split_valid_after = item_start[25];
    split_beat_after = item_start[28:26];
    if (item_has_data) begin
      if (item_start[25] && (item_start[28:26] == item_beat)) begin
        split_valid_after = 1'b0;
      end else if (item_partial) begin
        split_valid_after = 1'b1;
        split_beat_after = item_beat;
      end
    end
  end

  assign after_state = {item_block, split_beat_after, split_valid_after, tag_bad_after, pi_after, missing_after,
                        syndrome_after};
  assign block_complete = item_access && (item_start[22:16] == 7'(item_words)) && pi_after;
  assign block_syndrome_bad = (syndrome_after != 16'd0);
  assign block_tag_bad = tag_bad_after;

  // update stage: entry of the item
  assign select_raw = item_bypass ? allocated_last : item_match;
  assign select = select_raw & matchable;
  assign entry_hit = |select;
  assign selected_any = item_bypass ? allocated_any : !item_no_match;
  assign entry_dropped = item_access && selected_any && !entry_hit;
  assign entry_miss = item_access && !selected_any;
  assign reload_slot_used = item_reload;

  rxdp_first_set #(.WIDTH(N)) u_free_entry (
    .bits   (is_free),
    .found  (entry_free),
    .onehot (allocate_onehot),
    .index  ()
  );

  always_comb begin
    if (apply && entry_hit) begin
      target = select;
    end else if (allocate) begin
      target = allocate_onehot;
    end else begin
      target = '0;
    end
  end

  // last block of the packet, for the park decision
  assign item_applied_access = item_access && !entry_dropped;
  assign last_block_exists = item_applied_access || (|last_entry);
  assign last_block_complete = item_applied_access ? block_complete : (|(last_entry & complete));
  assign last_block_slot = item_applied_access ? item_slot : last_slot;

  // queue-pair compares in the update stage
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      if (allocated_last[entry]) begin
        qp_equal_update[entry] = (allocated_last_qp == item_qp);
      end else begin
        qp_equal_update[entry] = item_qp_equal[entry];
      end
      access_equal[entry] = (entry_qp[entry] == access_qp);
      purge_equal[entry] = (entry_qp[entry] == purge_qp);
      complete_now[entry] = target[entry] ? block_complete : complete[entry];
      is_last[entry] = item_applied_access ? target[entry] : last_entry[entry];
    end
  end

  assign parked_entry_exists = |(qp_equal_update & parkish);
  assign access_verify_pending = |(access_equal & is_verified);

  // drains: verified to write-out, parked to the block tracker, purged slots to the pool
  rxdp_first_set #(.WIDTH(N)) u_verify_pick (
    .bits   (is_verified),
    .found  (verify_found),
    .onehot (verify_pick),
    .index  ()
  );

  assign park_candidates = is_parked & ~(park_pending ? park_entry : '0);

  rxdp_first_set #(.WIDTH(N)) u_park_pick (
    .bits   (park_candidates),
    .found  (park_found),
    .onehot (park_pick),
    .index  ()
  );

  rxdp_first_set #(.WIDTH(N)) u_dead_pick (
    .bits   (is_dead),
    .found  (dead_found),
    .onehot (dead_pick),
    .index  ()
  );

  rxdp_onehot_mux #(.WIDTH(36), .COUNT(N)) u_verify_identity (
    .select (verify_pick),
    .data   (identity_data),
    .out    ({verify_dest, verify_block, verify_qp})
  );

  rxdp_onehot_mux #(.WIDTH(7), .COUNT(N)) u_verify_slot (
    .select (verify_pick),
    .data   (slot_data),
    .out    (verify_slot)
  );

  rxdp_onehot_mux #(.WIDTH(36), .COUNT(N)) u_park_state (
    .select (park_pick),
    .data   (state_data),
    .out    (park_pick_state)
  );

  rxdp_onehot_mux #(.WIDTH(8), .COUNT(N)) u_park_qp (
    .select (park_pick),
    .data   (qp_data),
    .out    (park_pick_qp)
  );

  rxdp_onehot_mux #(.WIDTH(7), .COUNT(N)) u_park_slot (
    .select (park_pick),
    .data   (slot_data),
    .out    (park_pick_slot)
  );

  // a parked block is written one cycle after it is picked; the write is dropped
  // when the block leaves the parked state or is updated meanwhile
  assign park_still = park_pending && (|(park_entry & is_parked)) && !(|(park_entry & select));
  assign park_write = park_still;

  always_ff @(posedge clk) begin
    if (reset) begin
      park_pending <= 1'b0;
      park_entry <= '0;
      park_slot <= '0;
      park_qp <= '0;
      park_state <= '0;
    end else if (!park_still || park_write_done) begin
      park_pending <= park_found;
      park_entry <= park_pick;
      park_slot <= park_pick_slot;
      park_qp <= park_pick_qp;
      park_state <= park_pick_state;
    end
  end

  rxdp_onehot_mux #(.WIDTH(7), .COUNT(N)) u_dead_slot (
    .select (dead_pick),
    .data   (slot_data),
    .out    (dead_pick_slot)
  );

  assign verify_write = verify_found && verify_ready;
  assign verify_word = {25'd0, WORD_VERIFIED, verify_dest, verify_block, verify_qp};

  // a purged entry is free at once, its slot returns to the pool a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      dead_valid <= 1'b0;
      dead_slot <= '0;
    end else begin
      dead_valid <= dead_found;
      dead_slot <= dead_pick_slot;
    end
  end

  // entries waiting for a block tracker write, counted over two cycles for admission
  always_comb begin
    for (int group = 0; group < 5; group++) begin
      backlog_count[group] = '0;
      for (int member = 0; member < 8; member++) begin
        if ((group * 8 + member) < N) begin
          backlog_count[group] = backlog_count[group] + 6'(is_verified[group*8+member] || is_parked[group*8+member]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int group = 0; group < 5; group++) begin
        backlog_group[group] <= '0;
      end
    end else begin
      for (int group = 0; group < 5; group++) begin
        backlog_group[group] <= backlog_count[group];
      end
    end
  end

  assign write_backlog = backlog_group[0] + backlog_group[1] + backlog_group[2] + backlog_group[3] + backlog_group[4];

  // entry state
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      state_next[entry] = entry_state[entry];
      if (purge_valid && purge_equal[entry] && (entry_state[entry] == FILLING)) begin
        state_next[entry] = DEAD;
      end else if (purge_valid && purge_equal[entry] && parkish[entry]) begin
        state_next[entry] = FREE;
      end else if (commit_now && (touched[entry] || target[entry])) begin
        if (complete_now[entry]) begin
          state_next[entry] = VERIFIED;
        end else if (park_now && is_last[entry]) begin
          state_next[entry] = PARKED;
        end else begin
          state_next[entry] = FILLING;
        end
      end else if (target[entry]) begin
        state_next[entry] = FILLING;
      end else if (unpark && parkish[entry] && qp_equal_update[entry]) begin
        state_next[entry] = FILLING;
      end else if (verify_pick[entry] && verify_ready) begin
        state_next[entry] = FREE;
      end else if (park_entry[entry] && park_write_done) begin
        state_next[entry] = match[entry] ? PARK_WRITTEN : FREE;
      end else if ((entry_state[entry] == PARK_WRITTEN) && !match[entry]) begin
        state_next[entry] = FREE;
      end else if (dead_pick[entry]) begin
        state_next[entry] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < N; entry++) begin
        entry_state[entry] <= FREE;
        entry_qp[entry] <= '0;
        entry_block[entry] <= '0;
        entry_slot[entry] <= '0;
        entry_dest[entry] <= '0;
        entry_syndrome[entry] <= '0;
        entry_missing[entry] <= '0;
        entry_pi[entry] <= 1'b0;
        entry_tag_bad[entry] <= 1'b0;
        entry_split_valid[entry] <= 1'b0;
        entry_split_beat[entry] <= '0;
      end
      touched <= '0;
      last_entry <= '0;
      last_slot <= '0;
      allocated_last <= '0;
      allocated_any <= 1'b0;
      allocated_last_qp <= '0;
    end else begin
      for (int entry = 0; entry < N; entry++) begin
        entry_state[entry] <= state_next[entry];
        if (target[entry]) begin
          entry_syndrome[entry] <= syndrome_after;
          entry_missing[entry] <= missing_after;
          entry_pi[entry] <= pi_after;
          entry_tag_bad[entry] <= tag_bad_after;
          entry_split_valid[entry] <= split_valid_after;
          entry_split_beat[entry] <= split_beat_after;
        end
        if (allocate && allocate_onehot[entry]) begin
          entry_qp[entry] <= item_qp;
          entry_block[entry] <= item_block;
          entry_slot[entry] <= item_slot;
          entry_dest[entry] <= item_dest;
        end
        touched[entry] <= (touched[entry] || target[entry]) && !packet_end && (state_next[entry] == FILLING);
      end
      if (packet_end) begin
        last_entry <= '0;
      end else if (apply) begin
        last_entry <= target;
        last_slot <= item_slot;
      end
      allocated_last <= allocate ? allocate_onehot : '0;
      allocated_any <= allocate;
      allocated_last_qp <= item_qp;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((match & (match - 1'b1)) == '0)
        else $error("item matched more than one tracker entry");
      assert (!(pl_valid && pl_first && (item_valid && !item_last)))
        else $error("first item while the previous packet is open");
      assert (!(item_valid && item_first && (touched != '0)))
        else $error("entries still marked as touched at a first item");
      assert ((target & (target - 1'b1)) == '0)
        else $error("two entries updated by one item");
      assert (!(|target) || (missing_after <= 7'd64))
        else $error("block received more than 64 words");
      assert (!(apply && item_bypass && !allocated_any))
        else $error("item continued a block that the item before it did not allocate");
      assert (!reload_now || (head_reload_state[35:29] == pl_block))
        else $error("reloaded block %0d is not the first item's block %0d", head_reload_state[35:29], pl_block);
      for (int first_entry = 0; first_entry < N; first_entry++) begin
        for (int second_entry = first_entry + 1; second_entry < N; second_entry++) begin
          assert (!(matchable[first_entry] && matchable[second_entry]
                    && (entry_qp[first_entry] == entry_qp[second_entry])
                    && (entry_block[first_entry] == entry_block[second_entry])))
            else $error("entries %0d and %0d hold the same block", first_entry, second_entry);
          assert (!(!is_free[first_entry] && !is_free[second_entry]
                    && (entry_slot[first_entry] == entry_slot[second_entry])))
            else $error("entries %0d and %0d hold the same slot", first_entry, second_entry);
        end
      end
    end
  end

endmodule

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
  input  logic [63:0]  view_word,
  input  logic         suppress_write,
  input  logic         head_reload_valid,
  input  logic [35:0]  head_reload_state,
  input  logic [6:0]   pool_lowest,
  input  logic [6:0]   pool_highest,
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
  logic [6:0]   match_slot;
  logic [35:0]  match_state;
  logic [6:0]   pool_slot;
  logic [6:0]   slot_now;
  logic [13:0]  base_page_upper_next;
  logic [4:0]   dest_low_sum;
  logic [20:0]  dest_now;
  logic [31:0]  expected_ref_tag;
  logic         tag_bad_now;
  logic [3:0]   words_now;

  // block state before and after the item in the match stage
  logic [35:0]  fresh_state;
  logic [35:0]  start_state;
  logic         chain;
  logic [15:0]  start_syndrome;
  logic [6:0]   start_missing;
  logic         start_pi;
  logic         start_tag_bad;
  logic         start_split_valid;
  logic [2:0]   start_split_beat;
  logic [6:0]   missing_after_start;
  logic [6:0]   missing_after_chain;
  logic         complete_after_start;
  logic         complete_after_chain;
  logic [15:0]  syndrome_after;
  logic         pi_after;
  logic         tag_bad_after;
  logic         split_valid_after;
  logic [2:0]   split_beat_after;

  // update stage registers
  logic [6:0]   item_block;
  logic [20:0]  item_dest;
  logic [N-1:0] item_match;
  logic [N-1:0] item_qp_equal;
  logic         item_bypass;
  logic         item_reload;
  logic [15:0]  item_syndrome_after;
  logic [6:0]   item_missing_after;
  logic         item_pi_after;
  logic         item_tag_bad_after;
  logic         item_split_valid_after;
  logic [2:0]   item_split_beat_after;
  logic         item_has_data;
  logic [2:0]   item_beat;
  logic [N-1:0] allocated_last;
  logic         allocated_any;
  logic [7:0]   allocated_last_qp;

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
  logic [N-1:0] dead_pick;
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
  assign bypass_now = same_as_update && entry_miss && !hit_now;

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
  assign reload_slot = view_word[44:38];
  assign reload_now = pl_valid && pl_first && head_reload_valid && view_word[37]
                      && (view_word[33:32] == STATE_ACTIVE) && (pl_psn == view_word[23:0])
                      && !hit_now && !bypass_now;

  assign pool_slot = (item_valid && (pool_lowest == item_slot)) ? pool_highest : pool_lowest;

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

  assign stg_wr_valid = pl_valid && has_data && !suppress_write;
  assign stg_wr_slot = slot_now;
  assign stg_wr_beat = pl_beat;
  assign stg_wr_lanes = pl_lanes;

  // the item in the update stage may have written the other part of this beat
  assign stg_wr_merge = has_data && ((same_as_update && item_has_data && (item_beat == pl_beat))
                                     || (hit_now ? match_merge : (reload_now && !pl_lanes[0])));

  // destination (base page * 8 + block) and tag compare
  rxdp_increment #(.WIDTH(14)) u_dest_upper (
    .value  (view_word[62:49]),
    .result (base_page_upper_next)
  );

  assign dest_low_sum = {1'b0, view_word[48:45]} + {1'b0, pl_block[6:3]};
  assign dest_now = {dest_low_sum[4] ? base_page_upper_next : view_word[62:49], dest_low_sum[3:0], pl_block[2:0]};
  assign expected_ref_tag = {cfg_window[40:30], dest_now};
  assign tag_bad_now = pl_pi_valid && (pl_app_tag != 16'hffff)
                       && ((pl_app_tag != cfg_app_tag) || (pl_ref_tag != expected_ref_tag));

  always_comb begin
    words_now = '0;
    for (int lane = 0; lane < 8; lane++) begin
      words_now = words_now + 4'(pl_lanes[lane]);
    end
  end

  // block state after this item, so that the update stage writes registers only;
  // when the item in the update stage works on the same block its result is the start
  assign fresh_state = {7'd0, 3'd0, 1'b0, 1'b0, 1'b0, 7'd64, 16'd0};
  assign chain = same_as_update && apply && !reload_now;

  always_comb begin
    if (hit_now) begin
      start_state = match_state;
    end else if (reload_now) begin
      start_state = head_reload_state;
    end else begin
      start_state = fresh_state;
    end
  end

  assign start_syndrome = chain ? item_syndrome_after : start_state[15:0];
  assign start_missing = start_state[22:16];
  assign start_pi = chain ? item_pi_after : start_state[23];
  assign start_tag_bad = chain ? item_tag_bad_after : start_state[24];
  assign start_split_valid = chain ? item_split_valid_after : start_state[25];
  assign start_split_beat = chain ? item_split_beat_after : start_state[28:26];

  assign missing_after_start = start_missing - 7'(words_now);
  assign missing_after_chain = item_missing_after - 7'(words_now);
  assign complete_after_start = (start_missing == 7'(words_now)) && (start_state[23] || pl_pi_valid);
  assign complete_after_chain = (item_missing_after == 7'(words_now)) && (item_pi_after || pl_pi_valid);
  assign syndrome_after = start_syndrome ^ pl_syndrome;
  assign pi_after = start_pi || pl_pi_valid;
  assign tag_bad_after = start_tag_bad || tag_bad_now;

  always_comb begin
    split_valid_after = start_split_valid;
    split_beat_after = start_split_beat;
    if (has_data) begin
      if (start_split_valid && (start_split_beat == pl_beat)) begin
        split_valid_after = 1'b0;
      end else if (pl_lanes != 8'hff) begin
        split_valid_after = 1'b1;
        split_beat_after = pl_beat;
      end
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
      item_dest <= '0;
      item_match <= '0;
      item_qp_equal <= '0;
      item_bypass <= 1'b0;
      item_reload <= 1'b0;
      item_no_match <= 1'b0;
      item_slot <= '0;
      item_syndrome_after <= '0;
      item_missing_after <= '0;
      item_pi_after <= 1'b0;
      item_tag_bad_after <= 1'b0;
      item_split_valid_after <= 1'b0;
      item_split_beat_after <= '0;
      block_complete <= 1'b0;
      block_syndrome_bad <= 1'b0;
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
      item_dest <= dest_now;
      item_match <= match;
      item_qp_equal <= qp_equal;
      item_bypass <= bypass_now;
      item_reload <= reload_now;
      item_no_match <= !hit_now;
      item_slot <= slot_now;
      item_syndrome_after <= syndrome_after;
      item_missing_after <= chain ? missing_after_chain : missing_after_start;
      item_pi_after <= pi_after;
      item_tag_bad_after <= tag_bad_after;
      item_split_valid_after <= split_valid_after;
      item_split_beat_after <= split_beat_after;
      block_complete <= access_now && (chain ? complete_after_chain : complete_after_start);
      block_syndrome_bad <= (syndrome_after != 16'd0);
    end
  end

  assign block_tag_bad = item_tag_bad_after;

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

  rxdp_first_set #(.WIDTH(N)) u_park_pick (
    .bits   (is_parked),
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
    .out    (park_state)
  );

  rxdp_onehot_mux #(.WIDTH(8), .COUNT(N)) u_park_qp (
    .select (park_pick),
    .data   (qp_data),
    .out    (park_qp)
  );

  rxdp_onehot_mux #(.WIDTH(7), .COUNT(N)) u_park_slot (
    .select (park_pick),
    .data   (slot_data),
    .out    (park_slot)
  );

  rxdp_onehot_mux #(.WIDTH(7), .COUNT(N)) u_dead_slot (
    .select (dead_pick),
    .data   (slot_data),
    .out    (dead_slot)
  );

  assign verify_write = verify_found;
  assign verify_word = {25'd0, WORD_VERIFIED, verify_dest, verify_block, verify_qp};
  assign park_write = park_found;
  assign dead_valid = dead_found;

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
      end else if (verify_pick[entry]) begin
        state_next[entry] = FREE;
      end else if (park_pick[entry] && park_write_done) begin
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
          entry_syndrome[entry] <= item_syndrome_after;
          entry_missing[entry] <= item_missing_after;
          entry_pi[entry] <= item_pi_after;
          entry_tag_bad[entry] <= item_tag_bad_after;
          entry_split_valid[entry] <= item_split_valid_after;
          entry_split_beat[entry] <= item_split_beat_after;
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
      assert (!(|target) || (item_missing_after <= 7'd64))
        else $error("block received more than 64 words");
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

module rxdp_control #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         hdr_valid,
  input  logic [7:0]   hdr_qp,
  input  logic [23:0]  hdr_psn,
  input  logic [1:0]   hdr_opcode,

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

  output logic         admit_ok,
  input  logic         stg_room_ok,

  output logic         stg_wr_valid,
  output logic [6:0]   stg_wr_slot,
  output logic [2:0]   stg_wr_beat,
  output logic [7:0]   stg_wr_lanes,
  output logic         stg_wr_merge,
  output logic         stg_match_valid,
  output logic [1:0]   stg_match_bank,

  output logic         vfy_valid,
  output logic [6:0]   vfy_slot,

  input  logic         bt_rd_req,
  input  logic [6:0]   bt_rd_slot,
  output logic         bt_rd_gnt,
  output logic         bt_rd_valid,
  output logic [7:0]   bt_rd_qp,
  output logic [6:0]   bt_rd_block,
  output logic [63:0]  bt_rd_addr,

  input  logic         free_valid,
  input  logic [6:0]   free_slot,

  output logic [255:0] qp_error_map,

  input  logic         dma_err_valid,
  input  logic [7:0]   dma_err_qp,
  output logic         dma_err_ready,

  output logic         rec_err_valid,
  output logic [7:0]   rec_err_qp,
  output logic         rec_rsd_valid,
  output logic [7:0]   rec_rsd_qp,
  output logic         pend_clr_valid,
  output logic [7:0]   pend_clr_qp,

  input  logic         ctxq_req,
  input  logic [7:0]   ctxq_qp,
  output logic         ctxq_gnt,
  output logic         ctxq_valid,
  output logic [2:0]   ctxq_cause,
  output logic [23:0]  ctxq_psn,

  input  logic         rsd_take_valid,
  input  logic [7:0]   rsd_take_qp,
  input  logic         rsd_form_valid,
  input  logic [7:0]   rsd_form_qp,
  input  logic         rsd_presented_valid,
  input  logic [7:0]   rsd_presented_qp,

  input  logic [63:30] cfg_window,
  input  logic [15:0]  cfg_app_tag,
  output logic         init_done,

  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [7:0]   ctx_qp,
  input  logic         ctx_field,
  input  logic [31:0]  ctx_wdata,
  output logic         ctx_done,
  output logic [31:0]  ctx_rdata,

  input  logic [127:0] outstanding_slots
);

  // worst packet: 4096 payload bytes touch at most 9 blocks
  localparam int PACKET_SLOTS = 9;
  // two packets of at most two beats each can be accepted before their hdr_valid is seen
  localparam int UNSEEN_SLOTS = 4;
  localparam int BACKLOG_LIMIT = 8;

  // prefetch and write queue
  logic [7:0]   head_qp;
  logic [7:0]   head_qp_next;
  logic [63:0]  head_word;
  logic [63:0]  head_word_next;
  logic [2:0]   prefetch_count;
  logic         prefetch_in_flight;
  logic [2:0]   queue_count;
  logic         gen_valid;
  logic [7:0]   gen_qp;
  logic [63:0]  gen_word;
  logic         pop;

  // item in the update stage
  logic         item_valid;
  logic         item_first;
  logic         item_last;
  logic         item_icrc_ok;
  logic [7:0]   item_qp;
  logic [1:0]   item_opcode;
  logic         item_access;
  logic         item_no_match;
  logic [6:0]   item_slot;
  logic         entry_miss;
  logic         entry_dropped;
  logic         entry_free;
  logic         reload_slot_used;
  logic         block_complete;
  logic         block_syndrome_bad;
  logic         block_tag_bad;
  logic         last_block_exists;
  logic         last_block_complete;
  logic [6:0]   last_block_slot;
  logic         parked_entry_exists;

  // decisions
  logic         same_as_current;
  logic         live;
  logic         packet_live;
  logic         apply;
  logic         allocate;
  logic         pool_take;
  logic         commit_now;
  logic         park_now;
  logic         packet_end;
  logic         unpark;
  logic         purge_valid;
  logic [7:0]   purge_qp;
  logic         parked_free_valid;
  logic [6:0]   parked_free_slot;
  logic         current_active;
  logic [7:0]   current_qp;
  logic [63:0]  current_word;
  logic [3:0]   current_allocs;

  // register and DMA-error engine
  logic [7:0]   job_qp;
  logic         access_read_req;
  logic         access_read_gnt;
  logic         access_data_valid;
  logic [63:0]  access_data_word;
  logic         access_verify_pending;
  logic         access_gen_req;
  logic         access_gen_gnt;
  logic [1:0]   access_kind;
  logic [63:0]  access_word;
  logic         access_parked_valid;
  logic [6:0]   access_parked_slot;

  // block tracker and slots
  logic         head_reload_valid;
  logic [35:0]  head_reload_state;
  logic         reload_read;
  logic [6:0]   reload_slot;
  logic [63:0]  reload_word;
  logic         verify_write;
  logic         verify_ready;
  logic [6:0]   verify_slot;
  logic [63:0]  verify_word;
  logic         park_write;
  logic [7:0]   park_qp;
  logic [6:0]   park_slot;
  logic [35:0]  park_state;
  logic         park_write_done;
  logic         dead_valid;
  logic [6:0]   dead_slot;
  logic [5:0]   write_backlog;
  logic [6:0]   ready_slot [2];
  logic         item_pool_index;
  logic [7:0]   free_slots;

  // admission
  logic [2:0]   packets_seen;
  logic [6:0]   slots_reserved;
  logic [6:0]   slots_kept;
  logic [8:0]   slots_wanted;
  logic [8:0]   wanted_one;
  logic [8:0]   wanted_two;
  logic [8:0]   wanted_three;
  logic [7:0]   free_seen;
  logic         hdr_seen;
  logic         admit_next;

  assign pop = pl_valid && pl_first;

  // the staging write that the item in the match stage may issue next cycle, before its verdict
  assign stg_match_valid = pl_valid && (|pl_lanes);
  assign stg_match_bank = pl_beat[1:0];

  assign vfy_valid = verify_write;
  assign vfy_slot = verify_slot;

  rxdp_qp_context u_context (
    .clk               (clk),
    .reset             (reset),
    .hdr_valid         (hdr_valid),
    .hdr_qp            (hdr_qp),
    .pop               (pop),
    .head_qp           (head_qp),
    .head_qp_next      (head_qp_next),
    .head_word         (head_word),
    .head_word_next    (head_word_next),
    .prefetch_count    (prefetch_count),
    .head_reload_valid (head_reload_valid),
    .head_reload_state (head_reload_state),
    .reload_read       (reload_read),
    .reload_slot       (reload_slot),
    .reload_word       (reload_word),
    .park_write_done   (park_write_done),
    .park_write_qp     (park_qp),
    .park_write_slot   (park_slot),
    .park_write_state  (park_state),
    .query_qp          (job_qp),
    .query_in_flight   (prefetch_in_flight),
    .gen_valid         (gen_valid),
    .gen_qp            (gen_qp),
    .gen_word          (gen_word),
    .queue_count       (queue_count),
    .ctxq_req          (ctxq_req),
    .ctxq_qp           (ctxq_qp),
    .ctxq_gnt          (ctxq_gnt),
    .ctxq_valid        (ctxq_valid),
    .ctxq_cause        (ctxq_cause),
    .ctxq_psn          (ctxq_psn),
    .access_read_req   (access_read_req),
    .access_read_qp    (job_qp),
    .access_read_gnt   (access_read_gnt),
    .access_data_valid (access_data_valid),
    .access_data_word  (access_data_word),
    .init_done         (init_done)
  );

  rxdp_reorder_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                   (clk),
    .reset                 (reset),
    .pl_valid              (pl_valid),
    .pl_first              (pl_first),
    .pl_last               (pl_last),
    .pl_icrc_ok            (pl_icrc_ok),
    .pl_qp                 (pl_qp),
    .pl_psn                (pl_psn),
    .pl_opcode             (pl_opcode),
    .pl_block              (pl_block),
    .pl_beat               (pl_beat),
    .pl_lanes              (pl_lanes),
    .pl_pi_valid           (pl_pi_valid),
    .pl_app_tag            (pl_app_tag),
    .pl_ref_tag            (pl_ref_tag),
    .pl_syndrome           (pl_syndrome),
    .cfg_window            (cfg_window),
    .cfg_app_tag           (cfg_app_tag),
    .head_word             (head_word),
    .current_word          (current_word),
    .same_as_current       (same_as_current),
    .head_reload_valid     (head_reload_valid),
    .head_reload_state     (head_reload_state),
    .ready_slot            (ready_slot),
    .pool_take             (pool_take),
    .stg_wr_valid          (stg_wr_valid),
    .stg_wr_slot           (stg_wr_slot),
    .stg_wr_beat           (stg_wr_beat),
    .stg_wr_lanes          (stg_wr_lanes),
    .stg_wr_merge          (stg_wr_merge),
    .item_valid            (item_valid),
    .item_first            (item_first),
    .item_last             (item_last),
    .item_icrc_ok          (item_icrc_ok),
    .item_qp               (item_qp),
    .item_opcode           (item_opcode),
    .item_access           (item_access),
    .item_no_match         (item_no_match),
    .item_slot             (item_slot),
    .item_pool_index       (item_pool_index),
    .entry_miss            (entry_miss),
    .entry_dropped         (entry_dropped),
    .entry_free            (entry_free),
    .reload_slot_used      (reload_slot_used),
    .block_complete        (block_complete),
    .block_syndrome_bad    (block_syndrome_bad),
    .block_tag_bad         (block_tag_bad),
    .last_block_exists     (last_block_exists),
    .last_block_complete   (last_block_complete),
    .last_block_slot       (last_block_slot),
    .parked_entry_exists   (parked_entry_exists),
    .live                  (live),
    .packet_live           (packet_live),
    .apply                 (apply),
    .allocate              (allocate),
    .commit_now            (commit_now),
    .park_now              (park_now),
    .packet_end            (packet_end),
    .unpark                (unpark),
    .purge_valid           (purge_valid),
    .purge_qp              (purge_qp),
    .access_qp             (job_qp),
    .access_verify_pending (access_verify_pending),
    .verify_ready          (verify_ready),
    .verify_write          (verify_write),
    .verify_slot           (verify_slot),
    .verify_word           (verify_word),
    .park_write            (park_write),
    .park_qp               (park_qp),
    .park_slot             (park_slot),
    .park_state            (park_state),
    .park_write_done       (park_write_done),
    .dead_valid            (dead_valid),
    .dead_slot             (dead_slot),
    .write_backlog         (write_backlog)
  );

  rxdp_commit u_commit (
    .clk                 (clk),
    .reset               (reset),
    .match_psn           (pl_psn),
    .item_valid          (item_valid),
    .item_first          (item_first),
    .item_last           (item_last),
    .item_icrc_ok        (item_icrc_ok),
    .item_qp             (item_qp),
    .item_opcode         (item_opcode),
    .item_access         (item_access),
    .item_no_match       (item_no_match),
    .entry_miss          (entry_miss),
    .entry_dropped       (entry_dropped),
    .entry_free          (entry_free),
    .reload_slot_used    (reload_slot_used),
    .block_complete      (block_complete),
    .block_syndrome_bad  (block_syndrome_bad),
    .block_tag_bad       (block_tag_bad),
    .last_block_exists   (last_block_exists),
    .last_block_complete (last_block_complete),
    .last_block_slot     (last_block_slot),
    .parked_entry_exists (parked_entry_exists),
    .pop                 (pop),
    .head_qp             (head_qp),
    .head_qp_next        (head_qp_next),
    .head_word           (head_word),
    .head_word_next      (head_word_next),
    .same_as_current     (same_as_current),
    .live                (live),
    .packet_live         (packet_live),
    .apply               (apply),
    .allocate            (allocate),
    .pool_take           (pool_take),
    .commit_now          (commit_now),
    .park_now            (park_now),
    .packet_end          (packet_end),
    .unpark              (unpark),
    .purge_valid         (purge_valid),
    .purge_qp            (purge_qp),
    .gen_valid           (gen_valid),
    .gen_qp              (gen_qp),
    .gen_word            (gen_word),
    .parked_free_valid   (parked_free_valid),
    .parked_free_slot    (parked_free_slot),
    .queue_count         (queue_count),
    .access_gen_req      (access_gen_req),
    .access_qp           (job_qp),
    .access_kind         (access_kind),
    .access_word         (access_word),
    .access_parked_valid (access_parked_valid),
    .access_parked_slot  (access_parked_slot),
    .access_gen_gnt      (access_gen_gnt),
    .current_active      (current_active),
    .current_qp          (current_qp),
    .current_word        (current_word),
    .current_allocs      (current_allocs),
    .rec_err_valid       (rec_err_valid),
    .rec_err_qp          (rec_err_qp),
    .rec_rsd_valid       (rec_rsd_valid),
    .rec_rsd_qp          (rec_rsd_qp),
    .pend_clr_valid      (pend_clr_valid),
    .pend_clr_qp         (pend_clr_qp),
    .rsd_take_valid      (rsd_take_valid),
    .rsd_take_qp         (rsd_take_qp),
    .rsd_form_valid      (rsd_form_valid),
    .rsd_form_qp         (rsd_form_qp),
    .rsd_presented_valid (rsd_presented_valid),
    .rsd_presented_qp    (rsd_presented_qp),
    .qp_error_map        (qp_error_map)
  );

  rxdp_qp_access u_access (
    .clk                (clk),
    .reset              (reset),
    .init_done          (init_done),
    .dma_err_valid      (dma_err_valid),
    .dma_err_qp         (dma_err_qp),
    .dma_err_ready      (dma_err_ready),
    .ctx_req            (ctx_req),
    .ctx_write          (ctx_write),
    .ctx_qp             (ctx_qp),
    .ctx_field          (ctx_field),
    .ctx_wdata          (ctx_wdata),
    .ctx_done           (ctx_done),
    .ctx_rdata          (ctx_rdata),
    .outstanding_slots  (outstanding_slots),
    .job_qp             (job_qp),
    .read_req           (access_read_req),
    .read_gnt           (access_read_gnt),
    .data_valid         (access_data_valid),
    .data_word          (access_data_word),
    .prefetch_in_flight (prefetch_in_flight),
    .current_active     (current_active),
    .current_qp         (current_qp),
    .current_word       (current_word),
    .verify_pending     (access_verify_pending),
    .gen_valid          (gen_valid),
    .gen_qp             (gen_qp),
    .gen_word           (gen_word),
    .gen_req            (access_gen_req),
    .gen_kind           (access_kind),
    .gen_request_word   (access_word),
    .base_parked_valid  (access_parked_valid),
    .base_parked_slot   (access_parked_slot),
    .gen_gnt            (access_gen_gnt)
  );

  rxdp_block_tracker u_block_tracker (
    .clk             (clk),
    .reset           (reset),
    .cfg_window      (cfg_window),
    .verify_ready    (verify_ready),
    .verify_write    (verify_write),
    .verify_slot     (verify_slot),
    .verify_word     (verify_word),
    .bt_rd_req       (bt_rd_req),
    .bt_rd_slot      (bt_rd_slot),
    .bt_rd_gnt       (bt_rd_gnt),
    .bt_rd_valid     (bt_rd_valid),
    .bt_rd_qp        (bt_rd_qp),
    .bt_rd_block     (bt_rd_block),
    .bt_rd_addr      (bt_rd_addr),
    .reload_read     (reload_read),
    .reload_slot     (reload_slot),
    .reload_word     (reload_word),
    .park_write      (park_write),
    .park_slot       (park_slot),
    .park_word       ({28'd0, park_state}),
    .park_write_done (park_write_done)
  );

  rxdp_slot_pool u_slot_pool (
    .clk           (clk),
    .reset         (reset),
    .take_valid    (pool_take),
    .take_index    (item_pool_index),
    .take_slot     (item_slot),
    .release_valid (free_valid),
    .release_slot  (free_slot),
    .dead_valid    (dead_valid),
    .dead_slot     (dead_slot),
    .parked_valid  (parked_free_valid),
    .parked_slot   (parked_free_slot),
    .ready_slot    (ready_slot),
    .free_slots    (free_slots)
  );

  // first-beat admission; the slot figures are taken from last cycle's state, which
  // only errs towards stalling, and the first beats seen since then are charged here
  assign packets_seen = prefetch_count + 3'(current_active);

  always_comb begin
    slots_reserved = '0;
    for (int packets = 1; packets < 8; packets++) begin
      if (packets_seen == 3'(packets)) begin
        slots_reserved = 7'(PACKET_SLOTS * packets);
      end
    end
  end

  assign slots_kept = slots_reserved - 7'(current_allocs);

  always_comb begin
    if (hdr_valid && hdr_seen) begin
      slots_wanted = wanted_three;
    end else if (hdr_valid || hdr_seen) begin
      slots_wanted = wanted_two;
    end else begin
      slots_wanted = wanted_one;
    end
  end

  assign admit_next = init_done && stg_room_ok && (queue_count == 3'd0)
                      && ((prefetch_count + 3'(hdr_valid)) <= 3'd1)
                      && (write_backlog < 6'(BACKLOG_LIMIT))
                      && ({1'b0, free_seen} >= slots_wanted);

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_ok <= 1'b0;
      hdr_seen <= 1'b0;
      free_seen <= '0;
      wanted_one <= '0;
      wanted_two <= '0;
      wanted_three <= '0;
    end else begin
      admit_ok <= admit_next;
      hdr_seen <= hdr_valid;
      free_seen <= free_slots;
      wanted_one <= {2'd0, slots_kept} + 9'(PACKET_SLOTS + UNSEEN_SLOTS);
      wanted_two <= {2'd0, slots_kept} + 9'(2 * PACKET_SLOTS + UNSEEN_SLOTS);
      wanted_three <= {2'd0, slots_kept} + 9'(3 * PACKET_SLOTS + UNSEEN_SLOTS);
    end
  end

endmodule

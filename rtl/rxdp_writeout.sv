module rxdp_writeout (
  input  logic           clk,
  input  logic [3:0]     bank_gated_clk,
  input  logic           reset,
  output logic [3:0]     bank_clock_enable,

  input  logic           stg_wr_valid,
  input  logic [6:0]     stg_wr_slot,
  input  logic [2:0]     stg_wr_beat,
  input  logic [7:0]     stg_wr_lanes,
  input  logic           stg_wr_merge,
  input  logic [511:0]   stg_wr_data,
  input  logic           stg_match_valid,
  input  logic [1:0]     stg_match_bank,
  output logic           stg_room_ok,

  input  logic           vfy_valid,
  input  logic [6:0]     vfy_slot,

  output logic           bt_rd_req,
  output logic [6:0]     bt_rd_slot,
  input  logic           bt_rd_gnt,
  input  logic           bt_rd_valid,
  input  logic [7:0]     bt_rd_qp,
  input  logic [6:0]     bt_rd_block,
  input  logic [63:0]    bt_rd_addr,

  output logic           free_valid,
  output logic [6:0]     free_slot,

  input  logic [255:0]   qp_error_map,

  output logic           dma_err_valid,
  output logic [7:0]     dma_err_qp,
  input  logic           dma_err_ready,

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

  output logic [127:0]   outstanding_slots,
  input  logic           init_done,

  output logic           dma_awvalid,
  input  logic           dma_awready,
  output logic [63:0]    dma_awaddr,
  output logic [7:0]     dma_awlen,
  output logic [2:0]     dma_awsize,
  output logic [1:0]     dma_awburst,
  output logic           dma_wvalid,
  input  logic           dma_wready,
  output logic [511:0]   dma_wdata,
  output logic [63:0]    dma_wstrb,
  output logic           dma_wlast,
  input  logic           dma_bvalid,
  output logic           dma_bready,
  input  logic [1:0]     dma_bresp,

  output logic           cpl_valid,
  input  logic           cpl_ready,
  output logic [63:0]    cpl_data
);

  // Write queue depth. stg_room_ok falls once a bank holds more than ROOM_LIMIT
  // beats, counting the staging write of this cycle and the one that the item in the
  // match stage can issue next. admit_ok and the ingress take flag are both registers,
  // so a first beat can still be accepted a cycle later, and it reaches the match
  // stage five cycles after that (six when the realigner flushes a residue). Up to 8
  // more beats therefore arrive, one per cycle, and at worst each is a split-beat
  // merge into the same bank. A merge takes two SRAM cycles and goes before reads, so
  // 2 + 8 arrivals against 5 finished merges leave 5 beats queued.
  localparam int QUEUE_DEPTH = 5;
  localparam int ROOM_LIMIT = 1;
  localparam int OUTSTANDING_DEPTH = 16;

  logic [7:0]                              input_addr;
  logic [7:0]                              input_lanes;
  logic                                    input_merge;
  logic [511:0]                            input_data;

  logic [3:0][QUEUE_DEPTH-1:0]             entry_valid;
  logic [3:0][QUEUE_DEPTH-1:0][7:0]        entry_addr;
  logic [3:0][QUEUE_DEPTH-1:0]             entry_merge;
  logic [3:0][QUEUE_DEPTH-1:0]             head_select;
  logic [3:0][511:0]                       capture_data;

  logic [3:0]                              enqueue;
  logic [3:0]                              sram_enable;
  logic [3:0]                              sram_write;
  logic [3:0][7:0]                         sram_addr;
  logic [3:0]                              write_from_input;
  logic [3:0]                              write_merged;
  logic [3:0]                              release_head;
  logic [3:0]                              capture;

  logic                                    read_valid;
  logic [6:0]                              read_slot;
  logic [2:0]                              read_beat;
  logic                                    read_grant;
  logic [3:0]                              beat_taken;
  logic                                    write_stalled;

  logic                                    issue_ready;
  logic                                    issue_load;
  logic                                    issue_valid;
  logic [6:0]                              issue_slot;
  logic [7:0]                              issue_qp;
  logic [6:0]                              issue_block;
  logic [63:0]                             issue_addr;

  logic                                    head_decided;
  logic                                    head_discard;
  logic [7:0]                              head_qp;
  logic [6:0]                              head_slot;
  logic                                    head_done;

  logic                                    record_load;
  logic                                    record_valid;
  logic [7:0]                              record_qp;
  logic [6:0]                              record_block;
  logic [31:0]                             record_tag;
  logic [1:0]                              record_space;

  rxdp_bank_arbiter #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .ROOM_LIMIT  (ROOM_LIMIT)
  ) u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_slot       (stg_wr_slot),
    .stg_wr_beat       (stg_wr_beat),
    .stg_wr_lanes      (stg_wr_lanes),
    .stg_wr_merge      (stg_wr_merge),
    .stg_wr_data       (stg_wr_data),
    .stg_match_valid   (stg_match_valid),
    .stg_match_bank    (stg_match_bank),
    .stg_room_ok       (stg_room_ok),
    .input_addr        (input_addr),
    .input_lanes       (input_lanes),
    .input_merge       (input_merge),
    .input_data        (input_data),
    .entry_valid       (entry_valid),
    .entry_addr        (entry_addr),
    .entry_merge       (entry_merge),
    .head_select       (head_select),
    .enqueue           (enqueue),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_addr         (sram_addr),
    .write_from_input  (write_from_input),
    .write_merged      (write_merged),
    .release_head      (release_head),
    .capture           (capture),
    .bank_clock_enable (bank_clock_enable),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_beat         (read_beat),
    .read_grant        (read_grant),
    .beat_taken        (beat_taken),
    .write_stalled     (write_stalled)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rxdp_staging_bank #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .gated_clk        (bank_gated_clk[b]),
      .reset            (reset),
      .input_addr       (input_addr),
      .input_lanes      (input_lanes),
      .input_merge      (input_merge),
      .input_data       (input_data),
      .enqueue          (enqueue[b]),
      .sram_enable      (sram_enable[b]),
      .sram_write       (sram_write[b]),
      .sram_addr        (sram_addr[b]),
      .write_from_input (write_from_input[b]),
      .write_merged     (write_merged[b]),
      .release_head     (release_head[b]),
      .capture          (capture[b]),
      .entry_valid      (entry_valid[b]),
      .entry_addr       (entry_addr[b]),
      .entry_merge      (entry_merge[b]),
      .head_select      (head_select[b]),
      .capture_data     (capture_data[b])
    );
  end

  rxdp_write_scheduler u_scheduler (
    .clk               (clk),
    .reset             (reset),
    .vfy_valid         (vfy_valid),
    .vfy_slot          (vfy_slot),
    .bt_rd_req         (bt_rd_req),
    .bt_rd_slot        (bt_rd_slot),
    .bt_rd_gnt         (bt_rd_gnt),
    .bt_rd_valid       (bt_rd_valid),
    .bt_rd_qp          (bt_rd_qp),
    .bt_rd_block       (bt_rd_block),
    .bt_rd_addr        (bt_rd_addr),
    .qp_error_map      (qp_error_map),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_beat         (read_beat),
    .read_grant        (read_grant),
    .issue_ready       (issue_ready),
    .issue_load        (issue_load),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_qp          (issue_qp),
    .issue_block       (issue_block),
    .issue_addr        (issue_addr),
    .head_decided      (head_decided),
    .head_discard      (head_discard),
    .head_qp           (head_qp),
    .head_slot         (head_slot),
    .head_done         (head_done),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .outstanding_slots (outstanding_slots)
  );

  rxdp_egress_axi #(
    .OUTSTANDING_DEPTH (OUTSTANDING_DEPTH)
  ) u_egress (
    .clk           (clk),
    .reset         (reset),
    .init_done     (init_done),
    .issue_ready   (issue_ready),
    .issue_load    (issue_load),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_qp      (issue_qp),
    .issue_block   (issue_block),
    .issue_addr    (issue_addr),
    .head_decided  (head_decided),
    .head_discard  (head_discard),
    .head_qp       (head_qp),
    .head_slot     (head_slot),
    .head_done     (head_done),
    .capture       (capture),
    .capture_data  (capture_data),
    .beat_taken    (beat_taken),
    .write_stalled (write_stalled),
    .qp_error_map  (qp_error_map),
    .dma_awvalid   (dma_awvalid),
    .dma_awready   (dma_awready),
    .dma_awaddr    (dma_awaddr),
    .dma_awlen     (dma_awlen),
    .dma_awsize    (dma_awsize),
    .dma_awburst   (dma_awburst),
    .dma_wvalid    (dma_wvalid),
    .dma_wready    (dma_wready),
    .dma_wdata     (dma_wdata),
    .dma_wstrb     (dma_wstrb),
    .dma_wlast     (dma_wlast),
    .dma_bvalid    (dma_bvalid),
    .dma_bready    (dma_bready),
    .dma_bresp     (dma_bresp),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .dma_err_valid (dma_err_valid),
    .dma_err_qp    (dma_err_qp),
    .dma_err_ready (dma_err_ready),
    .record_load   (record_load),
    .record_valid  (record_valid),
    .record_qp     (record_qp),
    .record_block  (record_block),
    .record_tag    (record_tag),
    .record_space  (record_space)
  );

  rxdp_completion_link u_completion (
    .clk            (clk),
    .reset          (reset),
    .init_done      (init_done),
    .record_load    (record_load),
    .record_valid   (record_valid),
    .record_qp      (record_qp),
    .record_block   (record_block),
    .record_tag     (record_tag),
    .record_space   (record_space),
    .rec_err_valid  (rec_err_valid),
    .rec_err_qp     (rec_err_qp),
    .rec_rsd_valid  (rec_rsd_valid),
    .rec_rsd_qp     (rec_rsd_qp),
    .pend_clr_valid (pend_clr_valid),
    .pend_clr_qp    (pend_clr_qp),
    .ctxq_req       (ctxq_req),
    .ctxq_qp        (ctxq_qp),
    .ctxq_gnt       (ctxq_gnt),
    .ctxq_valid     (ctxq_valid),
    .ctxq_cause     (ctxq_cause),
    .ctxq_psn       (ctxq_psn),
    .rsd_take_valid      (rsd_take_valid),
    .rsd_take_qp         (rsd_take_qp),
    .rsd_form_valid      (rsd_form_valid),
    .rsd_form_qp         (rsd_form_qp),
    .rsd_presented_valid (rsd_presented_valid),
    .rsd_presented_qp    (rsd_presented_qp),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready)
  );

endmodule

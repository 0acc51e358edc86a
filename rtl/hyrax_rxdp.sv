module hyrax_rxdp #(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [47:0]  ing_tuser,

  output logic         dma_awvalid,
  input  logic         dma_awready,
  output logic [63:0]  dma_awaddr,
  output logic [7:0]   dma_awlen,
  output logic [2:0]   dma_awsize,
  output logic [1:0]   dma_awburst,
  output logic         dma_wvalid,
  input  logic         dma_wready,
  output logic [511:0] dma_wdata,
  output logic [63:0]  dma_wstrb,
  output logic         dma_wlast,
  input  logic         dma_bvalid,
  output logic         dma_bready,
  input  logic [1:0]   dma_bresp,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // clocks and resets
  logic core_root_clk;
  logic mgmt_root_clk;
  logic core_reset;
  logic mgmt_reset;
  logic core_ports_open;
  logic mgmt_ports_open;
  logic mgmt_requests_open;

  // port handshakes before the reset gates
  logic ing_tready_unit;
  logic dma_awvalid_unit;
  logic dma_wvalid_unit;
  logic dma_bready_unit;
  logic cpl_valid_unit;
  logic reg_req_port;
  logic reg_ack_unit;

  // regional gates
  logic       integrity_clock_enable;
  logic       integrity_clk;
  logic [3:0] bank_clock_enable;
  logic [3:0] bank_clk;

  // integrity to control
  logic         admit_ok;
  logic         hdr_valid;
  logic [7:0]   hdr_qp;
  logic [23:0]  hdr_psn;
  logic [1:0]   hdr_opcode;
  logic         pl_valid;
  logic         pl_first;
  logic         pl_last;
  logic         pl_icrc_ok;
  logic [7:0]   pl_qp;
  logic [23:0]  pl_psn;
  logic [1:0]   pl_opcode;
  logic [6:0]   pl_block;
  logic [2:0]   pl_beat;
  logic [7:0]   pl_lanes;
  logic         pl_pi_valid;
  logic [15:0]  pl_app_tag;
  logic [31:0]  pl_ref_tag;
  logic [15:0]  pl_syndrome;

  // control and write-out
  logic         stg_room_ok;
  logic         stg_wr_valid;
  logic [6:0]   stg_wr_slot;
  logic [2:0]   stg_wr_beat;
  logic [7:0]   stg_wr_lanes;
  logic         stg_wr_merge;
  logic [511:0] stg_wr_data;
  logic         stg_match_valid;
  logic [1:0]   stg_match_bank;
  logic         vfy_valid;
  logic [6:0]   vfy_slot;
  logic         bt_rd_req;
  logic [6:0]   bt_rd_slot;
  logic         bt_rd_gnt;
  logic         bt_rd_valid;
  logic [7:0]   bt_rd_qp;
  logic [6:0]   bt_rd_block;
  logic [63:0]  bt_rd_addr;
  logic         free_valid;
  logic [6:0]   free_slot;
  logic [255:0] qp_error_map;
  logic         dma_err_valid;
  logic [7:0]   dma_err_qp;
  logic         dma_err_ready;
  logic         rec_err_valid;
  logic [7:0]   rec_err_qp;
  logic         rec_rsd_valid;
  logic [7:0]   rec_rsd_qp;
  logic         pend_clr_valid;
  logic [7:0]   pend_clr_qp;
  logic         ctxq_req;
  logic [7:0]   ctxq_qp;
  logic         ctxq_gnt;
  logic         ctxq_valid;
  logic [2:0]   ctxq_cause;
  logic [23:0]  ctxq_psn;
  logic         rsd_take_valid;
  logic [7:0]   rsd_take_qp;
  logic         rsd_form_valid;
  logic [7:0]   rsd_form_qp;
  logic         rsd_presented_valid;
  logic [7:0]   rsd_presented_qp;
  logic [127:0] outstanding_slots;
  logic         init_done;

  // registers
  logic [63:30] cfg_window;
  logic [15:0]  cfg_app_tag;
  logic         ctx_req;
  logic         ctx_write;
  logic [7:0]   ctx_qp;
  logic         ctx_field;
  logic [31:0]  ctx_wdata;
  logic         ctx_done;
  logic [31:0]  ctx_rdata;
  logic         core_request;
  logic         held_write;
  logic [15:0]  held_addr;
  logic [31:0]  held_wdata;
  logic         core_acknowledge;
  logic [31:0]  core_rdata;

  // domain roots
  rxdp_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .root_clk       (core_root_clk)
  );

  rxdp_clock_mux u_mgmt_clock_mux (
    .functional_clk (mgmt_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .root_clk       (mgmt_root_clk)
  );

  rxdp_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .reset         (core_reset),
    .ports_open    (core_ports_open),
    .requests_open ()
  );

  rxdp_reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_root_clk),
    .reset_n   (mgmt_rst_n),
    .scan_mode (scan_mode),
    .reset         (mgmt_reset),
    .ports_open    (mgmt_ports_open),
    .requests_open (mgmt_requests_open)
  );

  // From a reset pin's fall until its domain's registers leave reset, the
  // domain's ports show no valid, ready or acknowledge, so no transfer is made
  // there that the reset then forgets. The core's units may still act on a
  // handshake in the two edges before reset reaches them; reset clears all
  // they did. The register port's request is held back as well, since the
  // core, not in reset, would perform an access that the port began. Its gate
  // is mgmt_requests_open, which changes only just after a mgmt_clk edge, so
  // that the port's request and held access registers take an access whole or
  // not at all: reg_req is ignored from the second mgmt_clk edge after the
  // pin falls until the edge after reset is released.
  assign ing_tready = ing_tready_unit && core_ports_open;
  assign dma_awvalid = dma_awvalid_unit && core_ports_open;
  assign dma_wvalid = dma_wvalid_unit && core_ports_open;
  assign dma_bready = dma_bready_unit && core_ports_open;
  assign cpl_valid = cpl_valid_unit && core_ports_open;
  assign reg_req_port = reg_req && mgmt_requests_open;
  assign reg_ack = reg_ack_unit && mgmt_ports_open;

  // Each enable already holds its gate open during core reset, so that the
  // gated registers see clock edges while their synchronous reset is asserted.
  rxdp_clock_gate u_gate_integrity (
    .clk         (core_root_clk),
    .enable      (integrity_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (integrity_clk)
  );

  rxdp_clock_gate u_gate_bank0 (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  rxdp_clock_gate u_gate_bank1 (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  rxdp_clock_gate u_gate_bank2 (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  rxdp_clock_gate u_gate_bank3 (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  // units
  rxdp_integrity u_integrity (
    .clk                    (core_root_clk),
    .gated_clk              (integrity_clk),
    .reset                  (core_reset),
    .ing_tvalid             (ing_tvalid),
    .ing_tready             (ing_tready_unit),
    .ing_tdata              (ing_tdata),
    .ing_tkeep              (ing_tkeep),
    .ing_tlast              (ing_tlast),
    .ing_tuser              (ing_tuser),
    .admit_ok               (admit_ok),
    .init_done              (init_done),
    .integrity_clock_enable (integrity_clock_enable),
    .hdr_valid              (hdr_valid),
    .hdr_qp                 (hdr_qp),
    .hdr_psn                (hdr_psn),
    .hdr_opcode             (hdr_opcode),
    .pl_valid               (pl_valid),
    .pl_first               (pl_first),
    .pl_last                (pl_last),
    .pl_icrc_ok             (pl_icrc_ok),
    .pl_qp                  (pl_qp),
    .pl_psn                 (pl_psn),
    .pl_opcode              (pl_opcode),
    .pl_block               (pl_block),
    .pl_beat                (pl_beat),
    .pl_lanes               (pl_lanes),
    .pl_pi_valid            (pl_pi_valid),
    .pl_app_tag             (pl_app_tag),
    .pl_ref_tag             (pl_ref_tag),
    .pl_syndrome            (pl_syndrome),
    .stg_wr_data            (stg_wr_data)
  );

  rxdp_control #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_control (
    .clk               (core_root_clk),
    .reset             (core_reset),
    .hdr_valid         (hdr_valid),
    .hdr_qp            (hdr_qp),
    .hdr_psn           (hdr_psn),
    .hdr_opcode        (hdr_opcode),
    .pl_valid          (pl_valid),
    .pl_first          (pl_first),
    .pl_last           (pl_last),
    .pl_icrc_ok        (pl_icrc_ok),
    .pl_qp             (pl_qp),
    .pl_psn            (pl_psn),
    .pl_opcode         (pl_opcode),
    .pl_block          (pl_block),
    .pl_beat           (pl_beat),
    .pl_lanes          (pl_lanes),
    .pl_pi_valid       (pl_pi_valid),
    .pl_app_tag        (pl_app_tag),
    .pl_ref_tag        (pl_ref_tag),
    .pl_syndrome       (pl_syndrome),
    .admit_ok          (admit_ok),
    .stg_room_ok       (stg_room_ok),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_slot       (stg_wr_slot),
    .stg_wr_beat       (stg_wr_beat),
    .stg_wr_lanes      (stg_wr_lanes),
    .stg_wr_merge      (stg_wr_merge),
    .stg_match_valid   (stg_match_valid),
    .stg_match_bank    (stg_match_bank),
    .vfy_valid         (vfy_valid),
    .vfy_slot          (vfy_slot),
    .bt_rd_req         (bt_rd_req),
    .bt_rd_slot        (bt_rd_slot),
    .bt_rd_gnt         (bt_rd_gnt),
    .bt_rd_valid       (bt_rd_valid),
    .bt_rd_qp          (bt_rd_qp),
    .bt_rd_block       (bt_rd_block),
    .bt_rd_addr        (bt_rd_addr),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .qp_error_map      (qp_error_map),
    .dma_err_valid     (dma_err_valid),
    .dma_err_qp        (dma_err_qp),
    .dma_err_ready     (dma_err_ready),
    .rec_err_valid     (rec_err_valid),
    .rec_err_qp        (rec_err_qp),
    .rec_rsd_valid     (rec_rsd_valid),
    .rec_rsd_qp        (rec_rsd_qp),
    .pend_clr_valid    (pend_clr_valid),
    .pend_clr_qp       (pend_clr_qp),
    .ctxq_req          (ctxq_req),
    .ctxq_qp           (ctxq_qp),
    .ctxq_gnt          (ctxq_gnt),
    .ctxq_valid        (ctxq_valid),
    .ctxq_cause        (ctxq_cause),
    .ctxq_psn          (ctxq_psn),
    .rsd_take_valid    (rsd_take_valid),
    .rsd_take_qp       (rsd_take_qp),
    .rsd_form_valid    (rsd_form_valid),
    .rsd_form_qp       (rsd_form_qp),
    .rsd_presented_valid (rsd_presented_valid),
    .rsd_presented_qp  (rsd_presented_qp),
    .cfg_window        (cfg_window),
    .cfg_app_tag       (cfg_app_tag),
    .init_done         (init_done),
    .ctx_req           (ctx_req),
    .ctx_write         (ctx_write),
    .ctx_qp            (ctx_qp),
    .ctx_field         (ctx_field),
    .ctx_wdata         (ctx_wdata),
    .ctx_done          (ctx_done),
    .ctx_rdata         (ctx_rdata),
    .outstanding_slots (outstanding_slots)
  );

  rxdp_writeout u_writeout (
    .clk               (core_root_clk),
    .bank_gated_clk    (bank_clk),
    .reset             (core_reset),
    .bank_clock_enable (bank_clock_enable),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_slot       (stg_wr_slot),
    .stg_wr_beat       (stg_wr_beat),
    .stg_wr_lanes      (stg_wr_lanes),
    .stg_wr_merge      (stg_wr_merge),
    .stg_wr_data       (stg_wr_data),
    .stg_match_valid   (stg_match_valid),
    .stg_match_bank    (stg_match_bank),
    .stg_room_ok       (stg_room_ok),
    .vfy_valid         (vfy_valid),
    .vfy_slot          (vfy_slot),
    .bt_rd_req         (bt_rd_req),
    .bt_rd_slot        (bt_rd_slot),
    .bt_rd_gnt         (bt_rd_gnt),
    .bt_rd_valid       (bt_rd_valid),
    .bt_rd_qp          (bt_rd_qp),
    .bt_rd_block       (bt_rd_block),
    .bt_rd_addr        (bt_rd_addr),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .qp_error_map      (qp_error_map),
    .dma_err_valid     (dma_err_valid),
    .dma_err_qp        (dma_err_qp),
    .dma_err_ready     (dma_err_ready),
    .rec_err_valid     (rec_err_valid),
    .rec_err_qp        (rec_err_qp),
    .rec_rsd_valid     (rec_rsd_valid),
    .rec_rsd_qp        (rec_rsd_qp),
    .pend_clr_valid    (pend_clr_valid),
    .pend_clr_qp       (pend_clr_qp),
    .ctxq_req          (ctxq_req),
    .ctxq_qp           (ctxq_qp),
    .ctxq_gnt          (ctxq_gnt),
    .ctxq_valid        (ctxq_valid),
    .ctxq_cause        (ctxq_cause),
    .ctxq_psn          (ctxq_psn),
    .rsd_take_valid    (rsd_take_valid),
    .rsd_take_qp       (rsd_take_qp),
    .rsd_form_valid    (rsd_form_valid),
    .rsd_form_qp       (rsd_form_qp),
    .rsd_presented_valid (rsd_presented_valid),
    .rsd_presented_qp  (rsd_presented_qp),
    .outstanding_slots (outstanding_slots),
    .init_done         (init_done),
    .dma_awvalid       (dma_awvalid_unit),
    .dma_awready       (dma_awready),
    .dma_awaddr        (dma_awaddr),
    .dma_awlen         (dma_awlen),
    .dma_awsize        (dma_awsize),
    .dma_awburst       (dma_awburst),
    .dma_wvalid        (dma_wvalid_unit),
    .dma_wready        (dma_wready),
    .dma_wdata         (dma_wdata),
    .dma_wstrb         (dma_wstrb),
    .dma_wlast         (dma_wlast),
    .dma_bvalid        (dma_bvalid),
    .dma_bready        (dma_bready_unit),
    .dma_bresp         (dma_bresp),
    .cpl_valid         (cpl_valid_unit),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data)
  );

  // register port
  rxdp_reg_port u_reg_port (
    .mgmt_clk         (mgmt_root_clk),
    .mgmt_reset       (mgmt_reset),
    .core_clk         (core_root_clk),
    .reg_req          (reg_req_port),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack_unit),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  rxdp_reg_file u_reg_file (
    .clk              (core_root_clk),
    .reset            (core_reset),
    .core_request     (core_request),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .init_done        (init_done),
    .qp_error_map     (qp_error_map),
    .cfg_window       (cfg_window),
    .cfg_app_tag      (cfg_app_tag),
    .ctx_req          (ctx_req),
    .ctx_write        (ctx_write),
    .ctx_qp           (ctx_qp),
    .ctx_field        (ctx_field),
    .ctx_wdata        (ctx_wdata),
    .ctx_done         (ctx_done),
    .ctx_rdata        (ctx_rdata)
  );

  // the scan stitcher drives these after synthesis
  assign scan_out = '0;

endmodule

module rxdp_integrity (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [47:0]  ing_tuser,
  input  logic         admit_ok,
  input  logic         init_done,
  output logic         integrity_clock_enable,
  output logic         hdr_valid,
  output logic [7:0]   hdr_qp,
  output logic [23:0]  hdr_psn,
  output logic [1:0]   hdr_opcode,
  output logic         pl_valid,
  output logic         pl_first,
  output logic         pl_last,
  output logic         pl_icrc_ok,
  output logic [7:0]   pl_qp,
  output logic [23:0]  pl_psn,
  output logic [1:0]   pl_opcode,
  output logic [6:0]   pl_block,
  output logic [2:0]   pl_beat,
  output logic [7:0]   pl_lanes,
  output logic         pl_pi_valid,
  output logic [15:0]  pl_app_tag,
  output logic [31:0]  pl_ref_tag,
  output logic [15:0]  pl_syndrome,
  output logic [511:0] stg_wr_data
);

  logic         beat_valid;
  logic         beat_last;
  logic [511:0] beat_data;
  logic [511:0] pl_data;
  logic [63:0]  beat_keep;
  logic         beat_ipv6;
  logic         beat_long_header;
  logic [7:0]   beat_words;
  logic [6:0]   beat_block;
  logic [6:0]   beat_word;
  logic [2:0]   beat_rotation;

  logic         icrc_busy;
  logic         icrc_ok;

  logic         realigner_busy;
  logic         item_valid;
  logic         item_first;
  logic         item_last;
  logic [7:0]   item_qp;
  logic [23:0]  item_psn;
  logic [1:0]   item_opcode;
  logic [6:0]   item_block;
  logic [2:0]   item_beat;
  logic [7:0]   item_lanes;
  logic [511:0] item_data;
  logic         item_pi_valid;
  logic [63:0]  item_pi;

  logic         guard_busy;

  rxdp_ingress_reg ingress (
    .clk               (clk),
    .reset             (reset),
    .ing_tvalid        (ing_tvalid),
    .ing_tready        (ing_tready),
    .ing_tdata         (ing_tdata),
    .ing_tkeep         (ing_tkeep),
    .ing_tlast         (ing_tlast),
    .ing_tuser         (ing_tuser),
    .admit_ok          (admit_ok),
    .init_done         (init_done),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_ipv6         (beat_ipv6),
    .beat_long_header  (beat_long_header),
    .beat_words        (beat_words),
    .beat_block        (beat_block),
    .beat_word         (beat_word),
    .beat_rotation     (beat_rotation),
    .hdr_valid         (hdr_valid),
    .hdr_qp            (hdr_qp),
    .hdr_psn           (hdr_psn),
    .hdr_opcode        (hdr_opcode)
  );

  rxdp_icrc icrc (
    .clk      (gated_clk),
    .reset    (reset),
    .in_valid (beat_valid),
    .in_first (hdr_valid),
    .in_last  (beat_last),
    .in_data  (beat_data),
    .in_keep  (beat_keep),
    .in_ipv6  (beat_ipv6),
    .busy     (icrc_busy),
    .icrc_ok  (icrc_ok)
  );

  rxdp_realigner realigner (
    .clk             (gated_clk),
    .reset           (reset),
    .in_valid        (beat_valid),
    .in_first        (hdr_valid),
    .in_last         (beat_last),
    .in_data         (beat_data),
    .in_ipv6         (beat_ipv6),
    .in_long_header  (beat_long_header),
    .in_words        (beat_words),
    .in_block        (beat_block),
    .in_word         (beat_word),
    .in_rotation     (beat_rotation),
    .in_qp           (hdr_qp),
    .in_psn          (hdr_psn),
    .in_opcode       (hdr_opcode),
    .busy            (realigner_busy),
    .out_valid       (item_valid),
    .out_first       (item_first),
    .out_last        (item_last),
    .out_qp          (item_qp),
    .out_psn         (item_psn),
    .out_opcode      (item_opcode),
    .out_block       (item_block),
    .out_beat        (item_beat),
    .out_lanes       (item_lanes),
    .out_data        (item_data),
    .out_pi_valid    (item_pi_valid),
    .out_pi          (item_pi)
  );

  // the ICRC result stays in its register until the next packet's last beat is folded, at least
  // one cycle after the realigner has presented this packet's last item
  rxdp_guard_check guard_check (
    .clk         (gated_clk),
    .reset       (reset),
    .in_valid    (item_valid),
    .in_first    (item_first),
    .in_last     (item_last),
    .in_icrc_ok  (icrc_ok),
    .in_qp       (item_qp),
    .in_psn      (item_psn),
    .in_opcode   (item_opcode),
    .in_block    (item_block),
    .in_beat     (item_beat),
    .in_lanes    (item_lanes),
    .in_data     (item_data),
    .in_pi_valid (item_pi_valid),
    .in_pi       (item_pi),
    .busy        (guard_busy),
    .pl_valid    (pl_valid),
    .pl_first    (pl_first),
    .pl_last     (pl_last),
    .pl_icrc_ok  (pl_icrc_ok),
    .pl_qp       (pl_qp),
    .pl_psn      (pl_psn),
    .pl_opcode   (pl_opcode),
    .pl_block    (pl_block),
    .pl_beat     (pl_beat),
    .pl_lanes    (pl_lanes),
    .pl_data     (pl_data),
    .pl_pi_valid (pl_pi_valid),
    .pl_app_tag  (pl_app_tag),
    .pl_ref_tag  (pl_ref_tag),
    .pl_syndrome (pl_syndrome)
  );

  // data of the item in the update stage, for the staging write. pl_valid holds the gate open
  // in the match cycle, so the edge that loads an item's data is never gated off
  always_ff @(posedge gated_clk) begin
    stg_wr_data <= pl_data;
  end

  // regional gate enable
  assign integrity_clock_enable = reset | beat_valid | icrc_busy | realigner_busy | guard_busy;

endmodule

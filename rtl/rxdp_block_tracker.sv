module rxdp_block_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic [63:30] cfg_window,
  output logic         verify_ready,
  input  logic         verify_write,
  input  logic [6:0]   verify_slot,
  input  logic [63:0]  verify_word,
  input  logic         bt_rd_req,
  input  logic [6:0]   bt_rd_slot,
  output logic         bt_rd_gnt,
  output logic         bt_rd_valid,
  output logic [7:0]   bt_rd_qp,
  output logic [6:0]   bt_rd_block,
  output logic [63:0]  bt_rd_addr,
  input  logic         reload_read,
  input  logic [6:0]   reload_slot,
  output logic [63:0]  reload_word,
  input  logic         park_write,
  input  logic [6:0]   park_slot,
  input  logic [63:0]  park_word,
  output logic         park_write_done
);

  logic        identity_enable;
  logic [6:0]  identity_address;
  logic [63:0] identity_rdata;
  logic        parked_enable;
  logic [6:0]  parked_address;
  logic        read_pending;

  // identity macro: verified words for write-out
  // Write-out's lookup wins the port. A packet that completes many blocks would otherwise hold off the lookup of
  // its first block behind every verify write and add a cycle of placement latency per block.
  assign bt_rd_gnt = bt_rd_req;
  assign verify_ready = !bt_rd_req;
  assign identity_enable = verify_write || bt_rd_gnt;
  assign identity_address = bt_rd_gnt ? bt_rd_slot : verify_slot;

  rxdp_sram_128x64 u_identity (
    .clk   (clk),
    .ce    (identity_enable),
    .we    (verify_write),
    .addr  (identity_address),
    .wdata (verify_word),
    .rdata (identity_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      bt_rd_valid <= 1'b0;
      bt_rd_qp <= '0;
      bt_rd_block <= '0;
      bt_rd_addr <= '0;
    end else begin
      read_pending <= bt_rd_gnt;
      bt_rd_valid <= read_pending;
      if (read_pending) begin
        bt_rd_qp <= identity_rdata[7:0];
        bt_rd_block <= identity_rdata[14:8];
        bt_rd_addr <= {cfg_window, identity_rdata[35:15], 9'd0};
      end
    end
  end

  // parked-state macro: reload reads win over park writes
  assign park_write_done = park_write && !reload_read;
  assign parked_enable = reload_read || park_write;
  assign parked_address = reload_read ? reload_slot : park_slot;

  rxdp_sram_128x64 u_parked (
    .clk   (clk),
    .ce    (parked_enable),
    .we    (park_write_done),
    .addr  (parked_address),
    .wdata (park_word),
    .rdata (reload_word)
  );

endmodule

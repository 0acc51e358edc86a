module bank_gate_check (
  input logic                     clk,
  input logic                     reset,
  input logic                     stg_wr_valid,
  input logic [6:0]               stg_wr_slot,
  input logic [2:0]               stg_wr_beat,
  input logic [7:0]               stg_wr_lanes,
  input logic                     stg_wr_merge,
  input logic [511:0]             stg_wr_data,
  input logic                     stg_match_valid,
  input logic [1:0]               stg_match_bank,
  input logic [3:0][4:0]          entry_valid,
  input logic [3:0][4:0][7:0]     entry_addr,
  input logic [3:0][4:0]          entry_merge,
  input logic [3:0][4:0]          head_select,
  input logic                     read_valid,
  input logic [6:0]               read_slot,
  input logic [2:0]               read_beat,
  input logic [3:0]               beat_taken,
  input logic                     write_stalled
);

  logic [3:0]  enqueue;
  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [3:0]  write_merged;
  logic [3:0]  release_head;
  logic [3:0]  capture;
  logic [3:0]  bank_clock_enable;

  rxdp_bank_arbiter u_arbiter (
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
    .stg_room_ok       (),
    .input_addr        (),
    .input_lanes       (),
    .input_merge       (),
    .input_data        (),
    .entry_valid       (entry_valid),
    .entry_addr        (entry_addr),
    .entry_merge       (entry_merge),
    .head_select       (head_select),
    .enqueue           (enqueue),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_addr         (),
    .write_from_input  (),
    .write_merged      (write_merged),
    .release_head      (release_head),
    .capture           (capture),
    .bank_clock_enable (bank_clock_enable),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_beat         (read_beat),
    .read_grant        (),
    .beat_taken        (beat_taken),
    .write_stalled     (write_stalled)
  );

  logic       started = 1'b0;
  logic       reset_before;
  logic [3:0] enable_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= reset;
    enable_before <= sram_enable;
  end

  // the registers are judged from the first edge of a core reset on
  always_comb
    if (!started)
      assume (reset);

  // every edge that changes a bank register or its macros passes the gate
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (started && (enqueue[bank] || release_head[bank] || capture[bank] || sram_enable[bank]))
        assert (bank_clock_enable[bank]);
      if (started && reset_before)
        assert (bank_clock_enable[bank]);
    end
  end

  // read data is used only in the cycle after a macro access, whose edge reloads it
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      if (started && (capture[bank] || write_merged[bank]))
        assert (enable_before[bank]);
  end

endmodule

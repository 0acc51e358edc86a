module rxdp_bank_arbiter #(
  parameter int QUEUE_DEPTH = 5,
  parameter int ROOM_LIMIT = 1
) (
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic                                 stg_wr_valid,
  input  logic [6:0]                           stg_wr_slot,
  input  logic [2:0]                           stg_wr_beat,
  input  logic [7:0]                           stg_wr_lanes,
  input  logic                                 stg_wr_merge,
  input  logic [511:0]                         stg_wr_data,
  input  logic                                 stg_match_valid,
  input  logic [1:0]                           stg_match_bank,
  output logic                                 stg_room_ok,

  output logic [7:0]                           input_addr,
  output logic [7:0]                           input_lanes,
  output logic                                 input_merge,
  output logic [511:0]                         input_data,

  input  logic [3:0][QUEUE_DEPTH-1:0]          entry_valid,
  input  logic [3:0][QUEUE_DEPTH-1:0][7:0]     entry_addr,
  input  logic [3:0][QUEUE_DEPTH-1:0]          entry_merge,
  input  logic [3:0][QUEUE_DEPTH-1:0]          head_select,

  output logic [3:0]                           enqueue,
  output logic [3:0]                           sram_enable,
  output logic [3:0]                           sram_write,
  output logic [3:0][7:0]                      sram_addr,
  output logic [3:0]                           write_from_input,
  output logic [3:0]                           write_merged,
  output logic [3:0]                           release_head,
  output logic [3:0]                           capture,
  output logic [3:0]                           bank_clock_enable,

  input  logic                                 read_valid,
  input  logic [6:0]                           read_slot,
  input  logic [2:0]                           read_beat,
  output logic                                 read_grant,
  input  logic [3:0]                           beat_taken,
  input  logic                                 write_stalled
);

  localparam int COUNT_WIDTH = 4;

  logic [3:0]                    merge_reading;
  logic [3:0]                    reading;
  logic [3:0]                    capture_busy;
  logic [3:0]                    urgent;

  logic [3:0]                    op_read;
  logic [3:0]                    op_merge_read;
  logic [3:0]                    op_merge_write;
  logic [3:0]                    op_write_input;
  logic [3:0]                    op_write_queue;
  logic [3:0]                    enqueue_next;
  logic [3:0]                    urgent_next;
  logic [3:0][7:0]               addr_next;

  // input register, loaded every cycle and used by a bank only for an accepted write
  always_ff @(posedge clk) begin
    input_addr <= {stg_wr_slot, stg_wr_beat[2]};
    input_lanes <= stg_wr_lanes;
    input_merge <= stg_wr_merge;
    input_data <= stg_wr_data;
  end

  // per-bank choice of the next SRAM operation
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [QUEUE_DEPTH-1:0]     candidate_select;
      logic [QUEUE_DEPTH-1:0]     live;
      logic                       candidate_valid;
      logic                       candidate_merge;
      logic [7:0]                 candidate_addr;
      logic                       arrive;
      logic                       coming;
      logic                       write_pending;
      logic                       write_is_merge;
      logic                       write_direct;
      logic [7:0]                 write_addr;
      logic                       hazard;
      logic                       read_ok;
      logic                       choose_read;
      logic                       choose_write;
      logic [COUNT_WIDTH-1:0]     count_after;

      // the entry after the one leaving this cycle is next in line
      candidate_select = release_head[b] ? {head_select[b][QUEUE_DEPTH-2:0], head_select[b][QUEUE_DEPTH-1]} : head_select[b];
      live = entry_valid[b] & ~(release_head[b] ? head_select[b] : '0);
      candidate_valid = |(candidate_select & entry_valid[b]);
      candidate_merge = |(candidate_select & entry_merge[b]);
      candidate_addr = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        candidate_addr = candidate_addr | ({8{candidate_select[i]}} & entry_addr[b][i]);
      end

      // writes in order: queue, input register, then the arriving beat
      arrive = stg_wr_valid && (stg_wr_beat[1:0] == 2'(b));
      write_pending = candidate_valid || enqueue[b] || arrive;
      write_direct = !candidate_valid && !enqueue[b];
      if (candidate_valid) begin
        write_is_merge = candidate_merge;
        write_addr = candidate_addr;
      end else if (enqueue[b]) begin
        write_is_merge = input_merge;
        write_addr = input_addr;
      end else begin
        write_is_merge = stg_wr_merge;
        write_addr = {stg_wr_slot, stg_wr_beat[2]};
      end

      // a block read waits for every queued write of its slot
      hazard = enqueue[b] && (input_addr[7:1] == read_slot);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        hazard = hazard || (live[i] && (entry_addr[b][i][7:1] == read_slot));
      end
      read_ok = read_valid && (read_beat[1:0] == 2'(b)) && !capture_busy[b] && !write_stalled && !hazard;

      // reads go first, except against a merge or an urgent queue
      choose_read = !merge_reading[b] && read_ok && (!write_pending || (!urgent[b] && !write_is_merge));
      choose_write = !merge_reading[b] && !choose_read && write_pending;

      op_merge_write[b] = merge_reading[b];
      op_read[b] = choose_read;
      op_merge_read[b] = choose_write && write_is_merge;
      op_write_input[b] = choose_write && !write_is_merge && write_direct;
      op_write_queue[b] = choose_write && !write_is_merge && !write_direct;
      enqueue_next[b] = arrive && !op_write_input[b];

      if (merge_reading[b]) begin
        addr_next[b] = sram_addr[b];
      end else if (choose_read) begin
        addr_next[b] = {read_slot, read_beat[2]};
      end else begin
        addr_next[b] = write_addr;
      end

      // occupancy after this edge, counting the beat that enters next cycle and the
      // match-stage write that arrives a cycle later, whatever its verdict
      count_after = COUNT_WIDTH'(enqueue[b]) - COUNT_WIDTH'(release_head[b]);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        count_after = count_after + COUNT_WIDTH'(entry_valid[b][i]);
      end
      coming = stg_match_valid && (stg_match_bank == 2'(b));
      urgent_next[b] = (count_after + COUNT_WIDTH'(enqueue_next[b]) + COUNT_WIDTH'(coming)) > COUNT_WIDTH'(ROOM_LIMIT);
    end
  end

  assign read_grant = |op_read;

  // registered grants
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue <= '0;
      sram_enable <= '0;
      sram_write <= '0;
      write_from_input <= '0;
      write_merged <= '0;
      release_head <= '0;
      merge_reading <= '0;
      reading <= '0;
      capture <= '0;
      capture_busy <= '0;
      urgent <= '0;
      stg_room_ok <= 1'b0;
      bank_clock_enable <= '1;
    end else begin
      enqueue <= enqueue_next;
      sram_enable <= op_read | op_merge_read | op_merge_write | op_write_input | op_write_queue;
      sram_write <= op_merge_write | op_write_input | op_write_queue;
      write_from_input <= op_write_input;
      write_merged <= op_merge_write;
      release_head <= op_merge_write | op_write_queue;
      merge_reading <= op_merge_read;
      reading <= op_read;
      capture <= reading;
      capture_busy <= (capture_busy & ~beat_taken) | op_read;
      urgent <= urgent_next;
      stg_room_ok <= ~|urgent_next;
      bank_clock_enable <= op_read | op_merge_read | op_merge_write | op_write_input | op_write_queue | enqueue_next | reading;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= addr_next;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(|(beat_taken & ~capture_busy)))
        else $error("beat taken from an idle capture register");
      assert (!(|((sram_enable | enqueue | capture) & ~bank_clock_enable)))
        else $error("bank access with its clock gate closed");
    end
  end

endmodule

module rxdp_write_scheduler (
  input  logic           clk,
  input  logic           reset,

  input  logic           vfy_valid,
  input  logic [6:0]     vfy_slot,

  output logic           bt_rd_req,
  output logic [6:0]     bt_rd_slot,
  input  logic           bt_rd_gnt,
  input  logic           bt_rd_valid,
  input  logic [7:0]     bt_rd_qp,
  input  logic [6:0]     bt_rd_block,
  input  logic [63:0]    bt_rd_addr,
  input  logic [255:0]   qp_error_map,

  output logic           read_valid,
  output logic [6:0]     read_slot,
  output logic [2:0]     read_beat,
  input  logic           read_grant,

  input  logic           issue_ready,
  output logic           issue_load,
  output logic           issue_valid,
  output logic [6:0]     issue_slot,
  output logic [7:0]     issue_qp,
  output logic [6:0]     issue_block,
  output logic [63:0]    issue_addr,

  output logic           head_decided,
  output logic           head_discard,
  output logic [7:0]     head_qp,
  output logic [6:0]     head_slot,
  input  logic           head_done,

  input  logic           free_valid,
  input  logic [6:0]     free_slot,
  output logic [127:0]   outstanding_slots
);

  function automatic logic [15:0] first_set(input logic [15:0] request);
    logic [15:0] below;
    below = request;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~(below << 1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // blocks between pick and their last W beat, in issue order
  logic [3:0][6:0]   ring_slot;
  logic [3:0]        ring_decided;
  logic [3:0]        ring_discard;
  logic [3:0][7:0]   ring_qp;
  logic [2:0]        alloc_pointer;
  logic [2:0]        lookup_pointer;
  logic [2:0]        read_pointer;
  logic [2:0]        head_pointer;

  logic [127:0]      verified_map;
  logic [2:0]        scan_group;
  logic [4:0]        scan_from;
  logic [2:0]        beat_count;
  logic              lookup_granted;
  logic              lookup_due;

  logic              ring_full;
  logic [15:0]       window;
  logic [15:0]       window_first;
  logic              window_hit;
  logic [3:0]        window_index;
  logic              pick_valid;
  logic [6:0]        pick_slot;
  logic              park_arrival;
  logic              lookup_start;
  logic              discard;

  // The scan visits the verified map 16 slots at a time and resumes where it stopped.
  // An arriving slot is taken at once when the scan window is empty.
  assign ring_full = (alloc_pointer - head_pointer) == 3'd4;
  assign window = verified_map[16*scan_group +: 16] & (16'hFFFF << scan_from);
  assign window_first = first_set(window);
  assign window_hit = |window;
  assign window_index = encode(window_first);
  assign pick_valid = !ring_full && (window_hit || vfy_valid);
  assign pick_slot = window_hit ? {scan_group, window_index} : vfy_slot;
  assign park_arrival = vfy_valid && !(pick_valid && !window_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      verified_map <= '0;
      scan_group <= '0;
      scan_from <= '0;
    end else begin
      verified_map <= (verified_map | (park_arrival ? (128'd1 << vfy_slot) : '0))
                      & ~((pick_valid && window_hit) ? (128'(window_first) << {scan_group, 4'd0}) : '0);
      if (!window_hit) begin
        scan_group <= scan_group + 3'd1;
        scan_from <= '0;
      end else if (pick_valid) begin
        scan_from <= {1'b0, window_index} + 5'd1;
      end
    end
  end

  // tracker word lookup, one at a time, only when the AW register and the outstanding FIFO can take it
  assign lookup_start = !bt_rd_req && !lookup_granted && !lookup_due && issue_ready
                        && ((lookup_pointer != alloc_pointer) || pick_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      bt_rd_req <= 1'b0;
      lookup_granted <= 1'b0;
      lookup_due <= 1'b0;
    end else begin
      bt_rd_req <= (bt_rd_req && !bt_rd_gnt) || lookup_start;
      lookup_granted <= bt_rd_req && bt_rd_gnt;
      lookup_due <= lookup_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      bt_rd_slot <= (lookup_pointer == alloc_pointer) ? pick_slot : ring_slot[lookup_pointer[1:0]];
    end
  end

  // A block of a queue pair in error is read out and dropped with no AW. The AW and FIFO fields
  // load with the tracker word and the issue follows a cycle later, which keeps the error map
  // lookup off the AW and FIFO enables.
  assign discard = qp_error_map[bt_rd_qp];
  assign issue_load = bt_rd_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= bt_rd_valid && !discard;
    end
  end
  assign issue_slot = ring_slot[lookup_pointer[1:0]];
  assign issue_qp = bt_rd_qp;
  assign issue_block = bt_rd_block;
  assign issue_addr = bt_rd_addr;

  // ring
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      lookup_pointer <= '0;
      read_pointer <= '0;
      head_pointer <= '0;
      beat_count <= '0;
      ring_decided <= '0;
    end else begin
      if (pick_valid) begin
        alloc_pointer <= alloc_pointer + 3'd1;
      end
      if (bt_rd_valid) begin
        lookup_pointer <= lookup_pointer + 3'd1;
      end
      if (read_grant) begin
        beat_count <= beat_count + 3'd1;
      end
      if (read_grant && beat_count == 3'd7) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (head_done) begin
        head_pointer <= head_pointer + 3'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (pick_valid && alloc_pointer[1:0] == 2'(i)) begin
          ring_decided[i] <= 1'b0;
        end else if (bt_rd_valid && lookup_pointer[1:0] == 2'(i)) begin
          ring_decided[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pick_valid && alloc_pointer[1:0] == 2'(i)) begin
        ring_slot[i] <= pick_slot;
      end
      if (bt_rd_valid && lookup_pointer[1:0] == 2'(i)) begin
        ring_discard[i] <= discard;
        ring_qp[i] <= bt_rd_qp;
      end
    end
  end

  assign read_valid = read_pointer != alloc_pointer;
  assign read_slot = ring_slot[read_pointer[1:0]];
  assign read_beat = beat_count;

  assign head_decided = (head_pointer != alloc_pointer) && ring_decided[head_pointer[1:0]];
  assign head_discard = ring_discard[head_pointer[1:0]];
  assign head_qp = ring_qp[head_pointer[1:0]];
  assign head_slot = ring_slot[head_pointer[1:0]];

  // slots verified and not yet freed
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_slots <= '0;
    end else begin
      outstanding_slots <= (outstanding_slots | (vfy_valid ? (128'd1 << vfy_slot) : '0)) & ~(free_valid ? (128'd1 << free_slot) : '0);
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(free_valid && !outstanding_slots[free_slot]))
        else $error("slot %0d freed twice or never verified", free_slot);
      assert (!(vfy_valid && outstanding_slots[vfy_slot]))
        else $error("slot %0d verified while outstanding", vfy_slot);
      assert (bt_rd_valid == lookup_due)
        else $error("block tracker word not 2 cycles after its grant");
      assert (!(head_done && !head_decided))
        else $error("block finished before its decision");
    end
  end

endmodule

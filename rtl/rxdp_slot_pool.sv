module rxdp_slot_pool (
  input  logic       clk,
  input  logic       reset,
  input  logic       take_valid,
  input  logic       take_index,
  input  logic [6:0] take_slot,
  input  logic       release_valid,
  input  logic [6:0] release_slot,
  input  logic       dead_valid,
  input  logic [6:0] dead_slot,
  input  logic       parked_valid,
  input  logic [6:0] parked_slot,
  output logic [6:0] ready_slot [2],
  output logic [7:0] free_slots
);

  // three free slots are taken out of the map ahead of use, so an item picks
  // its slot from a register instead of a 128-bit priority encoder
  localparam int READY = 3;

  logic [127:0] free_map;
  logic [127:0] lowest_onehot;
  logic [127:0] release_mask;
  logic [127:0] dead_mask;
  logic [127:0] parked_mask;
  logic         lowest_found;
  logic [6:0]   lowest_slot;
  logic [6:0]   queue [READY];
  logic [6:0]   queue_next [READY];
  logic [1:0]   queue_count;
  logic [1:0]   kept_count;
  logic         refill;
  logic [127:0] search_map;
  logic         pending_valid;
  logic [6:0]   pending_slot;
  logic [127:0] pending_onehot;
  logic         taken;
  logic [7:0]   free_count;

  // the next free slot is found a cycle ahead, leaving out the one found before
  assign search_map = free_map & ~(pending_valid ? pending_onehot : '0);

  rxdp_first_set #(.WIDTH(128)) u_lowest (
    .bits   (search_map),
    .found  (lowest_found),
    .onehot (lowest_onehot),
    .index  (lowest_slot)
  );

  assign ready_slot[0] = queue[0];
  assign ready_slot[1] = queue[1];

  // the count follows a take one cycle later, so the take is settled here
  assign free_slots = free_count - 8'(taken);

  always_comb begin
    release_mask = '0;
    dead_mask = '0;
    parked_mask = '0;
    release_mask[release_slot] = release_valid;
    dead_mask[dead_slot] = dead_valid;
    parked_mask[parked_slot] = parked_valid;
  end

  // remove the taken entry, then append the lowest free slot
  always_comb begin
    for (int entry = 0; entry < READY; entry++) begin
      queue_next[entry] = queue[entry];
    end
    if (take_valid && !take_index) begin
      queue_next[0] = queue[1];
      queue_next[1] = queue[2];
    end else if (take_valid) begin
      queue_next[1] = queue[2];
    end
    kept_count = queue_count - 2'(take_valid);
    refill = pending_valid && (kept_count != 2'(READY));
    if (refill) begin
      queue_next[kept_count] = pending_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      pending_valid <= 1'b0;
      pending_slot <= '0;
      pending_onehot <= '0;
      free_count <= 8'd128;
      taken <= 1'b0;
      queue_count <= '0;
      for (int entry = 0; entry < READY; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      free_map <= (free_map & ~(refill ? pending_onehot : '0)) | release_mask | dead_mask | parked_mask;
      if (!pending_valid || refill) begin
        pending_valid <= lowest_found;
        pending_slot <= lowest_slot;
        pending_onehot <= lowest_onehot;
      end
      taken <= take_valid;
      free_count <= free_count + 8'(release_valid) + 8'(dead_valid) + 8'(parked_valid) - 8'(taken);
      queue_count <= kept_count + 2'(refill);
      for (int entry = 0; entry < READY; entry++) begin
        queue[entry] <= queue_next[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!take_valid || (2'(take_index) < queue_count))
        else $error("slot taken from an empty ready queue");
      assert (!take_valid || (take_slot == queue[2'(take_index)]))
        else $error("slot %0d taken is not the ready slot %0d", take_slot, queue[2'(take_index)]);
      assert (!release_valid || !free_map[release_slot])
        else $error("slot %0d released by write-out while free", release_slot);
      assert (!dead_valid || !free_map[dead_slot])
        else $error("slot %0d of a purged entry already free", dead_slot);
      assert (!parked_valid || !free_map[parked_slot])
        else $error("parked slot %0d already free", parked_slot);
      assert (((release_mask & dead_mask) | (release_mask & parked_mask) | (dead_mask & parked_mask)) == '0)
        else $error("one slot freed twice in a cycle");
      assert (!pending_valid || free_map[pending_slot])
        else $error("slot %0d found for the ready queue is no longer free", pending_slot);
      for (int entry = 0; entry < READY; entry++) begin
        assert (!(2'(entry) < queue_count) || !free_map[queue[entry]])
          else $error("ready slot %0d still in the free map", queue[entry]);
        assert (!(2'(entry) < queue_count) || !(release_valid && (release_slot == queue[entry]))
                && !(dead_valid && (dead_slot == queue[entry])) && !(parked_valid && (parked_slot == queue[entry])))
          else $error("ready slot %0d freed again", queue[entry]);
      end
    end
  end

endmodule

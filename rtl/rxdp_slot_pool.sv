module rxdp_slot_pool (
  input  logic       clk,
  input  logic       reset,
  input  logic       take_valid,
  input  logic [6:0] take_slot,
  input  logic       release_valid,
  input  logic [6:0] release_slot,
  input  logic       dead_valid,
  input  logic [6:0] dead_slot,
  input  logic       parked_valid,
  input  logic [6:0] parked_slot,
  output logic [6:0] lowest_slot,
  output logic [6:0] highest_slot,
  output logic [7:0] free_count
);

  logic [127:0] free_map;
  logic [127:0] reversed_map;
  logic [127:0] take_mask;
  logic [127:0] release_mask;
  logic [127:0] dead_mask;
  logic [127:0] parked_mask;
  logic         lowest_found;
  logic [6:0]   reversed_index;

  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      reversed_map[slot] = free_map[127-slot];
    end
  end

  rxdp_first_set #(.WIDTH(128)) u_lowest (
    .bits   (free_map),
    .found  (lowest_found),
    .onehot (),
    .index  (lowest_slot)
  );

  rxdp_first_set #(.WIDTH(128)) u_highest (
    .bits   (reversed_map),
    .found  (),
    .onehot (),
    .index  (reversed_index)
  );

  assign highest_slot = ~reversed_index;

  always_comb begin
    take_mask = '0;
    release_mask = '0;
    dead_mask = '0;
    parked_mask = '0;
    take_mask[take_slot] = take_valid;
    release_mask[release_slot] = release_valid;
    dead_mask[dead_slot] = dead_valid;
    parked_mask[parked_slot] = parked_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      free_count <= 8'd128;
    end else begin
      free_map <= (free_map & ~take_mask) | release_mask | dead_mask | parked_mask;
      free_count <= free_count + 8'(release_valid) + 8'(dead_valid) + 8'(parked_valid) - 8'(take_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!take_valid || free_map[take_slot])
        else $error("slot %0d taken while in use", take_slot);
      assert (!take_valid || lowest_found)
        else $error("slot taken from an empty pool");
      assert (!release_valid || !free_map[release_slot])
        else $error("slot %0d released by write-out while free", release_slot);
      assert (!dead_valid || !free_map[dead_slot])
        else $error("slot %0d of a purged entry already free", dead_slot);
      assert (!parked_valid || !free_map[parked_slot])
        else $error("parked slot %0d already free", parked_slot);
      assert (((release_mask & dead_mask) | (release_mask & parked_mask) | (dead_mask & parked_mask)) == '0)
        else $error("one slot freed twice in a cycle");
    end
  end

endmodule

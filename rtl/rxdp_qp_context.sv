module rxdp_qp_context (
  input  logic        clk,
  input  logic        reset,
  input  logic        hdr_valid,
  input  logic [7:0]  hdr_qp,
  input  logic        pop,
  output logic [7:0]  head_qp,
  output logic [7:0]  head_qp_next,
  output logic [63:0] head_word,
  output logic [63:0] head_word_next,
  output logic [2:0]  prefetch_count,
  output logic        head_reload_valid,
  output logic [35:0] head_reload_state,
  output logic        reload_read,
  output logic [6:0]  reload_slot,
  input  logic [63:0] reload_word,
  input  logic        park_write_done,
  input  logic [7:0]  park_write_qp,
  input  logic [6:0]  park_write_slot,
  input  logic [35:0] park_write_state,
  input  logic [7:0]  query_qp,
  output logic        query_in_flight,
  input  logic        gen_valid,
  input  logic [7:0]  gen_qp,
  input  logic [63:0] gen_word,
  output logic [2:0]  queue_count,
  input  logic        ctxq_req,
  input  logic [7:0]  ctxq_qp,
  output logic        ctxq_gnt,
  output logic        ctxq_valid,
  output logic [2:0]  ctxq_cause,
  output logic [23:0] ctxq_psn,
  input  logic        access_read_req,
  input  logic [7:0]  access_read_qp,
  output logic        access_read_gnt,
  output logic        access_data_valid,
  output logic [63:0] access_data_word,
  output logic        init_done
);

  localparam int DEPTH = 4;
  localparam logic [1:0] RETURN_PREFETCH = 2'd1;
  localparam logic [1:0] RETURN_CTXQ = 2'd2;
  localparam logic [1:0] RETURN_ACCESS = 2'd3;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;

  logic [7:0]  init_address;

  // write queue, oldest entry first
  logic [7:0]  queue_qp [DEPTH];
  logic [63:0] queue_word [DEPTH];
  logic [7:0]  queue_qp_next [DEPTH];
  logic [63:0] queue_word_next [DEPTH];
  logic        queue_pop;

  // first-beat queue, head at entry 0
  logic [7:0]       prefetch_qp [DEPTH];
  logic [63:0]      prefetch_word [DEPTH];
  logic [DEPTH-1:0] prefetch_ready;
  logic [DEPTH-1:0] reload_pending;
  logic [DEPTH-1:0] reload_expected;
  logic [DEPTH-1:0] reload_valid;
  logic [35:0]      reload_state [DEPTH];
  logic [7:0]       updated_qp [DEPTH];
  logic [63:0]      updated_word [DEPTH];
  logic [DEPTH-1:0] updated_ready;
  logic [DEPTH-1:0] updated_pending;
  logic [DEPTH-1:0] updated_expected;
  logic [DEPTH-1:0] updated_valid;
  logic [35:0]      updated_state [DEPTH];
  logic [DEPTH-1:0] parked_changed;
  logic [DEPTH-1:0] park_bypass;
  logic [2:0]       push_index;
  logic             reload_busy;
  logic [1:0]       reload_index;
  logic             reload_found;
  logic [1:0]       reload_pick;

  logic [1:0]  return_kind;
  logic [7:0]  return_qp;
  logic [1:0]  return_index;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic        forward_hit;
  logic [63:0] forward_word;
  logic [63:0] merged_word;

  // port arbitration
  assign queue_pop = init_done && !hdr_valid && (queue_count != 3'd0);
  assign ctxq_gnt = init_done && !hdr_valid && (queue_count == 3'd0) && ctxq_req;
  assign access_read_gnt = init_done && !hdr_valid && (queue_count == 3'd0) && !ctxq_req && access_read_req;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_address = hdr_qp;
    ram_wdata = queue_word[0];
    if (!init_done) begin
      ram_write = 1'b1;
      ram_address = init_address;
      ram_wdata = '0;
    end else if (hdr_valid) begin
      ram_address = hdr_qp;
    end else if (queue_pop) begin
      ram_write = 1'b1;
      ram_address = queue_qp[0];
    end else if (ctxq_gnt) begin
      ram_address = ctxq_qp;
    end else if (access_read_gnt) begin
      ram_address = access_read_qp;
    end else begin
      ram_enable = 1'b0;
    end
  end

  rxdp_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // initialization after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 8'd1;
      init_done <= (init_address == 8'd255);
    end
  end

  // read return: the newest pending write of the queue pair wins over the RAM
  always_comb begin
    forward_hit = 1'b0;
    forward_word = ram_rdata;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if ((3'(entry) < queue_count) && (queue_qp[entry] == return_qp)) begin
        forward_hit = 1'b1;
        forward_word = queue_word[entry];
      end
    end
    if (gen_valid && (gen_qp == return_qp)) begin
      merged_word = gen_word;
    end else if (forward_hit) begin
      merged_word = forward_word;
    end else begin
      merged_word = ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_kind <= '0;
      return_qp <= '0;
      return_index <= '0;
    end else begin
      return_qp <= ram_address;
      return_index <= 2'(push_index);
      if (!init_done) begin
        return_kind <= '0;
      end else if (hdr_valid) begin
        return_kind <= RETURN_PREFETCH;
      end else if (ctxq_gnt) begin
        return_kind <= RETURN_CTXQ;
      end else if (access_read_gnt) begin
        return_kind <= RETURN_ACCESS;
      end else begin
        return_kind <= '0;
      end
    end
  end

  assign access_data_valid = (return_kind == RETURN_ACCESS);
  assign access_data_word = merged_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctxq_valid <= 1'b0;
      ctxq_cause <= '0;
      ctxq_psn <= '0;
    end else begin
      ctxq_valid <= (return_kind == RETURN_CTXQ);
      if (return_kind == RETURN_CTXQ) begin
        ctxq_cause <= merged_word[36:34];
        ctxq_psn <= merged_word[23:0];
      end
    end
  end

  // write queue
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_qp_next[entry] = queue_qp[entry];
      queue_word_next[entry] = queue_word[entry];
    end
    if (queue_pop) begin
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        queue_qp_next[entry] = queue_qp[entry+1];
        queue_word_next[entry] = queue_word[entry+1];
      end
    end
    if (gen_valid) begin
      queue_qp_next[2'(queue_count - 3'(queue_pop))] = gen_qp;
      queue_word_next[2'(queue_count - 3'(queue_pop))] = gen_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_qp[entry] <= '0;
        queue_word[entry] <= '0;
      end
    end else begin
      queue_count <= queue_count + 3'(gen_valid) - 3'(queue_pop);
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_qp[entry] <= queue_qp_next[entry];
        queue_word[entry] <= queue_word_next[entry];
      end
    end
  end

  // first-beat queue; the head sits in entry 0 so that it is read from flops
  assign head_qp = prefetch_qp[0];
  assign head_word = prefetch_word[0];
  assign head_reload_valid = reload_valid[0];
  assign head_reload_state = reload_state[0];
  assign push_index = prefetch_count - 3'(pop);

  always_comb begin
    if ((return_kind == RETURN_PREFETCH) && (return_index == 2'd0)) begin
      head_word_next = merged_word;
    end else if (gen_valid && (gen_qp == head_qp)) begin
      head_word_next = gen_word;
    end else begin
      head_word_next = head_word;
    end
  end

  always_comb begin
    if (pop) begin
      head_qp_next = (hdr_valid && (prefetch_count <= 3'd1)) ? hdr_qp : prefetch_qp[1];
    end else begin
      head_qp_next = (hdr_valid && (prefetch_count == 3'd0)) ? hdr_qp : prefetch_qp[0];
    end
  end

  always_comb begin
    query_in_flight = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if ((3'(entry) < prefetch_count) && (prefetch_qp[entry] == query_qp)) begin
        query_in_flight = 1'b1;
      end
    end
  end

  // parked-state reads for packets that may reload, oldest entry first
  always_comb begin
    reload_found = 1'b0;
    reload_pick = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (reload_pending[entry] && (3'(entry) < prefetch_count)) begin
        reload_found = 1'b1;
        reload_pick = 2'(entry);
      end
    end
  end

  assign reload_read = reload_found;
  assign reload_slot = prefetch_word[reload_pick][44:38];

  // a write that changes the parked slot makes the read state stale; a park
  // write of the entry's parked block hands its state over directly
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      parked_changed[entry] = gen_valid && prefetch_ready[entry] && (prefetch_qp[entry] == gen_qp)
                              && (gen_word[44:37] != prefetch_word[entry][44:37]);
      park_bypass[entry] = park_write_done && prefetch_ready[entry] && (prefetch_qp[entry] == park_write_qp)
                           && prefetch_word[entry][37] && (prefetch_word[entry][44:38] == park_write_slot);
    end
  end

  // every entry updated in place, then shifted down when the head leaves
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      updated_qp[entry] = prefetch_qp[entry];
      updated_word[entry] = prefetch_word[entry];
      updated_ready[entry] = prefetch_ready[entry];
      updated_pending[entry] = reload_pending[entry];
      updated_expected[entry] = reload_expected[entry];
      updated_valid[entry] = reload_valid[entry];
      updated_state[entry] = reload_state[entry];
      if (gen_valid && prefetch_ready[entry] && (prefetch_qp[entry] == gen_qp)) begin
        updated_word[entry] = gen_word;
      end
      if (reload_found && (reload_pick == 2'(entry))) begin
        updated_pending[entry] = 1'b0;
        updated_expected[entry] = 1'b1;
      end
      if (reload_busy && (reload_index == 2'(entry)) && reload_expected[entry]) begin
        updated_state[entry] = reload_word[35:0];
        updated_valid[entry] = 1'b1;
        updated_expected[entry] = 1'b0;
      end
      if ((return_kind == RETURN_PREFETCH) && (return_index == 2'(entry))) begin
        updated_word[entry] = merged_word;
        updated_ready[entry] = 1'b1;
        updated_pending[entry] = merged_word[37] && (merged_word[33:32] == STATE_ACTIVE);
        updated_valid[entry] = 1'b0;
      end
      if (park_bypass[entry]) begin
        updated_state[entry] = park_write_state;
        updated_valid[entry] = 1'b1;
        updated_pending[entry] = 1'b0;
        updated_expected[entry] = 1'b0;
      end
      if (parked_changed[entry]) begin
        updated_valid[entry] = 1'b0;
        updated_pending[entry] = 1'b0;
        updated_expected[entry] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_count <= '0;
      prefetch_ready <= '0;
      reload_pending <= '0;
      reload_expected <= '0;
      reload_valid <= '0;
      reload_busy <= 1'b0;
      reload_index <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        prefetch_qp[entry] <= '0;
        prefetch_word[entry] <= '0;
        reload_state[entry] <= '0;
      end
    end else begin
      prefetch_count <= prefetch_count + 3'(hdr_valid) - 3'(pop);
      reload_busy <= reload_found;
      reload_index <= reload_pick - 2'(pop);
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (pop && (entry < DEPTH - 1)) begin
          prefetch_qp[entry] <= updated_qp[entry+1];
          prefetch_word[entry] <= updated_word[entry+1];
          prefetch_ready[entry] <= updated_ready[entry+1];
          reload_pending[entry] <= updated_pending[entry+1];
          reload_expected[entry] <= updated_expected[entry+1];
          reload_valid[entry] <= updated_valid[entry+1];
          reload_state[entry] <= updated_state[entry+1];
        end else if (pop) begin
          prefetch_ready[entry] <= 1'b0;
          reload_pending[entry] <= 1'b0;
          reload_expected[entry] <= 1'b0;
          reload_valid[entry] <= 1'b0;
        end else begin
          prefetch_qp[entry] <= updated_qp[entry];
          prefetch_word[entry] <= updated_word[entry];
          prefetch_ready[entry] <= updated_ready[entry];
          reload_pending[entry] <= updated_pending[entry];
          reload_expected[entry] <= updated_expected[entry];
          reload_valid[entry] <= updated_valid[entry];
          reload_state[entry] <= updated_state[entry];
        end
        if (hdr_valid && (push_index == 3'(entry))) begin
          prefetch_qp[entry] <= hdr_qp;
          prefetch_ready[entry] <= 1'b0;
          reload_pending[entry] <= 1'b0;
          reload_expected[entry] <= 1'b0;
          reload_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!hdr_valid || (prefetch_count != 3'(DEPTH)) || pop)
        else $error("first-beat prefetch queue overflow");
      assert (!gen_valid || (queue_count != 3'(DEPTH)) || queue_pop)
        else $error("context write queue overflow");
      assert (!pop || (prefetch_count != 3'd0))
        else $error("first item without a first beat");
      assert (!pop || prefetch_ready[0])
        else $error("first item less than two cycles after its first beat");
      assert (!hdr_valid || init_done)
        else $error("first beat during context initialization");
      assert (!(reload_found && pop && (reload_pick == 2'd0)))
        else $error("parked-state read for a packet already leaving");
    end
  end

endmodule

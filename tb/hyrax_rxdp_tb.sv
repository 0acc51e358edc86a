module hyrax_rxdp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 8;
  localparam longint QUIET_LIMIT = 60000;
  localparam longint STALL_LIMIT = 3000;
  localparam int INIT_CYCLES = 256;
  localparam int RELEASE_CYCLES = 4;
  localparam int RESET_ACT_EDGES = 3;
  localparam int LATENCY_LIMIT = 15;
  localparam real RATE_LIMIT = 0.75;
  localparam longint PURGE_MARGIN = 16;

  // clocks and resets

  real period_ns = 0.941;
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mgmt_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // the low half takes the odd picosecond, so that the period is exact at 1 ps resolution
  initial begin
    real high_ns;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) core_clk = 1'b0;
      #(period_ns - high_ns) core_clk = 1'b1;
    end
  end

  initial begin
    #3.7;
    forever #5.0 mgmt_clk = ~mgmt_clk;
  end

  // scan_clk runs while scan_mode is low, which must leave the function untouched
  initial begin
    #1.3;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // design ports

  wire ing_tvalid;
  logic ing_tlast = 1'b0;
  wire ing_tready;
  logic [511:0] ing_tdata = '0;
  logic [63:0] ing_tkeep = '0;
  logic [47:0] ing_tuser = '0;
  wire dma_awvalid;
  logic dma_awready = 1'b0;
  wire [63:0] dma_awaddr;
  wire [7:0] dma_awlen;
  wire [2:0] dma_awsize;
  wire [1:0] dma_awburst;
  wire dma_wvalid;
  wire dma_wlast;
  wire dma_wready;
  wire [511:0] dma_wdata;
  wire [63:0] dma_wstrb;
  logic dma_bvalid = 1'b0;
  wire dma_bready;
  logic [1:0] dma_bresp = 2'b00;
  wire cpl_valid;
  logic cpl_ready = 1'b0;
  wire [63:0] cpl_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  hyrax_rxdp dut (.*);

  // run bookkeeping

  string test_name = "";
  longint cycle = 0;
  longint watchdog = 1000000;
  longint case_start = 0;
  int failures = 0;
  int bursts_checked = 0;
  int records_checked = 0;
  int register_accesses = 0;
  longint last_activity = 0;
  longint ingress_stalls = 0;
  longint write_stalls = 0;
  longint empty_beats = 0;
  int record_kinds [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    if (ing_tvalid && !ing_tready && core_rst_n)
      ingress_stalls <= ingress_stalls + 1;
    if (dma_wvalid && !dma_wready)
      write_stalls <= write_stalls + 1;
    if (dma_wvalid && dma_wready && dma_wstrb == '0)
      empty_beats <= empty_beats + 1;
  end

  always @(posedge core_clk)
    if ((ing_tvalid && ing_tready) || (dma_awvalid && dma_awready) || (dma_wvalid && dma_wready) ||
        (dma_bvalid && dma_bready) || (cpl_valid && cpl_ready))
      last_activity <= cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog expired in run %s", cycle, test_name);
      failures = failures + 1;
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("SUMMARY run %s: %0d cycles, %0d bursts and %0d records checked, %0d register accesses",
             test_name, cycle, bursts_checked, records_checked, register_accesses);
    $display("SUMMARY %0d block, %0d error and %0d resend records, %0d beats with zero strobes, %0d cycles of ingress stall (%0d inside packets), %0d of W stall",
             record_kinds[0], record_kinds[1], record_kinds[2], empty_beats, ingress_stalls, inner_stalls, write_stalls);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endfunction

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    failures = failures + 1;
    if (failures >= MAX_ERRORS)
      finish_run();
  endfunction

  // port trace for diagnosis (+trace)

  logic trace = 1'b0;

  initial
    trace = $test$plusargs("trace") != 0;

  always @(posedge core_clk) begin
    if (trace) begin
      if (ing_tvalid && ing_tready && (packet_beat == 0 || ing_tlast))
        $display("trace %0d: ingress %s beat, tuser %h", cycle, ing_tlast ? "last" : "first", ing_tuser);
      if (dma_awvalid && !aw_shown)
        $display("trace %0d: awvalid rises, address %h", cycle, dma_awaddr);
      if (dma_bvalid && dma_bready)
        $display("trace %0d: response %0d accepted", cycle, dma_bresp);
      if (cpl_valid && cpl_ready)
        $display("trace %0d: record %h", cycle, cpl_data);
    end
  end

  // payload pattern, as in the reference model

  function automatic logic [31:0] pattern_word(input logic [31:0] key, input int index);
    logic [31:0] x;
    x = key * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77 + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [511:0] pattern_beat(input logic [31:0] key, input int beat);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = pattern_word(key, 16 * beat + w);
    return data;
  endfunction

  // case tables

  logic [31:0] interval_key [int];
  logic [63:0] interval_pi [int];

  typedef struct packed {
    logic [607:0] header;
    logic [47:0] tuser;
    logic [15:0] header_length;
    logic [15:0] payload_length;
    logic [31:0] first_interval;
    logic [31:0] icrc;
    logic [31:0] gap;
    logic probe;
    logic [63:0] probe_address;
  } packet_t;

  typedef struct packed {
    logic [63:0] address;
    logic [31:0] key;
    logic [7:0] qp;
    logic [6:0] block;
    logic [1:0] kind;
    logic written;
    logic full;
    logic recorded;
  } write_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] qp;
    logic [2:0] cause;
    logic [23:0] psn;
    logic [23:0] alt;
    logic [1:0] optional;
    logic matched;
  } record_t;

  typedef struct packed {
    logic [7:0] qp;
    int count;
  } demotion_t;

  localparam logic [1:0] WRITE_REQUIRED = 2'd0;
  localparam logic [1:0] WRITE_ALLOWED = 2'd1;
  localparam logic [1:0] WRITE_NO_RECORD = 2'd2;

  packet_t ingress_queue [$];
  write_t writes [$];
  record_t records [$];
  demotion_t demotions [$];

  function automatic logic [7:0] packet_byte(input packet_t packet, input int index);
    int payload_index;
    int stream;
    int interval;
    int position;
    logic [31:0] word;
    logic [63:0] pi;
    if (index < int'(packet.header_length))
      return packet.header[8*index +: 8];
    payload_index = index - int'(packet.header_length);
    if (payload_index < int'(packet.payload_length)) begin
      stream = 8 * int'(packet.tuser[40:34]) + payload_index;
      interval = int'(packet.first_interval) + stream / 520;
      position = stream % 520;
      if (position < 512) begin
        word = pattern_word(interval_key[interval], position / 4);
        return word[8*(position%4) +: 8];
      end
      pi = interval_pi[interval];
      return pi[8*(7-(position-512)) +: 8];
    end
    payload_index = payload_index - int'(packet.payload_length);
    return packet.icrc[8*payload_index +: 8];
  endfunction

  function automatic int packet_bytes(input packet_t packet);
    return int'(packet.header_length) + int'(packet.payload_length) + 4;
  endfunction

  // optional writes after an error or purge

  function automatic void demote(input logic [7:0] qp);
    foreach (writes[i])
      if (writes[i].qp == qp && writes[i].kind == WRITE_REQUIRED && !(writes[i].written && writes[i].recorded))
        writes[i].kind = WRITE_ALLOWED;
  endfunction

  int packets_started = 0;
  int beats_accepted = 0;
  int inner_stalls = 0;

  function automatic void apply_demotions();
    demotion_t kept [$];
    foreach (demotions[i]) begin
      if (demotions[i].count <= packets_started)
        demote(demotions[i].qp);
      else
        kept.push_back(demotions[i]);
    end
    demotions = kept;
  endfunction

  // ingress driver

  packet_t current_packet;
  logic packet_active = 1'b0;
  int packet_beat = 0;
  int packet_beats = 0;
  int gap_left = 0;
  int stop_at = -1;
  logic [31:0] noise = 32'h1234_5678;

  logic measuring = 1'b0;
  longint in_first = -1;
  longint in_last = -1;
  longint in_count = 0;
  longint out_first = -1;
  longint out_last = -1;
  longint out_count = 0;
  longint window_cycles = 0;
  longint window_ready = 0;
  int window_resends = 0;
  int window_repeats = 0;

  always @(posedge core_clk)
    if (measuring) begin
      window_cycles <= window_cycles + 1;
      if (dma_wready)
        window_ready <= window_ready + 1;
    end

  logic probe_armed = 1'b0;
  logic [63:0] probe_address = '0;
  longint probe_start = 0;
  int latency_worst = -1;
  int latency_probes = 0;

  // ingress valid pattern and the offer held for the first ready cycle

  logic ingress_valid = 1'b0;
  logic ingress_open = 1'b1;
  int gap_period = 0;
  int gap_low = 0;
  int gap_chance = 0;

  assign ing_tvalid = ingress_valid && ingress_open;

  function automatic logic ingress_gap();
    return (gap_period > 0 && int'((cycle + 1) % gap_period) < gap_low) ||
           (gap_chance > 0 && $urandom_range(99) < gap_chance);
  endfunction

  // ing_tready is a register, so its first high cycle is seen only after the edge. The held beat is raised in
  // that same cycle, half a period before the edge that takes it.
  always @(negedge core_clk)
    if (!ingress_open && core_rst_n && ing_tready) begin
      ingress_open = 1'b1;
      $display("ingress: ing_tready high %0d cycles after core reset release, beat offered in that cycle",
               cycle - core_release);
    end

  function automatic logic [511:0] noise_beat(input logic [31:0] seed);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = seed ^ (32'h9E37_79B9 * 32'(w + 1));
    return data;
  endfunction

  task automatic drive_beat();
    logic [511:0] data;
    logic [63:0] keep;
    int base;
    int total;
    total = packet_bytes(current_packet);
    base = 64 * packet_beat;
    data = noise_beat(noise);
    keep = '0;
    for (int lane = 0; lane < 64; lane++) begin
      if (base + lane < total) begin
        data[8*lane +: 8] = packet_byte(current_packet, base + lane);
        keep[lane] = 1'b1;
      end
    end
    ingress_valid <= 1'b1;
    ing_tdata <= data;
    ing_tkeep <= keep;
    ing_tlast <= (packet_beat == packet_beats - 1);
    ing_tuser <= (packet_beat == 0) ? current_packet.tuser : {noise[15:0], noise};
  endtask

  always @(posedge core_clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (!core_rst_n) begin
      ingress_queue.delete();
      packet_active <= 1'b0;
      packet_active = 1'b0;
      ingress_valid <= 1'b0;
      ing_tlast <= 1'b0;
      ing_tkeep <= '0;
    end else begin
      // ing_tready may fall inside a packet once the ingress queue is full; such cycles are counted
      if (ing_tvalid && !ing_tready && packet_active && packet_beat > 0)
        inner_stalls = inner_stalls + 1;
      if (ing_tvalid && ing_tready) begin
        beats_accepted = beats_accepted + 1;
        if (measuring) begin
          if (in_first < 0)
            in_first = cycle;
          in_last = cycle;
          in_count = in_count + 1;
        end
        if (packet_beat == 0) begin
          packets_started = packets_started + 1;
          apply_demotions();
        end
        if (ing_tlast) begin
          if (current_packet.probe) begin
            probe_armed = 1'b1;
            probe_address = current_packet.probe_address;
            probe_start = cycle;
          end
          packet_active = 1'b0;
        end
        packet_beat = packet_beat + 1;
      end
      if (!(ing_tvalid && !ing_tready)) begin
        if (!packet_active && (ingress_queue.size() > 0 || sender_queue_pairs.size() > 0)) begin
          if (ingress_queue.size() == 0)
            ingress_queue.push_back(sender_pick());
          current_packet = ingress_queue.pop_front();
          packet_active = 1'b1;
          packet_beat = 0;
          packet_beats = (packet_bytes(current_packet) + 63) / 64;
          gap_left = int'(current_packet.gap);
        end
        if (packet_active && gap_left == 0 && !(stop_at >= 0 && beats_accepted >= stop_at) && !ingress_gap()) begin
          drive_beat();
        end else begin
          if (packet_active && gap_left > 0)
            gap_left = gap_left - 1;
          ingress_valid <= 1'b0;
          ing_tlast <= noise[3];
          ing_tkeep <= {2{noise}};
          ing_tdata <= noise_beat(noise);
          ing_tuser <= {noise[15:0], noise};
        end
      end
    end
  end

  function automatic logic ingress_idle();
    return ingress_queue.size() == 0 && sender_queue_pairs.size() == 0 && !packet_active && !ingress_valid;
  endfunction

  // go-back-N sender: each queue pair's packets in PSN order, queue pairs picked at random packet by packet, and a
  // queue pair sent again from the PSN of each resend record

  logic sender_loading = 1'b0;
  logic sender_used = 1'b0;
  logic [31:0] sender_random = 32'h1;
  packet_t sender_packets [256][$];
  int sender_next [256];
  int sender_queue_pairs [$];
  int sender_resends = 0;
  int sender_repeats = 0;

  function automatic void sender_clear();
    foreach (sender_packets[q]) begin
      sender_packets[q].delete();
      sender_next[q] = 0;
    end
    sender_queue_pairs.delete();
  endfunction

  function automatic packet_t sender_pick();
    int index;
    int qp;
    packet_t packet;
    sender_random = sender_random ^ (sender_random << 13);
    sender_random = sender_random ^ (sender_random >> 17);
    sender_random = sender_random ^ (sender_random << 5);
    index = int'(sender_random % 32'(sender_queue_pairs.size()));
    qp = sender_queue_pairs[index];
    packet = sender_packets[qp][sender_next[qp]];
    sender_next[qp] = sender_next[qp] + 1;
    if (sender_next[qp] == sender_packets[qp].size())
      sender_queue_pairs.delete(index);
    return packet;
  endfunction

  function automatic logic sender_resend(input int qp, input logic [23:0] psn);
    int index;
    if (sender_packets[qp].size() == 0)
      return 1'b0;
    index = -1;
    foreach (sender_packets[qp][i])
      if (sender_packets[qp][i].tuser[31:8] == psn)
        index = i;
    if (index < 0) begin
      fail($sformatf("resend record of qp %02h names psn %h, which the sender never sent", qp, psn));
      return 1'b1;
    end
    sender_resends = sender_resends + 1;
    if (index < sender_next[qp]) begin
      if (sender_next[qp] == sender_packets[qp].size())
        sender_queue_pairs.push_back(qp);
      sender_repeats = sender_repeats + sender_next[qp] - index;
      sender_next[qp] = index;
    end
    return 1'b1;
  endfunction

  // a first beat held at the head of the ingress queue lets at most the queue's two beats in at the port
  function automatic void check_held(input int limit);
    if (beats_accepted > limit)
      fail($sformatf("%0d ingress beats accepted while a first beat had to wait, at most %0d expected",
                     beats_accepted, limit));
  endfunction

  // DMA engine model

  int aw_mode = 0;
  int w_mode = 0;
  int b_delay = 0;
  int cpl_mode = 0;
  int wready_drops = 0;
  longint last_drop = 0;
  logic [63:0] error_addresses [$];
  logic [63:0] hold_addresses [$];
  logic release_held = 1'b0;

  typedef struct packed {
    logic [63:0] address;
    logic error;
    logic hold;
  } address_t;

  typedef struct packed {
    logic [63:0] address;
    logic [1:0] response;
    logic hold;
    longint due;
  } response_t;

  typedef struct packed {
    logic [8*512-1:0] data;
    logic [8*64-1:0] strobe;
  } burst_t;

  logic aw_shown = 1'b0;
  logic aw_taken = 1'b0;
  logic w_shown = 1'b0;
  logic w_taken = 1'b0;
  int outstanding = 0;
  address_t aw_queue [$];
  burst_t w_queue [$];
  response_t b_queue [$];
  burst_t w_current;
  int w_beat = 0;

  function automatic logic ready_draw(input int mode);
    if (mode == 0)
      return 1'b1;
    if (mode >= 255)
      return 1'b0;
    return ($urandom_range(99) >= mode);
  endfunction

  function automatic int take_address(ref logic [63:0] list [$], input logic [63:0] address);
    foreach (list[i])
      if (list[i] == address) begin
        list.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic string describe(input write_t entry);
    return $sformatf("qp %02h block %0d address %h key %h", entry.qp, entry.block, entry.address, entry.key);
  endfunction

  function automatic void check_burst(input logic [63:0] address, input burst_t burst);
    int candidates;
    string reason;
    bursts_checked = bursts_checked + 1;
    for (int beat = 0; beat < 8; beat++) begin
      logic [63:0] strobe;
      strobe = burst.strobe[64*beat +: 64];
      if (strobe != '0 && strobe != '1) begin
        fail($sformatf("burst to %h beat %0d has partial strobes %h", address, beat, strobe));
        return;
      end
      // a queue pair leaves error only by a QP_PSN write, which waits for the burst to leave
      if (beat > 0 && strobe != '0 && burst.strobe[64*(beat-1) +: 64] == '0) begin
        fail($sformatf("burst to %h beat %0d has strobes after beat %0d had none", address, beat, beat - 1));
        return;
      end
    end
    if (trace) begin
      logic [7:0] shown;
      for (int beat = 0; beat < 8; beat++)
        shown[beat] = burst.strobe[64*beat] == 1'b1;
      if (shown != 8'hFF)
        $display("trace %0d: burst to %h with strobes on beats %b (7 to 0)", cycle, address, shown);
    end
    candidates = 0;
    reason = "";
    foreach (writes[i]) begin
      logic good;
      logic full;
      if (writes[i].address != address || writes[i].written)
        continue;
      candidates = candidates + 1;
      good = 1'b1;
      full = 1'b1;
      for (int beat = 0; beat < 8 && good; beat++) begin
        if (burst.strobe[64*beat +: 64] == '0) begin
          full = 1'b0;
          if (writes[i].kind == WRITE_REQUIRED) begin
            good = 1'b0;
            reason = $sformatf("beat %0d has zero strobes for a required write of %s", beat, describe(writes[i]));
          end
        end else begin
          logic [511:0] expected;
          expected = pattern_beat(writes[i].key, beat);
          if (burst.data[512*beat +: 512] != expected) begin
            good = 1'b0;
            reason = $sformatf("beat %0d data differs from %s: lanes 7..0 %h, expected %h", beat, describe(writes[i]),
                               burst.data[512*beat +: 64], expected[63:0]);
          end
        end
      end
      if (good) begin
        writes[i].written = 1'b1;
        writes[i].full = full;
        return;
      end
    end
    if (candidates == 0)
      fail($sformatf("unexpected burst to %h (strobes of beat 0 %h)", address, burst.strobe[63:0]));
    else
      fail($sformatf("burst to %h matches none of %0d expected writes: %s", address, candidates, reason));
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      w_beat = 0;
      outstanding = 0;
      dma_awready <= 1'b0;
      wready_base <= 1'b0;
      dma_bvalid <= 1'b0;
      dma_bresp <= 2'b00;
    end else begin
      // latency probe
      if (trace && dma_wvalid && w_beat == 0 && (!w_shown || w_taken))
        $display("trace %0d: first W beat presented, strobes %h", cycle, dma_wstrb[7:0]);
      if (probe_armed && dma_wvalid && w_beat == 0 && (!w_shown || w_taken)) begin
        logic [63:0] head;
        head = (aw_queue.size() > w_queue.size()) ? aw_queue[w_queue.size()].address : dma_awaddr;
        if (head == probe_address || probe_address == '0) begin
          int latency;
          latency = int'(cycle - probe_start);
          $display("latency probe %0d: block %h first W beat %0d cycles after the last ingress beat",
                   latency_probes, probe_address, latency);
          if (latency > latency_worst)
            latency_worst = latency;
          latency_probes = latency_probes + 1;
          probe_armed = 1'b0;
        end
      end

      // a queue pair in error gets no new burst and no new beat with strobes
      if (dma_awvalid && (!aw_shown || aw_taken) && purged_long_ago(qp_of_address(dma_awaddr)))
        fail($sformatf("write address %h issued %0d cycles after the error record of its queue pair", dma_awaddr,
                       cycle - error_seen[qp_of_address(dma_awaddr)]));
      if (dma_wvalid && (!w_shown || w_taken) && dma_wstrb != '0) begin
        logic [63:0] burst_address;
        burst_address = (aw_queue.size() > w_queue.size()) ? aw_queue[w_queue.size()].address : dma_awaddr;
        if (purged_long_ago(qp_of_address(burst_address)))
          fail($sformatf("beat %0d of the burst to %h has strobes %0d cycles after the error record of its queue pair",
                         w_beat, burst_address, cycle - error_seen[qp_of_address(burst_address)]));
        if (after_error_response(qp_of_address(burst_address), 2))
          fail($sformatf("beat %0d of the burst to %h shown with strobes %0d cycles after the error response of its queue pair",
                         w_beat, burst_address, cycle - error_response_at[qp_of_address(burst_address)]));
      end
      aw_shown = dma_awvalid;
      aw_taken = dma_awvalid && dma_awready;
      w_shown = dma_wvalid;
      w_taken = dma_wvalid && dma_wready;

      // address channel
      if (dma_awvalid && dma_awready) begin
        address_t entry;
        entry.address = dma_awaddr;
        entry.error = take_address(error_addresses, dma_awaddr) != 0;
        entry.hold = take_address(hold_addresses, dma_awaddr) != 0;
        aw_queue.push_back(entry);
        outstanding = outstanding + 1;
        if (outstanding > 16)
          fail($sformatf("%0d bursts outstanding", outstanding));
      end

      // data channel
      if (dma_wvalid && dma_wready) begin
        if (measuring) begin
          if (out_first < 0)
            out_first = cycle;
          out_last = cycle;
          out_count = out_count + 1;
        end
        w_current.data[512*w_beat +: 512] = dma_wdata;
        w_current.strobe[64*w_beat +: 64] = dma_wstrb;
        if (dma_wlast != (w_beat == 7))
          fail($sformatf("dma_wlast is %0d on beat %0d of a burst", dma_wlast, w_beat));
        w_beat = w_beat + 1;
        if (w_beat == 8) begin
          w_queue.push_back(w_current);
          w_beat = 0;
          w_bursts = w_bursts + 1;
        end
      end

      // pair bursts with addresses
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address_t entry;
        burst_t burst;
        response_t response;
        entry = aw_queue.pop_front();
        burst = w_queue.pop_front();
        check_burst(entry.address, burst);
        response.address = entry.address;
        response.response = entry.error ? 2'b10 : 2'b00;
        response.hold = entry.hold;
        response.due = cycle + ((b_delay > 0) ? longint'($urandom_range(b_delay)) : 0);
        b_queue.push_back(response);
      end

      // response channel, in order
      if (dma_bvalid && dma_bready) begin
        response_t entry;
        int qp;
        entry = b_queue.pop_front();
        outstanding = outstanding - 1;
        qp = qp_of_address(entry.address);
        if (qp >= 0 && dma_bresp != 2'b00 && error_response_at[qp] < 0)
          error_response_at[qp] = cycle;
        else if (qp >= 0 && dma_bresp == 2'b00 && after_error_response(qp, 0))
          forbid_record(entry.address);
      end
      if (release_held)
        foreach (b_queue[i])
          b_queue[i].hold = 1'b0;
      if (b_queue.size() > 0 && !b_queue[0].hold && b_queue[0].due <= cycle) begin
        dma_bvalid <= 1'b1;
        dma_bresp <= b_queue[0].response;
      end else begin
        dma_bvalid <= 1'b0;
        dma_bresp <= noise[5:4];
      end

      // ready for the next cycle
      dma_awready <= ready_draw(aw_mode);
      if (wready_drops > 0 && dma_wvalid && dma_wready && w_beat >= 2 && w_beat <= 5 && cycle - last_drop > 20) begin
        wready_base <= 1'b0;
        wready_drops = wready_drops - 1;
        last_drop = cycle;
      end else begin
        wready_base <= ready_draw(w_mode) && !(ready_period > 0 && int'((cycle + 1) % ready_period) < ready_low);
      end
    end
  end

  // dma_wready cuts on a shown beat at a chosen burst position (8 sweeps 0 to 7), one a burst

  logic wready_base = 1'b0;
  logic wready_cut = 1'b0;
  int ready_period = 0;
  int ready_low = 0;
  int w_bursts = 0;
  int cuts_left = 0;
  int cut_position = 0;
  int cut_length = 1;
  int cut_cycles = 0;
  int cut_burst = -1;
  int cuts_made [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  assign dma_wready = wready_base && !wready_cut;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      wready_cut = 1'b0;
      cuts_left = 0;
    end else if (wready_cut) begin
      cut_cycles = cut_cycles - 1;
      if (cut_cycles == 0)
        wready_cut = 1'b0;
    end else if (cuts_left > 0 && dma_wvalid && wready_base && cut_burst != w_bursts &&
                 w_beat == ((cut_position == 8) ? (cuts_made.sum() % 8) : cut_position)) begin
      wready_cut = 1'b1;
      cut_cycles = cut_length;
      cut_burst = w_bursts;
      cuts_made[w_beat] = cuts_made[w_beat] + 1;
      cuts_left = cuts_left - 1;
    end
  end

  function automatic void report_cuts();
    if (cuts_left > 0) begin
      string where;
      where = (cut_position == 8) ? "at each position in turn" : $sformatf("at beat position %0d", cut_position);
      fail($sformatf("%0d dma_wready cuts %s not made", cuts_left, where));
    end
    if (cuts_made.sum() > 0)
      $display("dma_wready cuts of %0d cycles by beat position 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", cut_length,
               cuts_made[0], cuts_made[1], cuts_made[2], cuts_made[3], cuts_made[4], cuts_made[5], cuts_made[6],
               cuts_made[7]);
    cuts_left = 0;
    foreach (cuts_made[i])
      cuts_made[i] = 0;
  endfunction

  function automatic logic dma_idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && w_beat == 0 &&
           !dma_awvalid && !dma_wvalid && !dma_bvalid;
  endfunction

  // completion sink

  longint error_seen [256];

  initial
    foreach (error_seen[q])
      error_seen[q] = -1;

  function automatic int qp_of_address(input logic [63:0] address);
    foreach (writes[i])
      if (writes[i].address == address)
        return int'(writes[i].qp);
    return -1;
  endfunction

  // A DMA error response puts its queue pair in error at once: responses accepted after it earn no block record,
  // and beats first shown from the second cycle after it carry zero strobes (the queue pair is in error in the
  // cycle before). A QP_PSN write to the queue pair that is still under way may clear the error at any time.
  logic error_response_rule = 1'b0;
  longint error_response_at [256];

  initial
    foreach (error_response_at[q])
      error_response_at[q] = -1;

  function automatic logic after_error_response(input int qp, input int delay);
    return error_response_rule && qp >= 0 && error_response_at[qp] >= 0 && cycle >= error_response_at[qp] + delay &&
           !(request_busy() && request_write && request_address == 16'h1000 + 16'(8 * qp));
  endfunction

  function automatic void forbid_record(input logic [63:0] address);
    foreach (writes[i])
      if (writes[i].address == address && writes[i].written && !writes[i].recorded) begin
        writes[i].kind = WRITE_NO_RECORD;
        return;
      end
  endfunction

  function automatic logic purged_long_ago(input int qp);
    return qp >= 0 && error_seen[qp] >= 0 && cycle - error_seen[qp] > PURGE_MARGIN;
  endfunction

  function automatic void check_record(input logic [63:0] data);
    logic [1:0] kind;
    logic [7:0] qp;
    kind = data[63:62];
    qp = data[61:54];
    records_checked = records_checked + 1;
    record_kinds[kind] = record_kinds[kind] + 1;
    if ((kind == 2'd0 && data[46:32] != '0) || (kind == 2'd1 && (data[53:51] != '0 || data[23:0] != '0)) ||
        (kind == 2'd2 && (data[53:48] != '0 || data[23:0] != '0)))
      fail($sformatf("record %h has bits set outside its fields", data));
    if (kind == 2'd0) begin
      foreach (writes[i]) begin
        if (writes[i].qp == qp && writes[i].block == data[53:47] && writes[i].address[40:9] == data[31:0] &&
            writes[i].written && writes[i].full && !writes[i].recorded && writes[i].kind != WRITE_NO_RECORD) begin
          writes[i].recorded = 1'b1;
          return;
        end
      end
      fail($sformatf("unexpected block record %h (qp %02h block %0d reference tag %h)", data, qp, data[53:47],
                     data[31:0]));
      return;
    end
    if (kind == 2'd3) begin
      fail($sformatf("record %h has kind 3", data));
      return;
    end
    if (kind == 2'd2 && sender_resend(int'(qp), data[47:24]))
      return;
    foreach (records[i]) begin
      if (records[i].matched || records[i].kind != kind || records[i].qp != qp)
        continue;
      if (kind == 2'd1 && records[i].cause != data[50:48])
        continue;
      if (records[i].optional != 2'd2 && data[47:24] != records[i].psn && data[47:24] != records[i].alt)
        continue;
      records[i].matched = 1'b1;
      if (kind == 2'd1)
        error_seen[qp] = cycle;
      return;
    end
    begin
      string what;
      what = (kind == 2'd1) ? "error" : "resend";
      fail($sformatf("unexpected %s record %h (qp %02h cause %0d psn %h)", what, data, qp, data[50:48], data[47:24]));
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cpl_ready <= 1'b0;
    end else begin
      if (cpl_valid && cpl_ready)
        check_record(cpl_data);
      cpl_ready <= ready_draw(cpl_mode);
    end
  end

  // port rules

  logic core_checks = 1'b0;
  logic core_held = 1'b0;
  longint core_fall = 0;
  longint core_release = 0;
  int core_resets = 0;

  // The engines leave reset with the pin, so a handshake shown at any edge from the pin's fall on can be taken by
  // them and then forgotten by the block.
  always @(posedge core_clk) begin
    if (core_held) begin
      if (ing_tready || dma_awvalid || dma_wvalid || dma_bready || cpl_valid) begin
        string when;
        when = $sformatf("edge %0d after the pin fell", cycle - core_fall + 1);
        if (core_rst_n)
          when = {when, $sformatf(", %0d after it rose", cycle - core_release + 1)};
        fail($sformatf("port active during core reset or initialization: %s, tready %0d awvalid %0d wvalid %0d bready %0d cpl_valid %0d",
                       when, ing_tready, dma_awvalid, dma_wvalid, dma_bready, cpl_valid));
      end
    end
  end

  property aw_stable;
    @(posedge core_clk) disable iff (!core_checks)
      dma_awvalid && !dma_awready |=> dma_awvalid && $stable(dma_awaddr) && $stable(dma_awlen) &&
                                      $stable(dma_awsize) && $stable(dma_awburst);
  endproperty

  property aw_shape;
    @(posedge core_clk) disable iff (!core_checks)
      dma_awvalid |-> dma_awlen == 8'd7 && dma_awsize == 3'd6 && dma_awburst == 2'd1 && dma_awaddr[8:0] == 9'd0;
  endproperty

  property w_stable;
    @(posedge core_clk) disable iff (!core_checks)
      dma_wvalid && !dma_wready |=> dma_wvalid && $stable(dma_wdata) && $stable(dma_wstrb) && $stable(dma_wlast);
  endproperty

  property cpl_stable;
    @(posedge core_clk) disable iff (!core_checks)
      cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_data);
  endproperty

  property ack_after_request;
    @(posedge mgmt_clk) disable iff (!mgmt_rst_n)
      $rose(reg_ack) |-> reg_req;
  endproperty

  assert property (aw_stable) else fail("write address changed or dropped while dma_awready was low");
  assert property (aw_shape) else fail($sformatf("burst shape len %0d size %0d burst %0d address %h", dma_awlen, dma_awsize, dma_awburst, dma_awaddr));
  assert property (w_stable) else fail("write data, strobes or wlast changed or dropped while dma_wready was low");
  assert property (cpl_stable) else fail("completion record changed or dropped while cpl_ready was low");
  assert property (ack_after_request) else fail("reg_ack rose without a request");

  // register requester, in the mgmt_clk domain

  typedef enum logic [1:0] {REQUEST_IDLE, REQUEST_WAIT_ACK, REQUEST_WAIT_RELEASE} request_state_t;
  request_state_t request_state = REQUEST_IDLE;
  int request_issued = 0;
  int request_taken = 0;
  int request_finished = 0;
  logic request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_result = '0;
  logic request_cancelled = 1'b0;
  int mgmt_reset_cycles = 0;

  logic requester_reset = 1'b0;

  // The requester is reset by the pin itself, so a pulse between two edges still cuts its access, and a new one
  // may be issued at once. reg_req falls at the next edge.
  always @(negedge mgmt_rst_n) begin
    requester_reset = 1'b1;
    if (request_state != REQUEST_IDLE) begin
      request_cancelled = 1'b1;
      request_finished = request_taken;
    end
  end

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n || requester_reset) begin
      requester_reset = 1'b0;
      if (!mgmt_rst_n) begin
        mgmt_reset_cycles = mgmt_reset_cycles + 1;
        if (reg_ack || (mgmt_reset_cycles > RESET_ACT_EDGES && reg_rdata != '0))
          fail($sformatf("reg_ack %0d and reg_rdata %h at edge %0d of mgmt reset", reg_ack, reg_rdata,
                         mgmt_reset_cycles));
      end
      reg_req <= 1'b0;
      if (request_state != REQUEST_IDLE && request_taken != request_finished) begin
        request_cancelled = 1'b1;
        request_finished = request_taken;
      end
      request_state <= REQUEST_IDLE;
    end else begin
      mgmt_reset_cycles = 0;
      case (request_state)
        REQUEST_IDLE: begin
          if (request_issued != request_taken) begin
            request_taken = request_issued;
            request_cancelled = 1'b0;
            reg_req <= 1'b1;
            reg_write <= request_write;
            reg_addr <= request_address;
            reg_wdata <= request_data;
            request_state <= REQUEST_WAIT_ACK;
          end
        end
        REQUEST_WAIT_ACK: begin
          if (reg_ack) begin
            if (core_held)
              fail($sformatf("register access to %h acknowledged during core reset or initialization", request_address));
            request_result = reg_rdata;
            if (request_write && request_address >= 16'h1000 && request_address < 16'h1800 && request_address[2:0] == 3'd0) begin
              error_seen[(request_address - 16'h1000) >> 3] = -1;
              error_response_at[(request_address - 16'h1000) >> 3] = -1;
            end
            reg_req <= 1'b0;
            request_state <= REQUEST_WAIT_RELEASE;
          end
        end
        default: begin
          if (!reg_ack) begin
            request_finished = request_taken;
            request_state <= REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  function automatic logic request_busy();
    return request_finished != request_issued;
  endfunction

  task automatic register_start(input logic write, input logic [15:0] address, input logic [31:0] data);
    while (request_busy())
      @(posedge mgmt_clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_issued = request_issued + 1;
    register_accesses = register_accesses + 1;
  endtask

  task automatic register_wait();
    longint start;
    start = cycle;
    while (request_busy()) begin
      @(posedge mgmt_clk);
      if (cycle - start > QUIET_LIMIT) begin
        fail($sformatf("register access to %h not acknowledged after %0d cycles", request_address, cycle - start));
        finish_run();
      end
    end
  endtask

  // resets

  function automatic void report_state(input string domain);
    string ingress;
    string access;
    ingress = (packet_active && packet_beat > 0) ? "inside a packet" : "between packets";
    access = request_busy() ? "in progress" : "idle";
    $display("%s reset asserted in cycle %0d: ingress %s (beat %0d, tvalid %0d), W at beat %0d (wvalid %0d), register access %s",
             domain, cycle, ingress, packet_beat, ing_tvalid, w_beat, dma_wvalid, access);
  endfunction

  task automatic core_reset(input int edges);
    int number;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    core_fall = cycle;
    core_held = 1'b1;
    core_checks = 1'b0;
    core_resets = core_resets + 1;
    number = core_resets;
    report_state("core");
    writes.delete();
    records.delete();
    demotions.delete();
    error_addresses.delete();
    hold_addresses.delete();
    probe_armed = 1'b0;
    foreach (error_seen[q])
      error_seen[q] = -1;
    foreach (error_response_at[q])
      error_response_at[q] = -1;
    sender_clear();
    repeat (edges) @(posedge core_clk);
    packets_started = 0;
    beats_accepted = 0;
    stop_at = -1;
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    core_release = cycle;

    // only the latest reset ends the window
    fork
      begin
        repeat (RELEASE_CYCLES + INIT_CYCLES - 2) @(posedge core_clk);
        if (core_resets == number) begin
          core_held = 1'b0;
          core_checks = 1'b1;
        end
      end
    join_none
  endtask

  task automatic mgmt_reset(input int cycles);
    @(posedge mgmt_clk);
    #2.3;
    mgmt_rst_n = 1'b0;
    report_state("mgmt");
    repeat (cycles) @(posedge mgmt_clk);
    #2.1;
    mgmt_rst_n = 1'b1;
  endtask

  // expectations

  function automatic logic satisfied(input logic report);
    int missing;
    missing = 0;
    foreach (writes[i]) begin
      if ((writes[i].kind == WRITE_REQUIRED && !(writes[i].written && writes[i].full && writes[i].recorded)) ||
          (writes[i].kind == WRITE_NO_RECORD && !writes[i].written)) begin
        missing = missing + 1;
        if (report && missing <= 6) begin
          string what;
          what = writes[i].written ? "block record" : "write";
          fail($sformatf("missing %s of %s", what, describe(writes[i])));
        end
      end
    end
    foreach (records[i]) begin
      if (records[i].optional == 2'd0 && !records[i].matched) begin
        missing = missing + 1;
        if (report && missing <= 6) begin
          string what;
          what = (records[i].kind == 2'd1) ? "error" : "resend";
          fail($sformatf("missing %s record of qp %02h cause %0d psn %h", what, records[i].qp, records[i].cause,
                         records[i].psn));
        end
      end
    end
    return missing == 0;
  endfunction

  task automatic wait_quiet(input int idle_cycles);
    longint start;
    start = cycle;
    while (!(ingress_idle() && dma_idle() && demotions.size() == 0 && satisfied(1'b0) && !cpl_valid)) begin
      @(posedge core_clk);
      // the wait is timed from the go-back-N sender's last packet
      if (sender_queue_pairs.size() > 0)
        start = cycle;
      if (cycle - start > QUIET_LIMIT || (cycle - start > STALL_LIMIT && cycle - last_activity > STALL_LIMIT)) begin
        string ingress_state;
        string dma_state;
        ingress_state = ingress_idle() ? "idle" : "waiting";
        dma_state = dma_idle() ? "idle" : "busy";
        fail($sformatf("no progress on any port for %0d cycles (ingress %s, DMA %s), outputs missing",
                       cycle - last_activity, ingress_state, dma_state));
        void'(satisfied(1'b1));
        finish_run();
      end
    end
    repeat (idle_cycles) @(posedge core_clk);
    report_cuts();
    if (!satisfied(1'b0)) begin
      void'(satisfied(1'b1));
      finish_run();
    end
    writes.delete();
    records.delete();
    sender_clear();
  endtask

  // command interpreter

  initial begin
    int fd;
    string line;
    string command;
    string path;
    logic [607:0] header;
    logic [63:0] field [6];
    packet_t packet;
    logic probe_next;
    logic [63:0] probe_next_address;
    int count;
    int start;
    string case_names [$];

    probe_next = 1'b0;
    probe_next_address = '0;
    if ($value$plusargs("test=%s", test_name) == 0) begin
      $display("ERROR: no +test=NAME given");
      failures = failures + 1;
      finish_run();
    end

    // case names, separated by commas
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        case_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    // power-on reset of both domains, with a falling edge so that the synchronizers see it
    #0.1;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_held = 1'b1;
    repeat (40) @(posedge core_clk);
    #(period_ns * 0.4);
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_release = cycle;
    repeat (RELEASE_CYCLES + INIT_CYCLES - 2) @(posedge core_clk);
    core_held = 1'b0;
    core_checks = 1'b1;

    foreach (case_names[n]) begin
      path = {"tests/cases/", case_names[n], ".txt"};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("ERROR: cannot read %s", path);
        failures = failures + 1;
        finish_run();
      end
      $display("run %s: core_clk period %0.3f ns, case %s", test_name, period_ns, path);

      // each later case starts from a core reset, and its watchdog counts from there
      if (n > 0) begin
        core_reset(RESET_ACT_EDGES + 12);
        case_start = cycle;
      end

      while ($fgets(line, fd) != 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        count = $sscanf(line, "%s %h %h %h %h %h %h %h", command, field[0], field[1], field[2], field[3], field[4],
                        field[5], header);
        if (command == "X") begin
          break;
        end else if (command == "T") begin
          watchdog = case_start + longint'(field[0]);
        end else if (command == "B") begin
          interval_key[int'(field[0])] = field[1][31:0];
          interval_pi[int'(field[0])] = field[2];
        end else if (command == "P") begin
          packet.tuser = field[0][47:0];
          packet.header_length = field[1][15:0];
          packet.payload_length = field[2][15:0];
          packet.first_interval = field[3][31:0];
          packet.icrc = field[4][31:0];
          packet.gap = field[5][31:0];
          packet.header = header;
          packet.probe = probe_next;
          packet.probe_address = probe_next_address;
          probe_next = 1'b0;
          if (sender_loading) begin
            if (sender_packets[packet.tuser[7:0]].size() == 0)
              sender_queue_pairs.push_back(int'(packet.tuser[7:0]));
            sender_packets[packet.tuser[7:0]].push_back(packet);
          end else begin
            ingress_queue.push_back(packet);
          end
        end else if (command == "L") begin
          probe_next = 1'b1;
          probe_next_address = field[0];
        end else if (command == "W") begin
          write_t entry;
          entry.address = field[0];
          entry.key = field[1][31:0];
          entry.qp = field[2][7:0];
          entry.block = field[3][6:0];
          entry.kind = field[4][1:0];
          entry.written = 1'b0;
          entry.full = 1'b0;
          entry.recorded = 1'b0;
          writes.push_back(entry);
        end else if (command == "E") begin
          record_t entry;
          entry.kind = field[0][1:0];
          entry.qp = field[1][7:0];
          entry.cause = field[2][2:0];
          entry.psn = field[3][23:0];
          entry.alt = field[4][23:0];
          entry.optional = field[5][1:0];
          entry.matched = 1'b0;
          records.push_back(entry);
        end else if (command == "D") begin
          demotion_t entry;
          entry.qp = field[0][7:0];
          entry.count = int'(field[1]);
          demotions.push_back(entry);
          apply_demotions();
        end else if (command == "RW") begin
          register_start(1'b1, field[0][15:0], field[1][31:0]);
          register_wait();
        end else if (command == "RA") begin
          register_start(1'b1, field[0][15:0], field[1][31:0]);
        end else if (command == "RB") begin
          register_start(1'b0, field[0][15:0], '0);
          do
            @(posedge mgmt_clk);
          while (!reg_req);
        end else if (command == "RJ") begin
          register_wait();
        end else if (command == "RP") begin
          if (!request_busy())
            fail($sformatf("register write to %h completed while it had to wait", request_address));
        end else if (command == "RR") begin
          register_start(1'b0, field[0][15:0], '0);
          register_wait();
          if (request_cancelled)
            fail($sformatf("register read of %h was cancelled", field[0][15:0]));
          else if ((request_result & field[2][31:0]) != field[1][31:0] && (request_result & field[2][31:0]) != field[3][31:0])
            fail($sformatf("register %h read %h, expected %h (or %h) under mask %h", field[0][15:0], request_result,
                           field[1][31:0], field[3][31:0], field[2][31:0]));
        end else if (command == "Q") begin
          wait_quiet(int'(field[0]));
        end else if (command == "C") begin
          repeat (int'(field[0])) @(posedge core_clk);
        end else if (command == "CM") begin
          repeat (int'(field[0])) @(posedge mgmt_clk);
        end else if (command == "WA") begin
          do
            @(posedge core_clk);
          while (!(dma_awvalid && !dma_awready));
        end else if (command == "WP") begin
          while (packets_started < int'(field[0]))
            @(posedge core_clk);
        end else if (command == "WB") begin
          while (beats_accepted < int'(field[0]))
            @(posedge core_clk);
        end else if (command == "WM") begin
          // the variant with ingress inside a packet stops earlier in the burst, since the reset that follows comes
          // two edges later. A line without the field keeps the previous line's field[0], so the text is tested.
          if (line.len() > 3 && line.substr(0, 2) == "WM " && field[0] != 0) begin
            do
              @(posedge core_clk);
            while (!(w_beat >= 1 && w_beat <= 4 && dma_wvalid && packet_active && packet_beat > 0));
          end else begin
            do
              @(posedge core_clk);
            while (!(w_beat >= 2 && w_beat <= 6 && dma_wvalid));
          end
        end else if (command == "WQ") begin
          int target;
          target = w_bursts + int'(field[0]);
          do
            @(posedge core_clk);
          while (!(w_bursts >= target && w_beat == int'(field[1]) && dma_wvalid));
        end else if (command == "IO") begin
          ingress_open = 1'b0;
        end else if (command == "WO") begin
          while (!ingress_open)
            @(posedge core_clk);
        end else if (command == "IG") begin
          gap_period = int'(field[0]);
          gap_low = int'(field[1]);
          gap_chance = int'(field[2]);
        end else if (command == "WG") begin
          ready_period = int'(field[0]);
          ready_low = int'(field[1]);
        end else if (command == "WD") begin
          cuts_left = int'(field[0]);
          cut_position = int'(field[1]);
          cut_length = int'(field[2]);
        end else if (command == "HB") begin
          check_held(int'(field[0]));
        end else if (command == "AB") begin
          if (beats_accepted < int'(field[0]))
            fail($sformatf("%0d ingress beats accepted, %0d expected with the reserve of staging slots free",
                           beats_accepted, int'(field[0])));
        end else if (command == "S") begin
          stop_at = int'(field[0]);
        end else if (command == "R") begin
          stop_at = -1;
        end else if (command == "DMA") begin
          aw_mode = int'(field[0]);
          w_mode = int'(field[1]);
          b_delay = int'(field[2]);
          cpl_mode = int'(field[3]);
        end else if (command == "WS") begin
          wready_drops = int'(field[0]);
        end else if (command == "BE") begin
          error_addresses.push_back(field[0]);
        end else if (command == "BH") begin
          hold_addresses.push_back(field[0]);
        end else if (command == "BO") begin
          if (outstanding != int'(field[0]))
            fail($sformatf("%0d bursts outstanding while their responses are held, %0d expected", outstanding,
                           field[0]));
        end else if (command == "BS") begin
          error_response_rule = field[0] != 0;
        end else if (command == "G") begin
          sender_loading = field[0] != 0;
          if (sender_loading) begin
            sender_used = 1'b1;
            sender_random = (field[1][31:0] == 0) ? 32'h1 : field[1][31:0];
            sender_resends = 0;
            sender_repeats = 0;
          end
        end else if (command == "BR") begin
          release_held = 1'b1;
          @(posedge core_clk);
          @(posedge core_clk);
          release_held = 1'b0;
        end else if (command == "RC") begin
          core_reset(RESET_ACT_EDGES + int'(field[0]));
        end else if (command == "RS") begin
          core_reset(int'(field[0]));
        end else if (command == "RM") begin
          mgmt_reset(int'(field[0]));
        end else if (command == "RN") begin
          @(posedge mgmt_clk);
          fork
            mgmt_reset(int'(field[0]));
          join_none
        end else if (command == "M") begin
          if (field[0] == 1) begin
            in_first = -1;
            in_count = 0;
            out_first = -1;
            out_count = 0;
            window_cycles = 0;
            window_ready = 0;
            window_resends = sender_resends;
            window_repeats = sender_repeats;
            measuring = 1'b1;
          end else if (field[0] == 2 || field[0] == 3) begin
            real in_rate;
            real out_rate;
            measuring = 1'b0;
            in_rate = (in_count == 0) ? 0.0 : real'(in_count) / real'(in_last - in_first + 1);
            out_rate = (out_count == 0) ? 0.0 : real'(out_count) / real'(out_last - out_first + 1);
            $display("throughput of phase %0d: %0d ingress beats in %0d cycles (%0.4f a cycle), %0d write beats in %0d cycles (%0.4f a cycle), dma_wready high in %0d of %0d cycles",
                     field[1], in_count, in_last - in_first + 1, in_rate, out_count, out_last - out_first + 1, out_rate,
                     window_ready, window_cycles);
            if (sender_used)
              $display("go-back-N sender in phase %0d: %0d resend records, %0d packets sent again", field[1],
                       sender_resends - window_resends, sender_repeats - window_repeats);
            if (in_count == 0 || out_count == 0)
              fail($sformatf("throughput window of phase %0d saw no ingress or no write beats", field[1]));
            if (field[0] == 3 && (in_rate < RATE_LIMIT || out_rate < RATE_LIMIT))
              fail($sformatf("phase %0d at full rate moved %0.4f beats a cycle in and %0.4f out, below %0.2f",
                             field[1], in_rate, out_rate, RATE_LIMIT));
          end else begin
            real in_rate;
            real out_rate;
            measuring = 1'b0;
            in_rate = (in_count == 0) ? 0.0 : real'(in_count) / real'(in_last - in_first + 1);
            out_rate = (out_count == 0) ? 0.0 : real'(out_count) / real'(out_last - out_first + 1);
            $display("throughput: %0d ingress beats in %0d cycles, %0d write beats in %0d cycles", in_count,
                     in_last - in_first + 1, out_count, out_last - out_first + 1);
            $display("FIGURE in_beats_per_cycle %0.4f", in_rate);
            $display("FIGURE out_beats_per_cycle %0.4f", out_rate);
            if (in_rate < RATE_LIMIT || out_rate < RATE_LIMIT)
              $display("NOTE: throughput below the %0.2f beats per cycle required", RATE_LIMIT);
          end
        end else if (command == "F") begin
          if (latency_probes == 0) begin
            fail("no latency probe completed");
          end else begin
            $display("FIGURE latency_cycles %0d", latency_worst);
            if (latency_worst > LATENCY_LIMIT)
              $display("NOTE: latency %0d cycles exceeds the %0d allowed", latency_worst, LATENCY_LIMIT);
          end
        end else begin
          fail($sformatf("unknown case command: %s", line));
        end
        if (probe_armed && cycle - probe_start > 1000) begin
          fail($sformatf("no W beat for the latency probe of %h", probe_address));
          probe_armed = 1'b0;
        end
      end
      $fclose(fd);
      wait_quiet(200);
    end
    finish_run();
  end

endmodule

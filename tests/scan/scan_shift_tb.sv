module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MARGIN = 128;
  localparam real HALF_PERIOD = 5.0;

  // shift mode, functional clocks held low

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mgmt_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic ing_tvalid = 1'b0;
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
  logic dma_wready = 1'b0;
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

  // chain list from the database

  int length [16];
  int invert [16];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int count;
    int chain;
    int inverters;
    int latches;
    int gates;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift FAIL: no +chains= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift FAIL: cannot open %s", path);
    if ($fscanf(file, "chains %d\n", count) != 1 || count != $bits(scan_out))
      $fatal(1, "scan shift FAIL: %s lists %0d chains, the top has %0d", path, count, $bits(scan_out));
    for (int i = 0; i < count; i++) begin
      if ($fscanf(file, "chain %d length %d invert %d inverters %d latches %d gates %d\n",
                  chain, length[i], invert[i], inverters, latches, gates) != 6 || chain != i || length[i] < 1)
        $fatal(1, "scan shift FAIL: line for chain %0d missing or malformed in %s", i, path);
      if (length[i] > longest)
        longest = length[i];
    end
    $fclose(file);
  endtask

  // stimulus and check

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  logic [15:0] level = 16'h5a3c;
  int run [16];
  logic [15:0] sent [];
  int compared [16];
  int changes [16];
  int mismatches [16];
  int failed_chains = 0;

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0] & 32'hffff);
  endfunction

  // Each chain gets runs of 1 to 32 equal bits. Fewer flops toggle per cycle than with a random word, which keeps the
  // event-driven run short, and every change between runs still shows a wrong length or inversion.
  function automatic logic [15:0] next_pattern();
    for (int i = 0; i < 16; i++) begin
      if (run[i] == 0) begin
        level[i] = ~level[i];
        run[i] = 1 + next_random() % 32;
      end
      run[i]--;
    end
    return level;
  endfunction

  initial begin
    int cycles;
    logic [15:0] earlier;
    logic [15:0] previous;
    logic expected;

    read_chains();
    cycles = longest + MARGIN;
    sent = new[cycles];

    // every clock gate latch opens while scan_clk is low
    #(4 * HALF_PERIOD);

    // Each bit is driven and the outputs are read with scan_clk low. A bit driven before edge t is seen on scan_out
    // before edge t + length.
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < 16; i++) begin
        if (t >= length[i]) begin
          earlier = sent[t - length[i]];
          expected = earlier[i] ^ invert[i][0];
          if (t > length[i]) begin
            previous = sent[t - length[i] - 1];
            if (previous[i] != earlier[i])
              changes[i]++;
          end
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, t, scan_out[i], expected);
            mismatches[i]++;
          end
        end
      end
      sent[t] = next_pattern();
      scan_in = sent[t];
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    for (int i = 0; i < 16; i++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits with %0d changes compared, %0d mismatches",
               i, length[i], invert[i], compared[i], changes[i], mismatches[i]);
      if (mismatches[i] != 0 || compared[i] < MARGIN || changes[i] < 2)
        failed_chains++;
    end
    if (failed_chains != 0)
      $fatal(1, "scan shift FAIL: %0d of 16 chains, %0d shift cycles", failed_chains, cycles);
    $display("scan shift PASS: 16 chains of %0d flops at most, %0d shift cycles", longest, cycles);
    $finish;
  end

endmodule

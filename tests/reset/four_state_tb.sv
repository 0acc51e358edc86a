module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.941;
  localparam real MGMT_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int ACT_CYCLES = 4;
  localparam int IDLE_CYCLES = 40;

  // functional mode, both resets asserted from the start

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  // clocks

  initial begin
    #(CORE_PERIOD / 2.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // scan_clk keeps running, which functional mode must ignore
  initial begin
    #1.3;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // control outputs

  localparam int CONTROLS = 8;

  function automatic string control_name(int index);
    case (index)
      0: return "ing_tready";
      1: return "dma_awvalid";
      2: return "dma_wvalid";
      3: return "dma_wlast";
      4: return "dma_bready";
      5: return "cpl_valid";
      6: return "reg_ack";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    unknown[0] = $isunknown(ing_tready);
    unknown[1] = $isunknown(dma_awvalid);
    unknown[2] = $isunknown(dma_wvalid);
    unknown[3] = $isunknown(dma_wlast);
    unknown[4] = $isunknown(dma_bready);
    unknown[5] = $isunknown(cpl_valid);
    unknown[6] = $isunknown(reg_ack);
    unknown[7] = $isunknown(scan_out);
    return unknown;
  endfunction

  function automatic int unknown_bits(logic [511:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  bit checking = 1'b0;
  real last_unknown [CONTROLS];
  int samples = 0;
  int failures [CONTROLS];

  // sampled on every falling core_clk edge, which also sees each mgmt_clk update
  always @(negedge core_clk) begin
    logic [CONTROLS-1:0] unknown;
    unknown = unknown_controls();
    if (checking)
      samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] && !checking)
        last_unknown[i] = $realtime;
      if (unknown[i] && checking) begin
        if (failures[i] == 0)
          $display("%s is X or Z at %0.3f ns", control_name(i), $realtime);
        failures[i]++;
      end
    end
  end

  initial begin
    int failed;

    // reset acts within a few edges of the slower clock, and is checked from then on
    #(ACT_CYCLES * MGMT_PERIOD);
    checking = 1'b1;
    #((RESET_CYCLES - ACT_CYCLES) * MGMT_PERIOD + 0.3);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    #(IDLE_CYCLES * MGMT_PERIOD);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (last_unknown[i] == 0.0)
        $display("%-12s X or Z on %0d of %0d checked samples, known before the check", control_name(i), failures[i],
                 samples);
      else
        $display("%-12s X or Z on %0d of %0d checked samples, last X before the check at %0.3f ns", control_name(i),
                 failures[i], samples, last_unknown[i]);
      if (failures[i] != 0)
        failed++;
    end
    $display("control outputs at the end: ing_tready %b, dma_awvalid %b, dma_wvalid %b, dma_wlast %b, dma_bready %b",
             ing_tready, dma_awvalid, dma_wvalid, dma_wlast, dma_bready);
    $display("control outputs at the end: cpl_valid %b, reg_ack %b, scan_out %h", cpl_valid, reg_ack, scan_out);
    $display("data outputs X or Z at the end: dma_awaddr %0d/64, dma_awlen %0d/8, dma_awsize %0d/3, dma_awburst %0d/2",
             unknown_bits(dma_awaddr, 64), unknown_bits(dma_awlen, 8), unknown_bits(dma_awsize, 3),
             unknown_bits(dma_awburst, 2));
    $display("data outputs X or Z at the end: dma_wdata %0d/512, dma_wstrb %0d/64, cpl_data %0d/64, reg_rdata %0d/32",
             unknown_bits(dma_wdata, 512), unknown_bits(dma_wstrb, 64), unknown_bits(cpl_data, 64),
             unknown_bits(reg_rdata, 32));
    if (failed != 0)
      $fatal(1, "four-state FAIL: %0d of %0d control outputs X or Z after reset", failed, CONTROLS);
    $display("four-state PASS: %0d control outputs known from %0.0f ns into reset to %0.0f ns after release", CONTROLS,
             ACT_CYCLES * MGMT_PERIOD, IDLE_CYCLES * MGMT_PERIOD);
    $finish;
  end

endmodule

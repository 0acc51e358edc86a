module reg_port_reset_check (
  input logic        mgmt_rst_n,

  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,

  input logic        take,
  input logic        answer,
  input logic [31:0] answer_data,

  input logic        miss_request,
  input logic        miss_ack,
  input logic        miss_write,
  input logic [15:0] miss_addr,
  input logic [31:0] miss_wdata,
  input logic [31:0] miss_rdata
);

  // Time runs in steps of the global clock. core_clk toggles every step and
  // mgmt_clk every four, and a register takes the value its input had in the
  // step before its clock rose.
  logic [2:0] phase = '0;
  logic       core_clk;
  logic       mgmt_clk;
  logic       mgmt_edge;

  always @($global_clock) begin
    phase <= phase + 3'd1;
  end

  assign core_clk = phase[0];
  assign mgmt_clk = phase[2];
  assign mgmt_edge = phase == 3'd4;

  // reset
  logic mgmt_reset;
  logic mgmt_reset_before;
  logic started = 1'b0;

  logic mgmt_requests_open;
  logic reg_req_port;
  logic reg_req_port_before;

  rxdp_reset_sync u_mgmt_reset_sync (
    .clk           (mgmt_clk),
    .reset_n       (mgmt_rst_n),
    .scan_mode     (1'b0),
    .reset         (mgmt_reset),
    .ports_open    (),
    .requests_open (mgmt_requests_open)
  );

  // the request gate as hyrax_rxdp wires it (the Makefile checks that line
  // in the top level before this proof)
  assign reg_req_port = reg_req && mgmt_requests_open;

  always @($global_clock) begin
    started <= 1'b1;
    mgmt_reset_before <= mgmt_reset;
    reg_req_port_before <= reg_req_port;
  end

  // Two copies of the port run side by side, the late one seeing the reset
  // and the gated request one step late. At an edge where either changed in
  // the step just before, each register bit of the port is taken from either
  // copy, chosen freely there and kept until the next such edge, as
  // registers with different paths and setup windows would split.
  logic        prompt_request;
  logic        prompt_held_write;
  logic [15:0] prompt_held_addr;
  logic [31:0] prompt_held_wdata;
  logic        prompt_reg_ack;
  logic [31:0] prompt_reg_rdata;
  logic        late_request;
  logic        late_held_write;
  logic [15:0] late_held_addr;
  logic [31:0] late_held_wdata;
  logic        late_reg_ack;
  logic [31:0] late_reg_rdata;

  logic        core_acknowledge = 1'b0;
  logic [31:0] core_rdata;

  rxdp_reg_port u_prompt (
    .mgmt_clk         (mgmt_clk),
    .mgmt_reset       (mgmt_reset),
    .core_clk         (core_clk),
    .reg_req          (reg_req_port),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (prompt_reg_ack),
    .reg_rdata        (prompt_reg_rdata),
    .core_request     (prompt_request),
    .held_write       (prompt_held_write),
    .held_addr        (prompt_held_addr),
    .held_wdata       (prompt_held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  rxdp_reg_port u_late (
    .mgmt_clk         (mgmt_clk),
    .mgmt_reset       (mgmt_reset_before),
    .core_clk         (core_clk),
    .reg_req          (reg_req_port_before),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (late_reg_ack),
    .reg_rdata        (late_reg_rdata),
    .core_request     (late_request),
    .held_write       (late_held_write),
    .held_addr        (late_held_addr),
    .held_wdata       (late_held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  logic        missed_request;
  logic        missed_ack;
  logic        missed_write;
  logic [15:0] missed_addr;
  logic [31:0] missed_wdata;
  logic [31:0] missed_rdata;

  always @(posedge mgmt_clk) begin
    if (mgmt_reset != mgmt_reset_before || reg_req_port != reg_req_port_before) begin
      missed_request <= miss_request;
      missed_ack <= miss_ack;
      missed_write <= miss_write;
      missed_addr <= miss_addr;
      missed_wdata <= miss_wdata;
      missed_rdata <= miss_rdata;
    end
  end

  // the port as the core and the requester see it
  logic        core_request;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  assign core_request = missed_request ? late_request : prompt_request;
  assign held_write = missed_write ? late_held_write : prompt_held_write;
  assign held_addr = (missed_addr & late_held_addr) | (~missed_addr & prompt_held_addr);
  assign held_wdata = (missed_wdata & late_held_wdata) | (~missed_wdata & prompt_held_wdata);
  assign reg_ack = missed_ack ? late_reg_ack : prompt_reg_ack;
  assign reg_rdata = (missed_rdata & late_reg_rdata) | (~missed_rdata & prompt_reg_rdata);

  // core side, taking and answering as the register file may
  typedef enum logic [1:0] {IDLE, BUSY, DONE} core_state_t;
  core_state_t core_state = IDLE;

  always @(posedge core_clk) begin
    case (core_state)
      IDLE: begin
        if (core_request && take)
          core_state <= BUSY;
      end
      BUSY: begin
        if (!core_request) begin
          core_state <= IDLE;
        end else if (answer) begin
          core_acknowledge <= 1'b1;
          core_rdata <= answer_data;
          core_state <= DONE;
        end
      end
      default: begin
        if (!core_request) begin
          core_acknowledge <= 1'b0;
          core_state <= IDLE;
        end
      end
    endcase
  end

  // requester, synchronous to mgmt_clk
  logic        reg_req_before;
  logic        reg_write_before;
  logic [15:0] reg_addr_before;
  logic [31:0] reg_wdata_before;

  always @($global_clock) begin
    reg_req_before <= reg_req;
    reg_write_before <= reg_write;
    reg_addr_before <= reg_addr;
    reg_wdata_before <= reg_wdata;
  end

  always @(*) begin
    if (started && !mgmt_edge)
      assume (reg_req == reg_req_before && reg_write == reg_write_before && reg_addr == reg_addr_before &&
              reg_wdata == reg_wdata_before);
  end

  // requester's fields while the core sees no request, so those of the access
  // that raises it
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always @(posedge mgmt_clk) begin
    if (!core_request) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // judged once a first mgmt reset has cleared both copies
  logic [2:0] settle = '0;

  always @(posedge mgmt_clk) begin
    if (!settle[2])
      settle <= settle + 3'd1;
  end

  always @(*) begin
    if (!settle[2])
      assume (!mgmt_rst_n);
  end

  always @(*) begin
    if (settle[2] && core_request)
      assert (held_write == access_write && held_addr == access_addr && held_wdata == access_wdata);
    if (settle[2] && reg_ack)
      assert (reg_rdata == core_rdata);
  end

endmodule

module rxdp_reg_port (
  input  logic        mgmt_clk,
  input  logic        mgmt_reset,
  input  logic        core_clk,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_request,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  logic request;
  logic acknowledge_sync;
  logic start;
  logic finish;

  // A new access waits until the synchronized acknowledge is low, so after a
  // mgmt reset it cannot take the acknowledge of an access the core was still
  // finishing.
  assign start = reg_req && !request && !reg_ack && !acknowledge_sync;
  assign finish = request && acknowledge_sync;

  // handshake
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held fields have no reset and do not load during one, because the core
  // may still be copying them when a mgmt reset arrives.
  always_ff @(posedge mgmt_clk) begin
    if (start && !mgmt_reset) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // read return
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

  // crossings
  rxdp_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (core_request)
  );

  rxdp_sync u_acknowledge_sync (
    .clk      (mgmt_clk),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

endmodule

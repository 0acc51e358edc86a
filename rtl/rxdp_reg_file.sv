module rxdp_reg_file
  import rxdp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         core_request,
  input  logic         held_write,
  input  logic [15:0]  held_addr,
  input  logic [31:0]  held_wdata,
  output logic         core_acknowledge,
  output logic [31:0]  core_rdata,

  input  logic         init_done,
  input  logic [255:0] qp_error_map,
  output logic [63:30] cfg_window,
  output logic [15:0]  cfg_app_tag,

  output logic         ctx_req,
  output logic         ctx_write,
  output logic [7:0]   ctx_qp,
  output logic         ctx_field,
  output logic [31:0]  ctx_wdata,
  input  logic         ctx_done,
  input  logic [31:0]  ctx_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    CONTEXT,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        accept;
  logic        global_write;

  logic        select_id;
  logic        select_status;
  logic        select_window_low;
  logic        select_window_high;
  logic        select_app_tag;
  logic        select_error_map;
  logic        select_context;
  logic [31:0] global_rdata;

  assign accept = (state == IDLE) && core_request && init_done;
  assign global_write = (state == EXECUTE) && core_request && access_write;

  // copy of the held fields, stable until the access ends
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // decode
  assign select_id = access_addr == REG_ID;
  assign select_status = access_addr == REG_STATUS;
  assign select_window_low = access_addr == REG_WINDOW_LOW;
  assign select_window_high = access_addr == REG_WINDOW_HIGH;
  assign select_app_tag = access_addr == REG_APP_TAG;
  assign select_error_map = (access_addr[15:5] == REG_ERROR_MAP[15:5]) && (access_addr[1:0] == 2'b00);
  assign select_context = (access_addr[15:11] == REG_QP_CONTEXT[15:11]) && (access_addr[1:0] == 2'b00);

  always_comb begin
    global_rdata = '0;
    if (select_id) begin
      global_rdata = DEVICE_ID;
    end
    if (select_status) begin
      global_rdata[0] = init_done;
    end
    if (select_window_low) begin
      global_rdata[31:30] = cfg_window[31:30];
    end
    if (select_window_high) begin
      global_rdata = cfg_window[63:32];
    end
    if (select_app_tag) begin
      global_rdata[15:0] = cfg_app_tag;
    end
    if (select_error_map) begin
      global_rdata = qp_error_map[32*access_addr[4:2] +: 32];
    end
  end

  // Access sequence. The request falls before the acknowledge only when a
  // mgmt reset withdraws it. The access is then cancelled, and one that
  // control completes in that same cycle is not acknowledged, so a request
  // raised after the reset never gets its result.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      core_acknowledge <= 1'b0;
      ctx_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!core_request) begin
            state <= IDLE;
          end else if (select_context) begin
            ctx_req <= 1'b1;
            state <= CONTEXT;
          end else begin
            core_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        CONTEXT: begin
          if (ctx_done || !core_request) begin
            ctx_req <= 1'b0;
            core_acknowledge <= core_request;
            if (core_request) begin
              state <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!core_request) begin
            core_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data, held while acknowledged
  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && !select_context) begin
      core_rdata <= global_rdata;
    end else if ((state == CONTEXT) && ctx_done) begin
      core_rdata <= ctx_rdata;
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_window <= '0;
      cfg_app_tag <= '0;
    end else if (global_write) begin
      if (select_window_low) begin
        cfg_window[31:30] <= access_wdata[31:30];
      end
      if (select_window_high) begin
        cfg_window[63:32] <= access_wdata;
      end
      if (select_app_tag) begin
        cfg_app_tag <= access_wdata[15:0];
      end
    end
  end

  // context accesses run from the copy
  assign ctx_write = access_write;
  assign ctx_qp = access_addr[10:3];
  assign ctx_field = access_addr[2];
  assign ctx_wdata = access_wdata;

endmodule

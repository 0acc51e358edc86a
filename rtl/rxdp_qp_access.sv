module rxdp_qp_access (
  input  logic         clk,
  input  logic         reset,
  input  logic         init_done,
  input  logic         dma_err_valid,
  input  logic [7:0]   dma_err_qp,
  output logic         dma_err_ready,
  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [7:0]   ctx_qp,
  input  logic         ctx_field,
  input  logic [31:0]  ctx_wdata,
  output logic         ctx_done,
  output logic [31:0]  ctx_rdata,
  input  logic [127:0] outstanding_slots,
  output logic [7:0]   job_qp,
  output logic         read_req,
  input  logic         read_gnt,
  input  logic         data_valid,
  input  logic [63:0]  data_word,
  input  logic         prefetch_in_flight,
  input  logic         current_active,
  input  logic [7:0]   current_qp,
  input  logic [63:0]  current_word,
  input  logic         verify_pending,
  input  logic         gen_valid,
  input  logic [7:0]   gen_qp,
  input  logic [63:0]  gen_word,
  output logic         gen_req,
  output logic [1:0]   gen_kind,
  output logic [63:0]  gen_request_word,
  output logic         base_parked_valid,
  output logic [6:0]   base_parked_slot,
  input  logic         gen_gnt
);

  localparam logic [1:0] KIND_DMA_ERROR = 2'd0;
  localparam logic [1:0] KIND_PSN_WRITE = 2'd1;
  localparam logic [1:0] KIND_RING_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_ERROR = 2'd2;
  localparam logic [2:0] CAUSE_DMA = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    READ,
    DATA,
    WRITE,
    DONE
  } step_t;

  step_t        step;
  logic [1:0]   kind;
  logic         field;
  logic [63:0]  word;
  logic [127:0] snapshot;
  logic [127:0] snapshot_left;
  logic         register_job;
  logic         cancel;
  logic         settled;
  logic [63:0]  base;
  logic         already_error;
  logic         waiting;
  logic         resume;

  assign register_job = (kind != KIND_DMA_ERROR);
  assign cancel = register_job && !ctx_req;
  assign settled = !prefetch_in_flight && !(current_active && (current_qp == job_qp)) && !verify_pending;
  assign snapshot_left = snapshot & outstanding_slots;
  assign waiting = (step == SETTLE) || (step == DRAIN);

  // the packet in flight holds the newest copy of its queue pair
  assign base = (current_active && (current_qp == job_qp)) ? current_word : word;
  assign already_error = (base[33:32] == STATE_ERROR);
  assign base_parked_valid = base[37];
  assign base_parked_slot = base[44:38];

  // A register write that waits takes DMA errors, since the blocks it waits for may need them to leave. The error
  // runs as a job of its own, and the write then settles again and takes a new set of blocks: a packet of its queue
  // pair can arrive and have its block issued while errors run back to back.
  assign dma_err_ready = ((step == IDLE) || waiting) && init_done;
  assign read_req = (step == READ) && !cancel;
  assign gen_kind = kind;
  assign gen_req = (step == WRITE) && !cancel && (register_job ? settled : !already_error);

  always_comb begin
    gen_request_word = base;
    case (kind)
      KIND_DMA_ERROR: begin
        gen_request_word[33:32] = STATE_ERROR;
        gen_request_word[36:34] = CAUSE_DMA;
        gen_request_word[44:37] = '0;
      end
      KIND_PSN_WRITE: begin
        gen_request_word[23:0] = ctx_wdata[23:0];
        gen_request_word[31:24] = '0;
        gen_request_word[33:32] = ctx_wdata[24] ? STATE_ACTIVE : STATE_IDLE;
        gen_request_word[36:34] = '0;
        gen_request_word[44:37] = '0;
        gen_request_word[63] = 1'b0;
      end
      default: begin
        gen_request_word[62:45] = ctx_wdata[17:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
      kind <= KIND_DMA_ERROR;
      field <= 1'b0;
      job_qp <= '0;
      word <= '0;
      snapshot <= '0;
      resume <= 1'b0;
      ctx_done <= 1'b0;
      ctx_rdata <= '0;
    end else begin
      ctx_done <= 1'b0;
      if (gen_valid && (gen_qp == job_qp)) begin
        word <= gen_word;
      end
      case (step)
        IDLE: begin
          if (init_done && dma_err_valid) begin
            kind <= KIND_DMA_ERROR;
            job_qp <= dma_err_qp;
            step <= READ;
          end else if (init_done && ctx_req) begin
            field <= ctx_field;
            job_qp <= ctx_qp;
            if (!ctx_write) begin
              kind <= KIND_READ;
              step <= READ;
            end else begin
              kind <= ctx_field ? KIND_RING_WRITE : KIND_PSN_WRITE;
              step <= SETTLE;
            end
          end
        end
        SETTLE: begin
          if (dma_err_valid) begin
            kind <= KIND_DMA_ERROR;
            job_qp <= dma_err_qp;
            resume <= 1'b1;
            step <= READ;
          end else if (cancel) begin
            step <= IDLE;
          end else if (settled) begin
            snapshot <= (kind == KIND_PSN_WRITE) ? outstanding_slots : '0;
            step <= DRAIN;
          end
        end
        DRAIN: begin
          snapshot <= snapshot_left;
          if (dma_err_valid) begin
            kind <= KIND_DMA_ERROR;
            job_qp <= dma_err_qp;
            resume <= 1'b1;
            step <= READ;
          end else if (cancel) begin
            step <= IDLE;
          end else if (!settled) begin
            step <= SETTLE;
          end else if (snapshot_left == '0) begin
            step <= READ;
          end
        end
        READ: begin
          if (cancel) begin
            step <= IDLE;
          end else if (read_gnt) begin
            step <= DATA;
          end
        end
        DATA: begin
          word <= data_word;
          if (cancel) begin
            step <= IDLE;
          end else if (kind == KIND_READ) begin
            ctx_done <= 1'b1;
            ctx_rdata <= field ? {data_word[31:24], 6'd0, data_word[62:45]}
                               : {3'd0, data_word[36:34], data_word[33:32], data_word[23:0]};
            step <= DONE;
          end else begin
            step <= WRITE;
          end
        end
        WRITE: begin
          if (cancel) begin
            step <= IDLE;
          end else if (register_job && !settled) begin
            step <= SETTLE;
          end else if (!register_job && (already_error || gen_gnt)) begin
            // the register file holds ctx_qp for as long as ctx_req is high
            kind <= field ? KIND_RING_WRITE : KIND_PSN_WRITE;
            job_qp <= ctx_qp;
            step <= resume ? SETTLE : IDLE;
          end else if (gen_gnt) begin
            ctx_done <= 1'b1;
            step <= DONE;
          end
        end
        DONE: begin
          if (!ctx_req) begin
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase

      // a write withdrawn during the error job is not resumed
      if (!ctx_req) begin
        resume <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((step != DATA) || data_valid)
        else $error("context read data missing");
      assert (!gen_gnt || gen_req)
        else $error("context write granted without a request");
    end
  end

endmodule

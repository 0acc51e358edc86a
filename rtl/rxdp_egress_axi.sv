module rxdp_egress_axi #(
  parameter int OUTSTANDING_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  init_done,

  output logic                  issue_ready,
  input  logic                  issue_load,
  input  logic                  issue_valid,
  input  logic [6:0]            issue_slot,
  input  logic [7:0]            issue_qp,
  input  logic [6:0]            issue_block,
  input  logic [63:0]           issue_addr,

  input  logic                  head_decided,
  input  logic                  head_discard,
  input  logic [7:0]            head_qp,
  input  logic [6:0]            head_slot,
  output logic                  head_done,

  input  logic [3:0]            capture,
  input  logic [3:0][511:0]     capture_data,
  output logic [3:0]            beat_taken,
  output logic                  write_stalled,

  input  logic [255:0]          qp_error_map,

  output logic                  dma_awvalid,
  input  logic                  dma_awready,
  output logic [63:0]           dma_awaddr,
  output logic [7:0]            dma_awlen,
  output logic [2:0]            dma_awsize,
  output logic [1:0]            dma_awburst,
  output logic                  dma_wvalid,
  input  logic                  dma_wready,
  output logic [511:0]          dma_wdata,
  output logic [63:0]           dma_wstrb,
  output logic                  dma_wlast,
  input  logic                  dma_bvalid,
  output logic                  dma_bready,
  input  logic [1:0]            dma_bresp,

  output logic                  free_valid,
  output logic [6:0]            free_slot,
  output logic                  dma_err_valid,
  output logic [7:0]            dma_err_qp,
  input  logic                  dma_err_ready,

  output logic                  record_load,
  output logic                  record_valid,
  output logic [7:0]            record_qp,
  output logic [6:0]            record_block,
  output logic [31:0]           record_tag,
  input  logic [1:0]            record_space
);

  localparam int POINTER_WIDTH = $clog2(OUTSTANDING_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic [3:0]                   captured;
  logic [2:0]                   beat_count;
  logic                         pending_free;
  logic [6:0]                   pending_slot;

  logic [1:0]                   bank;
  logic                         beat_ready;
  logic                         drop;
  logic                         send;

  // W output: two registers in turn, so that dma_wready reaches only the flags below and never a load enable
  logic [1:0][511:0]            w_data;
  logic [1:0]                   w_strobe;
  logic [1:0][7:0]              w_qp;
  logic [1:0]                   w_last;
  logic [1:0]                   w_full;
  logic                         w_fill;
  logic                         w_show;
  logic                         w_accept;
  logic [1:0]                   w_full_next;
  logic                         w_show_next;

  // The capture mux select: copies of the bank number in one-hot form, one for each 64-bit slice of the beat, so
  // that no select net reaches all 512 mux bits (run9: the binary select crossed four buffer levels, 270 ps, and
  // missed setup by 52.7 ps at w_data[59]). Synthesis keeps the copies apart because each rotates its own value;
  // keep lands on the wire, and with a shared next state the flops would still merge.
  localparam int SELECT_COPIES = 8;
  localparam int SLICE_WIDTH = 512 / SELECT_COPIES;
  (* keep *) logic [SELECT_COPIES-1:0][3:0] bank_select;
  logic [511:0]                 beat_data;

  logic [OUTSTANDING_DEPTH-1:0][6:0]    fifo_slot;
  logic [OUTSTANDING_DEPTH-1:0][7:0]    fifo_qp;
  logic [OUTSTANDING_DEPTH-1:0][6:0]    fifo_block;
  logic [OUTSTANDING_DEPTH-1:0][31:0]   fifo_tag;
  logic [POINTER_WIDTH-1:0]             fifo_head;
  logic [POINTER_WIDTH-1:0]             fifo_tail;
  logic [COUNT_WIDTH-1:0]               fifo_count;
  logic [COUNT_WIDTH-1:0]               fifo_count_next;
  logic [COUNT_WIDTH-1:0]               count_kept;
  logic [COUNT_WIDTH-1:0]               count_drained;
  logic                                 bready_next;

  logic                         response_accept;
  logic [7:0]                   response_qp;
  logic                         response_error;
  logic                         error_next;

  // queue pairs in error as write-out sees them
  logic                         error_taken;
  logic [7:0]                   error_taken_qp;
  logic [255:0]                 error_view;

  assign dma_awlen = 8'd7;
  assign dma_awsize = 3'd6;
  assign dma_awburst = 2'd1;

  // beats leave their capture registers in order, rotating over the banks
  assign bank = beat_count[1:0];
  assign beat_ready = init_done && head_decided && captured[bank];
  assign drop = beat_ready && head_discard && !(beat_count == 3'd7 && pending_free);
  assign send = beat_ready && !head_discard && !w_full[w_fill];
  assign beat_taken = (drop || send) ? (4'd1 << bank) : 4'd0;
  assign head_done = (drop || send) && beat_count == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= '0;
      beat_count <= '0;
    end else begin
      captured <= (captured & ~beat_taken) | capture;
      if (drop || send) begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SELECT_COPIES; k++) begin
      if (reset) begin
        bank_select[k] <= 4'b0001;
      end else if (drop || send) begin
        bank_select[k] <= {bank_select[k][2:0], bank_select[k][3]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 512; b++) begin
      beat_data[b] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        beat_data[b] = beat_data[b] | (capture_data[k][b] & bank_select[b / SLICE_WIDTH][k]);
      end
    end
  end

  // W output registers. A beat is loaded into the register at w_fill when that register is empty, and the port
  // shows the register at w_show. Load enables and the read mux select come from registers only; dma_wready
  // reaches the two full flags, w_show, dma_wvalid and write_stalled. A shown beat stays until it is accepted.
  assign w_accept = dma_wvalid && dma_wready;
  assign w_show_next = w_show ^ w_accept;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      w_full_next[i] = (w_full[i] && !(w_accept && w_show == 1'(i))) || (send && w_fill == 1'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_full <= '0;
      w_fill <= 1'b0;
      w_show <= 1'b0;
      dma_wvalid <= 1'b0;
      write_stalled <= 1'b0;
    end else begin
      w_full <= w_full_next;
      w_fill <= w_fill ^ send;
      w_show <= w_show_next;
      dma_wvalid <= w_full_next[w_show_next];
      write_stalled <= dma_wvalid && !dma_wready;
    end
  end

  // The data register at the fill pointer takes the selected capture register in every cycle while it is empty, so
  // its load enable comes from the pointer and the flag alone; a beat counts only once send marks the register full,
  // and a full register is never loaded.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!w_full[i] && w_fill == 1'(i)) begin
        w_data[i] <= beat_data;
      end
    end
  end

  // A waiting beat's strobes follow its queue pair's error bit until the port shows it, and stay fixed from then on.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (send && w_fill == 1'(i)) begin
        w_qp[i] <= head_qp;
        w_strobe[i] <= !error_view[head_qp];
      end else if (w_show != 1'(i)) begin
        w_strobe[i] <= w_strobe[i] && !error_view[w_qp[i]];
      end
    end
  end

  // The last-beat flags are reset, so that every framing output is known from reset on.
  always_ff @(posedge clk) begin
    if (reset) begin
      w_last <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (send && w_fill == 1'(i)) begin
          w_last[i] <= beat_count == 3'd7;
        end
      end
    end
  end

  assign dma_wdata = w_data[w_show];
  assign dma_wstrb = {64{w_strobe[w_show]}};
  assign dma_wlast = w_last[w_show];

  // AW register
  assign issue_ready = init_done && !dma_awvalid && !issue_valid && (fifo_count < COUNT_WIDTH'(OUTSTANDING_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      dma_awvalid <= 1'b0;
    end else begin
      dma_awvalid <= issue_valid || (dma_awvalid && !dma_awready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      dma_awaddr <= issue_addr;
    end
  end

  // outstanding writes in issue order
  assign response_accept = dma_bvalid && dma_bready;
  assign response_qp = fifo_qp[fifo_head];
  assign response_error = dma_bresp != 2'd0;

  // Both sums come from registers, and the late acceptance only picks one. The pick is written as AND-OR, because
  // synthesis folds a mux of two sums back into one adder behind the select.
  assign count_kept = fifo_count + COUNT_WIDTH'(issue_valid);
  assign count_drained = fifo_count - COUNT_WIDTH'(!issue_valid);
  assign fifo_count_next = ({COUNT_WIDTH{response_accept}} & count_drained)
                           | ({COUNT_WIDTH{!response_accept}} & count_kept);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (issue_valid) begin
        fifo_tail <= fifo_tail + POINTER_WIDTH'(1);
      end
      if (response_accept) begin
        fifo_head <= fifo_head + POINTER_WIDTH'(1);
      end
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      fifo_slot[fifo_tail] <= issue_slot;
      fifo_qp[fifo_tail] <= issue_qp;
      fifo_block[fifo_tail] <= issue_block;
      fifo_tag[fifo_tail] <= issue_addr[40:9];
    end
  end

  // write response, owned by the FIFO head
  assign record_load = response_accept;
  assign record_valid = response_accept && !response_error && !error_view[response_qp];
  assign record_qp = response_qp;
  assign record_block = fifo_block[fifo_head];
  assign record_tag = fifo_tag[fifo_head];
  assign error_next = (response_accept && response_error) || (dma_err_valid && !dma_err_ready);

  // dma_bready's next value, init_done && fifo_count_next != 0 && !error_next && record_space > record_valid,
  // formed so that dma_bvalid and dma_bresp pass only a few gates on their way to the register
  rxdp_response_ready #(.COUNT_WIDTH(COUNT_WIDTH)) u_response_ready (
    .init_done     (init_done),
    .bvalid        (dma_bvalid),
    .bready        (dma_bready),
    .bresp         (dma_bresp),
    .count         (fifo_count),
    .issue_valid   (issue_valid),
    .head_qp_error (error_view[response_qp]),
    .error_waiting (dma_err_valid && !dma_err_ready),
    .record_space  (record_space),
    .ready_next    (bready_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      dma_err_valid <= 1'b0;
      dma_bready <= 1'b0;
    end else begin
      dma_err_valid <= error_next;
      dma_bready <= bready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (response_accept && response_error) begin
      dma_err_qp <= response_qp;
    end
  end

  // A DMA error reaches the error map only with its context write, which can wait many cycles for a gap in the
  // packet pipeline's writes. Until then its queue pair is held in error here, by the raised error and then by a
  // copy taken when the engine accepts it. The engine takes no further error before the map holds this one.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_taken <= 1'b0;
    end else if (dma_err_valid && dma_err_ready) begin
      error_taken <= 1'b1;
    end else if (qp_error_map[error_taken_qp]) begin
      error_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dma_err_valid && dma_err_ready) begin
      error_taken_qp <= dma_err_qp;
    end
  end

  // the added bits come from registers and meet the map ahead of the lookup muxes, so the late queue pair selects
  // gain no logic
  always_comb begin
    error_view = qp_error_map;
    if (dma_err_valid) begin
      error_view[dma_err_qp] = 1'b1;
    end
    if (error_taken) begin
      error_view[error_taken_qp] = 1'b1;
    end
  end

  // A response frees its slot at once. The slot of a dropped block waits a cycle when both meet.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      pending_free <= 1'b0;
    end else begin
      free_valid <= response_accept || pending_free;
      pending_free <= (pending_free && response_accept) || (drop && beat_count == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (response_accept) begin
      free_slot <= fifo_slot[fifo_head];
    end else begin
      free_slot <= pending_slot;
    end
    if (drop && beat_count == 3'd7) begin
      pending_slot <= head_slot;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset && !$past(reset)) begin
      assert (!($past(dma_wvalid && !dma_wready) && !(dma_wvalid && dma_wdata == $past(dma_wdata)
                && dma_wlast == $past(dma_wlast) && dma_wstrb == $past(dma_wstrb))))
        else $error("W beat changed while not accepted");
      assert (!($past(dma_awvalid && !dma_awready) && !(dma_awvalid && dma_awaddr == $past(dma_awaddr))))
        else $error("AW changed while not accepted");
    end
    if (!reset) begin
      assert (!(response_accept && fifo_count == '0))
        else $error("write response with no outstanding write");
      assert (bready_next == (init_done && fifo_count_next != '0 && !error_next && (record_space > 2'(record_valid))))
        else $error("write response ready differs from its definition");
      assert (!(error_taken && !qp_error_map[error_taken_qp] && dma_err_valid && dma_err_ready))
        else $error("DMA error taken while the previous one is not yet in the error map");
      assert (!(issue_load && (dma_awvalid || fifo_count == COUNT_WIDTH'(OUTSTANDING_DEPTH))))
        else $error("block issued while the AW register or the FIFO is full");
      assert (!(|(capture & captured & ~beat_taken)))
        else $error("capture register overwritten");
      assert (!(drop && beat_count == 3'd7 && pending_free))
        else $error("dropped block free lost");
      assert (dma_wvalid == w_full[w_show])
        else $error("W valid differs from the shown register's flag");
      assert (!(send && w_full[w_fill]))
        else $error("W register loaded while full");
      for (int k = 0; k < SELECT_COPIES; k++) begin
        assert (bank_select[k] == 4'(1) << bank)
          else $error("capture mux select copy differs from the bank number");
      end
    end
  end

endmodule

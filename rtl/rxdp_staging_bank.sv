module rxdp_staging_bank #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic                          gated_clk,
  input  logic                          reset,

  input  logic [7:0]                    input_addr,
  input  logic [7:0]                    input_lanes,
  input  logic                          input_merge,
  input  logic [511:0]                  input_data,

  input  logic                          enqueue,
  input  logic                          sram_enable,
  input  logic                          sram_write,
  input  logic [7:0]                    sram_addr,
  input  logic                          write_from_input,
  input  logic                          write_merged,
  input  logic                          release_head,
  input  logic                          capture,

  output logic [QUEUE_DEPTH-1:0]        entry_valid,
  output logic [QUEUE_DEPTH-1:0][7:0]   entry_addr,
  output logic [QUEUE_DEPTH-1:0]        entry_merge,
  output logic [QUEUE_DEPTH-1:0]        head_select,
  output logic [511:0]                  capture_data
);

  logic [QUEUE_DEPTH-1:0]          tail_select;
  logic [QUEUE_DEPTH-1:0][7:0]     entry_lanes;
  logic [QUEUE_DEPTH-1:0][511:0]   entry_data;
  logic [511:0]                    head_data;
  logic [7:0]                      head_lanes;
  logic [511:0]                    write_data;
  logic [511:0]                    read_data;

  // queue pointers, one-hot
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tail_select <= QUEUE_DEPTH'(1);
      head_select <= QUEUE_DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (enqueue) begin
        tail_select <= {tail_select[QUEUE_DEPTH-2:0], tail_select[QUEUE_DEPTH-1]};
      end
      if (release_head) begin
        head_select <= {head_select[QUEUE_DEPTH-2:0], head_select[QUEUE_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(release_head ? head_select : '0)) | (enqueue ? tail_select : '0);
    end
  end

  // queue entries
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (enqueue && tail_select[i]) begin
        entry_addr[i] <= input_addr;
        entry_lanes[i] <= input_lanes;
        entry_merge[i] <= input_merge;
        entry_data[i] <= input_data;
      end
    end
  end

  // head entry
  always_comb begin
    head_data = '0;
    head_lanes = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_data = head_data | ({512{head_select[i]}} & entry_data[i]);
      head_lanes = head_lanes | ({8{head_select[i]}} & entry_lanes[i]);
    end
  end

  // write data: the input register, the queue head, or the head merged into the word read last cycle
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (write_from_input) begin
        write_data[64*lane +: 64] = input_data[64*lane +: 64];
      end else if (write_merged && !head_lanes[lane]) begin
        write_data[64*lane +: 64] = read_data[64*lane +: 64];
      end else begin
        write_data[64*lane +: 64] = head_data[64*lane +: 64];
      end
    end
  end

  // four macros side by side
  for (genvar m = 0; m < 4; m++) begin : g_macro
    rxdp_sram_256x128 u_sram (
      .clk   (gated_clk),
      .ce    (sram_enable),
      .we    (sram_write),
      .addr  (sram_addr),
      .wdata (write_data[128*m +: 128]),
      .rdata (read_data[128*m +: 128])
    );
  end

  // read capture
  always_ff @(posedge gated_clk) begin
    if (capture) begin
      capture_data <= read_data;
    end
  end

  // invariants
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(enqueue && |(tail_select & entry_valid & ~(release_head ? head_select : '0))))
        else $error("staging bank write queue overflow");
      assert (!(release_head && !(|(head_select & entry_valid))))
        else $error("staging bank write queue released while empty");
      assert (!(write_merged && sram_write && !(|(head_select & entry_valid))))
        else $error("merge write without a queued entry");
    end
  end

endmodule

module rxdp_guard_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_icrc_ok,
  input  logic [7:0]   in_qp,
  input  logic [23:0]  in_psn,
  input  logic [1:0]   in_opcode,
  input  logic [6:0]   in_block,
  input  logic [2:0]   in_beat,
  input  logic [7:0]   in_lanes,
  input  logic [511:0] in_data,
  input  logic         in_pi_valid,
  input  logic [63:0]  in_pi,
  output logic         busy,
  output logic         pl_valid,
  output logic         pl_first,
  output logic         pl_last,
  output logic         pl_icrc_ok,
  output logic [7:0]   pl_qp,
  output logic [23:0]  pl_psn,
  output logic [1:0]   pl_opcode,
  output logic [6:0]   pl_block,
  output logic [2:0]   pl_beat,
  output logic [7:0]   pl_lanes,
  output logic [511:0] pl_data,
  output logic         pl_pi_valid,
  output logic [15:0]  pl_app_tag,
  output logic [31:0]  pl_ref_tag,
  output logic [15:0]  pl_syndrome
);

  // crc-16 t10-dif, msb first, zero seed
  localparam logic [15:0] POLYNOMIAL = 16'h8bb7;

  function automatic logic [15:0] times_x(input logic [15:0] value);
    times_x = value[15] ? {value[14:0], 1'b0} ^ POLYNOMIAL : {value[14:0], 1'b0};
  endfunction

  // beat bits reaching each crc bit, byte 0 and bit 7 first
  function automatic logic [16*512-1:0] beat_rows();
    logic [15:0] column;
    column = POLYNOMIAL;
    for (int step = 511; step >= 0; step--) begin
      for (int i = 0; i < 16; i++) begin
        beat_rows[512*i + 8*(step / 8) + 7 - step % 8] = column[i];
      end
      column = times_x(column);
    end
  endfunction

  // multiply by x to a power
  function automatic logic [16*16-1:0] weight_rows(input int exponent);
    logic [15:0] column;
    column = 16'd1;
    for (int step = 0; step < exponent; step++) begin
      column = times_x(column);
    end
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        weight_rows[16*i + j] = column[i];
      end
      column = times_x(column);
    end
  endfunction

  // position weights, 7 - m beats after beat m
  function automatic logic [8*256-1:0] weight_table();
    for (int beat = 0; beat < 8; beat++) begin
      weight_table[256*beat +: 256] = weight_rows(512 * (7 - beat));
    end
  endfunction

  localparam logic [16*512-1:0] BEAT_ROWS = beat_rows();
  localparam logic [8*256-1:0] WEIGHTS = weight_table();

  logic [15:0]  beat_crc;

  logic         check_valid;
  logic         check_first;
  logic         check_last;
  logic         check_icrc_ok;
  logic         check_pi_valid;
  logic [7:0]   check_qp;
  logic [23:0]  check_psn;
  logic [1:0]   check_opcode;
  logic [6:0]   check_block;
  logic [2:0]   check_beat;
  logic [7:0]   check_lanes;
  logic [511:0] check_data;
  logic [63:0]  check_pi;
  logic [15:0]  check_crc;

  logic [127:0] products;
  logic [15:0]  weighted;
  logic [15:0]  guard;

  // beat crc
  for (genvar i = 0; i < 16; i++) begin : crc_bit
    assign beat_crc[i] = ^(in_data & BEAT_ROWS[512*i +: 512]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_first <= 1'b0;
      check_last <= 1'b0;
      check_icrc_ok <= 1'b0;
      check_pi_valid <= 1'b0;
    end else begin
      check_valid <= in_valid;
      check_first <= in_first;
      check_last <= in_last;
      check_icrc_ok <= in_last & in_icrc_ok;
      check_pi_valid <= in_pi_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_qp <= in_qp;
    check_psn <= in_psn;
    check_opcode <= in_opcode;
    check_block <= in_block;
    check_beat <= in_beat;
    check_lanes <= in_lanes;
    check_data <= in_data;
    check_pi <= in_pi;
    check_crc <= beat_crc;
  end

  // all eight position products are formed and the beat number picks one, which keeps it off
  // the xor trees
  for (genvar beat = 0; beat < 8; beat++) begin : position
    for (genvar i = 0; i < 16; i++) begin : product_bit
      assign products[16*beat + i] = ^(check_crc & WEIGHTS[256*beat + 16*i +: 16]);
    end
  end

  always_comb begin
    weighted = 16'd0;
    for (int beat = 0; beat < 8; beat++) begin
      weighted = weighted | ((check_beat == 3'(beat)) ? products[16*beat +: 16] : 16'd0);
    end
  end

  // guard tag, big endian
  assign guard = check_pi_valid ? {check_pi[7:0], check_pi[15:8]} : 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pl_valid <= 1'b0;
      pl_first <= 1'b0;
      pl_last <= 1'b0;
      pl_icrc_ok <= 1'b0;
      pl_pi_valid <= 1'b0;
    end else begin
      pl_valid <= check_valid;
      pl_first <= check_first;
      pl_last <= check_last;
      pl_icrc_ok <= check_icrc_ok;
      pl_pi_valid <= check_pi_valid;
    end
  end

  always_ff @(posedge clk) begin
    pl_qp <= check_qp;
    pl_psn <= check_psn;
    pl_opcode <= check_opcode;
    pl_block <= check_block;
    pl_beat <= check_beat;
    pl_lanes <= check_lanes;
    pl_data <= check_data;
    pl_app_tag <= {check_pi[23:16], check_pi[31:24]};
    pl_ref_tag <= {check_pi[39:32], check_pi[47:40], check_pi[55:48], check_pi[63:56]};
    pl_syndrome <= weighted ^ guard;
  end

  assign busy = check_valid | pl_valid;

endmodule

module rxdp_icrc (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_ipv6,
  output logic         busy,
  output logic         icrc_ok
);

  // reflected crc-32 register as zlib holds it before the final inversion
  localparam logic [31:0] POLYNOMIAL = 32'hedb88320;
  localparam logic [31:0] RESIDUE = 32'hdebb20e3;

  function automatic logic [31:0] zero_bit(input logic [31:0] value);
    zero_bit = value[0] ? (value >> 1) ^ POLYNOMIAL : value >> 1;
  endfunction

  // beat bits reaching each crc bit from a zero register
  function automatic logic [32*512-1:0] beat_rows();
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int position = 511; position >= 0; position--) begin
      for (int i = 0; i < 32; i++) begin
        beat_rows[512*i + position] = column[i];
      end
      column = zero_bit(column);
    end
  endfunction

  localparam logic [32*512-1:0] BEAT_ROWS = beat_rows();

  function automatic logic [31:0] beat_crc(input logic [511:0] beat);
    for (int i = 0; i < 32; i++) begin
      beat_crc[i] = ^(beat & BEAT_ROWS[512*i +: 512]);
    end
  endfunction

  // variant fields
  function automatic logic [511:0] variant_bits(input logic ipv6);
    variant_bits = '0;
    if (ipv6) begin
      variant_bits[3:0] = 4'hf;
      variant_bits[8*1 +: 24] = '1;
      variant_bits[8*7 +: 8] = '1;
      variant_bits[8*46 +: 16] = '1;
      variant_bits[8*52 +: 8] = '1;
    end else begin
      variant_bits[8*1 +: 8] = '1;
      variant_bits[8*8 +: 8] = '1;
      variant_bits[8*10 +: 16] = '1;
      variant_bits[8*26 +: 16] = '1;
      variant_bits[8*32 +: 8] = '1;
    end
  endfunction

  // register after the eight bytes of ones
  function automatic logic [31:0] seed();
    seed = '1;
    for (int position = 0; position < 64; position++) begin
      seed = zero_bit(seed ^ 32'd1);
    end
  endfunction

  // the seed and the ones of the variant fields make one constant per IP version, so a first
  // beat only clears those fields
  function automatic logic [31:0] first_constant(input logic ipv6);
    first_constant = beat_crc({480'd0, seed()} ^ variant_bits(ipv6));
  endfunction

  // the last beat is zero filled after the ICRC, so the expected register is the residue
  // advanced by the fill bytes
  function automatic logic [64*32-1:0] padded_residues();
    logic [31:0] value;
    value = RESIDUE;
    for (int pad = 0; pad < 64; pad++) begin
      padded_residues[32*pad +: 32] = value;
      for (int position = 0; position < 8; position++) begin
        value = zero_bit(value);
      end
    end
  endfunction

  localparam logic [511:0] VARIANT_IPV4 = variant_bits(1'b0);
  localparam logic [511:0] VARIANT_IPV6 = variant_bits(1'b1);
  localparam logic [31:0] FIRST_IPV4 = first_constant(1'b0);
  localparam logic [31:0] FIRST_IPV6 = first_constant(1'b1);
  localparam logic [64*32-1:0] PADDED_RESIDUES = padded_residues();

  // fill residue bits by last kept lane
  function automatic logic [32*64-1:0] residue_rows();
    for (int b = 0; b < 32; b++) begin
      for (int lane = 0; lane < 64; lane++) begin
        residue_rows[64*b + lane] = PADDED_RESIDUES[32*(63 - lane) + b];
      end
    end
  endfunction

  localparam logic [32*64-1:0] RESIDUE_ROWS = residue_rows();

  logic [511:0] masked;
  logic [511:0] variant;
  logic [64:0]  keep_extended;
  logic [63:0]  last_lane;
  logic [31:0]  expected;
  logic [31:0]  data_crc;
  logic [31:0]  variant_crc;

  logic         fold_valid;
  logic         fold_first;
  logic         fold_last;
  logic         fold_ipv6;
  logic [31:0]  fold_crc;

  logic [31:0]  state;
  logic [31:0]  continued;
  logic [31:0]  state_next;

  // kept bytes
  for (genvar lane = 0; lane < 64; lane++) begin : keep_lane
    assign masked[8*lane +: 8] = in_data[8*lane +: 8] & {8{in_keep[lane]}};
  end

  // a small separate fold removes the variant fields, which keeps the first-beat flag off the
  // wide xor trees
  assign variant = in_first ? (masked & (in_ipv6 ? VARIANT_IPV6 : VARIANT_IPV4)) : 512'd0;

  // the expected residue is folded into the last beat, so a good packet leaves a zero register
  assign keep_extended = {1'b0, in_keep};

  for (genvar lane = 0; lane < 64; lane++) begin : fill_lane
    assign last_lane[lane] = keep_extended[lane] & ~keep_extended[lane + 1];
  end

  // one xor tree per crc bit
  for (genvar i = 0; i < 32; i++) begin : crc_bit
    localparam logic [511:0] ROW = BEAT_ROWS[512*i +: 512];
    assign data_crc[i] = ^(masked & ROW);
    assign variant_crc[i] = ^(variant & ROW);
    assign expected[i] = |(last_lane & RESIDUE_ROWS[64*i +: 64]);
    assign continued[i] = ^(state & ROW[31:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    fold_first <= in_first;
    fold_last <= in_last;
    fold_ipv6 <= in_ipv6;
    fold_crc <= data_crc ^ variant_crc ^ (in_last ? expected : 32'd0);
  end

  // register update and residue compare
  assign state_next = (fold_first ? (fold_ipv6 ? FIRST_IPV6 : FIRST_IPV4) : continued) ^ fold_crc;

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      state <= state_next;
    end
    if (fold_valid & fold_last) begin
      icrc_ok <= state_next == 32'd0;
    end
  end

  assign busy = fold_valid;

endmodule

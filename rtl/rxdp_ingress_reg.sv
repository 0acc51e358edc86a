module rxdp_ingress_reg (
  input  logic         clk,
  input  logic         reset,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [47:0]  ing_tuser,
  input  logic         admit_ok,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_keep,
  output logic         beat_ipv6,
  output logic         beat_long_header,
  output logic [7:0]   beat_words,
  output logic [6:0]   beat_block,
  output logic [6:0]   beat_word,
  output logic [2:0]   beat_rotation,
  output logic         hdr_valid,
  output logic [7:0]   hdr_qp,
  output logic [23:0]  hdr_psn,
  output logic [1:0]   hdr_opcode
);

  // stream position {block, word, rotation} after count more payload words
  function automatic logic [16:0] advance(input logic [6:0] block, input logic [6:0] word, input logic [2:0] rotation, input logic [3:0] count);
    logic [7:0] sum;
    logic       wrap;
    sum = {1'b0, word} + {4'd0, count};
    wrap = sum >= 8'd65;
    advance = {block + {6'd0, wrap}, wrap ? 7'(sum - 8'd65) : sum[6:0], rotation - {2'd0, wrap}};
  endfunction

  // word end that proves a flush: the last beat's words run past the first item boundary
  // after its start word (skipped header word ends are a constant at each call)
  function automatic logic [7:0] boundary_mask(input logic [6:0] word, input int skipped);
    int distance;
    int index;
    distance = word[6] ? 0 : ((word[5:3] == 3'd7) ? 8 - int'(word[2:0]) : 7 - int'(word[2:0]));
    index = distance + skipped + 1;
    boundary_mask = (index < 8) ? 8'(1 << index) : 8'd0;
  endfunction

  // payload words of the opening beats, by header class
  function automatic logic [3:0] opening_words(input logic ipv6, input logic long_header);
    opening_words = ipv6 ? 4'd0 : (long_header ? 4'd1 : 4'd3);
  endfunction

  function automatic logic [3:0] two_beat_words(input logic ipv6, input logic long_header);
    two_beat_words = ipv6 ? (long_header ? 4'd6 : 4'd8) : (long_header ? 4'd9 : 4'd11);
  endfunction

  logic        accept;
  logic        in_packet;
  logic [1:0]  beat_index;
  logic [33:0] beat_user;
  logic [6:0]  next_block;
  logic [6:0]  next_word;
  logic [2:0]  next_rotation;
  logic [7:0]  next_mask;

  logic        first_ipv6;
  logic        first_long_header;
  logic [7:0]  first_words;
  logic [7:0]  ends;
  logic [16:0] second_position;
  logic [16:0] third_position;
  logic [16:0] later_position;

  logic        port_first;
  logic        port_ipv6;
  logic        port_long_header;
  logic [1:0]  port_index;
  logic [7:0]  port_words;
  logic [6:0]  port_block;
  logic [6:0]  port_word;
  logic [2:0]  port_rotation;
  logic [7:0]  port_next_mask;
  logic [16:0] port_next;
  logic [7:0]  proving_ends;
  logic        short_flush;
  logic        flush;

  assign accept = ing_tvalid & ing_tready;
  assign port_first = ~in_packet;

  // header class of a first beat
  assign first_ipv6 = ing_tdata[7:4] == 4'd6;
  assign first_long_header = ing_tuser[33] == ing_tuser[32];

  // payload words completed by the beat, as a thermometer
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ends[i] = beat_ipv6 ? ing_tkeep[8*i + 3] : ing_tkeep[8*i + 7];
    end
  end

  assign first_words = (first_ipv6 | first_long_header) ? ((first_ipv6 | ~ing_tkeep[63]) ? 8'd0 : 8'd1) : {5'd0, ing_tkeep[63], ing_tkeep[55], ing_tkeep[47]};

  // second and third beats are placed from the first beat's registers, so no sum follows another
  assign second_position = advance(beat_block, beat_word, beat_rotation, opening_words(beat_ipv6, beat_long_header));
  assign third_position = advance(beat_block, beat_word, beat_rotation, two_beat_words(beat_ipv6, beat_long_header));
  assign later_position = advance(next_block, next_word, next_rotation, 4'd8);

  // beat at the port
  always_comb begin
    if (port_first) begin
      port_ipv6 = first_ipv6;
      port_long_header = first_long_header;
      port_index = 2'd0;
      port_words = first_words;
      port_block = ing_tuser[47:41];
      port_word = ing_tuser[40:34];
      port_rotation = ing_tuser[36:34];
      port_next = later_position;
      port_next_mask = boundary_mask(later_position[9:3], 0);
    end else if (beat_index == 2'd0) begin
      port_ipv6 = beat_ipv6;
      port_long_header = beat_long_header;
      port_index = 2'd1;
      port_words = (beat_ipv6 & beat_long_header) ? {2'd0, ends[7:2]} : ends;
      {port_block, port_word, port_rotation} = second_position;
      port_next = third_position;
      port_next_mask = boundary_mask(third_position[9:3], 0);
    end else begin
      port_ipv6 = beat_ipv6;
      port_long_header = beat_long_header;
      port_index = 2'd2;
      port_words = ends;
      port_block = next_block;
      port_word = next_word;
      port_rotation = next_rotation;
      port_next = later_position;
      port_next_mask = boundary_mask(later_position[9:3], 0);
    end
  end

  // a packet of one or two beats gets the idle cycle whenever its last beat completes two payload
  // words, which covers every flush it can need and keeps its start word off the ready path
  assign proving_ends = next_mask & ends;
  assign short_flush = port_first ? ing_tkeep[55] : (beat_ipv6 ? (beat_long_header ? ing_tkeep[27] : ing_tkeep[11]) : ing_tkeep[15]);
  assign flush = (in_packet & (beat_index != 2'd0)) ? |proving_ends : short_flush;

  // ready and packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      ing_tready <= 1'b0;
    end else if (~accept) begin
      ing_tready <= in_packet | admit_ok;
    end else if (~ing_tlast) begin
      ing_tready <= 1'b1;
    end else begin
      ing_tready <= admit_ok & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      beat_valid <= 1'b0;
      hdr_valid <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= ~ing_tlast;
      end
      beat_valid <= accept;
      hdr_valid <= accept & port_first;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    beat_last <= ing_tlast;
    beat_data <= ing_tdata;
    beat_keep <= ing_tkeep;
    beat_user <= ing_tuser[33:0];
  end

  // accepted beat and the next one
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_ipv6 <= port_ipv6;
      beat_long_header <= port_long_header;
      beat_index <= port_index;
      beat_words <= port_words;
      beat_block <= port_block;
      beat_word <= port_word;
      beat_rotation <= port_rotation;
      {next_block, next_word, next_rotation} <= port_next;
      next_mask <= port_next_mask;
    end
  end

  assign hdr_qp = beat_user[7:0];
  assign hdr_psn = beat_user[31:8];
  assign hdr_opcode = beat_user[33:32];

endmodule

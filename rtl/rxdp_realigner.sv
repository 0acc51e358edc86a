module rxdp_realigner (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic         in_ipv6,
  input  logic         in_long_header,
  input  logic [7:0]   in_words,
  input  logic [6:0]   in_block,
  input  logic [6:0]   in_word,
  input  logic [2:0]   in_rotation,
  input  logic [7:0]   in_qp,
  input  logic [23:0]  in_psn,
  input  logic [1:0]   in_opcode,
  output logic         busy,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [7:0]   out_qp,
  output logic [23:0]  out_psn,
  output logic [1:0]   out_opcode,
  output logic [6:0]   out_block,
  output logic [2:0]   out_beat,
  output logic [7:0]   out_lanes,
  output logic [511:0] out_data,
  output logic         out_pi_valid,
  output logic [63:0]  out_pi
);

  logic [31:0]       straddle;
  logic [511:0]      stripped;

  logic [15:0]       placed;
  logic              at_pi;
  logic              last_beat_of_block;
  logic              crosses_pi;
  logic              closes;
  logic [7:0]        current_lanes;
  logic [6:0]        next_lanes;
  logic [7:0]        used_lanes;

  logic              strip_valid;
  logic              strip_first;
  logic              strip_last;
  logic [7:0][63:0]  strip_words;
  logic [63:0]       strip_lane_select;
  logic [7:0]        strip_current_lanes;
  logic [6:0]        strip_next_lanes;
  logic [6:0]        strip_write_lanes;
  logic [6:0]        strip_shift_lanes;
  logic              strip_closes;
  logic              strip_crosses_pi;
  logic [6:0]        strip_block;
  logic [2:0]        strip_beat;
  logic [2:0]        strip_end_beat;
  logic [7:0]        packet_qp;
  logic [23:0]       packet_psn;
  logic [1:0]        packet_opcode;

  logic [7:0][63:0]  rotated_words;
  logic [6:0][63:0]  shifted_words;
  logic [7:0]        item_lanes;
  logic [7:0][63:0]  item_words;
  logic              leaves_residue;
  logic              emit;
  logic              item_last;

  logic [6:0][63:0]  residue_words;
  logic [6:0]        residue_lanes;
  logic [6:0]        residue_block;
  logic [2:0]        residue_beat;
  logic              flush_pending;
  logic              first_pending;

  // header strip, byte x holding the payload byte x modulo 64
  for (genvar x = 0; x < 64; x++) begin : strip_byte
    always_comb begin
      case ({in_ipv6, in_long_header})
        2'b00: stripped[8*x +: 8] = in_data[8*((x + 40) % 64) +: 8];
        2'b01: stripped[8*x +: 8] = in_data[8*((x + 56) % 64) +: 8];
        2'b10: stripped[8*x +: 8] = (x < 4) ? straddle[8*(x % 4) +: 8] : in_data[8*((x + 60) % 64) +: 8];
        default: stripped[8*x +: 8] = (x >= 48 && x < 52) ? straddle[8*(x % 4) +: 8] : in_data[8*((x + 12) % 64) +: 8];
      endcase
    end
  end

  // completed words shifted to their lanes, this beat and the next
  assign placed = {8'd0, in_words} << in_word[2:0];

  // item boundaries
  assign at_pi = in_word[6];
  assign last_beat_of_block = in_word[5:3] == 3'd7;
  assign current_lanes = at_pi ? 8'd0 : placed[7:0];
  assign crosses_pi = at_pi ? in_words[0] : (last_beat_of_block & placed[8]);
  assign closes = current_lanes[7] | crosses_pi;

  always_comb begin
    if (at_pi) begin
      next_lanes = in_words[7:1];
    end else if (last_beat_of_block) begin
      next_lanes = placed[15:9];
    end else begin
      next_lanes = placed[14:8];
    end
  end

  // each lane keeps its own copy of the rotation, cleared when the lane is unused, so that one
  // select drives one word only
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      used_lanes[lane] = current_lanes[lane];
      if (lane < 7) begin
        used_lanes[lane] = used_lanes[lane] | (~crosses_pi & next_lanes[lane]);
      end
      if (lane > 0) begin
        used_lanes[lane] = used_lanes[lane] | (crosses_pi & next_lanes[lane - 1]);
      end
    end
    used_lanes[0] = used_lanes[0] | crosses_pi;
  end

  // strip stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    strip_first <= in_first;
    strip_last <= in_last;
    strip_words <= stripped;
    for (int lane = 0; lane < 8; lane++) begin
      strip_lane_select[8*lane +: 8] <= (in_valid & used_lanes[lane]) ? 8'(1 << in_rotation) : 8'd0;
    end
    strip_current_lanes <= in_valid ? current_lanes : 8'd0;
    strip_next_lanes <= next_lanes;
    strip_write_lanes <= in_valid ? (closes ? next_lanes : current_lanes[6:0]) : 7'd0;
    strip_shift_lanes <= crosses_pi ? next_lanes : 7'd0;
    strip_closes <= closes;
    strip_crosses_pi <= crosses_pi;
    strip_block <= in_block;
    strip_beat <= at_pi ? 3'd7 : in_word[5:3];
    strip_end_beat <= crosses_pi ? 3'd0 : in_word[5:3] + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      straddle <= in_data[511:480];
    end
    if (in_valid & in_first) begin
      packet_qp <= in_qp;
      packet_psn <= in_psn;
      packet_opcode <= in_opcode;
    end
  end

  // word rotation, one lane lower after the PI
  for (genvar lane = 0; lane < 8; lane++) begin : rotate_lane
    always_comb begin
      rotated_words[lane] = 64'd0;
      for (int source = 0; source < 8; source++) begin
        rotated_words[lane] = rotated_words[lane] | (strip_lane_select[8*lane + (lane - source + 8) % 8] ? strip_words[source] : 64'd0);
      end
    end
  end

  for (genvar lane = 0; lane < 7; lane++) begin : shift_lane
    assign shifted_words[lane] = rotated_words[lane + 1];
  end

  // item assembly
  assign item_lanes = strip_current_lanes | {1'b0, residue_lanes};

  for (genvar lane = 0; lane < 7; lane++) begin : item_lane
    assign item_words[lane] = strip_current_lanes[lane] ? rotated_words[lane] : (residue_lanes[lane] ? residue_words[lane] : 64'd0);
  end

  assign item_words[7] = strip_current_lanes[7] ? rotated_words[7] : 64'd0;

  assign leaves_residue = strip_closes & (strip_next_lanes != 7'd0);
  assign emit = strip_valid ? (strip_closes | strip_last) : flush_pending;
  assign item_last = strip_valid ? (strip_last & ~leaves_residue) : flush_pending;

  // residue of the open beat
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_lanes <= 7'd0;
      flush_pending <= 1'b0;
      first_pending <= 1'b0;
    end else if (strip_valid) begin
      flush_pending <= strip_last & leaves_residue;
      first_pending <= (strip_first | first_pending) & ~emit;
      if (strip_closes) begin
        residue_lanes <= strip_next_lanes;
      end else if (strip_last) begin
        residue_lanes <= 7'd0;
      end else begin
        residue_lanes <= item_lanes[6:0];
      end
    end else if (flush_pending) begin
      flush_pending <= 1'b0;
      residue_lanes <= 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 7; lane++) begin
      if (strip_write_lanes[lane]) begin
        residue_words[lane] <= strip_shift_lanes[lane] ? shifted_words[lane] : rotated_words[lane];
      end
    end
    if (strip_valid & strip_closes) begin
      residue_block <= strip_block + {6'd0, strip_crosses_pi};
      residue_beat <= strip_end_beat;
    end
  end

  // item register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_pi_valid <= 1'b0;
    end else begin
      out_valid <= emit;
      out_first <= strip_valid & emit & (strip_first | first_pending);
      out_last <= item_last;
      out_pi_valid <= strip_valid & strip_crosses_pi;
    end
  end

  always_ff @(posedge clk) begin
    out_qp <= packet_qp;
    out_psn <= packet_psn;
    out_opcode <= packet_opcode;
    out_block <= strip_valid ? strip_block : residue_block;
    out_beat <= strip_valid ? strip_beat : residue_beat;
    out_lanes <= item_lanes;
    out_data <= item_words;
    out_pi <= rotated_words[0];
  end

  assign busy = strip_valid | flush_pending | out_valid;

endmodule

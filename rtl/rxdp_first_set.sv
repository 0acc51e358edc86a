module rxdp_first_set #(
  parameter int WIDTH = 32,
  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [WIDTH-1:0]       onehot,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0] below [INDEX_WIDTH+1];
  logic [WIDTH-1:0] index_column [INDEX_WIDTH];

  // parallel prefix OR, then each set bit with nothing set below it
  always_comb begin
    below[0] = bits;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      below[level+1] = below[level];
      for (int position = 0; position < WIDTH; position++) begin
        if (position >= (1 << level)) begin
          below[level+1][position] = below[level][position] | below[level][position-(1<<level)];
        end
      end
    end
    onehot[0] = bits[0];
    for (int position = 1; position < WIDTH; position++) begin
      onehot[position] = bits[position] & ~below[INDEX_WIDTH][position-1];
    end
  end

  assign found = below[INDEX_WIDTH][WIDTH-1];

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_WIDTH; bit_index++) begin
      for (int position = 0; position < WIDTH; position++) begin
        index_column[bit_index][position] = onehot[position] && (((position >> bit_index) & 1) == 1);
      end
      index[bit_index] = |index_column[bit_index];
    end
  end

endmodule

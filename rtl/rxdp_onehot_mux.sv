module rxdp_onehot_mux #(
  parameter int WIDTH = 8,
  parameter int COUNT = 32
) (
  input  logic [COUNT-1:0]       select,
  input  logic [COUNT*WIDTH-1:0] data,
  output logic [WIDTH-1:0]       out
);

  // one OR reduction per output bit keeps the tree balanced
  logic [COUNT-1:0] column [WIDTH];

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int input_index = 0; input_index < COUNT; input_index++) begin
        column[bit_index][input_index] = data[input_index*WIDTH+bit_index] & select[input_index];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      out[bit_index] = |column[bit_index];
    end
  end

endmodule

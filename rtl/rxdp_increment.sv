module rxdp_increment #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] ones [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // parallel prefix AND, so the carry into each bit is a short tree
  always_comb begin
    ones[0] = value;
    for (int level = 0; level < LEVELS; level++) begin
      ones[level+1] = ones[level];
      for (int position = 0; position < WIDTH; position++) begin
        if (position >= (1 << level)) begin
          ones[level+1][position] = ones[level][position] & ones[level][position-(1<<level)];
        end
      end
    end
    carry[0] = 1'b1;
    for (int position = 1; position < WIDTH; position++) begin
      carry[position] = ones[LEVELS][position-1];
    end
  end

  assign result = value ^ carry;

endmodule

module rxdp_equals_next #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] base,
  output logic             equal
);

  // value == base + 1 without a carry chain: the two differ in a run of ones
  // from bit 0, where value has its top bit set and the bits below it clear
  logic [WIDTH:0]   differ;
  logic [WIDTH-1:0] bit_ok;
  logic             wrapped;

  assign differ = {1'b0, value ^ base};

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      if (!differ[position]) begin
        bit_ok[position] = (position == WIDTH - 1) || !differ[position+1];
      end else if (differ[position+1]) begin
        bit_ok[position] = !value[position] && ((position == 0) || differ[position-1]);
      end else begin
        bit_ok[position] = value[position] && ((position == 0) || differ[position-1]);
      end
    end
  end

  assign wrapped = (value == '0) && (base == '1);
  assign equal = (differ[0] && (&bit_ok)) || wrapped;

endmodule

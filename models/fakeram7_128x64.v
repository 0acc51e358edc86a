// The kit ships this macro as an empty stub. Unlike the kit's fakeram models
// a write replaces the word instead of ORing into it. As in those models,
// rd_out is unknown after a cycle with ce_in low.
module fakeram7_128x64 (
   output reg [63:0] rd_out,
   input      [6:0]  addr_in,
   input             we_in,
   input      [63:0] wd_in,
   input             clk,
   input             ce_in
);

   reg [63:0] mem [0:127];

   integer i;

   always @(posedge clk) begin
      if (ce_in) begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (i = 0; i < 128; i = i + 1)
               mem[i] <= {64{1'bx}};
         end else if (we_in) begin
            mem[addr_in] <= wd_in;
         end
         rd_out <= mem[addr_in];
      end else begin
         rd_out <= {64{1'bx}};
      end
   end

endmodule

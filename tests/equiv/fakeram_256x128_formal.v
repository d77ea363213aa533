// =====================================================================
// fakeram_256x128_formal.v : 256x128 macro for equivalence proofs
// =====================================================================

// Words start at zero in every copy, so that both copies of a unit read
// the same contents. Read data is defined only in the cycle after a
// read; at any other time each copy sees its own free value, so that a
// design that uses it then fails the comparison.
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer     word;

  initial
    for (word = 0; word < 256; word = word + 1)
      memory[word] = 128'd0;

  wire [127:0] undefined = $anyseq;

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= undefined;
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

endmodule

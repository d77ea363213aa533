// =====================================================================
// fakeram_256x128.sv : behavioural model of the 256x128 macro
// =====================================================================

// Simulation model only. Read data is valid in the cycle after a read
// and is unknown after a write or a cycle with ce_in low, so a design
// that uses it at any other time fails in four-state simulation.

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // =====================================================================
  // Read port
  // =====================================================================

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

  // =====================================================================
  // Write port
  // =====================================================================

  // A write that may have happened, with an unknown enable or address,
  // leaves every word that it may have reached unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
        memory[addr_in] <= wd_in;
      else if (!$isunknown(addr_in))
        memory[addr_in] <= 'x;
      else
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
    end
  end

endmodule

// =====================================================================
// fakeram_256x128.sv : formal model of the 256x128 macro
// =====================================================================

// The read register takes a free word at every edge and nothing is
// stored. A miter ties the read words of matching macros of its two
// copies together and compares their pins in every cycle, so the copies
// see one memory for as long as they drive it alike. The free word also
// stands for the unknown output of the simulation model in model/.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* anyseq *) logic [127:0] read_word;

  always_ff @(posedge clk) begin
    rd_out <= read_word;
  end

endmodule

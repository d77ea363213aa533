// =====================================================================
// fakeregfile_128x64_formal.sv : bank macro model for the proofs
// =====================================================================

// Stands in for the two-port bank in both copies of a proof. It keeps no
// words. A read returns addressed_word, which the solver chooses freely
// and the miter holds equal in both copies, since the two copies write
// the same words and read the same addresses while the miter's checks
// pass. Any bank contents are thereby covered, without the cost of the
// arrays. A read at the edge of a write to its own address returns
// collision_word instead, which is free in each instance apart, where the
// simulation model returns X, so that a design which used such a read
// fails the proof. The write pins are checked by the miter.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  wire logic [63:0] addressed_word;
  wire logic [63:0] collision_word;
  logic [63:0] read_word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        read_word <= collision_word;
      end else begin
        read_word <= addressed_word;
      end
    end
  end

  assign rdata_out = read_word;

endmodule

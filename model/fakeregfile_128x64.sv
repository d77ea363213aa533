// =====================================================================
// fakeregfile_128x64.sv : behavioural model of the two-port bank macro
// =====================================================================

// Simulation model only. Read data is registered on rclk while ren_in is
// high and holds its last value while ren_in is low. A write on wclk
// takes wdata_in where wmask_in is set. A read and a write to one address
// at one edge return all X, whichever clock block runs first.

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

  logic [63:0] memory [0:127];
  logic [63:0] read_word;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  realtime     read_time;
  realtime     write_time;

  initial begin
    read_time     = -1.0;
    write_time    = -2.0;
    read_address  = '0;
    write_address = '0;
  end

  assign rdata_out = read_word;

  // ===================================================================
  // Read port
  // ===================================================================

  // A write to the same address at this edge, seen before or after this
  // block runs, turns the read data into X until the next read.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_time    = $realtime;
      read_address = raddr_in;
      if (write_time == read_time && (write_address === raddr_in || $isunknown(write_address))) begin
        read_word <= 'x;
      end else begin
        read_word <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      read_time    = $realtime;
      read_address = 'x;
      read_word   <= 'x;
    end
  end

  // ===================================================================
  // Write port
  // ===================================================================

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      write_time    = $realtime;
      write_address = waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == write_time && (read_address === waddr_in || $isunknown(read_address))) begin
        read_word <= 'x;
      end
    end else if (wen_in !== 1'b0) begin
      // unknown enable or address: any word may have been hit
      write_time    = $realtime;
      write_address = 'x;
      for (int address = 0; address < 128; address++) begin
        memory[address] <= 'x;
      end
      if (read_time == write_time) begin
        read_word <= 'x;
      end
    end
  end

endmodule

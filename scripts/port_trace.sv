// =====================================================================
// port_trace.sv : port events of the testbench's design, one a line
// =====================================================================

`timescale 1ns / 1ps

module port_trace (
  input logic         clk,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic [319:0] s_axis_tdata,
  input logic [23:0]  s_axis_tuser,
  input logic         s_axis_tlast,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic [63:0]  m_axis_tdata,
  input logic [29:0]  m_axis_tuser,
  input logic         m_axis_tlast,
  input logic         ring_clk,
  input logic [7:0]   ring_out_data,
  input logic         ring_out_frame,
  input logic [7:0]   scan_out
);

  longint core_cycle = 0;
  longint ring_cycle = 0;
  logic   last_ready = 1'bx;
  logic   last_valid = 1'bx;
  logic   [7:0] last_scan = 'x;
  logic   [8:0] last_ring = 'x;

  // Core domain, sampled at the rising edge as the design samples it
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (s_axis_tready !== last_ready)
      $display("PORT %0d s_ready %b", core_cycle, s_axis_tready);
    if (m_axis_tvalid !== last_valid)
      $display("PORT %0d m_valid %b", core_cycle, m_axis_tvalid);
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      $display("PORT %0d s_beat %h %h %b", core_cycle, s_axis_tdata, s_axis_tuser, s_axis_tlast);
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      $display("PORT %0d m_beat %h %h %b", core_cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast);
    if (scan_out !== last_scan)
      $display("PORT %0d scan_out %h", core_cycle, scan_out);
    last_ready = s_axis_tready;
    last_valid = m_axis_tvalid;
    last_scan  = scan_out;
  end

  // Ring domain. Bytes between frames are the testbench's idle data, of
  // which only the changes are logged.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_frame !== 1'b0)
      $display("PORT %0d ring_frame %b %h", ring_cycle, ring_out_frame, ring_out_data);
    else if ({ring_out_frame, ring_out_data} !== last_ring)
      $display("PORT %0d ring_idle %h", ring_cycle, ring_out_data);
    last_ring = {ring_out_frame, ring_out_data};
  end

endmodule

bind bsd_slice_tb port_trace u_port_trace (.*);

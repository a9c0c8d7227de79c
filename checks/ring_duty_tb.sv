// ----------------------------------------------------------------------------
// ring_duty_tb.sv
// Ring gate enables of the valid/ready buffers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_duty_tb;

  glt_tb bench ();

  longint edges;
  longint prog_input;
  longint prog_output;
  longint read_input;
  longint read_output [2];

  initial begin
    edges          = 0;
    prog_input     = 0;
    prog_output    = 0;
    read_input     = 0;
    read_output[0] = 0;
    read_output[1] = 0;
  end

  // An unknown enable counts as an edge that clocks the entry
  always @(posedge bench.dut.clk) begin
    edges++;
    if (bench.dut.u_prog.u_input_skid.g_ring[0].ring_load !== 1'b0) prog_input++;
    if (bench.dut.u_prog.u_output_skid.g_ring[0].ring_load !== 1'b0) prog_output++;
    if (bench.dut.u_read.u_input.g_ring[0].ring_load !== 1'b0) read_input++;
    if (bench.dut.u_read.u_output.g_ring[0].ring_load !== 1'b0) read_output[0]++;
    if (bench.dut.u_read.u_output.g_ring[1].ring_load !== 1'b0) read_output[1]++;
  end

  final begin
    $display("RING edges %0d", edges);
    $display("RING u_prog.u_input_skid.ring[0] %0d", prog_input);
    $display("RING u_prog.u_output_skid.ring[0] %0d", prog_output);
    $display("RING u_read.u_input.ring[0] %0d", read_input);
    $display("RING u_read.u_output.ring[0] %0d", read_output[0]);
    $display("RING u_read.u_output.ring[1] %0d", read_output[1]);
  end

endmodule

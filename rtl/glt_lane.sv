// ----------------------------------------------------------------------------
// glt_lane.sv
// One 16-entry 4-bit map lookup lane
// ----------------------------------------------------------------------------

module glt_lane (
  input  logic [3:0]  index,
  input  logic [63:0] map,
  output logic [3:0]  value
);

  assign value = map[{index, 2'b00} +: 4];

endmodule

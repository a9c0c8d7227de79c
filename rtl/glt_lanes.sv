// ----------------------------------------------------------------------------
// glt_lanes.sv
// Lookup lanes with registered results
// ----------------------------------------------------------------------------

module glt_lanes #(
  parameter int LANES = 128
) (
  input  logic                     clk,
  input  logic [4*LANES-1:0]       index,
  input  logic [64*(LANES/16)-1:0] map_copies,
  output logic [4*LANES-1:0]       result
);

  logic [4*LANES-1:0] value;

  // Each map copy serves sixteen neighbouring lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    glt_lane u_lane (
      .index (index[4*j +: 4]),
      .map   (map_copies[64*(j/16) +: 64]),
      .value (value[4*j +: 4])
    );
  end

  always_ff @(posedge clk) begin
    result <= value;
  end

endmodule

// ----------------------------------------------------------------------------
// glt_stage_prog.sv
// Program staging bank and quarter select
// ----------------------------------------------------------------------------

module glt_stage_prog (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   load,
  input  logic [255:0] read_even,
  input  logic [255:0] read_odd,
  input  logic [31:0]  quarter_select,
  output logic [511:0] lane_index
);

  logic [3:0]        load_clk;
  logic [255:0]      page0_low;
  logic [255:0]      page1_low;
  logic [255:0]      page2_low;
  logic [255:0]      page3_low;
  logic [255:0]      page0_high;
  logic [255:0]      page1_high;
  logic [255:0]      page2_high;
  logic [255:0]      page3_high;
  logic [3:0][511:0] page;

  // ----------------------------------------------------------------------------
  // Staging bank
  // ----------------------------------------------------------------------------

  for (genvar phase = 0; phase < 4; phase++) begin : g_load_gate
    glt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[phase] | rst),
      .test_enable (scan_en),
      .gated_clk   (load_clk[phase])
    );
  end

  // Low halves
  always_ff @(posedge load_clk[0]) begin
    page0_low <= read_even;
    page1_low <= read_odd;
  end

  always_ff @(posedge load_clk[1]) begin
    page2_low <= read_even;
    page3_low <= read_odd;
  end

  // High halves, with the macros swapped by page parity
  always_ff @(posedge load_clk[2]) begin
    page1_high <= read_even;
    page0_high <= read_odd;
  end

  always_ff @(posedge load_clk[3]) begin
    page3_high <= read_even;
    page2_high <= read_odd;
  end

  // ----------------------------------------------------------------------------
  // Quarter select
  // ----------------------------------------------------------------------------

  assign page[0] = {page0_high, page0_low};
  assign page[1] = {page1_high, page1_low};
  assign page[2] = {page2_high, page2_low};
  assign page[3] = {page3_high, page3_low};

  for (genvar p = 0; p < 4; p++) begin : g_page

    for (genvar j = 0; j < 128; j++) begin : g_lane
      logic [3:0] select;
      logic [3:0] candidate;

      assign select    = quarter_select[4*(j/16) +: 4];
      assign candidate = {page[p][384+j], page[p][256+j], page[p][128+j], page[p][j]};

      assign lane_index[4*j+p] = |(select & candidate);
    end
  end

endmodule

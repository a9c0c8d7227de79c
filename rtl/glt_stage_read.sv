// ----------------------------------------------------------------------------
// glt_stage_read.sv
// Read-direction staging bank and write select
// ----------------------------------------------------------------------------

module glt_stage_read #(
  parameter int SELECT_COPIES = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [3:0]                 quarter_enable,
  input  logic [511:0]               lane_result,
  input  logic [4*SELECT_COPIES-1:0] write_select,
  output logic [255:0]               wr_data_even,
  output logic [255:0]               wr_data_odd
);

  localparam int SLICE = 256 / SELECT_COPIES;

  logic [3:0][127:0] lane_pages;
  logic [3:0][511:0] page;

  // Lane results by page
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 128; j++) begin
        lane_pages[p][j] = lane_result[4*j+p];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Staging bank
  // ----------------------------------------------------------------------------

  // One bank per quarter
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic              quarter_clk;
    logic [3:0][127:0] bank;

    glt_clock_gate u_gate (
      .clk         (clk),
      .enable      (quarter_enable[q] | rst),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      bank <= lane_pages;
    end

    for (genvar p = 0; p < 4; p++) begin : g_page
      assign page[p][128*q +: 128] = bank[p];
    end
  end

  // ----------------------------------------------------------------------------
  // Write data
  // ----------------------------------------------------------------------------

  // Replicated select slices
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    localparam int LOW = SLICE * c;

    logic [3:0] select;

    assign select = write_select[4*c +: 4];

    assign wr_data_even[LOW +: SLICE] = ({SLICE{select[0]}} & page[0][LOW +: SLICE])
                                      | ({SLICE{select[1]}} & page[2][LOW +: SLICE])
                                      | ({SLICE{select[2]}} & page[1][256 + LOW +: SLICE])
                                      | ({SLICE{select[3]}} & page[3][256 + LOW +: SLICE]);

    assign wr_data_odd[LOW +: SLICE]  = ({SLICE{select[0]}} & page[1][LOW +: SLICE])
                                      | ({SLICE{select[1]}} & page[3][LOW +: SLICE])
                                      | ({SLICE{select[2]}} & page[0][256 + LOW +: SLICE])
                                      | ({SLICE{select[3]}} & page[2][256 + LOW +: SLICE]);
  end

endmodule

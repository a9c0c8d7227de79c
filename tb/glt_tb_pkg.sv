// ----------------------------------------------------------------------------
// glt_tb_pkg.sv
// Register map and reference lookups of the testbench
// ----------------------------------------------------------------------------

package glt_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID                = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL           = 8'h01;
  localparam logic [7:0]  ADDR_STATUS            = 8'h02;
  localparam logic [7:0]  ADDR_MAP_SEL           = 8'h03;
  localparam logic [7:0]  ADDR_MAP_DATA_LO       = 8'h04;
  localparam logic [7:0]  ADDR_MAP_DATA_HI       = 8'h05;
  localparam logic [7:0]  ADDR_MAP_CMD           = 8'h06;
  localparam logic [7:0]  ADDR_PROG_CHUNKS       = 8'h07;
  localparam logic [7:0]  ADDR_READ_CHUNKS       = 8'h08;
  localparam logic [7:0]  ADDR_PROG_FRAME_ERRORS = 8'h09;
  localparam logic [7:0]  ADDR_READ_FRAME_ERRORS = 8'h0A;

  localparam logic [31:0] ID_VALUE               = 32'h474C5480;

  localparam logic [31:0] MAP_CMD_WRITE          = 32'h1;
  localparam logic [31:0] MAP_CMD_READ           = 32'h2;

  // --------------------------------------------------------------------------
  // Directions
  // --------------------------------------------------------------------------

  localparam int PROG = 0;
  localparam int READ = 1;

  function automatic logic [3:0] frame_error_bit(input int direction);
    return direction == PROG ? 4'h1 : 4'h4;
  endfunction

  function automatic logic [3:0] map_invalid_bit(input int direction);
    return direction == PROG ? 4'h2 : 4'h8;
  endfunction

  function automatic logic [7:0] chunks_address(input int direction);
    return direction == PROG ? ADDR_PROG_CHUNKS : ADDR_READ_CHUNKS;
  endfunction

  function automatic logic [7:0] frame_errors_address(input int direction);
    return direction == PROG ? ADDR_PROG_FRAME_ERRORS : ADDR_READ_FRAME_ERRORS;
  endfunction

  // --------------------------------------------------------------------------
  // Source chunk
  // --------------------------------------------------------------------------

  // A chunk as the source sends it: `beats` beats with the last flag on beat
  // `last_beat` (none when out of range), the sideband word on beat 0 and
  // another word on later beats when `scramble` is set, and data from a
  // workload case when `case_index` is not 255, otherwise random
  typedef struct packed {
    logic [15:0] user;
    logic [7:0]  beats;
    logic [7:0]  last_beat;
    logic        scramble;
    logic [7:0]  case_index;
  } chunk_t;

  // --------------------------------------------------------------------------
  // Sideband word
  // --------------------------------------------------------------------------

  function automatic logic [15:0] make_user(input logic [6:0] map_set, input logic [3:0] channel, input logic [4:0] tag);
    return {tag, channel, map_set};
  endfunction

  // --------------------------------------------------------------------------
  // Reference lookups
  // --------------------------------------------------------------------------

  // NAND beat 4g+q from page beat g of each page
  function automatic logic [511:0] program_beat(
    input logic [511:0] page0,
    input logic [511:0] page1,
    input logic [511:0] page2,
    input logic [511:0] page3,
    input int           quarter,
    input logic [63:0]  map
  );
    logic [511:0] result;
    logic [3:0]   tuple;
    int           position;
    result = '0;
    for (int lane = 0; lane < 128; lane++) begin
      position = 128 * quarter + lane;
      tuple = {page3[position], page2[position], page1[position], page0[position]};
      result[4*lane +: 4] = map[4*tuple +: 4];
    end
    return result;
  endfunction

  // Page beat 16p+b from NAND beats 4b to 4b+3, concatenated with 4b lowest
  function automatic logic [511:0] read_beat(
    input logic [2047:0] levels,
    input int            page,
    input logic [63:0]   map
  );
    logic [511:0] result;
    logic [3:0]   level;
    logic [3:0]   tuple;
    result = '0;
    for (int position = 0; position < 512; position++) begin
      level = levels[4*position +: 4];
      tuple = map[4*level +: 4];
      result[position] = tuple[page];
    end
    return result;
  endfunction

endpackage

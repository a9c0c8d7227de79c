// ----------------------------------------------------------------------------
// glt_lockstep.sv
// F0 and E0 side by side, every output compared
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module glt #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [511:0] pg_in_tdata,
  input  logic         pg_in_tvalid,
  output logic         pg_in_tready,
  input  logic         pg_in_tlast,
  input  logic [15:0]  pg_in_tuser,

  output logic [511:0] pg_out_tdata,
  output logic         pg_out_tvalid,
  input  logic         pg_out_tready,
  output logic         pg_out_tlast,
  output logic [15:0]  pg_out_tuser,

  output logic [511:0] nd_out_data,
  output logic         nd_out_valid,
  input  logic         nd_out_ready,
  output logic         nd_out_last,
  output logic [15:0]  nd_out_user,

  input  logic [511:0] nd_in_data,
  input  logic         nd_in_valid,
  output logic         nd_in_ready,
  input  logic         nd_in_last,
  input  logic [15:0]  nd_in_user,

  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS      = 13;
  localparam int REPORT_LIMIT = 20;

  localparam int OUTPUT_WIDTH [OUTPUTS] = '{1, 512, 1, 1, 16, 512, 1, 1, 16, 1, 1, 32, 33};

  function automatic string output_name(input int index);
    case (index)
      0:       return "pg_in_tready";
      1:       return "pg_out_tdata";
      2:       return "pg_out_tvalid";
      3:       return "pg_out_tlast";
      4:       return "pg_out_tuser";
      5:       return "nd_out_data";
      6:       return "nd_out_valid";
      7:       return "nd_out_last";
      8:       return "nd_out_user";
      9:       return "nd_in_ready";
      10:      return "rp_ack";
      11:      return "rp_rdata";
      default: return "scan_out";
    endcase
  endfunction

  function automatic int output_bits();
    int total;
    total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      total += OUTPUT_WIDTH[index];
    end
    return total;
  endfunction

  localparam int BITS = output_bits();

  logic [511:0] e0_pg_out_tdata;
  logic         e0_pg_out_tvalid;
  logic         e0_pg_out_tlast;
  logic [15:0]  e0_pg_out_tuser;
  logic [511:0] e0_nd_out_data;
  logic         e0_nd_out_valid;
  logic         e0_nd_out_last;
  logic [15:0]  e0_nd_out_user;
  logic         e0_pg_in_tready;
  logic         e0_nd_in_ready;
  logic         e0_rp_ack;
  logic [31:0]  e0_rp_rdata;
  logic [32:0]  e0_scan_out;

  // Index 0 of OUTPUT_WIDTH is the lowest field
  wire [BITS-1:0] f0_outputs = {scan_out, rp_rdata, rp_ack, nd_in_ready,
                                nd_out_user, nd_out_last, nd_out_valid, nd_out_data,
                                pg_out_tuser, pg_out_tlast, pg_out_tvalid, pg_out_tdata, pg_in_tready};
  wire [BITS-1:0] e0_outputs = {e0_scan_out, e0_rp_rdata, e0_rp_ack, e0_nd_in_ready,
                                e0_nd_out_user, e0_nd_out_last, e0_nd_out_valid, e0_nd_out_data,
                                e0_pg_out_tuser, e0_pg_out_tlast, e0_pg_out_tvalid, e0_pg_out_tdata, e0_pg_in_tready};

  // --------------------------------------------------------------------------
  // F0, whose outputs leave the block
  // --------------------------------------------------------------------------

  f0_glt #(
    .LANES (LANES)
  ) u_f0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pg_in_tdata   (pg_in_tdata),
    .pg_in_tvalid  (pg_in_tvalid),
    .pg_in_tready  (pg_in_tready),
    .pg_in_tlast   (pg_in_tlast),
    .pg_in_tuser   (pg_in_tuser),
    .pg_out_tdata  (pg_out_tdata),
    .pg_out_tvalid (pg_out_tvalid),
    .pg_out_tready (pg_out_tready),
    .pg_out_tlast  (pg_out_tlast),
    .pg_out_tuser  (pg_out_tuser),
    .nd_out_data   (nd_out_data),
    .nd_out_valid  (nd_out_valid),
    .nd_out_ready  (nd_out_ready),
    .nd_out_last   (nd_out_last),
    .nd_out_user   (nd_out_user),
    .nd_in_data    (nd_in_data),
    .nd_in_valid   (nd_in_valid),
    .nd_in_ready   (nd_in_ready),
    .nd_in_last    (nd_in_last),
    .nd_in_user    (nd_in_user),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // E0 on the same inputs
  // --------------------------------------------------------------------------

  e0_glt #(
    .LANES (LANES)
  ) u_e0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pg_in_tdata   (pg_in_tdata),
    .pg_in_tvalid  (pg_in_tvalid),
    .pg_in_tready  (e0_pg_in_tready),
    .pg_in_tlast   (pg_in_tlast),
    .pg_in_tuser   (pg_in_tuser),
    .pg_out_tdata  (e0_pg_out_tdata),
    .pg_out_tvalid (e0_pg_out_tvalid),
    .pg_out_tready (pg_out_tready),
    .pg_out_tlast  (e0_pg_out_tlast),
    .pg_out_tuser  (e0_pg_out_tuser),
    .nd_out_data   (e0_nd_out_data),
    .nd_out_valid  (e0_nd_out_valid),
    .nd_out_ready  (nd_out_ready),
    .nd_out_last   (e0_nd_out_last),
    .nd_out_user   (e0_nd_out_user),
    .nd_in_data    (nd_in_data),
    .nd_in_valid   (nd_in_valid),
    .nd_in_ready   (e0_nd_in_ready),
    .nd_in_last    (nd_in_last),
    .nd_in_user    (nd_in_user),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (e0_rp_ack),
    .rp_rdata      (e0_rp_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (e0_scan_out)
  );

  // --------------------------------------------------------------------------
  // Ring use in F0's buffers
  // --------------------------------------------------------------------------

  localparam int BUFFERS = 4;

  function automatic string buffer_name(input int index);
    case (index)
      0:       return "u_prog.u_input_skid";
      1:       return "u_prog.u_output_skid";
      2:       return "u_read.u_input";
      default: return "u_read.u_output";
    endcase
  endfunction

  wire [BUFFERS-1:0] ring_push = {u_f0.u_read.u_output.to_ring, u_f0.u_read.u_input.to_ring,
                                  u_f0.u_prog.u_output_skid.to_ring, u_f0.u_prog.u_input_skid.to_ring};

  longint ring_beats [BUFFERS];

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  // The clocking blocks take the values that settled before each edge, so
  // the comparison does not depend on the order in which the simulator runs
  // the processes of an edge.
  clocking core_edge @(posedge clk);
    input f0_outputs, e0_outputs, ring_push;
  endclocking

  clocking register_edge @(posedge reg_clk);
    input f0_outputs, e0_outputs;
  endclocking

  longint clk_edges      = 0;
  longint reg_clk_edges  = 0;
  longint misses         = 0;
  longint output_misses [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      output_misses[index] = 0;
    end
    for (int index = 0; index < BUFFERS; index++) begin
      ring_beats[index] = 0;
    end
  end

  // Outputs compared at each reg_clk edge: rp_ack and rp_rdata, fields 10
  // and 11
  localparam logic [OUTPUTS-1:0] ALL_OUTPUTS      = '1;
  localparam logic [OUTPUTS-1:0] REGISTER_OUTPUTS = OUTPUTS'(2'b11) << 10;

  task automatic compare(input string clock, input longint edge_number, input logic [OUTPUTS-1:0] chosen,
                         input logic [BITS-1:0] f0_value, input logic [BITS-1:0] e0_value);
    logic [BITS-1:0] f0_field;
    logic [BITS-1:0] e0_field;
    logic [BITS-1:0] mask;
    int              offset;
    if (f0_value === e0_value) begin
      return;
    end
    offset = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      mask     = (BITS'(1) << OUTPUT_WIDTH[index]) - BITS'(1);
      f0_field = (f0_value >> offset) & mask;
      e0_field = (e0_value >> offset) & mask;
      if (chosen[index] && f0_field !== e0_field) begin
        misses++;
        output_misses[index]++;
        if (misses <= REPORT_LIMIT) begin
          $error("lockstep: %s differs at %s edge %0d (%0.3f ns): F0 %0h, E0 %0h", output_name(index), clock,
                 edge_number, $realtime, f0_field[511:0], e0_field[511:0]);
        end
      end
      offset += OUTPUT_WIDTH[index];
    end
  endtask

  always @(core_edge) begin
    clk_edges++;
    compare("clk", clk_edges, ALL_OUTPUTS, core_edge.f0_outputs, core_edge.e0_outputs);
    for (int index = 0; index < BUFFERS; index++) begin
      if (core_edge.ring_push[index] === 1'b1) begin
        ring_beats[index]++;
      end
    end
  end

  always @(register_edge) begin
    reg_clk_edges++;
    compare("reg_clk", reg_clk_edges, REGISTER_OUTPUTS, register_edge.f0_outputs, register_edge.e0_outputs);
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  final begin
    for (int index = 0; index < BUFFERS; index++) begin
      $display("LOCKSTEP ring %s: %0d beats into the ring", buffer_name(index), ring_beats[index]);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_misses[index] != 0) begin
        $display("LOCKSTEP miss %s: %0d edges", output_name(index), output_misses[index]);
      end
    end
    if (misses == 0 && clk_edges > 0 && reg_clk_edges > 0) begin
      $display("PASS glt_lockstep: %0d clk edges, %0d outputs compared, %0d reg_clk edges", clk_edges, OUTPUTS,
               reg_clk_edges);
    end else begin
      $display("FAIL glt_lockstep: %0d misses over %0d clk edges and %0d reg_clk edges, %0d outputs compared",
               misses, clk_edges, reg_clk_edges, OUTPUTS);
    end
  end

endmodule

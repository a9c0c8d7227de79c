// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  // ----------------------------------------------------------------------------
  // Clocks and fixed inputs
  // ----------------------------------------------------------------------------

  // Both clocks shift at 100 MHz. reg_clk trails clk by a quarter period, so
  // the two chain groups never share an edge.
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en   = 1'b1;
  logic [32:0] scan_in   = '0;
  wire  [32:0] scan_out;

  // Functional inputs are unknown throughout, so any shift path that
  // depends on them shows up as an unknown at scan_out.
  wire  [511:0] pg_out_tdata;
  wire          pg_out_tvalid;
  wire          pg_out_tlast;
  wire  [15:0]  pg_out_tuser;
  wire  [511:0] nd_out_data;
  wire          nd_out_valid;
  wire          nd_out_last;
  wire  [15:0]  nd_out_user;
  wire          pg_in_tready;
  wire          nd_in_ready;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;

  glt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pg_in_tdata   ({512{1'bx}}),
    .pg_in_tvalid  (1'bx),
    .pg_in_tready  (pg_in_tready),
    .pg_in_tlast   (1'bx),
    .pg_in_tuser   ({16{1'bx}}),
    .pg_out_tdata  (pg_out_tdata),
    .pg_out_tvalid (pg_out_tvalid),
    .pg_out_tready (1'bx),
    .pg_out_tlast  (pg_out_tlast),
    .pg_out_tuser  (pg_out_tuser),
    .nd_out_data   (nd_out_data),
    .nd_out_valid  (nd_out_valid),
    .nd_out_ready  (1'bx),
    .nd_out_last   (nd_out_last),
    .nd_out_user   (nd_out_user),
    .nd_in_data    ({512{1'bx}}),
    .nd_in_valid   (1'bx),
    .nd_in_ready   (nd_in_ready),
    .nd_in_last    (1'bx),
    .nd_in_user    ({16{1'bx}}),
    .rp_req        (1'bx),
    .rp_we         (1'bx),
    .rp_addr       ({8{1'bx}}),
    .rp_wdata      ({32{1'bx}}),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  // One 16-bit LFSR per chain, seeded by the chain number, and every bit
  // driven is kept for the comparison.
  logic [15:0] lfsr    [CHAINS];
  logic        driven  [CHAINS][SHIFT_CYCLES];

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int early      [CHAINS];

  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // A chain's output before edge cycle carries the bit driven before edge
  // cycle - length, complemented where the chain inverts.
  task automatic sample(input int chain, input int cycle);
    logic observed;
    logic expected;
    observed = scan_out[chain];
    if (cycle < CHAIN_LENGTH[chain]) begin
      if (!$isunknown(observed)) begin
        early[chain]++;
      end
    end else begin
      expected = driven[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
      compared[chain]++;
      if ($isunknown(observed)) begin
        unknown[chain]++;
        if (unknown[chain] <= 3) begin
          $display("SHIFT unknown chain %0d cycle %0d", chain, cycle);
        end
      end else if (observed !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3) begin
          $display("SHIFT mismatch chain %0d cycle %0d: %b, expected %b", chain, cycle, observed, expected);
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Inputs change 1 ns into the cycle, clk chains are read 1 ns before their
  // edge and the reg_clk chain 1 ns before its own.
  initial begin
    int total_compared;
    int total_mismatches;
    int total_unknown;
    int total_early;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 40503);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        driven[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #3.0;
      for (int chain = 0; chain < CHAINS - 1; chain++) begin
        sample(chain, cycle);
      end
      #3.0;
      sample(CHAINS - 1, cycle);
      #3.0;
    end

    total_compared = 0;
    total_mismatches = 0;
    total_unknown = 0;
    total_early = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d inverts %0d compared %0d mismatches %0d unknown %0d early %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain],
               unknown[chain], early[chain]);
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
      total_unknown += unknown[chain];
      total_early += early[chain];
    end
    $display("SHIFT total chains %0d cycles %0d compared %0d mismatches %0d unknown %0d early %0d",
             CHAINS, SHIFT_CYCLES, total_compared, total_mismatches, total_unknown, total_early);
    $finish;
  end

endmodule

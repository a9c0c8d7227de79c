// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after both resets from all-X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset length of the specification, and the checked window
  localparam real RESET_NS      = 20.0;
  localparam real RESET_START   = 3.3;
  localparam int  CORE_CYCLES   = 600;
  localparam int  REG_CYCLES    = 120;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  // clk runs at 0.888 ns unless +period_ns gives the revision's period. Its
  // half period is rounded to even picoseconds, and reg_clk's edges fall on
  // odd ones, so the two clocks never share a time step.
  real period_ns   = 0.888;
  real clk_half_ns = 0.444;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
    end
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #1.235;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ----------------------------------------------------------------------------
  // Design under test, inputs idle
  // ----------------------------------------------------------------------------

  // The resets are unknown until they are asserted, as at power-up.
  logic rst_n     = 1'bx;
  logic reg_rst_n = 1'bx;

  wire          pg_in_tready;
  wire  [511:0] pg_out_tdata;
  wire          pg_out_tvalid;
  wire          pg_out_tlast;
  wire  [15:0]  pg_out_tuser;
  wire  [511:0] nd_out_data;
  wire          nd_out_valid;
  wire          nd_out_last;
  wire  [15:0]  nd_out_user;
  wire          nd_in_ready;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;
  wire  [32:0]  scan_out;

  glt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pg_in_tdata   (512'b0),
    .pg_in_tvalid  (1'b0),
    .pg_in_tready  (pg_in_tready),
    .pg_in_tlast   (1'b0),
    .pg_in_tuser   (16'b0),
    .pg_out_tdata  (pg_out_tdata),
    .pg_out_tvalid (pg_out_tvalid),
    .pg_out_tready (1'b1),
    .pg_out_tlast  (pg_out_tlast),
    .pg_out_tuser  (pg_out_tuser),
    .nd_out_data   (nd_out_data),
    .nd_out_valid  (nd_out_valid),
    .nd_out_ready  (1'b1),
    .nd_out_last   (nd_out_last),
    .nd_out_user   (nd_out_user),
    .nd_in_data    (512'b0),
    .nd_in_valid   (1'b0),
    .nd_in_ready   (nd_in_ready),
    .nd_in_last    (1'b0),
    .nd_in_user    (16'b0),
    .rp_req        (1'b0),
    .rp_we         (1'b0),
    .rp_addr       (8'b0),
    .rp_wdata      (32'b0),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .scan_en       (1'b0),
    .scan_in       (33'b0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------------------

  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{"pg_in_tready", "nd_in_ready", "pg_out_tvalid", "pg_out_tlast",
                             "nd_out_valid", "nd_out_last", "rp_ack", "scan_out"};

  logic released  = 1'b0;
  int   samples   [OUTPUTS] = '{default: 0};
  int   unknown   [OUTPUTS] = '{default: 0};
  real  first_bad [OUTPUTS] = '{default: -1.0};
  int   data_unknown_idle   = 0;
  int   data_unknown_valid  = 0;

  task automatic sample(input int index, input logic [32:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_bad[index] < 0.0) begin
        first_bad[index] = $realtime;
      end
    end
  endtask

  // clk outputs are read at the falling edge, halfway between the edges that
  // change them, and rp_ack likewise on reg_clk.
  always @(negedge clk) begin
    if (released) begin
      sample(0, 33'(pg_in_tready));
      sample(1, 33'(nd_in_ready));
      sample(2, 33'(pg_out_tvalid));
      sample(3, 33'(pg_out_tlast));
      sample(4, 33'(nd_out_valid));
      sample(5, 33'(nd_out_last));
      sample(7, scan_out);
      if ($isunknown({pg_out_tdata, pg_out_tuser})) begin
        if (pg_out_tvalid === 1'b1) data_unknown_valid++;
        else data_unknown_idle++;
      end
      if ($isunknown({nd_out_data, nd_out_user})) begin
        if (nd_out_valid === 1'b1) data_unknown_valid++;
        else data_unknown_idle++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (released) begin
      sample(6, 33'(rp_ack));
      if ($isunknown(rp_rdata)) begin
        if (rp_ack === 1'b1) data_unknown_valid++;
        else data_unknown_idle++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Resets and verdict
  // ----------------------------------------------------------------------------

  initial begin
    int failed;

    // The design's assertions are held off until the resets have been
    // applied, because from all-X their disable conditions are unknown.
    $assertoff(0, dut);
    #(RESET_START);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    released  = 1'b1;
    $asserton(0, dut);

    fork
      repeat (CORE_CYCLES) @(posedge clk);
      repeat (REG_CYCLES) @(posedge reg_clk);
    join
    #0.5;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET %s samples %0d unknown %0d first %0.3f ns", names[index], samples[index],
               unknown[index], first_bad[index]);
      if (unknown[index] > 0 || samples[index] == 0) begin
        failed++;
        $display("FAIL reset_x: %s unknown in %0d of %0d samples from %0.3f ns (target 0)", names[index],
                 unknown[index], samples[index], first_bad[index]);
      end
    end
    $display("RESET data outputs unknown in %0d samples with their valid low and %0d with it high",
             data_unknown_idle, data_unknown_valid);
    if (data_unknown_valid > 0) begin
      failed++;
      $display("FAIL reset_x: data outputs unknown in %0d samples with their valid high", data_unknown_valid);
    end
    if (failed == 0) begin
      $display("PASS reset_x: %0d control outputs known in every sample for %0d clk and %0d reg_clk cycles after a %0.0f ns reset (target 0 unknown)",
               OUTPUTS, CORE_CYCLES, REG_CYCLES, RESET_NS);
    end else begin
      $error("reset_x: %0d outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule

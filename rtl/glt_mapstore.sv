// ----------------------------------------------------------------------------
// glt_mapstore.sv
// Map store with shadow and replicated active map
// ----------------------------------------------------------------------------

module glt_mapstore #(
  parameter int COPIES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 fetch_req,
  input  logic [6:0]           fetch_set,
  output logic                 fetch_done,
  output logic                 fetch_invalid,

  input  logic                 swap,
  output logic [64*COPIES-1:0] active_map,

  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [6:0]           reg_set,
  input  logic [63:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [63:0]          reg_rdata
);

  logic         reg_pending;
  logic         reg_issue;
  logic         read_stage;
  logic         reg_ack_q;
  logic         fetch_stage;
  logic         fetch_set_valid;
  logic         fetch_done_q;
  logic         fetch_invalid_q;
  logic [127:0] set_valid;

  logic         sram_access;
  logic         sram_write;
  logic [6:0]   sram_addr;
  logic [63:0]  sram_rdata;
  logic         sram_clk;
  logic         shadow_clk;
  logic         active_clk;
  logic         read_clk;
  logic [63:0]  shadow;
  logic [63:0]  reg_rdata_q;

  // ----------------------------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------------------------

  // Datapath fetch wins, a register access takes the next free cycle
  assign reg_issue   = reg_pending & ~fetch_req;
  assign sram_access = fetch_req | reg_issue;
  assign sram_write  = reg_issue & reg_we;
  assign sram_addr   = fetch_req ? fetch_set : reg_set;

  glt_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_access | rst),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  glt_sram_128x64 u_store (
    .clk   (sram_clk),
    .ce    (sram_access),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (reg_wdata),
    .rdata (sram_rdata)
  );

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_pending     <= 1'b0;
      read_stage      <= 1'b0;
      reg_ack_q       <= 1'b0;
      fetch_stage     <= 1'b0;
      fetch_done_q    <= 1'b0;
      fetch_invalid_q <= 1'b0;
      set_valid       <= '0;
    end else begin
      reg_pending     <= reg_req | (reg_pending & ~reg_issue);
      read_stage      <= reg_issue & ~reg_we;
      reg_ack_q       <= sram_write | read_stage;
      fetch_stage     <= fetch_req;
      fetch_done_q    <= fetch_stage;
      fetch_invalid_q <= fetch_stage & ~fetch_set_valid;
      if (sram_write) begin
        set_valid[reg_set] <= 1'b1;
      end
    end
  end

  // Valid bit sampled on the same edge as the fetch address
  always_ff @(posedge clk) begin
    fetch_set_valid <= set_valid[fetch_set];
  end

  // ----------------------------------------------------------------------------
  // Shadow and active copies
  // ----------------------------------------------------------------------------

  glt_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (fetch_stage | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= sram_rdata;
  end

  glt_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // Each copy feeds sixteen lanes. The copies are equal by design, and they
  // must stay separate registers to keep the fanout of every map bit low.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *) logic [63:0] copy;

    always_ff @(posedge active_clk) begin
      copy <= shadow;
    end

    assign active_map[64*k +: 64] = copy;
  end

  // ----------------------------------------------------------------------------
  // Register read data
  // ----------------------------------------------------------------------------

  glt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata_q <= sram_rdata;
  end

  assign fetch_done    = fetch_done_q;
  assign fetch_invalid = fetch_invalid_q;
  assign reg_ack       = reg_ack_q;
  assign reg_rdata     = reg_rdata_q;

  // One register access at a time
  a_reg_overlap : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(reg_req === 1'b1 && (reg_pending === 1'b1 || read_stage === 1'b1))
  );

endmodule

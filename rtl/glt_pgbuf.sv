// ----------------------------------------------------------------------------
// glt_pgbuf.sv
// Two-slot page buffer of four SRAMs
// ----------------------------------------------------------------------------

module glt_pgbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic         wr_slot,
  input  logic [5:0]   wr_addr_even,
  input  logic [5:0]   wr_addr_odd,
  input  logic [255:0] wr_data_even,
  input  logic [255:0] wr_data_odd,

  input  logic         rd_en,
  input  logic         rd_slot,
  input  logic [5:0]   rd_addr_even,
  input  logic [5:0]   rd_addr_odd,
  output logic [255:0] rd_data_even,
  output logic [255:0] rd_data_odd
);

  logic         slot0_write;
  logic         slot1_write;
  logic         slot0_access;
  logic         slot1_access;
  logic         slot0_clk;
  logic         slot1_clk;
  logic [5:0]   slot0_addr_even;
  logic [5:0]   slot0_addr_odd;
  logic [5:0]   slot1_addr_even;
  logic [5:0]   slot1_addr_odd;
  logic [255:0] pb0_rdata;
  logic [255:0] pb1_rdata;
  logic [255:0] pb2_rdata;
  logic [255:0] pb3_rdata;
  logic         rd_slot_q;

  // Slot ownership
  assign slot0_write  = wr_en & ~wr_slot;
  assign slot1_write  = wr_en & wr_slot;
  assign slot0_access = slot0_write | (rd_en & ~rd_slot);
  assign slot1_access = slot1_write | (rd_en & rd_slot);

  assign slot0_addr_even = slot0_write ? wr_addr_even : rd_addr_even;
  assign slot0_addr_odd  = slot0_write ? wr_addr_odd  : rd_addr_odd;
  assign slot1_addr_even = slot1_write ? wr_addr_even : rd_addr_even;
  assign slot1_addr_odd  = slot1_write ? wr_addr_odd  : rd_addr_odd;

  // Macro clocks run only in access cycles. The macros hold no state that a
  // reset clears, so these enables are not forced on during reset.
  glt_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (slot0_access),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  glt_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot1_access),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  // Slot 0
  glt_sram_64x256 u_pb0 (
    .clk   (slot0_clk),
    .ce    (slot0_access),
    .we    (slot0_write),
    .addr  (slot0_addr_even),
    .wdata (wr_data_even),
    .rdata (pb0_rdata)
  );

  glt_sram_64x256 u_pb1 (
    .clk   (slot0_clk),
    .ce    (slot0_access),
    .we    (slot0_write),
    .addr  (slot0_addr_odd),
    .wdata (wr_data_odd),
    .rdata (pb1_rdata)
  );

  // Slot 1
  glt_sram_64x256 u_pb2 (
    .clk   (slot1_clk),
    .ce    (slot1_access),
    .we    (slot1_write),
    .addr  (slot1_addr_even),
    .wdata (wr_data_even),
    .rdata (pb2_rdata)
  );

  glt_sram_64x256 u_pb3 (
    .clk   (slot1_clk),
    .ce    (slot1_access),
    .we    (slot1_write),
    .addr  (slot1_addr_odd),
    .wdata (wr_data_odd),
    .rdata (pb3_rdata)
  );

  // Read slot select
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_slot_q <= rd_slot;
    end
  end

  assign rd_data_even = rd_slot_q ? pb2_rdata : pb0_rdata;
  assign rd_data_odd  = rd_slot_q ? pb3_rdata : pb1_rdata;

  // The sequencer must keep the writer and the reader on different slots
  a_slot_conflict : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(wr_en === 1'b1 && rd_en === 1'b1 && wr_slot === rd_slot)
  );

endmodule

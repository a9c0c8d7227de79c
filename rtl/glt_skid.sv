// ----------------------------------------------------------------------------
// glt_skid.sv
// Valid/ready buffer of two or three entries
// ----------------------------------------------------------------------------

module glt_skid #(
  parameter int               WIDTH      = 8,
  parameter int               DEPTH      = 2,
  parameter logic [WIDTH-1:0] CLEAR_MASK = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       count
);

  if (DEPTH < 2 || DEPTH > 3) begin : g_depth_check
    $error("glt_skid: DEPTH must be 2 or 3");
  end

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             in_ready_q;
  logic             out_valid_q;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready_q;
  assign pop  = out_valid_q & out_ready;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  // Occupancy and handshake flags
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q     <= 2'd0;
      in_ready_q  <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      count_q     <= count_next;
      in_ready_q  <= count_next != 2'(DEPTH);
      out_valid_q <= count_next != 2'd0;
    end
  end

  // Entries shift towards the head, so the output comes straight from entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic fill;

    assign fill = push && (count_q == (pop ? 2'(i + 1) : 2'(i)));

    if (i < DEPTH - 1) begin : g_shift
      logic shift;

      assign shift = pop && (count_q > 2'(i + 1));

      // Head bits in CLEAR_MASK (a last flag, say) read 0 after reset
      if (i == 0 && CLEAR_MASK != '0) begin : g_cleared
        always_ff @(posedge clk) begin
          if (rst) begin
            entry[i] <= entry[i] & ~CLEAR_MASK;
          end else if (fill) begin
            entry[i] <= in_data;
          end else if (shift) begin
            entry[i] <= entry[i + 1];
          end
        end
      end else begin : g_kept
        always_ff @(posedge clk) begin
          if (fill) begin
            entry[i] <= in_data;
          end else if (shift) begin
            entry[i] <= entry[i + 1];
          end
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (fill) begin
          entry[i] <= in_data;
        end
      end
    end
  end

  assign in_ready  = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = entry[0];
  assign count     = count_q;

endmodule

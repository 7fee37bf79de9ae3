// Free output buffer
//
// Frees from the sweep pass one register, then go to the output register
// that drives free_valid and free_data or, while it is taken, to a small
// backlog that refills it in order. The output register and the backlog hold
// one entry per credit, and each entry that leaves returns a credit to the
// sweep. The buffer also stalls the command port while a free that may be at
// the port next cycle carries a tag too old for the sequence count to run on.
module rce_free_buffer
  import rce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // from the sweep
  input  logic        fre_valid,
  input  logic [31:0] fre_data,
  output logic        fre_credit,

  // free port
  output logic        free_valid,
  output logic [31:0] free_data,
  input  logic        free_ready,

  // sequence wrap stall
  input  logic [SEQ_BITS-1:0] cmd_seq,
  output logic                wrap_stall
);

  localparam int ENTRY_BITS = SEQ_BITS + ID_BITS;
  localparam int BACKLOG = FREE_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(BACKLOG);
  localparam int BACKLOG_BITS = $clog2(BACKLOG + 1);

  logic incoming_valid;
  logic [ENTRY_BITS-1:0] incoming;

  // sweep register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= fre_valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming <= fre_data[ENTRY_BITS-1:0];
  end

  // backlog
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [BACKLOG_BITS-1:0] backlog_count;
  logic [BACKLOG-1:0][ENTRY_BITS-1:0] backlog;
  logic [ENTRY_BITS-1:0] backlog_head;
  logic leave;
  logic refill;
  logic to_output;
  logic to_backlog;

  assign leave = free_valid && free_ready;
  assign refill = (!free_valid || leave) && backlog_count != '0;
  assign to_output = (!free_valid || leave) && backlog_count == '0 && incoming_valid;
  assign to_backlog = incoming_valid && !to_output;

  always_comb begin
    backlog_head = '0;
    for (int j = 0; j < BACKLOG; j++) begin
      if (read_pointer == POINTER_BITS'(j)) begin
        backlog_head = backlog_head | backlog[j];
      end
    end
  end

  for (genvar j = 0; j < BACKLOG; j++) begin : g_backlog
    logic entry_clk;
    logic [ENTRY_BITS-1:0] data;

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    (to_backlog && write_pointer == POINTER_BITS'(j)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= incoming;
    end

    assign backlog[j] = data;
  end

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(BACKLOG - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      backlog_count <= '0;
    end else begin
      if (to_backlog) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (refill) begin
        read_pointer <= next_pointer(read_pointer);
      end
      backlog_count <= backlog_count + BACKLOG_BITS'(to_backlog) - BACKLOG_BITS'(refill);
    end
  end

  // output register
  logic [ENTRY_BITS-1:0] output_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      fre_credit <= 1'b0;
    end else begin
      free_valid <= refill || to_output || (free_valid && !leave);
      fre_credit <= leave;
    end
  end

  logic output_clk;

  rce_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (refill || to_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_entry <= refill ? backlog_head : incoming;
  end

  assign free_data = {{(32 - ENTRY_BITS){1'b0}}, output_entry};

  // The compare is registered, because cmd_seq starts at the west end of the
  // spine and cmd_ready ends there too. A free can reach the port one cycle
  // after its compare and the count can grow by two before the registered
  // stall shows on cmd_ready, so each is held to three commands less than
  // the limit.
  logic [2:0] old_tag;

  assign old_tag[0] = free_valid && cmd_seq - output_entry[ENTRY_BITS-1:ID_BITS] >= SEQ_BITS'(WRAP_LIMIT - 3);
  assign old_tag[1] = backlog_count != '0 && cmd_seq - backlog_head[ENTRY_BITS-1:ID_BITS] >= SEQ_BITS'(WRAP_LIMIT - 3);
  assign old_tag[2] = incoming_valid && cmd_seq - incoming[ENTRY_BITS-1:ID_BITS] >= SEQ_BITS'(WRAP_LIMIT - 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_stall <= 1'b0;
    end else begin
      wrap_stall <= |old_tag;
    end
  end

`ifndef SYNTHESIS
  // Simulation checks start at the first reset. From an arbitrary
  // power-up state the synchronized reset can read high before reset
  // has cleared the state that they judge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the sweep sends only against a credit
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(to_backlog && backlog_count == BACKLOG_BITS'(BACKLOG)));
    end
  end
`endif

endmodule

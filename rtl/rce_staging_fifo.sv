// Staging FIFO of one bank
//
// The lanes of the decode register that belong to this bank are written in
// lane order, up to four a cycle, and the link reads up to two a cycle from
// the head. Entries are arranged in four columns by the low bits of their
// position, so the four writes of one cycle land in four different columns
// and each column needs one write multiplexer. Every held entry is also
// compared with the index of a recheck or indirect access.
module rce_staging_fifo
  import rce_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // decode register
  input  logic [CMD_LANES-1:0]                 decode_valid,
  input  logic [CMD_LANES-1:0][ID_BITS-1:0]    decode_id,
  input  logic [CMD_LANES-1:0][DELTA_BITS-1:0] decode_delta,

  // head toward the link
  output logic [STAGING_LEVEL_BITS-1:0]         level,
  output logic [LINK_LANES-1:0][INDEX_BITS-1:0] head_index,
  output logic [LINK_LANES-1:0][DELTA_BITS-1:0] head_delta,
  input  logic [LINK_LANES-1:0]                 pop,

  // recheck compare
  input  logic [INDEX_BITS-1:0] probe_index,
  output logic                  probe_match
);

  localparam int COLUMNS = CMD_LANES;
  localparam int ROWS = STAGING_DEPTH / COLUMNS;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int POINTER_BITS = COLUMN_BITS + ROW_BITS;
  localparam int ENTRY_BITS = INDEX_BITS + DELTA_BITS;

  // Entry e sits in column e % COLUMNS and row e / COLUMNS.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [STAGING_DEPTH-1:0] entry_valid;
  logic [STAGING_DEPTH-1:0] entry_write;
  logic [ENTRY_BITS-1:0] entry [STAGING_DEPTH];

  // lanes of this bank and their columns
  logic [CMD_LANES-1:0] mine;
  logic [COLUMN_BITS-1:0] lane_column [CMD_LANES];
  logic [ENTRY_BITS-1:0] lane_entry [CMD_LANES];
  logic [2:0] write_count;

  always_comb begin
    write_count = '0;
    for (int i = 0; i < CMD_LANES; i++) begin
      logic [ID_BITS-1:0] id;
      id = decode_id[i];
      mine[i] = decode_valid[i] && id[1:0] == 2'(BANK);
      lane_entry[i] = {id[ID_BITS-1:2], decode_delta[i]};
      lane_column[i] = write_pointer[COLUMN_BITS-1:0] + COLUMN_BITS'(write_count);
      write_count = write_count + 3'(mine[i]);
    end
  end

  // column write data and row
  logic [COLUMNS-1:0] column_write;
  logic [ENTRY_BITS-1:0] column_data [COLUMNS];
  logic [ROW_BITS-1:0] column_write_row [COLUMNS];

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      column_write[k] = 1'b0;
      column_data[k] = '0;
      for (int i = 0; i < CMD_LANES; i++) begin
        if (mine[i] && lane_column[i] == COLUMN_BITS'(k)) begin
          column_write[k] = 1'b1;
          column_data[k] = column_data[k] | lane_entry[i];
        end
      end
      if (COLUMN_BITS'(k) >= write_pointer[COLUMN_BITS-1:0]) begin
        column_write_row[k] = write_pointer[POINTER_BITS-1:COLUMN_BITS];
      end else begin
        column_write_row[k] = write_pointer[POINTER_BITS-1:COLUMN_BITS] + 1'b1;
      end
    end
    for (int e = 0; e < STAGING_DEPTH; e++) begin
      entry_write[e] = column_write[e % COLUMNS] && column_write_row[e % COLUMNS] == ROW_BITS'(e / COLUMNS);
    end
  end

  // entry storage, one clock gate per entry
  for (genvar e = 0; e < STAGING_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] data;

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= column_data[e % COLUMNS];
    end

    assign entry[e] = data;
  end

  // The read position is kept one-hot, so each head is a single level of
  // AND-OR selection ahead of the link's credit decision.
  logic [STAGING_DEPTH-1:0] head_select;
  logic [ENTRY_BITS-1:0] first_head;
  logic [ENTRY_BITS-1:0] second_head;

  always_comb begin
    first_head = '0;
    second_head = '0;
    for (int e = 0; e < STAGING_DEPTH; e++) begin
      if (head_select[e]) begin
        first_head = first_head | entry[e];
      end
      if (head_select[(e + STAGING_DEPTH - 1) % STAGING_DEPTH]) begin
        second_head = second_head | entry[e];
      end
    end
  end

  assign head_index[0] = first_head[ENTRY_BITS-1:DELTA_BITS];
  assign head_delta[0] = first_head[DELTA_BITS-1:0];
  assign head_index[1] = second_head[ENTRY_BITS-1:DELTA_BITS];
  assign head_delta[1] = second_head[DELTA_BITS-1:0];

  // pointers, level and valid bits
  logic [STAGING_LEVEL_BITS-1:0] written_level;

  assign written_level = level + STAGING_LEVEL_BITS'(write_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_select <= STAGING_DEPTH'(1);
      level <= '0;
      entry_valid <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      if (pop[1]) begin
        head_select <= {head_select[STAGING_DEPTH-3:0], head_select[STAGING_DEPTH-1:STAGING_DEPTH-2]};
        level <= written_level - STAGING_LEVEL_BITS'(2);
      end else if (pop[0]) begin
        head_select <= {head_select[STAGING_DEPTH-2:0], head_select[STAGING_DEPTH-1]};
        level <= written_level - STAGING_LEVEL_BITS'(1);
      end else begin
        level <= written_level;
      end
      for (int e = 0; e < STAGING_DEPTH; e++) begin
        if (entry_write[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (pop[0] && head_select[e]) begin
          entry_valid[e] <= 1'b0;
        end else if (pop[1] && head_select[(e + STAGING_DEPTH - 1) % STAGING_DEPTH]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // recheck compare
  always_comb begin
    probe_match = 1'b0;
    for (int e = 0; e < STAGING_DEPTH; e++) begin
      if (entry_valid[e] && entry[e][ENTRY_BITS-1:DELTA_BITS] == probe_index) begin
        probe_match = 1'b1;
      end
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

  // no write while full
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (32'(level) + 32'(write_count) <= STAGING_DEPTH);
    end
  end
`endif

endmodule

// Credit link from a staging FIFO to one bank
//
// Each cycle the link loads its register with up to two deltas from the FIFO
// head, in order, each only when its sub-bank has a credit of its own. The
// 32 credit counters start at the sub-bank queue depth and take the bank's
// upd_credit pulses straight from its port register, so a returned credit
// can be spent by the next link load and the loop stays at four registers.
module rce_link_bank
  import rce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // staging FIFO head
  input  logic [STAGING_LEVEL_BITS-1:0]         level,
  input  logic [LINK_LANES-1:0][INDEX_BITS-1:0] head_index,
  input  logic [LINK_LANES-1:0][DELTA_BITS-1:0] head_delta,
  output logic [LINK_LANES-1:0]                 pop,
  output logic [1:0]                            sure_pops,

  // bank port
  output logic [LINK_LANES-1:0]            upd_valid,
  output logic [LINK_LANES*INDEX_BITS-1:0] upd_index,
  output logic [LINK_LANES*DELTA_BITS-1:0] upd_delta,
  input  logic [SUBBANKS-1:0]              upd_credit,

  // recheck compare
  input  logic [INDEX_BITS-1:0] probe_index,
  output logic                  probe_match
);

  localparam int SELECT_BITS = $clog2(SUBBANKS);
  localparam logic [LINK_CREDIT_BITS-1:0] CREDITS = LINK_CREDIT_BITS'(SUBBANK_QUEUE_DEPTH);

  logic [SUBBANKS-1:0][LINK_CREDIT_BITS-1:0] credit;
  logic [SUBBANKS-1:0] has_one;
  logic [SUBBANKS-1:0] has_two;
  logic [SELECT_BITS-1:0] first_subbank;
  logic [SELECT_BITS-1:0] second_subbank;
  logic first_credit;
  logic second_credit;

  // issue decision
  always_comb begin
    for (int s = 0; s < SUBBANKS; s++) begin
      has_one[s] = credit[s] != '0;
      has_two[s] = credit[s] > LINK_CREDIT_BITS'(1);
    end
  end

  assign first_subbank = head_index[0][SELECT_BITS-1:0];
  assign second_subbank = head_index[1][SELECT_BITS-1:0];
  assign first_credit = has_one[first_subbank];
  assign second_credit = second_subbank == first_subbank ? has_two[second_subbank] : has_one[second_subbank];

  logic all_one, all_two;
  assign all_one = &has_one;
  assign all_two = &has_two;
  assign sure_pops = (all_two && level > STAGING_LEVEL_BITS'(1)) ? 2'd2 : (all_one && level != '0) ? 2'd1 : 2'd0;
  assign pop[0] = level != '0 && first_credit;
  assign pop[1] = pop[0] && level > STAGING_LEVEL_BITS'(1) && second_credit;

  // The returned credit is added before the late spend decision selects
  // one of three results.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {SUBBANKS{CREDITS}};
    end else begin
      for (int s = 0; s < SUBBANKS; s++) begin
        logic [LINK_CREDIT_BITS-1:0] returned;
        logic first_spend;
        logic second_spend;
        returned = credit[s] + LINK_CREDIT_BITS'(upd_credit[s]);
        first_spend = pop[0] && first_subbank == SELECT_BITS'(s);
        second_spend = pop[1] && second_subbank == SELECT_BITS'(s);
        if (first_spend && second_spend) begin
          credit[s] <= returned - LINK_CREDIT_BITS'(2);
        end else if (first_spend || second_spend) begin
          credit[s] <= returned - LINK_CREDIT_BITS'(1);
        end else begin
          credit[s] <= returned;
        end
      end
    end
  end

  // link register
  logic link_clk;

  rce_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (pop[0]),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= pop;
    end
  end

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < LINK_LANES; i++) begin
      upd_index[INDEX_BITS*i +: INDEX_BITS] <= head_index[i];
      upd_delta[DELTA_BITS*i +: DELTA_BITS] <= head_delta[i];
    end
  end

  // recheck compare
  always_comb begin
    probe_match = 1'b0;
    for (int i = 0; i < LINK_LANES; i++) begin
      if (upd_valid[i] && upd_index[INDEX_BITS*i +: INDEX_BITS] == probe_index) begin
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

  // credits never exceed the queue depth
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int s = 0; s < SUBBANKS; s++) begin
        assert (credit[s] <= CREDITS);
      end
    end
  end
`endif

endmodule

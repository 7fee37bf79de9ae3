// Reference model of the counts, candidates, free tags and packet safety
package rce_ref_model_pkg;

  localparam int IDS = 16384;
  localparam int BANKS = 4;
  localparam int SUBBANKS = 8;
  localparam int SATURATED = 32767;
  localparam int TAG_HALF = 32768;
  localparam int TAG_LIMIT = 32768 - 64;

  typedef enum int {
    LANE_PLAIN,
    LANE_CROSSING,
    LANE_UNDERFLOW,
    LANE_UNDERFLOW_CROSSING,
    LANE_SATURATE,
    LANE_IGNORED,
    LANE_PARITY
  } lane_result_t;

  class rce_ref_model;

    // counts as stored, parity in bit 15
    bit [15:0] word[IDS];

    // software's command record
    int unsigned commands;
    int unsigned lanes;
    bit touched[IDS];
    int unsigned last_command[IDS];

    // reclamation
    bit crossed[IDS];
    int holders[IDS];
    int unsigned crossings;
    int unsigned frees_taken;
    int unsigned frees_discarded;

    // IDs with a route, for picking pointers and crossings
    int live_id[IDS];
    int live_slot[IDS];
    int live_total;

    // bank statistics since the last clear
    int unsigned update_count[BANKS];
    int unsigned zero_count[BANKS];
    int unsigned underflow_count[BANKS];
    int unsigned saturate_count[BANKS];
    int unsigned parity_count[BANKS];
    int underflow_ids[BANKS][$];
    int saturate_ids[BANKS][$];
    int parity_ids[BANKS][$];

    int errors;

    function new();
      for (int id = 0; id < IDS; id++) begin
        holders[id] = 0;
      end
      errors = 0;
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %0t model: %s", $time, text);
    endfunction

    // A core reset clears the counts, records and statistics, but packets
    // stay in the forwarding pipeline.
    function void reset_core();
      for (int id = 0; id < IDS; id++) begin
        word[id] = 16'h0000;
        touched[id] = 1'b0;
        last_command[id] = 0;
        crossed[id] = 1'b0;
        live_slot[id] = -1;
      end
      live_total = 0;
      commands = 0;
      lanes = 0;
      crossings = 0;
      frees_taken = 0;
      frees_discarded = 0;
      for (int b = 0; b < BANKS; b++) begin
        clear_bank_statistics(b);
        zero_count[b] = 0;
        update_count[b] = 0;
      end
    endfunction

    function void clear_bank_statistics(int b);
      underflow_count[b] = 0;
      saturate_count[b] = 0;
      parity_count[b] = 0;
      underflow_ids[b].delete();
      saturate_ids[b].delete();
      parity_ids[b].delete();
    endfunction

    // a write to a bank register that clears it
    function void clear_bank_register(int b, int offset);
      case (offset)
        'h00: begin
          underflow_count[b] = 0;
          underflow_ids[b].delete();
        end
        'h08: begin
          saturate_count[b] = 0;
          saturate_ids[b].delete();
        end
        'h10: begin
          parity_count[b] = 0;
          parity_ids[b].delete();
        end
        'h18: zero_count[b] = 0;
        'h1C: update_count[b] = 0;
        default: ;
      endcase
    endfunction

    static function bit [15:0] encode(int count);
      bit [14:0] bits;
      bits = 15'(count);
      return {^bits, bits};
    endfunction

    static function bit parity_bad(bit [15:0] raw);
      return ^raw;
    endfunction

    function int count(int id);
      return int'(word[id][14:0]);
    endfunction

    function int sequence_number();
      return int'(commands & 32'hFFFF);
    endfunction

    // live set
    function void set_word(int id, bit [15:0] raw);
      bit live;
      word[id] = raw;
      live = raw[14:0] != 15'd0;
      if (live && live_slot[id] < 0) begin
        live_slot[id] = live_total;
        live_id[live_total] = id;
        live_total++;
      end else if (!live && live_slot[id] >= 0) begin
        int moved;
        live_total--;
        moved = live_id[live_total];
        live_id[live_slot[id]] = moved;
        live_slot[moved] = live_slot[id];
        live_slot[id] = -1;
      end
    endfunction

    function int live_pick(int unsigned random);
      if (live_total == 0) begin
        return -1;
      end
      return live_id[random % live_total];
    endfunction

    // The count rules, applied to a count as software sees it. Used by the
    // stimulus to plan deltas as well as by the model itself. A zero delta
    // leaves even a word with bad parity as it is.
    static function lane_result_t rule(bit [15:0] raw, int delta, output bit [15:0] result);
      int old;
      int sum;
      result = raw;
      if (delta == 0) begin
        return LANE_IGNORED;
      end
      if (parity_bad(raw)) begin
        result = encode(SATURATED);
        return LANE_PARITY;
      end
      old = int'(raw[14:0]);
      if (old == SATURATED) begin
        return LANE_IGNORED;
      end
      sum = old + delta;
      if (sum < 0) begin
        result = encode(0);
        return old != 0 ? LANE_UNDERFLOW_CROSSING : LANE_UNDERFLOW;
      end
      if (sum >= SATURATED) begin
        result = encode(SATURATED);
        return LANE_SATURATE;
      end
      result = encode(sum);
      return (old != 0 && sum == 0) ? LANE_CROSSING : LANE_PLAIN;
    endfunction

    function lane_result_t apply_lane(int id, int delta);
      bit [15:0] result;
      lane_result_t outcome;
      int b;
      b = id % BANKS;
      update_count[b]++;
      outcome = rule(word[id], delta, result);
      case (outcome)
        LANE_PARITY: begin
          parity_count[b]++;
          parity_ids[b].push_back(id);
        end
        LANE_SATURATE: begin
          saturate_count[b]++;
          saturate_ids[b].push_back(id);
        end
        LANE_UNDERFLOW, LANE_UNDERFLOW_CROSSING: begin
          underflow_count[b]++;
          underflow_ids[b].push_back(id);
        end
        default: ;
      endcase
      if (outcome == LANE_CROSSING || outcome == LANE_UNDERFLOW_CROSSING) begin
        crossed[id] = 1'b1;
        zero_count[b]++;
        crossings++;
      end
      set_word(id, result);
      return outcome;
    endfunction

    // an accepted command, lanes in order
    function int apply_command(bit [127:0] data);
      int number;
      number = sequence_number();
      for (int lane = 0; lane < 4; lane++) begin
        bit [31:0] field;
        int id;
        int delta;
        field = data[32*lane +: 32];
        if (field[31]) begin
          id = int'(field[29:16]);
          delta = int'($signed(field[15:0]));
          touched[id] = 1'b1;
          last_command[id] = commands;
          lanes++;
          void'(apply_lane(id, delta));
        end
      end
      commands++;
      return number;
    endfunction

    // indirect count write, performed
    function void indirect_write(int id, bit [15:0] raw);
      set_word(id, raw);
      if (raw != 16'h0000) begin
        crossed[id] = 1'b0;
      end
    endfunction

    // The 16-bit tag widened against software's full command count, taken
    // after the commands of the same edge.
    function longint widen_tag(bit [15:0] tag);
      bit [15:0] behind;
      behind = 16'(commands) - tag;
      return longint'(commands) - longint'(behind);
    endfunction

    // A free taken on the free port. Software discards it when its last
    // command on the ID is not older than the widened tag.
    function bit take_free(bit [31:0] data);
      int id;
      bit [15:0] tag;
      bit [15:0] age;
      longint widened;
      id = int'(data[13:0]);
      tag = data[29:14];
      frees_taken++;
      if (data[31:30] != 2'b00) begin
        fail($sformatf("free_data 0x%08h has bits 31:30 set", data));
      end
      age = 16'(commands) - tag;
      if (int'(age) > TAG_LIMIT) begin
        fail($sformatf("free of ID %0d with tag %0d taken %0d commands after its tag", id, tag, age));
      end
      if (!touched[id]) begin
        fail($sformatf("free of ID %0d, which had no command since reset", id));
        return 1'b0;
      end
      widened = widen_tag(tag);
      if (longint'(last_command[id]) >= widened) begin
        frees_discarded++;
        return 1'b0;
      end
      if (word[id] != 16'h0000) begin
        fail($sformatf("free of ID %0d (tag %0d) while its count word is 0x%04h", id, tag, word[id]));
      end
      if (!crossed[id]) begin
        fail($sformatf("free of ID %0d (tag %0d) with no zero crossing since its last free", id, tag));
      end
      if (holders[id] != 0) begin
        fail($sformatf("free of ID %0d (tag %0d) while %0d packets that read it are in flight", id, tag, holders[id]));
      end
      crossed[id] = 1'b0;
      return 1'b1;
    endfunction

    // IDs that fell to zero and still wait for their free
    function int outstanding();
      int total;
      total = 0;
      for (int id = 0; id < IDS; id++) begin
        if (crossed[id] && word[id] == 16'h0000) begin
          total++;
        end
      end
      return total;
    endfunction

    function void check_liveness();
      int missing;
      missing = 0;
      for (int id = 0; id < IDS; id++) begin
        if (crossed[id] && word[id] == 16'h0000) begin
          if (missing < 8) begin
            fail($sformatf("ID %0d fell to zero and was never freed", id));
          end
          missing++;
        end
      end
      if (missing > 8) begin
        fail($sformatf("%0d IDs in all fell to zero and were never freed", missing));
      end
    endfunction

    // packets
    function void packet_read(int id);
      if (id >= 0) begin
        holders[id]++;
      end
    endfunction

    function void packet_left(int id);
      if (id >= 0) begin
        holders[id]--;
      end
    endfunction

  endclass

endpackage

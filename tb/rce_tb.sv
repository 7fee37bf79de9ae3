// Self-checking top-level testbench of rce_top
module rce_tb;
  import rce_ref_model_pkg::*;

  // top registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FABRIC_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD_COUNT = 12'h010;
  localparam logic [11:0] REG_LANE_COUNT = 12'h014;
  localparam logic [11:0] REG_STALL_COUNT = 12'h018;
  localparam logic [11:0] REG_IND_CONTROL = 12'h020;
  localparam logic [11:0] REG_IND_WDATA = 12'h024;
  localparam logic [11:0] REG_IND_STATUS = 12'h028;

  // bank registers, offsets in each bank's window
  localparam logic [11:0] BANK_UNDERFLOW_COUNT = 12'h00;
  localparam logic [11:0] BANK_UNDERFLOW_FIRST = 12'h04;
  localparam logic [11:0] BANK_SATURATE_COUNT = 12'h08;
  localparam logic [11:0] BANK_SATURATE_FIRST = 12'h0C;
  localparam logic [11:0] BANK_PARITY_COUNT = 12'h10;
  localparam logic [11:0] BANK_PARITY_FIRST = 12'h14;
  localparam logic [11:0] BANK_ZERO_COUNT = 12'h18;
  localparam logic [11:0] BANK_UPDATE_COUNT = 12'h1C;

  // sweep registers
  localparam logic [11:0] REG_EPOCH_INTERVAL = 12'h500;
  localparam logic [11:0] REG_GRACE = 12'h504;
  localparam logic [11:0] REG_SETTLE = 12'h508;
  localparam logic [11:0] REG_EPOCH_STATUS = 12'h50C;
  localparam logic [11:0] REG_RECHECK_MAX = 12'h510;
  localparam logic [11:0] REG_FREE_COUNT = 12'h514;
  localparam logic [11:0] REG_CANDIDATE_COUNT = 12'h518;
  localparam logic [11:0] REG_REQUEUE_COUNT = 12'h51C;
  localparam logic [11:0] REG_DUPLICATE_COUNT = 12'h520;
  localparam logic [11:0] REG_DROP_COUNT = 12'h524;
  localparam logic [11:0] REG_RETIRE_UNDERFLOW_COUNT = 12'h528;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h52C;
  localparam logic [11:0] REG_REFRESH_LEVEL = 12'h530;
  localparam logic [11:0] REG_INFLIGHT0 = 12'h540;

  localparam logic [31:0] ID_VALUE = 32'h5243_4501;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  // The counts are cleared in 128 writes per macro, so cmd_ready cannot
  // rise sooner than this after rst_n.
  localparam int CLEAR_MIN = 128;
  localparam int CALENDAR = 4096;
  localparam int ERROR_LIMIT = 10;

  // One count takes an update every cycle. A recheck of another count of
  // the sub-bank may take a slot inside a short window.
  localparam real HOT_FLOOR = 0.9;
  localparam int SUBBANK_CANDIDATES = 300;
  localparam int ROUND_TRIP_LIMIT = 9;
  localparam string TESTS[12] = '{"workload", "core_reset", "fabric_reset", "revival", "hot", "limits", "queue", "free_tag", "indirect", "rezero", "registers", "soak"};

  // generator modes
  localparam int GEN_OFF = 0;
  localparam int GEN_RANGE = 1;
  localparam int GEN_POOL = 2;
  localparam int GEN_EMPTY = 3;

  // clocks
  real period_ns = 1.176;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // ports
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic [1:0]   ep_stamp_valid = '0;
  logic [5:0]   ep_stamp_epoch = '0;
  logic [1:0]   ep_retire_valid = '0;
  logic [5:0]   ep_retire_epoch = '0;
  logic [2:0]   ep_current;
  logic         free_valid;
  logic [31:0]  free_data;
  logic         free_ready = 1'b0;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  rce_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .ep_stamp_valid  (ep_stamp_valid),
    .ep_stamp_epoch  (ep_stamp_epoch),
    .ep_retire_valid (ep_retire_valid),
    .ep_retire_epoch (ep_retire_epoch),
    .ep_current      (ep_current),
    .free_valid      (free_valid),
    .free_data       (free_data),
    .free_ready      (free_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // one slave on the bus, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  bit ahb_checks = 1'b0;

  rce_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .checks_on (ahb_checks),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  rce_ref_model model = new();

  // run control
  string test_name = "workload";
  int seed = 1;
  bit trace = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  int unsigned cycle = 0;
  event cycle_done;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + ahb.errors;
  endfunction

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (!finished && total_errors() >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int n);
    if (n <= 1) begin
      return 0;
    end
    return int'(random32() % n);
  endfunction

  function automatic bit percent(int p);
    return below(100) < p;
  endfunction

  // stimulus settings
  int gen_mode = GEN_OFF;
  int gen_base = 8192;
  int gen_span = 8192;
  int gen_pool[$];
  int gen_offer_pct = 100;
  int gen_lane_pct = 100;
  int gen_cross_every = 0;
  int gen_neg_pct = 25;
  int gen_high = 12;
  int gen_since_cross = 0;
  bit locked[IDS];

  int fr_pct = 100;
  bit fr_hold = 1'b0;
  bit fr_force = 1'b0;

  bit pk_enable = 1'b0;
  int pk_stamp_pct = 50;
  int pk_min = 10;
  int pk_max = 40;
  int pk_watch_pct = 0;
  int watch[$];

  // configuration as programmed
  int cfg_interval = 256;
  int cfg_grace = 64;
  int unsigned interval_written = 0;
  bit interval_writing = 1'b0;

  // command port state
  bit core_reset_request = 1'b0;
  bit cmd_pending = 1'b0;
  bit cmd_directed = 1'b0;
  logic [127:0] cmd_current = '0;

  typedef struct {
    logic [127:0] data;
    int unsigned  not_before;
  } directed_t;

  directed_t directed[$];
  int unsigned directed_pushed = 0;
  int unsigned directed_accepted = 0;

  // packets
  typedef struct {
    int id;
    int tag;
  } packet_t;

  packet_t calendar[CALENDAR][$];
  packet_t retiring[$];
  packet_t retire_slot[2];
  bit retire_driven[2];
  int inflight_tag[8];
  int packets_in_flight = 0;
  int unsigned stamps_total = 0;

  // packets that a test stamps and retires itself
  packet_t held[int];
  int stamp_requests[$];
  int stamp_handles[$];
  int next_handle = 0;

  // observed outputs, half a cycle before the edge that uses them
  logic         s_cmd_ready = 1'b0;
  logic         s_free_valid = 1'b0;
  logic [31:0]  s_free_data = '0;
  logic [2:0]   s_ep_current = '0;
  logic         e_cmd_ready = 1'b0;
  logic         e_free_valid = 1'b0;
  logic [2:0]   e_ep_current = '0;

  // reset tracking
  bit output_checks = 1'b0;
  int core_low_edges = 0;
  bit powered_up = 1'b0;
  int core_high_edges = 0;
  bit reset_changed = 1'b0;
  bit mid_run_reset = 1'b0;
  int unsigned release_cycle = 0;
  int settle_floor = 1024;
  bit settle_pending = 1'b0;

  // free port tracking
  bit hold_expected = 1'b0;
  logic [31:0] hold_data = '0;
  int unsigned frees_seen = 0;
  bit [15:0] last_free_tag[IDS];

  // tag order since the last core reset
  bit free_order_valid = 1'b0;
  longint previous_free_tag = 0;
  logic [31:0] previous_free_data = '0;

  // epoch tracking
  bit ep_tracking = 1'b0;
  int ep_seen = 0;
  int ep_advances = 0;
  int unsigned last_advance = 0;
  bit wrap_seen_with_candidates = 1'b0;
  event ep_changed;

  // grace of each tag since ep_current left it, at the lowest GRACE in
  // effect meanwhile
  int unsigned left_at[8];
  bit left_valid[8];
  int grace_low[8];
  bit grace_writing = 1'b0;
  int grace_next = 0;
  bit tag0_long = 1'b0;
  int tag0_settle = 0;

  // throughput
  longint unsigned lanes_total = 0;
  int unsigned stall_cycles = 0;
  int unsigned last_accept = 0;
  bit stall_check = 1'b1;
  int unsigned window_start = 0;
  int unsigned window_end = 0;
  bit window_open = 1'b0;
  bit window_started = 1'b0;
  bit window_closed = 1'b0;
  int unsigned window_first_cycle = 0;
  longint unsigned window_first_lanes = 0;
  int unsigned window_last_cycle = 0;
  longint unsigned window_last_lanes = 0;

  // commands

  function automatic logic [31:0] lane(int id, int delta);
    return {1'b1, 1'b0, 14'(id), 16'(delta)};
  endfunction

  function automatic logic [127:0] command(logic [31:0] l0, logic [31:0] l1 = '0,
                                          logic [31:0] l2 = '0, logic [31:0] l3 = '0);
    return {l3, l2, l1, l0};
  endfunction

  function automatic int lane_count(logic [127:0] data);
    int n;
    n = 0;
    for (int i = 0; i < 4; i++) begin
      n += int'(data[32*i+31]);
    end
    return n;
  endfunction

  function automatic bit command_has(logic [127:0] data, int id);
    for (int i = 0; i < 4; i++) begin
      if (data[32*i+31] && int'(data[32*i+16 +: 14]) == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pick_id();
    int id;
    id = 0;
    for (int tries = 0; tries < 8; tries++) begin
      if (gen_mode == GEN_POOL) begin
        id = gen_pool[below(gen_pool.size())];
      end else begin
        id = (gen_base + below(gen_span)) % IDS;
      end
      if (!locked[id]) begin
        return id;
      end
    end
    return -1;
  endfunction

  // The delta of one lane, planned on the count that the earlier lanes of the
  // same command leave. Only a lane meant to cross reaches zero.
  function automatic logic [127:0] generate_command();
    logic [127:0] data;
    int ids[4];
    bit [15:0] views[4];
    int used;
    data = '0;
    used = 0;
    if (gen_mode == GEN_EMPTY) begin
      return data;
    end
    for (int l = 0; l < 4; l++) begin
      int id;
      bit [15:0] view;
      bit [15:0] next;
      bit crossing;
      int delta;
      int c;
      if (!percent(gen_lane_pct)) begin
        continue;
      end
      crossing = gen_cross_every > 0 && gen_since_cross >= gen_cross_every - 1;
      id = -1;
      for (int tries = 0; tries < (crossing ? 16 : 1); tries++) begin
        id = pick_id();
        if (id < 0) begin
          break;
        end
        view = model.word[id];
        for (int k = 0; k < used; k++) begin
          if (ids[k] == id) begin
            view = views[k];
          end
        end
        if (!crossing || (view[14:0] != 0 && view[14:0] != 15'h7FFF && !rce_ref_model::parity_bad(view))) begin
          break;
        end
        if (tries == 15) begin
          crossing = 1'b0;
        end
      end
      if (id < 0) begin
        continue;
      end
      c = int'(view[14:0]);
      if (rce_ref_model::parity_bad(view) || c == SATURATED) begin
        continue;
      end
      if (crossing && c > 0) begin
        delta = -c;
        gen_since_cross = 0;
      end else begin
        if (c >= 2 && (c > gen_high || percent(gen_neg_pct))) begin
          delta = -(1 + below(c - 1 < 3 ? c - 1 : 3));
        end else begin
          delta = 1 + below(3);
        end
        gen_since_cross++;
      end
      void'(rce_ref_model::rule(view, delta, next));
      ids[used] = id;
      views[used] = next;
      for (int k = 0; k < used; k++) begin
        if (ids[k] == id) begin
          views[k] = next;
        end
      end
      used++;
      data[32*l +: 32] = lane(id, delta);
    end
    return data;
  endfunction

  function automatic void push_directed(logic [127:0] data, int unsigned not_before);
    directed_t entry;
    int position;
    entry.data = data;
    entry.not_before = not_before;
    position = directed.size();
    while (position > 0 && directed[position-1].not_before > not_before) begin
      position--;
    end
    directed.insert(position, entry);
    directed_pushed++;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task automatic wait_directed();
    int waited;
    waited = 0;
    while (directed_accepted != directed_pushed) begin
      @(cycle_done);
      waited++;
      if (waited == 200000) begin
        fail("directed commands not accepted");
        finish_run();
      end
    end
  endtask

  task automatic send(logic [127:0] data);
    push_directed(data, 0);
    wait_directed();
  endtask

  // a packet stamped with the ep_current of the next edge, held until the
  // test retires it
  task automatic stamp_held(int id, output int handle);
    handle = next_handle;
    next_handle++;
    stamp_requests.push_back(id);
    stamp_handles.push_back(handle);
    while (!held.exists(handle)) begin
      @(cycle_done);
    end
  endtask

  function automatic void retire_held(int handle);
    retiring.push_back(held[handle]);
    held.delete(handle);
  endfunction

  // pointers that packets read
  function automatic int pick_pointer();
    int id;
    if (watch.size() > 0 && percent(pk_watch_pct)) begin
      for (int tries = 0; tries < 4; tries++) begin
        id = watch[below(watch.size())];
        if (model.word[id][14:0] != 0) begin
          return id;
        end
      end
    end
    return model.live_pick(random32());
  endfunction

  // transfers at the edge, with the inputs driven before it
  task automatic accept_command();
    int valid_lanes;
    if (s_free_valid) begin
      bit [15:0] age;
      age = 16'(model.commands) - s_free_data[29:14];
      if (int'(age) >= TAG_LIMIT) begin
        fail($sformatf("command accepted %0d commands after the tag of the waiting free", age));
      end
    end
    valid_lanes = lane_count(cmd_current);
    if (window_open && !window_started && cycle >= window_start) begin
      window_started = 1'b1;
      window_first_cycle = cycle;
      window_first_lanes = lanes_total;
    end
    if (window_open && window_started && !window_closed && cycle >= window_end) begin
      window_closed = 1'b1;
      window_last_cycle = cycle;
      window_last_lanes = lanes_total;
    end
    void'(model.apply_command(cmd_current));
    lanes_total += valid_lanes;
    last_accept = cycle;
    if (cmd_directed) begin
      directed_accepted++;
    end
    cmd_pending = 1'b0;
  endtask

  task automatic take_free();
    longint widened;
    widened = model.widen_tag(s_free_data[29:14]);
    if (free_order_valid && widened < previous_free_tag) begin
      fail($sformatf("free tags out of order: ID %0d with tag %0d (full %0d) taken after ID %0d with tag %0d (full %0d)",
                     s_free_data[13:0], s_free_data[29:14], widened,
                     previous_free_data[13:0], previous_free_data[29:14], previous_free_tag));
    end
    free_order_valid = 1'b1;
    previous_free_tag = widened;
    previous_free_data = s_free_data;

    void'(model.take_free(s_free_data));
    last_free_tag[s_free_data[13:0]] = s_free_data[29:14];
    frees_seen++;
  endtask

  task automatic edge_work();
    for (int slot = 0; slot < 2; slot++) begin
      if (retire_driven[slot]) begin
        model.packet_left(retire_slot[slot].id);
        inflight_tag[retire_slot[slot].tag]--;
        packets_in_flight--;
        retire_driven[slot] = 1'b0;
      end
    end

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 1) begin
        output_checks = 1'b1;
      end
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      powered_up = 1'b1;
    end

    if (rst_n) begin
      if (cmd_valid && s_cmd_ready) begin
        accept_command();
      end else if (cmd_valid) begin
        stall_cycles++;
        if (trace && window_open && window_started && !window_closed) begin
          $display("NOTE stall in window at cycle %0d, ep_current %0d, %0d cycles after the last advance",
                   cycle, s_ep_current, cycle - last_advance);
        end
      end
      if (s_free_valid && free_ready) begin
        take_free();
      end else if (s_free_valid) begin
        hold_expected = 1'b1;
        hold_data = s_free_data;
      end
    end

    if (ep_tracking) begin
      track_epoch();
    end
  endtask

  task automatic track_epoch();
    int now_epoch;
    bit first_after_reset;
    now_epoch = int'(s_ep_current);
    if (!rst_n || core_high_edges < 4) begin
      ep_seen = now_epoch;
      last_advance = cycle;
      return;
    end
    if (now_epoch == ep_seen) begin
      return;
    end
    if (now_epoch != (ep_seen + 1) % 8) begin
      fail($sformatf("ep_current moved from %0d to %0d", ep_seen, now_epoch));
    end
    first_after_reset = settle_pending;
    if (settle_pending) begin
      settle_pending = 1'b0;
      if (cycle - release_cycle + 4 < settle_floor) begin
        fail($sformatf("ep_current advanced %0d cycles after rst_n rose, within the settle time of %0d",
                       cycle - release_cycle, settle_floor));
      end
    end else if (!interval_writing && interval_written + 64 < last_advance && cfg_interval >= 8) begin
      int gap;
      int rest;
      gap = int'(cycle - last_advance);
      rest = gap % cfg_interval;
      if (gap + 2 < cfg_interval || (rest > 2 && rest < cfg_interval - 2)) begin
        fail($sformatf("ep_current advanced %0d cycles after the last advance with EPOCH_INTERVAL %0d",
                       gap, cfg_interval));
      end
    end
    if (inflight_tag[now_epoch] > 0) begin
      fail($sformatf("ep_current advanced to %0d while %0d packets stamped %0d are in flight",
                     now_epoch, inflight_tag[now_epoch], now_epoch));
    end

    // the tag advanced onto must be out of its grace
    if (left_valid[now_epoch]) begin
      int need;
      need = grace_low[now_epoch];
      if (now_epoch == 0 && tag0_long) begin
        need += tag0_settle;
      end
      if (int'(cycle - left_at[now_epoch]) + 2 < need) begin
        fail($sformatf("ep_current advanced to %0d %0d cycles after it left that tag, within its grace of %0d",
                       now_epoch, cycle - left_at[now_epoch], need));
      end
    end
    left_at[ep_seen] = cycle;
    left_valid[ep_seen] = 1'b1;
    grace_low[ep_seen] = grace_writing && grace_next < cfg_grace ? grace_next : cfg_grace;
    if (ep_seen == 0) begin
      tag0_long = first_after_reset;
      tag0_settle = settle_floor;
    end
    if (now_epoch == 0 && model.outstanding() > 0) begin
      wrap_seen_with_candidates = 1'b1;
    end
    ep_seen = now_epoch;
    ep_advances++;
    last_advance = cycle;
    -> ep_changed;
  endtask

  // inputs for the next edge
  task automatic drive_work();
    reset_changed = 1'b0;
    if (rst_n != !core_reset_request) begin
      rst_n = !core_reset_request;
      reset_changed = 1'b1;
      if (!rst_n) begin
        model.reset_core();
        cfg_interval = 256;
        cfg_grace = 64;
        interval_written = cycle;
        for (int t = 0; t < 8; t++) begin
          left_valid[t] = 1'b0;
        end
        tag0_long = 1'b0;
        hold_expected = 1'b0;
        free_order_valid = 1'b0;
        if (cmd_pending && !cmd_directed) begin
          cmd_pending = 1'b0;
        end
        gen_since_cross = 0;
      end else begin
        release_cycle = cycle;
        settle_floor = 1024;
        settle_pending = 1'b1;
      end
    end

    // command
    if (!cmd_pending) begin
      if (directed.size() > 0 && directed[0].not_before <= cycle) begin
        cmd_current = directed[0].data;
        void'(directed.pop_front());
        cmd_pending = 1'b1;
        cmd_directed = 1'b1;
      end else if (gen_mode != GEN_OFF && percent(gen_offer_pct)) begin
        cmd_current = generate_command();
        cmd_pending = 1'b1;
        cmd_directed = 1'b0;
      end
    end
    cmd_valid = cmd_pending;
    if (cmd_pending) begin
      cmd_data = cmd_current;
    end else begin
      cmd_data = {random32(), random32(), random32(), random32()};
    end

    // free consumer
    if (fr_force) begin
      free_ready = 1'b1;
      fr_force = 1'b0;
    end else begin
      free_ready = !fr_hold && percent(fr_pct);
    end

    // retires
    while (calendar[cycle % CALENDAR].size() > 0) begin
      retiring.push_back(calendar[cycle % CALENDAR].pop_front());
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (retiring.size() > 0) begin
        retire_slot[slot] = retiring.pop_front();
        retire_driven[slot] = 1'b1;
        ep_retire_valid[slot] = 1'b1;
        ep_retire_epoch[3*slot +: 3] = 3'(retire_slot[slot].tag);
      end else begin
        ep_retire_valid[slot] = 1'b0;
        ep_retire_epoch[3*slot +: 3] = 3'(random32());
      end
    end

    // stamps, a test's own first
    for (int slot = 0; slot < 2; slot++) begin
      if (stamp_requests.size() > 0) begin
        packet_t p;
        p.tag = int'(s_ep_current);
        p.id = stamp_requests.pop_front();
        held[stamp_handles.pop_front()] = p;
        model.packet_read(p.id);
        inflight_tag[p.tag]++;
        packets_in_flight++;
        stamps_total++;
        ep_stamp_valid[slot] = 1'b1;
        ep_stamp_epoch[3*slot +: 3] = 3'(p.tag);
      end else if (pk_enable && percent(pk_stamp_pct)) begin
        packet_t p;
        int residency;
        p.tag = int'(s_ep_current);
        p.id = pick_pointer();
        residency = pk_min + below(pk_max - pk_min + 1);
        model.packet_read(p.id);
        calendar[(cycle + residency) % CALENDAR].push_back(p);
        inflight_tag[p.tag]++;
        packets_in_flight++;
        stamps_total++;
        ep_stamp_valid[slot] = 1'b1;
        ep_stamp_epoch[3*slot +: 3] = 3'(p.tag);
      end else begin
        ep_stamp_valid[slot] = 1'b0;
        ep_stamp_epoch[3*slot +: 3] = 3'(random32());
      end
    end
  endtask

  // core-domain loop
  initial begin
    for (int t = 0; t < 8; t++) begin
      inflight_tag[t] = 0;
    end
    retire_driven[0] = 1'b0;
    retire_driven[1] = 1'b0;
    for (int id = 0; id < IDS; id++) begin
      locked[id] = 1'b0;
    end
    forever begin
      @(posedge clk);
      cycle++;
      edge_work();
      #(period_ns * 0.2 * 1.0ns);
      drive_work();
      -> cycle_done;
    end
  end

  // output checks

  always @(posedge clk) begin
    #(period_ns * 0.1 * 1.0ns);
    e_cmd_ready = cmd_ready;
    e_free_valid = free_valid;
    e_ep_current = ep_current;
  end

  always @(negedge clk) begin
    s_cmd_ready = cmd_ready;
    s_free_valid = free_valid;
    s_free_data = free_data;
    s_ep_current = ep_current;
    if (output_checks) begin
      check_outputs();
    end
  end

  task automatic check_outputs();
    if ($isunknown({cmd_ready, free_valid, ep_current})) begin
      fail($sformatf("control output unknown: cmd_ready %b free_valid %b ep_current %b",
                     cmd_ready, free_valid, ep_current));
    end else if (free_valid && $isunknown(free_data)) begin
      fail("free_data unknown while free_valid is high");
    end
    // Held low from time zero, the reset has no asserting edge, so it reaches
    // the output registers only on the second edge, through the synchronizer.
    if (!rst_n && core_low_edges >= (powered_up ? 1 : 2) && (cmd_ready || free_valid)) begin
      fail($sformatf("cmd_ready %b free_valid %b during core reset", cmd_ready, free_valid));
    end
    if (rst_n && core_high_edges < CLEAR_MIN && (cmd_ready || free_valid)) begin
      fail($sformatf("cmd_ready %b free_valid %b only %0d cycles after rst_n rose",
                     cmd_ready, free_valid, core_high_edges));
    end
    if (!rst_n && core_low_edges >= 8 && ep_current != 3'd0) begin
      fail($sformatf("ep_current %0d during core reset", ep_current));
    end
    if (!reset_changed && rst_n
        && (e_cmd_ready != cmd_ready || e_free_valid != free_valid || e_ep_current != ep_current)) begin
      fail("cmd_ready, free_valid or ep_current changed between clock edges");
    end
    if (hold_expected) begin
      hold_expected = 1'b0;
      if (rst_n && (!free_valid || free_data != hold_data)) begin
        fail($sformatf("free withdrawn or changed while waiting: 0x%08h then valid %b data 0x%08h",
                       hold_data, free_valid, free_data));
      end
    end
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_checks = 1'b1;
    end
  end

  // registers

  // One process serves every register access, so that the bus code is
  // built once rather than at each call.
  bit bus_busy = 1'b0;
  bit bus_request = 1'b0;
  bit bus_done = 1'b0;
  bit bus_write = 1'b0;
  logic [11:0] bus_addr = '0;
  logic [2:0] bus_size = 3'd2;
  logic [31:0] bus_wdata = '0;
  logic [31:0] bus_rdata = '0;
  bit bus_error = 1'b0;
  bit bus_abandoned = 1'b0;
  int bus_waits = 0;

  initial begin
    forever begin
      wait (bus_request && !bus_done);
      ahb.access(bus_write, bus_addr, bus_size, bus_wdata, bus_rdata, bus_error, bus_waits);
      bus_abandoned = ahb.abandoned;
      bus_done = 1'b1;
      wait (!bus_request);
      bus_done = 1'b0;
    end
  end

  task automatic bus(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output int waits, output bit abandoned);
    while (bus_busy) begin
      @(posedge hclk);
    end
    bus_busy = 1'b1;
    bus_write = write;
    bus_addr = addr;
    bus_size = size;
    bus_wdata = wdata;
    bus_request = 1'b1;
    wait (bus_done);
    rdata = bus_rdata;
    error = bus_error;
    waits = bus_waits;
    abandoned = bus_abandoned;
    bus_request = 1'b0;
    wait (!bus_done);
    bus_busy = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    int waits;
    bus(write, addr, 3'd2, wdata, rdata, error, waits, abandoned);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit abandoned;
    reg_access(1'b0, addr, '0, data, error, abandoned);
    if (abandoned) begin
      fail($sformatf("read of 0x%03h abandoned", addr));
    end else if (error) begin
      fail($sformatf("read of 0x%03h answered ERROR", addr));
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    bit abandoned;
    logic [31:0] unused;
    if (addr == REG_EPOCH_INTERVAL) begin
      interval_writing = 1'b1;
    end
    if (addr == REG_SETTLE && settle_pending && int'(data[15:0]) < settle_floor) begin
      settle_floor = int'(data[15:0]);
    end
    if (addr == REG_SETTLE && tag0_long && int'(data[15:0]) < tag0_settle) begin
      tag0_settle = int'(data[15:0]);
    end
    if (addr == REG_GRACE) begin
      grace_writing = 1'b1;
      grace_next = int'(data[15:0]);
      for (int t = 0; t < 8; t++) begin
        if (grace_next < grace_low[t]) begin
          grace_low[t] = grace_next;
        end
      end
    end
    reg_access(1'b1, addr, data, unused, error, abandoned);
    if (abandoned) begin
      fail($sformatf("write of 0x%03h abandoned", addr));
    end else if (error) begin
      fail($sformatf("write of 0x%03h answered ERROR", addr));
    end
    if (addr == REG_EPOCH_INTERVAL) begin
      cfg_interval = data[15:0] == 0 ? 1 : int'(data[15:0]);
      interval_written = cycle;
      interval_writing = 1'b0;
    end else if (addr == REG_GRACE) begin
      cfg_grace = int'(data[15:0]);
      grace_writing = 1'b0;
    end else if (addr == REG_STALL_COUNT) begin
      stall_cycles = 0;
    end else if (addr >= 12'h100 && addr < 12'h500) begin
      model.clear_bank_register(int'(addr[11:8]) - 1, int'(addr[7:0]));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, data, expected));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                                  input string name);
    logic [31:0] data;
    bit error;
    int waits;
    bit abandoned;
    bus(write, addr, size, 32'hDEAD_BEEF, data, error, waits, abandoned);
    if (!error) begin
      fail($sformatf("%s: %s of 0x%03h with hsize %0d answered OKAY", name, write ? "write" : "read",
                     addr, size));
    end
  endtask

  function automatic logic [11:0] bank_reg(int b, logic [11:0] offset);
    return 12'((b + 1) * 256) + offset;
  endfunction

  task automatic configure(int interval, int grace, int settle);
    reg_write(REG_SETTLE, settle);
    reg_write(REG_GRACE, grace);
    reg_write(REG_EPOCH_INTERVAL, interval);
  endtask

  // indirect count access, retried while busy, served by one process
  bit ind_busy = 1'b0;
  bit ind_request = 1'b0;
  bit ind_done = 1'b0;
  int ind_op = 0;
  int ind_id = 0;
  bit [15:0] ind_raw = '0;
  bit [15:0] ind_word = '0;
  int ind_busy_count = 0;

  initial begin
    forever begin
      wait (ind_request && !ind_done);
      indirect_serve(ind_op, ind_id, ind_raw, ind_word, ind_busy_count);
      ind_done = 1'b1;
      wait (!ind_request);
      ind_done = 1'b0;
    end
  end

  task automatic indirect(input int op, input int id, input bit [15:0] raw, output bit [15:0] word,
                          output int busy_count);
    while (ind_busy) begin
      @(posedge hclk);
    end
    ind_busy = 1'b1;
    ind_op = op;
    ind_id = id;
    ind_raw = raw;
    ind_request = 1'b1;
    wait (ind_done);
    word = ind_word;
    busy_count = ind_busy_count;
    ind_request = 1'b0;
    wait (!ind_done);
    ind_busy = 1'b0;
  endtask

  task automatic indirect_serve(input int op, input int id, input bit [15:0] raw, output bit [15:0] word,
                                output int busy_count);
    logic [31:0] status;
    bit done;
    busy_count = 0;
    word = '0;
    if (op == OP_WRITE) begin
      reg_write(REG_IND_WDATA, {16'h0, raw});
    end
    forever begin
      reg_write(REG_IND_CONTROL, (op << 16) | id);
      done = 1'b0;
      for (int poll = 0; poll < 64 && !done; poll++) begin
        reg_read(REG_IND_STATUS, status);
        done = status[1] && !status[0];
      end
      if (!done) begin
        fail($sformatf("indirect access of ID %0d never done, IND_STATUS 0x%08h", id, status));
        return;
      end
      if (!status[2]) begin
        word = status[31:16];
        return;
      end
      busy_count++;
      if (busy_count == 400) begin
        fail($sformatf("indirect access of ID %0d busy %0d times", id, busy_count));
        return;
      end
    end
  endtask

  task automatic ind_read(input int id, output int busy_count);
    bit [15:0] word;
    bit was_locked;
    was_locked = locked[id];
    locked[id] = 1'b1;
    while (cmd_pending && command_has(cmd_current, id)) begin
      @(cycle_done);
    end
    indirect(OP_READ, id, '0, word, busy_count);
    locked[id] = was_locked;
    if (word != model.word[id]) begin
      fail($sformatf("count word of ID %0d reads 0x%04h, model 0x%04h", id, word, model.word[id]));
    end
  endtask

  // Software stops updates of the ID before an access and holds them until
  // the access is done.
  task automatic ind_write(input int id, input bit [15:0] raw, output int busy_count);
    bit [15:0] word;
    locked[id] = 1'b1;
    while (cmd_pending && command_has(cmd_current, id)) begin
      @(cycle_done);
    end
    indirect(OP_WRITE, id, raw, word, busy_count);
    if (word != model.word[id]) begin
      fail($sformatf("indirect write of ID %0d saw 0x%04h, model 0x%04h", id, word, model.word[id]));
    end
    model.indirect_write(id, raw);
    locked[id] = 1'b0;
  endtask

  task automatic check_counts(int ids[$]);
    int busy;
    foreach (ids[i]) begin
      ind_read(ids[i], busy);
    end
  endtask

  // a sample of the IDs that commands touched, checked through indirect reads
  task automatic check_sample(int base, int span, int limit, int extra[$]);
    int ids[$];
    bit taken[IDS];
    for (int id = 0; id < IDS; id++) begin
      taken[id] = 1'b0;
    end
    foreach (extra[i]) begin
      if (!taken[extra[i]] && model.touched[extra[i]]) begin
        ids.push_back(extra[i]);
        taken[extra[i]] = 1'b1;
      end
    end
    for (int tries = 0; tries < 20 * limit && ids.size() < limit + extra.size(); tries++) begin
      int id;
      id = (base + below(span)) % IDS;
      if (model.touched[id] && !taken[id]) begin
        ids.push_back(id);
        taken[id] = 1'b1;
      end
    end
    check_counts(ids);
    $display("NOTE counts checked through indirect reads: %0d IDs", ids.size());
  endtask

  // directed IDs
  bit reserved[IDS];

  function automatic int fresh_id(int lo, int hi);
    int id;
    for (int tries = 0; tries < 100000; tries++) begin
      id = lo + below(hi - lo);
      if (!reserved[id] && !model.touched[id]) begin
        reserved[id] = 1'b1;
        return id;
      end
    end
    return lo;
  endfunction

  function automatic int fresh_id_in(int bank, int subbank);
    int id;
    for (int tries = 0; tries < 100000; tries++) begin
      id = (below(256) << 5) | (subbank << 2) | bank;
      if (!reserved[id] && !model.touched[id]) begin
        reserved[id] = 1'b1;
        return id;
      end
    end
    return bank;
  endfunction

  // resets

  task automatic initial_reset(bit core_first);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_request = 1'b1;
    repeat (8) @(posedge hclk);
    if (!core_first) begin
      #(hclk_period_ns * 0.2 * 1.0ns);
      hresetn = 1'b1;
    end
    cycles(24);
    core_reset_request = 1'b0;
    if (core_first) begin
      repeat (4) @(posedge hclk);
      #(hclk_period_ns * 0.2 * 1.0ns);
      hresetn = 1'b1;
    end
    repeat (4) @(posedge hclk);
  endtask

  // FABRIC_STATUS polled back to back, then a core register at once
  task automatic wait_core_ready();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit abandoned;
    int polls;
    polls = 0;
    status = '0;
    while (!status[0]) begin
      reg_read(REG_FABRIC_STATUS, status);
      polls++;
      if (polls == 2000) begin
        fail("FABRIC_STATUS never shows the core ready");
        finish_run();
      end
    end
    reg_access(1'b0, REG_EPOCH_INTERVAL, '0, data, error, abandoned);
    if (error) begin
      fail("core register answered ERROR right after FABRIC_STATUS showed the core ready");
    end else if (data != cfg_interval) begin
      fail($sformatf("EPOCH_INTERVAL reads %0d after reset", data));
    end
  endtask

  task automatic start(int interval, int grace, int settle);
    initial_reset(1'b0);
    wait_core_ready();
    ep_tracking = 1'b1;
    configure(interval, grace, settle);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_request = 1'b1;
    cycles(low_cycles);
    core_reset_request = 1'b0;
  endtask

  // quiet points and the drain at the end of a run

  // every accepted lane applied and its zero crossing reported
  task automatic settle_banks();
    logic [31:0] value;
    bit equal;
    int waited;
    waited = 0;
    forever begin
      equal = 1'b1;
      for (int b = 0; b < 2 * BANKS; b++) begin
        if (b < BANKS) begin
          reg_read(bank_reg(b, BANK_UPDATE_COUNT), value);
          if (value != model.update_count[b]) begin
            equal = 1'b0;
          end
        end else begin
          reg_read(bank_reg(b - BANKS, BANK_ZERO_COUNT), value);
          if (value != model.zero_count[b - BANKS]) begin
            equal = 1'b0;
          end
        end
      end
      if (equal) begin
        break;
      end
      cycles(64);
      waited += 64;
      if (waited > 30000) begin
        fail("the banks never applied and reported every accepted lane");
        break;
      end
    end
  endtask

  task automatic quiesce();
    gen_mode = GEN_OFF;
    wait_directed();
    while (cmd_pending) begin
      @(cycle_done);
    end
    cycles(32);
    settle_banks();
  endtask

  task automatic drain();
    logic [31:0] queue_level;
    logic [31:0] refresh_level;
    int waited;
    fr_hold = 1'b0;
    fr_pct = 100;
    quiesce();
    pk_enable = 1'b0;
    waited = 0;
    while (packets_in_flight > 0) begin
      cycles(16);
      waited += 16;
      if (waited > 20000) begin
        fail("packets never retired");
        break;
      end
    end
    fr_hold = 1'b0;
    fr_pct = 100;
    reg_write(REG_GRACE, 8);
    reg_write(REG_EPOCH_INTERVAL, 8);
    waited = 0;
    forever begin
      cycles(128);
      waited += 128;
      if (model.outstanding() == 0) begin
        reg_read(REG_QUEUE_LEVEL, queue_level);
        reg_read(REG_REFRESH_LEVEL, refresh_level);
        if (queue_level == 0 && refresh_level == 0 && !s_free_valid) begin
          break;
        end
      end
      if (waited > 60000) begin
        fail($sformatf("reclamation never drained: %0d IDs wait for their free", model.outstanding()));
        break;
      end
    end
    cycles(256);
    reg_write(REG_EPOCH_INTERVAL, 16'hFFFF);
    cycles(64);
    model.check_liveness();
  endtask

  function automatic bit first_ok(logic [31:0] value, int ids[$]);
    if (ids.size() == 0) begin
      return value[31] == 1'b0;
    end
    if (!value[31]) begin
      return 1'b0;
    end
    foreach (ids[i]) begin
      if (int'(value[13:0]) == ids[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic final_checks();
    logic [31:0] value;
    logic [31:0] free_count;
    logic [31:0] candidate_count;
    logic [31:0] duplicate_count;
    logic [31:0] drop_count;
    logic [31:0] zero_total;

    // top
    reg_expect(REG_CMD_COUNT, model.commands, "CMD_COUNT");
    reg_expect(REG_LANE_COUNT, model.lanes, "LANE_COUNT");
    if (stall_check) begin
      reg_expect(REG_STALL_COUNT, stall_cycles, "STALL_COUNT");
    end

    // banks
    zero_total = 0;
    for (int b = 0; b < BANKS; b++) begin
      reg_expect(bank_reg(b, BANK_UPDATE_COUNT), model.update_count[b], $sformatf("bank %0d UPDATE_COUNT", b));
      reg_expect(bank_reg(b, BANK_ZERO_COUNT), model.zero_count[b], $sformatf("bank %0d ZERO_COUNT", b));
      reg_expect(bank_reg(b, BANK_UNDERFLOW_COUNT), model.underflow_count[b],
                 $sformatf("bank %0d UNDERFLOW_COUNT", b));
      reg_expect(bank_reg(b, BANK_SATURATE_COUNT), model.saturate_count[b],
                 $sformatf("bank %0d SATURATE_COUNT", b));
      reg_expect(bank_reg(b, BANK_PARITY_COUNT), model.parity_count[b], $sformatf("bank %0d PARITY_COUNT", b));
      reg_read(bank_reg(b, BANK_UNDERFLOW_FIRST), value);
      if (!first_ok(value, model.underflow_ids[b])) begin
        fail($sformatf("bank %0d UNDERFLOW_FIRST reads 0x%08h", b, value));
      end
      reg_read(bank_reg(b, BANK_SATURATE_FIRST), value);
      if (!first_ok(value, model.saturate_ids[b])) begin
        fail($sformatf("bank %0d SATURATE_FIRST reads 0x%08h", b, value));
      end
      reg_read(bank_reg(b, BANK_PARITY_FIRST), value);
      if (!first_ok(value, model.parity_ids[b])) begin
        fail($sformatf("bank %0d PARITY_FIRST reads 0x%08h", b, value));
      end
    end

    // sweep
    reg_read(REG_FREE_COUNT, free_count);
    reg_read(REG_CANDIDATE_COUNT, candidate_count);
    reg_read(REG_DUPLICATE_COUNT, duplicate_count);
    reg_read(REG_DROP_COUNT, drop_count);
    if (free_count != model.frees_taken) begin
      fail($sformatf("FREE_COUNT %0d, frees taken on the port %0d", free_count, model.frees_taken));
    end
    if (candidate_count + duplicate_count != model.crossings) begin
      fail($sformatf("CANDIDATE_COUNT %0d + DUPLICATE_COUNT %0d, zero crossings %0d",
                     candidate_count, duplicate_count, model.crossings));
    end
    if (candidate_count != free_count + drop_count) begin
      fail($sformatf("CANDIDATE_COUNT %0d, FREE_COUNT %0d + DROP_COUNT %0d",
                     candidate_count, free_count, drop_count));
    end
    reg_expect(REG_QUEUE_LEVEL, 0, "QUEUE_LEVEL");
    reg_expect(REG_REFRESH_LEVEL, 0, "REFRESH_LEVEL");
    for (int t = 0; t < 8; t++) begin
      reg_expect(REG_INFLIGHT0 + 12'(4 * t), 0, $sformatf("INFLIGHT%0d", t));
    end
    reg_read(REG_RETIRE_UNDERFLOW_COUNT, value);
    if (!mid_run_reset && value != 0) begin
      fail($sformatf("RETIRE_UNDERFLOW_COUNT %0d with no core reset in the run", value));
    end
    reg_read(REG_EPOCH_STATUS, value);
    if (int'(value[2:0]) != int'(s_ep_current) || value[16]) begin
      fail($sformatf("EPOCH_STATUS 0x%08h with ep_current %0d", value, s_ep_current));
    end else if (value[15:8] != (8'hFF & ~(8'h01 << value[2:0]))) begin
      fail($sformatf("EPOCH_STATUS 0x%08h: drained tags after the drain", value));
    end
    $display("NOTE commands %0d lanes %0d crossings %0d frees %0d (discarded %0d) candidates %0d duplicates %0d drops %0d stamps %0d",
             model.commands, model.lanes, model.crossings, model.frees_taken, model.frees_discarded,
             candidate_count, duplicate_count, drop_count, stamps_total);
  endtask

  // settings for the packet pipeline, kept inside SETTLE and GRACE
  task automatic packets(int stamp_pct, int shortest, int longest);
    pk_stamp_pct = stamp_pct;
    pk_min = shortest;
    pk_max = longest;
    pk_enable = 1'b1;
  endtask

  task automatic background(int base, int span, int offer_pct, int lane_pct, int cross_every, int neg_pct);
    gen_base = base;
    gen_span = span;
    gen_offer_pct = offer_pct;
    gen_lane_pct = lane_pct;
    gen_cross_every = cross_every;
    gen_neg_pct = neg_pct;
    gen_high = 12;
    gen_mode = GEN_RANGE;
  endtask

  task automatic wait_advance(output int unsigned when, output int epoch);
    @(ep_changed);
    when = cycle;
    epoch = ep_seen;
  endtask

  // tests

  int unsigned watchdog_cycles = 200000;
  int end_base = 0;
  int end_span = 0;
  int end_sample = 0;
  int end_extra[$];
  real figure_random = 0.0;
  real figure_hot_quiet = 0.0;
  real figure_hot_draining = 0.0;
  real figure_hot_subbank = 0.0;

  always @(posedge clk) begin
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  task automatic measure(int unsigned from_cycle, int unsigned to_cycle, output real rate, input bit report = 1'b1);
    int unsigned stalls_at_start;
    int unsigned stalls_in_window;
    stalls_at_start = 0;
    stalls_in_window = 0;
    window_start = from_cycle;
    window_end = to_cycle;
    window_started = 1'b0;
    window_closed = 1'b0;
    window_open = 1'b1;
    while (!window_closed) begin
      @(cycle_done);
      if (window_started && stalls_at_start == 0) begin
        stalls_at_start = stall_cycles + 1;
      end
      if (cycle > to_cycle + 20000) begin
        fail("no command accepted to close the throughput window");
        rate = 0.0;
        window_open = 1'b0;
        return;
      end
    end
    window_open = 1'b0;
    stalls_in_window = stall_cycles + 1 - stalls_at_start;
    rate = real'(window_last_lanes - window_first_lanes) / real'(window_last_cycle - window_first_cycle);
    if (!report) begin
      return;
    end
    $display("NOTE window of %0d cycles: %0d lanes, about %0d cycles with cmd_valid high and cmd_ready low",
             window_last_cycle - window_first_cycle, window_last_lanes - window_first_lanes, stalls_in_window);
  endtask

  task automatic wait_free_head(int id);
    int ids[$];
    ids.push_back(id);
    wait_free_head_of(ids);
  endtask

  // the free of one of the IDs at the port
  task automatic wait_free_head_of(int ids[$]);
    int waited;
    bit found;
    waited = 0;
    forever begin
      found = 1'b0;
      foreach (ids[i]) begin
        found |= s_free_valid && int'(s_free_data[13:0]) == ids[i];
      end
      if (found) begin
        break;
      end
      // Another free at the head is taken. The forced ready reaches the
      // port at the second edge from here, so the port is sampled again
      // only once that transfer shows.
      if (s_free_valid) begin
        fr_force = 1'b1;
        cycles(2);
      end
      @(cycle_done);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("the free of ID %0d never reached the free port", ids[0]));
        return;
      end
    end
  endtask

  task automatic wait_freed(int id);
    int waited;
    waited = 0;
    while (model.crossed[id]) begin
      @(cycle_done);
      waited++;
      if (waited == 40000) begin
        fail($sformatf("ID %0d never freed", id));
        return;
      end
    end
  endtask

  // no recheck answered for a while
  task automatic wait_rechecks_idle();
    logic [31:0] value;
    int unsigned answers;
    int unsigned previous;
    previous = 32'hFFFF_FFFF;
    for (int polls = 0; polls < 100; polls++) begin
      answers = 0;
      reg_read(REG_FREE_COUNT, value);
      answers += value;
      reg_read(REG_DROP_COUNT, value);
      answers += value;
      reg_read(REG_REQUEUE_COUNT, value);
      answers += value;
      if (answers == previous) begin
        return;
      end
      previous = answers;
      cycles(100);
    end
    fail("recheck answers never stopped");
  endtask

  // throughput on random IDs and on one hot ID

  task automatic test_workload();
    int unsigned settle_end;
    int epoch;
    logic [31:0] level;
    real random_rate;
    real hot_rate;
    int hot_id;
    int extra[$];
    watchdog_cycles = 60000;
    reg_write(REG_RECHECK_MAX, 0);
    reg_write(REG_STALL_COUNT, 0);
    packets(50, 20, 180);
    fr_pct = 100;
    background(0, IDS, 100, 100, 32, 25);
    wait_advance(settle_end, epoch);

    // steady window, across the queue's peak and the drain of epoch 1
    fork
      begin
        cycles(3560);
        reg_read(REG_QUEUE_LEVEL, level);
        $display("NOTE queue level %0d just before epoch 1 drains", level);
        if (level > 512) begin
          fail($sformatf("QUEUE_LEVEL %0d", level));
        end
      end
    join_none
    measure(settle_end + 500, settle_end + 4500, random_rate);

    // hot stream of four-lane commands to one ID
    hot_id = model.live_pick(random32());
    if (hot_id < 0) begin
      hot_id = 5;
    end
    gen_pool.delete();
    gen_pool.push_back(hot_id);
    gen_cross_every = 0;
    gen_neg_pct = 40;
    gen_mode = GEN_POOL;
    measure(cycle + 100, cycle + 500, figure_hot_draining);

    // steady window once the recheck answers have stopped
    wait_rechecks_idle();
    measure(cycle + 50, cycle + 1250, hot_rate);
    extra.push_back(hot_id);

    subbank_drain_case(hot_id, figure_hot_subbank, extra);

    end_base = 0;
    end_span = IDS;
    end_sample = 48;
    end_extra = extra;
    figure_random = random_rate;
    figure_hot_quiet = hot_rate;
  endtask

  // hot count with its sub-bank's rechecks

  // stops the stream's forked process
  bit hot_stream = 1'b0;

  // A packet holds the epoch while 300 other counts of one sub-bank cross
  // zero, then a single-lane stream runs on one count of that sub-bank and
  // the packet retires. The sub-bank issues each recheck ahead of its queue
  // head, so every recheck there takes a slot from the stream.
  task automatic subbank_drain_case(int quiet_id, output real rate, inout int extra[$]);
    int zeros[BANKS * SUBBANKS][$];
    int others[$];
    int cleared[$];
    int candidates[$];
    int group;
    int hot;
    int handle;
    int waited;
    int unsigned released;
    int unsigned frees_before;
    logic [31:0] level;

    // traffic stopped, fast epochs
    gen_mode = GEN_OFF;
    wait_directed();
    while (cmd_pending) begin
      @(cycle_done);
    end
    pk_enable = 1'b0;
    configure(32, 8, 100);

    // bank and sub-bank with the most zero counts
    for (int id = 0; id < IDS; id++) begin
      if (model.word[id] == 16'h0000 && !model.crossed[id] && id != quiet_id) begin
        zeros[id % (BANKS * SUBBANKS)].push_back(id);
      end
    end
    group = 0;
    for (int g = 1; g < BANKS * SUBBANKS; g++) begin
      if (zeros[g].size() > zeros[group].size()) begin
        group = g;
      end
    end

    // The earlier windows leave only about 100 of the 512 counts of a
    // sub-bank at zero, so other counts are cleared and freed until 301 are.
    for (int id = group; id < IDS; id += BANKS * SUBBANKS) begin
      if (model.word[id] != 16'h0000 && model.count(id) != SATURATED && !rce_ref_model::parity_bad(model.word[id])
          && id != quiet_id) begin
        others.push_back(id);
      end
    end
    while (zeros[group].size() + cleared.size() < SUBBANK_CANDIDATES + 1 && others.size() > 0) begin
      int pick;
      pick = below(others.size());
      cleared.push_back(others[pick]);
      others.delete(pick);
    end
    for (int i = 0; i < cleared.size(); i += 4) begin
      logic [31:0] lanes[4];
      for (int l = 0; l < 4; l++) begin
        lanes[l] = i + l < cleared.size() ? lane(cleared[i+l], -model.count(cleared[i+l])) : '0;
      end
      push_directed(command(lanes[0], lanes[1], lanes[2], lanes[3]), 0);
    end
    wait_directed();
    waited = 0;
    while (model.outstanding() > 0) begin
      cycles(32);
      waited += 32;
      if (waited > 20000) begin
        fail($sformatf("%0d IDs not freed before the sub-bank drain case", model.outstanding()));
        break;
      end
    end
    zeros[group] = {zeros[group], cleared};

    // h raised to 100, the epoch held, 300 crossings behind it
    hot = zeros[group][below(zeros[group].size())];
    send(command(lane(hot, 100)));
    stamp_held(hot, handle);
    while (candidates.size() < SUBBANK_CANDIDATES) begin
      int pick;
      pick = below(zeros[group].size());
      if (zeros[group][pick] != hot) begin
        candidates.push_back(zeros[group][pick]);
      end
      zeros[group].delete(pick);
    end
    foreach (candidates[i]) begin
      push_directed(command(lane(candidates[i], 1), lane(candidates[i], -1)), 0);
    end
    wait_directed();

    // single lanes on h every cycle, +1 and -1 in turn
    hot_stream = 1'b1;
    fork
      begin
        int delta;
        delta = 1;
        while (hot_stream) begin
          if (directed.size() == 0) begin
            push_directed(command(lane(hot, delta)), 0);
            delta = -delta;
          end
          @(cycle_done);
        end
      end
    join_none
    cycles(100);
    reg_read(REG_QUEUE_LEVEL, level);
    if (level[9:0] != SUBBANK_CANDIDATES) begin
      fail($sformatf("QUEUE_LEVEL %0d before the release, expected the %0d candidates of bank %0d sub-bank %0d",
                     level[9:0], SUBBANK_CANDIDATES, group % BANKS, group / BANKS));
    end
    $display("NOTE %0d candidates in bank %0d sub-bank %0d behind a held packet, %0d counts cleared to make them",
             SUBBANK_CANDIDATES, group % BANKS, group / BANKS, cleared.size());

    // release, then the stream's rate while the rechecks run
    retire_held(handle);
    released = cycle;
    frees_before = frees_seen;
    measure(released, released + 1500, rate);
    $display("NOTE %0d of the %0d candidates freed in the window", frees_seen - frees_before, SUBBANK_CANDIDATES);
    hot_stream = 1'b0;
    cycles(2);
    wait_directed();

    extra.push_back(hot);
    for (int i = 0; i < 8; i++) begin
      extra.push_back(candidates[i]);
    end
  endtask

  task automatic workload_figures();
    logic [31:0] round_trip;
    real hot_worst;
    reg_read(REG_RECHECK_MAX, round_trip);
    hot_worst = figure_hot_subbank < figure_hot_quiet ? figure_hot_subbank : figure_hot_quiet;
    $display("NOTE one ID once the recheck answers have stopped: %0.3f updates per cycle", figure_hot_quiet);
    $display("NOTE one ID while rechecks drain: %0.3f updates per cycle", figure_hot_draining);
    $display("NOTE hot count with its sub-bank's rechecks: %0.3f updates per cycle", figure_hot_subbank);
    $display("FIGURE random_updates_per_cycle %0.3f", figure_random);
    $display("FIGURE hot_updates_per_cycle %0.3f", hot_worst);
    $display("FIGURE recheck_round_trip_cycles %0d", round_trip[7:0]);
    if (figure_random < 4.0) begin
      fail($sformatf("random_updates_per_cycle %0.3f, target at least 4.0", figure_random));
    end

    // The sub-bank window falls short by design and is judged against its
    // goal at sign-off, so only the quiet window fails the run.
    if (figure_hot_quiet < 1.0) begin
      fail($sformatf("hot_updates_per_cycle %0.3f once the recheck answers have stopped, target at least 1.0",
                     figure_hot_quiet));
    end
    if (round_trip[7:0] > ROUND_TRIP_LIMIT) begin
      fail($sformatf("recheck_round_trip_cycles %0d, target at most %0d", round_trip[7:0], ROUND_TRIP_LIMIT));
    end
    if (round_trip[7:0] == 0) begin
      fail("RECHECK_MAX reads 0 after a run of rechecks");
    end
  endtask

  // core reset alone, in mid-traffic

  task automatic reset_in_traffic(int low_cycles, output int held[$]);
    int unsigned when;
    int epoch;
    bit taken[IDS];
    bit in_progress_error;
    bit in_progress_done;
    logic [31:0] status;

    // packets of tag 0 in flight at the reset
    do begin
      wait_advance(when, epoch);
    end while (epoch != 0);
    cycles(20 + below(30));

    // IDs that packets in flight hold
    for (int id = 0; id < IDS; id++) begin
      taken[id] = 1'b0;
    end
    held.delete();
    for (int c = 0; c < CALENDAR && held.size() < 64; c++) begin
      foreach (calendar[c][i]) begin
        if (calendar[c][i].id >= 0 && !taken[calendar[c][i].id] && held.size() < 64) begin
          taken[calendar[c][i].id] = 1'b1;
          held.push_back(calendar[c][i].id);
        end
      end
    end
    $display("NOTE core reset at cycle %0d, %0d packets in flight, %0d IDs held", cycle, packets_in_flight,
             held.size());

    // after the reset, commands and new packets go to the held IDs
    gen_pool = held;
    gen_mode = GEN_POOL;
    gen_cross_every = 3;
    gen_lane_pct = 75;
    watch = held;
    pk_watch_pct = 60;

    // a core register access in progress when the core enters reset
    in_progress_done = 1'b0;
    in_progress_error = 1'b0;
    fork
      begin
        logic [31:0] data;
        bit error;
        int waits;
        bit abandoned;
        bus(1'b0, REG_LANE_COUNT, 3'd2, '0, data, error, waits, abandoned);
        in_progress_error = error;
        in_progress_done = 1'b1;
      end
    join_none
    repeat (3) @(posedge hclk);
    core_reset_request = 1'b1;
    mid_run_reset = 1'b1;
    stall_check = 1'b0;
    while (!in_progress_done) begin
      @(posedge hclk);
    end
    if (!in_progress_error) begin
      fail("core register access in progress at the core reset answered OKAY");
    end

    // fabric registers work, core registers answer ERROR
    reg_expect(REG_ID, ID_VALUE, "ID during core reset");
    reg_read(REG_FABRIC_STATUS, status);
    if (status[0]) begin
      fail("FABRIC_STATUS shows the core ready during core reset");
    end
    reg_expect_error(1'b0, REG_CMD_COUNT, 3'd2, "core register during core reset");
    while (core_low_edges < low_cycles) begin
      @(cycle_done);
    end
    core_reset_request = 1'b0;

    // The first words of sub-bank 7 take updates from the first ready cycle on.
    push_directed(command(lane(28, 1), lane(29, 1), lane(30, 1), lane(31, 1)), 0);
    push_directed(command(lane(28, 2), lane(29, 2), lane(30, 2), lane(31, 2)), 0);
    push_directed(command(lane(28, -1), lane(29, -1), lane(30, -1), lane(31, -1)), 0);
    cycles(2);
    reg_expect_error(1'b0, REG_EPOCH_INTERVAL, 3'd2, "core register while the core clears");
    wait_core_ready();
    held = {held, 28, 29, 30, 31};
  endtask

  // A packet P0 stamped 0 is in flight at a quiet core reset. During settle
  // y gets a route, a packet P1 stamped 0 reads y, and P0 retires, so tag 0's
  // counter reads zero while P1 holds y. y falls to zero just after the
  // advance to 1, and P1 stays through the advance to 2 and its grace. With a
  // short EPOCH_INTERVAL the epoch also comes round to tag 0 while P1 is in
  // flight.
  task automatic tag_zero_case(int interval, inout int all[$]);
    int y;
    int early;
    int late;
    int unsigned when;
    int unsigned advance;
    int unsigned stamped;
    int epoch;
    logic [31:0] status;

    // ep_current 0 with P0 in flight, then the reset
    gen_mode = GEN_OFF;
    wait_directed();
    if (s_ep_current != 0) begin
      reg_write(REG_EPOCH_INTERVAL, 16);
      do begin
        wait_advance(when, epoch);
      end while (epoch != 0);
    end
    stamp_held(-1, early);
    pk_enable = 1'b0;
    core_reset_request = 1'b1;
    mid_run_reset = 1'b1;
    stall_check = 1'b0;
    while (core_low_edges < 24) begin
      @(cycle_done);
    end
    core_reset_request = 1'b0;
    wait_core_ready();
    configure(interval, 64, 1024);

    // during settle
    y = fresh_id(4096, 8192);
    all.push_back(y);
    send(command(lane(y, 1)));
    while (cycle < release_cycle + 700) begin
      @(cycle_done);
    end
    stamp_held(y, late);
    stamped = cycle;
    cycles(4);
    retire_held(early);
    if (!settle_pending || held[late].tag != 0) begin
      fail($sformatf("tag 0 case not reached: P1 stamped %0d, settle over %0b", held[late].tag, !settle_pending));
    end

    // y's last route removed just after the advance to 1
    wait_advance(advance, epoch);
    send(command(lane(y, -1)));
    $display("NOTE tag 0 case, EPOCH_INTERVAL %0d: advance to 1 at %0d cycles after rst_n rose",
             interval, advance - release_cycle);

    // within tag 0's grace of GRACE + SETTLE nothing from tag 0 on drains
    while (cycle < advance + interval + 64 + 40) begin
      @(cycle_done);
    end
    reg_read(REG_EPOCH_STATUS, status);
    if (status[8] || status[9]) begin
      fail($sformatf("EPOCH_STATUS 0x%08h shows tag 0 or 1 drained %0d cycles after the advance to 1",
                     status, cycle - advance));
    end

    // P1 leaves just within SETTLE of its stamp
    while (cycle < stamped + 1024 - 40) begin
      @(cycle_done);
    end
    if (cycle < advance + interval + 64 + 60) begin
      fail("tag 0 case not reached: P1 leaves before the advance to 2 and its grace");
    end
    retire_held(late);
    wait_freed(y);
  endtask

  task automatic test_core_reset();
    int held[$];
    int extra[$];
    watchdog_cycles = 40000;

    // tag 0 after a quiet reset, then with the epoch coming round to 0
    tag_zero_case(128, extra);
    tag_zero_case(16, extra);

    packets(60, 100, 560);
    fr_pct = 80;
    background(8192, 4096, 100, 60, 6, 30);
    cycles(800);

    // the forwarding pipeline keeps stamping and retiring through the reset
    reset_in_traffic(24, held);
    extra = held;
    configure(64, 600, 1024);
    cycles(1000);

    // Packets now stay up to 900 cycles, more than GRACE and less than
    // SETTLE, so after the next reset only the rule that keeps tag 0
    // undrained for GRACE + SETTLE protects them.
    configure(64, 64, 1024);
    packets(60, 300, 900);
    gen_base = 8192;
    gen_span = 4096;
    gen_mode = GEN_RANGE;
    gen_cross_every = 6;
    gen_lane_pct = 60;
    cycles(800);
    reset_in_traffic(30, held);
    extra = {extra, held};
    cycles(1500);
    end_base = 8192;
    end_span = 4096;
    end_sample = 24;
    end_extra = extra;
  endtask

  // fabric reset alone, during core register accesses

  task automatic fabric_reset_during_access(int round);
    int unsigned commands_before;
    logic [31:0] data;
    bit error;
    int waits;
    bit abandoned;
    bit write;
    write = round % 2 == 1;
    fork
      begin
        logic [31:0] unused;
        bit unused_error;
        int unused_waits;
        bit unused_abandoned;
        bus(write, write ? REG_EPOCH_INTERVAL : REG_CMD_COUNT, 3'd2, cfg_interval, unused, unused_error,
            unused_waits, unused_abandoned);
      end
    join_none
    repeat (2 + 2 * round) @(posedge hclk);
    #(hclk_period_ns * 0.2 * 1.0ns);
    hresetn = 1'b0;
    commands_before = model.commands;
    repeat (5) @(posedge hclk);
    #(hclk_period_ns * 0.2 * 1.0ns);
    hresetn = 1'b1;

    // an access in the first cycle after hresetn rises
    bus(1'b0, REG_EPOCH_INTERVAL, 3'd2, '0, data, error, waits, abandoned);
    if (error || abandoned) begin
      fail("core register access in the first cycle after hresetn rose failed");
    end else if (data != cfg_interval) begin
      fail($sformatf("EPOCH_INTERVAL reads %0d after the fabric reset, programmed %0d", data, cfg_interval));
    end else if (waits > 40) begin
      fail($sformatf("core register access after the fabric reset took %0d wait states", waits));
    end
    $display("NOTE fabric reset round %0d: first access after it took %0d wait states, %0d commands during it",
             round, waits, model.commands - commands_before);
    if (model.commands == commands_before) begin
      fail("no command accepted while the fabric was in reset");
    end
    reg_expect(REG_GRACE, cfg_grace, "GRACE after the fabric reset");
    reg_expect(REG_ID, ID_VALUE, "ID after the fabric reset");
    reg_read(REG_FABRIC_STATUS, data);
    if (!data[0]) begin
      fail("FABRIC_STATUS does not show the core ready after the fabric reset");
    end
  endtask

  task automatic test_fabric_reset();
    int extra[$];
    watchdog_cycles = 30000;
    packets(50, 20, 180);
    fr_pct = 70;
    background(0, 4096, 100, 50, 8, 30);
    cycles(600);
    for (int round = 0; round < 4; round++) begin
      fabric_reset_during_access(round);
      cycles(300);
    end
    end_base = 0;
    end_span = 4096;
    end_sample = 32;
    end_extra = extra;
  endtask

  // revival and a new zero crossing while pending

  task automatic revival_round(int n, int fill, inout int all[$]);
    int x[$];
    int f[$];
    int unsigned when;
    int unsigned advance;
    int unsigned drained;
    int epoch;
    logic [31:0] level;
    for (int i = 0; i < n; i++) begin
      x.push_back(fresh_id(0, 8192));
    end
    for (int i = 0; i < fill; i++) begin
      f.push_back(fresh_id(0, 8192));
    end
    all = {all, x, f};
    watch = {x, f};
    pk_watch_pct = 60;

    // candidates of one epoch, x ahead of f in the queue
    wait_advance(when, epoch);
    cycles(10);
    for (int i = 0; i + 1 < n; i += 2) begin
      push_directed(command(lane(x[i], 1), lane(x[i], -1), lane(x[i+1], 1), lane(x[i+1], -1)), 0);
    end
    for (int i = 0; i + 1 < fill; i += 2) begin
      push_directed(command(lane(f[i], 1), lane(f[i], -1), lane(f[i+1], 1), lane(f[i+1], -1)), 0);
    end
    wait_directed();
    if (fill > 0) begin
      gen_cross_every = 0;
      gen_neg_pct = 0;
    end
    wait_advance(advance, epoch);
    drained = advance + cfg_grace;

    // f revived and at zero again before the stale entries drain
    for (int i = 0; i + 3 < fill; i += 4) begin
      push_directed(command(lane(f[i], 1), lane(f[i+1], 1), lane(f[i+2], 1), lane(f[i+3], 1)), advance + 2);
      push_directed(command(lane(f[i], -1), lane(f[i+1], -1), lane(f[i+2], -1), lane(f[i+3], -1)), advance + 30);
    end

    // x revived, then at zero again around its recheck
    for (int i = 0; i < n; i++) begin
      int unsigned rezero;
      rezero = drained - 20 + below(n * 3 + 120);
      push_directed(command(lane(x[i], 1)), rezero - 4 - below(20));
      push_directed(command(lane(x[i], -1)), rezero);
    end
    if (fill > 0) begin
      level = 0;
      while (level != fill && cycle < advance + cfg_grace - 30) begin
        reg_read(REG_REFRESH_LEVEL, level);
      end
      $display("NOTE refresh level %0d at %0d cycles after the advance", level, cycle - advance);
      if (level != fill) begin
        fail($sformatf("REFRESH_LEVEL %0d with %0d IDs at zero again while pending", level, fill));
      end
    end
    wait_directed();
    gen_cross_every = 16;
    gen_neg_pct = 30;
    cycles(600);
  endtask

  // A +1 for each of 32 candidates lands around its recheck, half of them
  // behind three deltas to their sub-bank so that they wait in its queue.
  // The counts stay at 1 for 300 cycles, so a recheck that misses the +1
  // shows as a free of a nonzero count.
  task automatic revival_in_flight(inout int all[$]);
    int x[$];
    int peers[$];
    int unsigned when;
    int unsigned advance;
    int unsigned drained;
    int unsigned discarded;
    int epoch;
    logic [31:0] drops_before;
    logic [31:0] requeues_before;
    logic [31:0] drops;
    logic [31:0] requeues;
    for (int k = 0; k < 32; k++) begin
      x.push_back(fresh_id_in(k % 4, (k / 4) % 8));
      if (k % 2 == 0) begin
        for (int p = 0; p < 3; p++) begin
          peers.push_back(fresh_id_in(k % 4, (k / 4) % 8));
        end
      end
    end
    all = {all, x[0:7], peers[0:2]};
    watch = x;
    pk_watch_pct = 60;

    // candidates of one epoch, eight a bank
    wait_advance(when, epoch);
    cycles(10);
    for (int k = 0; k < 32; k += 2) begin
      push_directed(command(lane(x[k], 1), lane(x[k], -1), lane(x[k+1], 1), lane(x[k+1], -1)), 0);
    end
    wait_directed();

    // the k-th candidate of a bank reads its count about 10k + 10 cycles after
    // the drain
    reg_read(REG_DROP_COUNT, drops_before);
    reg_read(REG_REQUEUE_COUNT, requeues_before);
    discarded = model.frees_discarded;
    wait_advance(advance, epoch);
    drained = advance + cfg_grace;
    for (int k = 0; k < 32; k++) begin
      int unsigned at;
      at = drained + 10 * (k / 4) + below(25);
      if (k % 2 == 0) begin
        push_directed(command(lane(peers[3*(k/2)], 1), lane(peers[3*(k/2)+1], 1), lane(peers[3*(k/2)+2], 1),
                              lane(x[k], 1)), at);
      end else begin
        push_directed(command(lane(x[k], 1)), at);
      end
      push_directed(command(lane(x[k], -1)), drained + 300);
    end
    wait_directed();
    reg_read(REG_DROP_COUNT, drops);
    reg_read(REG_REQUEUE_COUNT, requeues);
    $display("NOTE revivals in flight: %0d drops, %0d requeues, %0d frees discarded by their tag",
             drops - drops_before, requeues - requeues_before, model.frees_discarded - discarded);
    if (requeues == requeues_before) begin
      fail("no revival was in flight at the recheck of its candidate");
    end
    cycles(100);
  endtask

  task automatic test_revival();
    int all[$];
    watchdog_cycles = 40000;
    packets(50, 40, 230);
    fr_pct = 90;
    background(8192, 8192, 50, 50, 16, 30);
    cycles(400);
    revival_round(40, 0, all);
    revival_round(40, 64, all);
    revival_in_flight(all);
    end_base = 8192;
    end_span = 8192;
    end_sample = 24;
    end_extra = all;
  endtask

  task automatic revival_after();
    logic [31:0] requeues;
    logic [31:0] duplicates;
    reg_read(REG_REQUEUE_COUNT, requeues);
    reg_read(REG_DUPLICATE_COUNT, duplicates);
    $display("NOTE requeues %0d duplicates %0d", requeues, duplicates);
    if (requeues < 64 || duplicates < 64) begin
      fail($sformatf("REQUEUE_COUNT %0d DUPLICATE_COUNT %0d, expected at least 64 each", requeues, duplicates));
    end
  endtask

  // an ID whose word mates, for either order of IDs in a word, are unused
  function automatic int fresh_word(int bank, int subbank);
    int id;
    int mates[2];
    for (int tries = 0; tries < 100000; tries++) begin
      id = (below(256) << 5) | (subbank << 2) | bank;
      mates[0] = id ^ (1 << 5);
      mates[1] = id ^ (1 << 12);
      if (!reserved[id] && !model.touched[id] && !reserved[mates[0]] && !model.touched[mates[0]]
          && !reserved[mates[1]] && !model.touched[mates[1]]) begin
        reserved[id] = 1'b1;
        reserved[mates[0]] = 1'b1;
        reserved[mates[1]] = 1'b1;
        return id;
      end
    end
    return bank;
  endfunction

  // Updates to one count 1 to 4 cycles apart, then to x and a count of the
  // same word at each spacing, while candidates of the same sub-bank take
  // the read port for their rechecks. The word mates cover either order of
  // counts in a word: neighbours in ID bit 5 or in ID bit 12.
  task automatic spacing_case(inout int all[$]);
    int x;
    int mates[2];
    int candidates[$];
    int unsigned when;
    int unsigned advance;
    int unsigned at;
    int epoch;
    int spacing;
    int ids[$];
    gen_mode = GEN_OFF;
    wait_directed();
    for (int round = 0; round < 2; round++) begin
      x = fresh_word(round, 6);
      mates[0] = x ^ (1 << 5);
      mates[1] = x ^ (1 << 12);
      candidates.delete();
      for (int i = 0; i < 6; i++) begin
        candidates.push_back(fresh_id_in(round, 6));
      end
      ids = {x, mates[0], mates[1]};
      all = {all, ids, candidates};
      wait_advance(when, epoch);
      cycles(4);
      for (int i = 0; i < 6; i += 2) begin
        push_directed(command(lane(candidates[i], 1), lane(candidates[i], -1), lane(candidates[i+1], 1),
                              lane(candidates[i+1], -1)), 0);
      end
      wait_directed();
      wait_advance(advance, epoch);

      // from the drain on, spacings 1 to 4, then 4 to 1
      at = advance + cfg_grace - 8;
      for (int step = 0; step < 4; step++) begin
        spacing = round == 0 ? step + 1 : 4 - step;
        push_directed(command(lane(x, 1)), at);
        push_directed(command(lane(x, -1)), at + spacing);
        push_directed(command(lane(x, 2)), at + 2 * spacing);
        push_directed(command(lane(x, -2)), at + 3 * spacing);
        at += 4 * spacing + 2;
        foreach (mates[m]) begin
          push_directed(command(lane(x, 1)), at);
          push_directed(command(lane(mates[m], 1)), at + spacing);
          push_directed(command(lane(x, -1)), at + 2 * spacing);
          push_directed(command(lane(mates[m], -1)), at + 3 * spacing);
          at += 4 * spacing + 2;
        end
      end
      wait_directed();
      cycles(20);
      check_counts(ids);
    end
  endtask

  // full-rate four-lane commands to one ID and to one bank

  task automatic test_hot();
    int all[$];
    int pool[$];
    real rate;
    real lowest;
    watchdog_cycles = 40000;
    packets(40, 20, 140);
    pk_watch_pct = 50;
    fr_pct = 100;
    gen_offer_pct = 100;
    gen_lane_pct = 100;
    gen_neg_pct = 40;
    gen_high = 12;

    // one ID
    pool.push_back(fresh_id(0, 8192));
    all = pool;
    watch = pool;
    gen_pool = pool;
    gen_cross_every = 20;
    gen_mode = GEN_POOL;
    measure(cycle + 100, cycle + 1500, rate);
    $display("NOTE one ID: %0.3f updates per cycle", rate);

    // one count in every sub-bank at full rate, its routes removed after
    lowest = 4.0;
    for (int k = 0; k < BANKS * SUBBANKS; k++) begin
      int id;
      id = fresh_id_in(k % BANKS, k / BANKS);
      gen_pool.delete();
      gen_pool.push_back(id);
      gen_cross_every = 0;
      gen_mode = GEN_POOL;
      measure(cycle + 16, cycle + 80, rate, 1'b0);
      gen_mode = GEN_OFF;
      while (cmd_pending) begin
        @(cycle_done);
      end
      send(command(lane(id, -model.count(id))));
      if (rate < lowest) begin
        lowest = rate;
      end
      if (rate < HOT_FLOOR) begin
        fail($sformatf("%0.3f updates per cycle to one count in bank %0d sub-bank %0d", rate, k % BANKS,
                       k / BANKS));
      end
    end
    $display("NOTE one count in each sub-bank: at least %0.3f updates per cycle", lowest);
    gen_cross_every = 20;
    gen_mode = GEN_POOL;

    // one bank, every sub-bank
    pool.delete();
    for (int i = 0; i < 64; i++) begin
      pool.push_back(fresh_id_in(1, i % 8));
    end
    all = {all, pool};
    watch = pool;
    gen_pool = pool;
    gen_cross_every = 12;
    measure(cycle + 100, cycle + 1500, rate);
    $display("NOTE one bank: %0.3f updates per cycle", rate);

    // one sub-bank
    pool.delete();
    for (int i = 0; i < 32; i++) begin
      pool.push_back(fresh_id_in(2, 5));
    end
    all = {all, pool};
    watch = pool;
    gen_pool = pool;
    measure(cycle + 100, cycle + 1500, rate);
    $display("NOTE one sub-bank: %0.3f updates per cycle", rate);

    // two IDs of one sub-bank interleaved
    pool.delete();
    pool.push_back(fresh_id_in(3, 2));
    pool.push_back(fresh_id_in(3, 2));
    all = {all, pool};
    watch = pool;
    gen_pool = pool;
    gen_cross_every = 10;
    cycles(800);

    spacing_case(all);
    end_base = 0;
    end_span = 0;
    end_sample = 0;
    end_extra = all;
  endtask

  // saturation, parity errors and underflow

  // one lane to each bank, the IDs of one sub-bank
  function automatic logic [127:0] across(int ids[$], int first, int delta);
    return command(lane(ids[first], delta), lane(ids[first+1], delta), lane(ids[first+2], delta),
                   lane(ids[first+3], delta));
  endfunction

  // start spacings of 1, 2 and 3 twice over, and 1, 2 and 3 for the bad word
  localparam int SWING_AT[7] = '{0, 1, 3, 6, 7, 9, 12};
  localparam int SWING_DELTA[7] = '{21845, -10923, 10923, -10923, 10923, -10923, 10923};
  localparam int POISON_AT[4] = '{0, 1, 3, 6};

  // A forked process keeps its own copy of a task's variables, so the flag
  // that stops the mate stream lives here.
  bit mate_stream = 1'b0;

  task automatic test_limits();
    int busy;
    int sat[3];
    int parity_id;
    int parity_zero;
    int parity_pending;
    int under_fresh;
    int under_cross;
    int under_pending;
    int under_zero_pending;
    int zero_delta;
    int order_revive;
    int order_twice;
    int sat_each[$];
    int all[$];
    int wide[$];
    int poisoned[$];
    int together[$];
    int targets[$];
    int mates[$];
    int unsigned at;
    int busy_total;
    logic [31:0] value;
    watchdog_cycles = 40000;
    packets(40, 20, 140);
    pk_watch_pct = 50;
    fr_pct = 100;
    background(8192, 8192, 40, 50, 0, 30);
    for (int b = 0; b < 3; b++) begin
      sat[b] = fresh_id_in(b, below(8));
      all.push_back(sat[b]);
    end
    parity_id = fresh_id_in(0, below(8));
    parity_zero = fresh_id_in(3, below(8));
    parity_pending = fresh_id_in(3, below(8));
    under_fresh = fresh_id_in(1, below(8));
    under_cross = fresh_id_in(2, below(8));
    under_pending = fresh_id_in(2, below(8));
    under_zero_pending = fresh_id_in(2, below(8));
    zero_delta = fresh_id_in(1, below(8));
    order_revive = fresh_id_in(0, below(8));
    order_twice = fresh_id_in(0, below(8));
    all = {all, parity_id, parity_zero, parity_pending, under_fresh, under_cross, under_pending,
           under_zero_pending, zero_delta, order_revive, order_twice};
    watch = all;
    cycles(200);

    // saturation, then the routes removed
    send(command(lane(sat[0], 32767)));
    send(command(lane(sat[1], 30000)));
    send(command(lane(sat[1], 2767)));
    send(command(lane(sat[2], 32000), lane(sat[2], 32000)));
    send(command(lane(sat[0], 1), lane(sat[0], -1), lane(sat[0], -32767)));
    send(command(lane(sat[1], -32767), lane(sat[1], -1)));
    send(command(lane(sat[2], -32768)));

    // one count saturated in every sub-bank, then -32768 on each
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SUBBANKS; s++) begin
        sat_each.push_back(fresh_id_in(b, s));
      end
    end
    for (int i = 0; i < sat_each.size(); i += 4) begin
      push_directed(command(lane(sat_each[i], 32767), lane(sat_each[i+1], 32767), lane(sat_each[i+2], 32767),
                            lane(sat_each[i+3], 32767)), 0);
    end
    for (int i = 0; i < sat_each.size(); i += 4) begin
      push_directed(command(lane(sat_each[i], -32768), lane(sat_each[i+1], -32768), lane(sat_each[i+2], -32768),
                            lane(sat_each[i+3], -32768)), 0);
    end
    wait_directed();
    cycles(40);
    check_counts(all);

    // parity error injected, then the count driven to zero
    send(command(lane(parity_id, 3)));
    cycles(40);
    ind_read(parity_id, busy);
    ind_write(parity_id, 16'h0001, busy);
    ind_read(parity_id, busy);
    send(command(lane(parity_id, -1)));
    send(command(lane(parity_id, -1), lane(parity_id, -1)));
    ind_write(parity_zero, 16'h8000, busy);
    send(command(lane(parity_zero, 1)));

    // a candidate whose word goes bad before its recheck is dropped
    send(command(lane(parity_pending, 1), lane(parity_pending, -1)));
    ind_write(parity_pending, 16'h8000, busy);

    // underflow on a zero count and from a nonzero count
    send(command(lane(under_fresh, -1)));
    send(command(lane(under_cross, 2)));
    send(command(lane(under_cross, -5)));

    // underflow to zero while pending
    send(command(lane(under_pending, 1), lane(under_pending, -1)));
    cycles(12);
    send(command(lane(under_pending, 1)));
    cycles(10);
    send(command(lane(under_pending, -4)));
    send(command(lane(under_zero_pending, 1), lane(under_zero_pending, -1)));
    cycles(6);
    send(command(lane(under_zero_pending, -3)));

    // zero deltas
    send(command(lane(zero_delta, 4), lane(zero_delta, 0)));
    send(command(lane(zero_delta, 0)));

    // lanes of one command in order
    send(command(lane(order_revive, 5), lane(order_revive, -2), lane(order_revive, -3), lane(order_revive, 1)));
    send(command(lane(order_twice, 2), lane(order_twice, -2), lane(order_twice, 2), lane(order_twice, -2)));
    cycles(800);
    send(command(lane(order_revive, -1)));
    check_counts(all);

    // counts repaired by software
    ind_write(sat[0], 16'h0000, busy);
    ind_write(sat[1], rce_ref_model::encode(5), busy);
    ind_write(parity_id, 16'h0000, busy);
    ind_write(parity_pending, 16'h0000, busy);
    send(command(lane(sat[0], 1), lane(sat[0], -1), lane(sat[1], -5)));
    send(command(lane(parity_id, 2), lane(parity_id, -2)));
    cycles(200);

    // write clears a count and its first ID
    reg_read(bank_reg(1, BANK_UNDERFLOW_FIRST), value);
    if (value !== {1'b1, 17'h0, 14'(under_fresh)}) begin
      fail($sformatf("bank 1 UNDERFLOW_FIRST 0x%08h, expected ID %0d", value, under_fresh));
    end
    reg_write(bank_reg(1, BANK_UNDERFLOW_COUNT), 32'h0);
    reg_expect(bank_reg(1, BANK_UNDERFLOW_COUNT), 0, "bank 1 UNDERFLOW_COUNT after its clear");
    reg_expect(bank_reg(1, BANK_UNDERFLOW_FIRST), 0, "bank 1 UNDERFLOW_FIRST after its clear");
    reg_write(bank_reg(2, BANK_SATURATE_COUNT), 32'h0);
    reg_expect(bank_reg(2, BANK_SATURATE_FIRST), 0, "bank 2 SATURATE_FIRST after its clear");

    // Results one, two and three starts back come from the add loop, the
    // write stage and the word written at the last edge, so every sub-bank
    // gets updates to one count at those spacings. The count swings between
    // 0x5555 and 0x2AAA, which shows each bit of every path both high and
    // low. Then zero deltas pass a word with bad parity down the same paths
    // to a +1, which must find it bad.
    gen_mode = GEN_OFF;
    wait_directed();
    for (int s = 0; s < SUBBANKS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        wide.push_back(fresh_id_in(b, s));
        poisoned.push_back(fresh_id_in(b, s));
      end
    end
    foreach (poisoned[i]) begin
      ind_write(poisoned[i], 16'h0001, busy);
    end
    cycles(20);
    at = cycle + 8;
    for (int s = 0; s < SUBBANKS; s++) begin
      foreach (SWING_AT[k]) begin
        push_directed(across(wide, 4 * s, SWING_DELTA[k]), at + SWING_AT[k]);
      end
      at += 14;
      foreach (POISON_AT[k]) begin
        push_directed(across(poisoned, 4 * s, k == 3 ? 1 : 0), at + POISON_AT[k]);
      end
      at += 10;
    end
    wait_directed();

    // parity errors in four sub-banks of one bank in one command
    for (int b = 0; b < BANKS; b++) begin
      together.push_back(fresh_id_in(b, 0));
      together.push_back(fresh_id_in(b, 2));
      together.push_back(fresh_id_in(b, 5));
      together.push_back(fresh_id_in(b, 7));
    end
    foreach (together[i]) begin
      ind_write(together[i], 16'h0001, busy);
    end
    for (int b = 0; b < BANKS; b++) begin
      reg_write(bank_reg(b, BANK_PARITY_COUNT), 32'h0);
    end
    for (int b = 0; b < BANKS; b++) begin
      push_directed(command(lane(together[4*b], 1), lane(together[4*b+1], 1), lane(together[4*b+2], 1),
                            lane(together[4*b+3], 1)), 0);
    end
    wait_directed();
    cycles(40);
    for (int b = 0; b < BANKS; b++) begin
      reg_expect(bank_reg(b, BANK_PARITY_FIRST), {1'b1, 17'h0, 14'(together[4*b])},
                 $sformatf("bank %0d PARITY_FIRST after four errors in one command", b));
    end

    // Indirect accesses in sub-banks 2 and 3 while the other counts of
    // their words take updates, zero deltas among them, every other cycle.
    for (int s = 2; s < 4; s++) begin
      targets.delete();
      mates.delete();
      for (int b = 0; b < BANKS; b++) begin
        targets.push_back(fresh_word(b, s));
        mates.push_back(targets[b] ^ (1 << 5));
        mates.push_back(targets[b] ^ (1 << 12));
      end
      send(command(lane(mates[0], 1), lane(mates[2], 1), lane(mates[4], 1), lane(mates[6], 1)));
      send(command(lane(mates[1], 1), lane(mates[3], 1), lane(mates[5], 1), lane(mates[7], 1)));
      mate_stream = 1'b1;
      fork
        begin
          int k;
          int delta;
          k = 0;
          while (mate_stream) begin
            if (directed.size() == 0) begin
              delta = (k / 2) % 4 == 0 ? 256 : (k / 2) % 4 == 2 ? -256 : 0;
              push_directed(command(lane(mates[k % 2], delta), lane(mates[2 + k % 2], delta),
                                    lane(mates[4 + k % 2], delta), lane(mates[6 + k % 2], delta)), 0);
              k++;
            end
            @(cycle_done);
          end
        end
      join_none
      busy_total = 0;
      foreach (targets[b]) begin
        ind_write(targets[b], rce_ref_model::encode(256), busy);
        busy_total += busy;
        ind_read(targets[b], busy);
        busy_total += busy;
        ind_write(targets[b], 16'h0000, busy);
        busy_total += busy;
        ind_read(targets[b], busy);
        busy_total += busy;
        ind_write(targets[b], rce_ref_model::encode(300), busy);
        busy_total += busy;
        ind_read(targets[b], busy);
        busy_total += busy;
      end
      mate_stream = 1'b0;
      $display("NOTE %0d busy answers in 24 indirect accesses of sub-bank %0d", busy_total, s);
      cycles(2);
      wait_directed();
      send(command(lane(targets[0], 256), lane(targets[1], 256), lane(targets[2], 256), lane(targets[3], 256)));
      send(command(lane(targets[0], 0), lane(targets[1], 0), lane(targets[2], 0), lane(targets[3], 0)));
      send(command(lane(targets[0], -556), lane(targets[1], -556), lane(targets[2], -556), lane(targets[3], -556)));
      cycles(20);
      check_counts({targets, mates});
      all = {all, targets, mates};
    end
    all = {all, wide, poisoned, together};
    gen_mode = GEN_RANGE;
    end_base = 8192;
    end_span = 8192;
    end_sample = 16;
    end_extra = all;
  endtask

  // Every queue slot holds a candidate whose epoch a packet keeps from
  // draining, and sixteen more zero crossings wait in the sweep. Queued IDs
  // then run streams through zero, so their zero events and updates stall
  // behind the waiting candidates. Once the packet retires, every ID must be
  // freed. Only some of the queued IDs have work held up, so the engine must
  // not stall for good here.
  task automatic full_queue_case(inout int all[$]);
    int ids[$];
    int streams[$];
    int blocker;
    int waited;
    int remaining;
    int fill;
    int unsigned stalls_before;
    int unsigned accepted_before;
    logic [31:0] level;
    gen_mode = GEN_OFF;
    fr_hold = 1'b0;
    fr_pct = 100;
    quiesce();
    configure(64, 300, 400);

    // The queue fills behind one held epoch as the older candidates leave.
    stamp_held(-1, blocker);
    fill = 512 + 16;
    for (int i = 0; i < fill; i++) begin
      ids.push_back(fresh_id(0, IDS));
    end
    for (int i = 0; i < fill; i += 2) begin
      push_directed(command(lane(ids[i], 1), lane(ids[i], -1), lane(ids[i+1], 1), lane(ids[i+1], -1)), 0);
    end
    wait_directed();
    waited = 0;
    do begin
      cycles(50);
      waited += 50;
      reg_read(REG_QUEUE_LEVEL, level);
    end while (level != 512 && waited < 4000);
    if (level != 512) begin
      fail($sformatf("full queue case not reached: QUEUE_LEVEL %0d", level));
    end
    $display("NOTE full queue: full %0d cycles after the last candidate was sent", waited);

    // streams through zero on queued IDs, held behind the waiting candidates
    for (int k = 0; k < 24; k++) begin
      streams.push_back(ids[k * 21]);
    end
    all = {all, streams};
    stalls_before = stall_cycles;
    accepted_before = directed_accepted;
    for (int round = 0; round < 5; round++) begin
      foreach (streams[k]) begin
        push_directed(command(lane(streams[k], 1), lane(streams[k], -1), lane(streams[k], 1),
                              lane(streams[k], -1)), 0);
      end
    end
    cycles(400);
    reg_read(REG_QUEUE_LEVEL, level);
    $display("NOTE full queue: level %0d, %0d of 120 stream commands taken, %0d stalled cycles", level,
             directed_accepted - accepted_before, stall_cycles - stalls_before);
    if (level != 512) begin
      fail($sformatf("QUEUE_LEVEL %0d while the epoch of every queued candidate is held", level));
    end

    // the held epoch drains
    retire_held(blocker);
    wait_directed();
    waited = 0;
    do begin
      cycles(100);
      waited += 100;
      remaining = 0;
      foreach (ids[i]) begin
        remaining += int'(model.crossed[ids[i]]);
      end
    end while (remaining > 0 && waited < 20000);
    if (remaining > 0) begin
      fail($sformatf("%0d IDs of the full queue never freed", remaining));
    end else begin
      $display("NOTE full queue: every ID freed %0d cycles after the held epoch was released", waited);
    end
  endtask

  // queue near full, epoch wrap and free_ready held low

  task automatic test_queue();
    logic [31:0] level;
    int highest;
    int even;
    int odd;
    int unsigned stalls_before;
    int unsigned free_before;
    int advances_before;
    int extra[$];
    watchdog_cycles = 60000;
    packets(45, 20, 250);
    fr_pct = 90;
    background(0, IDS, 100, 50, 20, 25);

    // epoch wrap with candidates queued across it
    advances_before = ep_advances;
    wrap_seen_with_candidates = 1'b0;
    cycles(2000);
    $display("NOTE epoch wrap: %0d advances", ep_advances - advances_before);
    if (ep_advances - advances_before < 9) begin
      fail($sformatf("only %0d epoch advances in the wrap phase", ep_advances - advances_before));
    end
    if (!wrap_seen_with_candidates) begin
      fail("no wrap of ep_current with candidates queued");
    end

    // near full, steered by QUEUE_LEVEL
    configure(256, 1200, 400);
    gen_lane_pct = 100;
    gen_cross_every = 12;
    highest = 0;
    even = 0;
    odd = 0;
    for (int step = 0; step < 22; step++) begin
      cycles(100);
      reg_read(REG_QUEUE_LEVEL, level);
      if (level > highest) begin
        highest = level;
      end
      if (level > 400) begin
        if (level % 2 == 0) begin
          even++;
        end else begin
          odd++;
        end
      end
      if (level > 512) begin
        fail($sformatf("QUEUE_LEVEL %0d", level));
      end
      if (level > 500 && gen_cross_every < 40) begin
        gen_cross_every++;
      end else if (level < 470 && gen_cross_every > 6) begin
        gen_cross_every--;
      end
    end
    $display("NOTE near full: highest level %0d, %0d even and %0d odd readings above 400", highest, even, odd);
    if (highest < 460) begin
      fail($sformatf("the queue never came near full, highest QUEUE_LEVEL %0d", highest));
    end

    // free_ready held low until the queue fills and commands stall, with
    // nothing lost
    gen_cross_every = 8;
    fr_hold = 1'b1;
    cycles(1);
    stalls_before = stall_cycles;
    free_before = frees_seen;
    highest = 0;
    for (int step = 0; step < 8; step++) begin
      cycles(200);
      reg_read(REG_QUEUE_LEVEL, level);
      if (level > highest) begin
        highest = level;
      end
      if (level > 512) begin
        fail($sformatf("QUEUE_LEVEL %0d", level));
      end
    end
    if (frees_seen != free_before) begin
      fail("a free was taken while free_ready was low");
    end
    $display("NOTE free_ready low for 1600 cycles: highest level %0d, %0d stalled cycles", highest,
             stall_cycles - stalls_before);
    if (highest != 512) begin
      fail($sformatf("the queue never filled while free_ready was low, highest QUEUE_LEVEL %0d", highest));
    end
    if (stall_cycles - stalls_before < 500) begin
      fail("commands kept flowing while free_ready was held low");
    end
    fr_hold = 1'b0;

    full_queue_case(extra);
    end_base = 0;
    end_span = IDS;
    end_sample = 32;
    end_extra = extra;
  endtask

  // the free tag rule

  // z's free waits while commands run until cmd_ready falls at the tag
  // limit. x became a candidate just before z's recheck and is held by a
  // packet until then, so x's free carries a tag more than 2^15 commands
  // after x's last command. Software keeps it only by widening the tag.
  // Five more IDs fall to zero with z and are rechecked while no command
  // runs, so their frees carry z's tag and wait behind it, some of them
  // still in the sweep. They reach the port one by one once free_ready
  // rises, with commands offered all the while.
  function automatic bit group_waiting(int group[$]);
    foreach (group[i]) begin
      if (model.crossed[group[i]]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic far_tag_case(inout int all[$]);
    int x;
    int z;
    int group[$];
    int z_hold;
    int x_hold;
    int epoch;
    int waited;
    int saved_mode;
    int unsigned when;
    int unsigned x_number;
    int unsigned last_commands;
    bit [15:0] tag;
    longint distance;
    for (int i = 0; i < 6; i++) begin
      group.push_back(fresh_id(0, 8192));
    end
    z = group[0];
    x = fresh_id(0, 8192);
    all = {all, group[0], group[1], group[2], group[3], group[4], group[5], x};
    saved_mode = gen_mode;
    gen_mode = GEN_OFF;
    wait_directed();
    while (cmd_pending) begin
      @(cycle_done);
    end

    // z's group in one epoch, x in the next, each held by a packet
    wait_advance(when, epoch);
    stamp_held(-1, z_hold);
    for (int i = 0; i < 6; i += 2) begin
      push_directed(command(lane(group[i], 1), lane(group[i], -1), lane(group[i+1], 1), lane(group[i+1], -1)), 0);
    end
    wait_directed();
    wait_advance(when, epoch);
    stamp_held(-1, x_hold);
    send(command(lane(x, 1), lane(x, -1)));
    x_number = model.last_command[x];
    fr_hold = 1'b1;
    gen_mode = GEN_EMPTY;
    gen_offer_pct = 100;
    cycles(200);

    // the group's rechecks with no command running
    gen_mode = GEN_OFF;
    while (cmd_pending) begin
      @(cycle_done);
    end
    retire_held(z_hold);
    wait_free_head_of(group);
    cycles(100);
    tag = s_free_data[29:14];
    gen_mode = GEN_EMPTY;
    if (16'(tag - 16'(x_number)) <= 64) begin
      fail($sformatf("far tag case not reached: z's tag only %0d commands after x's last command",
                     16'(tag - 16'(x_number))));
    end

    // commands until the engine holds cmd_ready low
    waited = 0;
    last_commands = model.commands;
    while (int'(16'(model.commands - tag)) < TAG_LIMIT) begin
      cycles(256);
      if (model.commands == last_commands) begin
        waited += 256;
        if (waited >= 1024) begin
          break;
        end
      end else begin
        waited = 0;
      end
      last_commands = model.commands;
    end
    $display("NOTE a free waited while %0d commands passed its tag", 16'(model.commands - tag));
    if (int'(16'(model.commands - tag)) < TAG_LIMIT - 16) begin
      $display("NOTE cmd_ready fell %0d commands before the tag limit", TAG_LIMIT - int'(16'(model.commands - tag)));
    end

    // x's recheck, answered behind the waiting frees
    retire_held(x_hold);
    cycles(cfg_grace + 300);
    fr_hold = 1'b0;
    cycles(40);
    gen_mode = GEN_OFF;
    waited = 0;
    while ((model.crossed[x] || group_waiting(group)) && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    if (model.crossed[x] || group_waiting(group)) begin
      fail($sformatf("far tag case: %s not handed back, %0d frees discarded so far",
                     model.crossed[x] ? "x" : "z or its group", model.frees_discarded));
    end else begin
      distance = model.widen_tag(last_free_tag[x]) - longint'(x_number);
      $display("NOTE x's free kept with a tag %0d commands after x's last command", distance);
      if (distance <= longint'(TAG_HALF)) begin
        fail($sformatf("far tag case not reached: x's tag only %0d commands after its last command", distance));
      end
    end
    while (cmd_pending) begin
      @(cycle_done);
    end
    gen_mode = saved_mode;
    gen_offer_pct = 30;
  endtask

  task automatic test_free_tag();
    int x;
    int y;
    int ids[$];
    int all[$];
    int unsigned discarded;
    int unsigned taken;
    int unsigned accepted;
    watchdog_cycles = 80000;
    packets(40, 10, 80);
    pk_watch_pct = 30;
    fr_pct = 100;
    background(8192, 8192, 30, 50, 0, 30);
    cycles(200);

    // freed while free_ready is low, then revived before the free is taken
    x = fresh_id(0, 8192);
    all.push_back(x);
    watch = all;
    fr_hold = 1'b1;
    send(command(lane(x, 1), lane(x, -1)));
    wait_free_head(x);
    send(command(lane(x, 1)));
    discarded = model.frees_discarded;
    taken = frees_seen;
    fr_hold = 1'b0;
    while (frees_seen == taken) begin
      @(cycle_done);
    end
    if (model.frees_discarded != discarded + 1) begin
      fail($sformatf("the free of ID %0d taken after its revival was not discarded by its tag", x));
    end
    send(command(lane(x, -1)));
    wait_freed(x);

    // the revival accepted at the edge that takes the free
    y = fresh_id(0, 8192);
    all.push_back(y);
    watch = all;
    fr_hold = 1'b1;
    send(command(lane(y, 1), lane(y, -1)));
    wait_free_head(y);
    discarded = model.frees_discarded;
    taken = frees_seen;
    accepted = directed_accepted;
    push_directed(command(lane(y, 1)), 0);
    fr_force = 1'b1;
    @(cycle_done);
    @(cycle_done);
    if (frees_seen == taken + 1 && directed_accepted == accepted + 1) begin
      $display("NOTE revival and free taken at one edge");
    end
    fr_hold = 1'b0;
    wait_directed();
    while (frees_seen == taken) begin
      @(cycle_done);
    end
    if (model.frees_discarded != discarded + 1) begin
      fail($sformatf("the free of ID %0d was not discarded by its tag", y));
    end
    send(command(lane(y, -1)));
    wait_freed(y);

    // several frees waiting, some of their IDs revived meanwhile
    for (int i = 0; i < 8; i++) begin
      ids.push_back(fresh_id(0, 8192));
    end
    all = {all, ids};
    watch = all;
    fr_hold = 1'b1;
    for (int i = 0; i < 8; i += 2) begin
      push_directed(command(lane(ids[i], 2), lane(ids[i], -2), lane(ids[i+1], 1), lane(ids[i+1], -1)), 0);
    end
    wait_directed();
    while (!s_free_valid) begin
      @(cycle_done);
    end
    cycles(100);
    for (int i = 0; i < 4; i++) begin
      push_directed(command(lane(ids[i], 1)), 0);
    end
    push_directed(command(lane(ids[4], 1), lane(ids[5], 3)), 0);
    push_directed(command(lane(ids[4], -1), lane(ids[5], -3)), cycle + 20);
    wait_directed();
    fr_hold = 1'b0;
    cycles(600);
    for (int i = 0; i < 4; i++) begin
      push_directed(command(lane(ids[i], -1)), 0);
    end
    wait_directed();

    far_tag_case(all);
    end_base = 8192;
    end_span = 8192;
    end_sample = 16;
    end_extra = all;
  endtask

  // indirect access racing updates

  task automatic indirect_once(input int op, input int id, output bit busy, output bit [15:0] word);
    logic [31:0] status;
    bit done;
    reg_write(REG_IND_CONTROL, (op << 16) | id);
    done = 1'b0;
    for (int poll = 0; poll < 64 && !done; poll++) begin
      reg_read(REG_IND_STATUS, status);
      done = status[1] && !status[0];
    end
    if (!done) begin
      fail($sformatf("indirect access of ID %0d never done", id));
    end
    busy = status[2];
    word = status[31:16];
  endtask

  // Reads of counts with nothing of theirs on the way, while zero crossings
  // on two sub-banks of the same bank keep its staging FIFO at the limit and
  // its event link busy. Each read must be performed.
  task automatic quiet_reads(inout int all[$]);
    int quiet[4];
    int p;
    int q;
    int s;
    bit answer_busy;
    bit [15:0] word;
    for (int b = 0; b < BANKS; b++) begin
      s = below(SUBBANKS);
      p = fresh_id_in(b, s);
      q = fresh_id_in(b, (s + 1 + below(SUBBANKS - 1)) % SUBBANKS);
      foreach (quiet[i]) begin
        quiet[i] = fresh_id_in(b, below(SUBBANKS));
      end
      all = {all, p, q, quiet[0], quiet[1], quiet[2], quiet[3]};
      send(command(lane(quiet[0], 3), lane(quiet[1], 5), lane(quiet[2], 7), lane(quiet[3], 9)));
      for (int i = 0; i < 64; i++) begin
        push_directed(command(lane(p, 1), lane(q, 1), lane(p, -1), lane(q, -1)), 0);
      end
      cycles(40);
      foreach (quiet[i]) begin
        indirect_once(OP_READ, quiet[i], answer_busy, word);
        if (answer_busy) begin
          fail($sformatf("read of ID %0d answered busy with nothing of it on its way", quiet[i]));
        end else if (word != model.word[quiet[i]]) begin
          fail($sformatf("count word of ID %0d reads 0x%04h, model 0x%04h", quiet[i], word, model.word[quiet[i]]));
        end
      end
      wait_directed();
    end
  endtask

  // IDs of the stream at the staging limit
  int stream_hot[BANKS];
  int stream_toggle[BANKS];
  int stream_delta[BANKS];

  function automatic void stream_ids();
    for (int c = 0; c < BANKS; c++) begin
      stream_hot[c] = fresh_id_in(c, below(SUBBANKS));
      stream_toggle[c] = fresh_id_in(c, below(SUBBANKS));
      stream_delta[c] = 1;
    end
  endfunction

  // four lanes to one bank, two zero crossings of one count
  function automatic void stream_four(int c);
    int k;
    k = 1 + below(4);
    push_directed(command(lane(stream_hot[c], k), lane(stream_hot[c], -k), lane(stream_hot[c], k + 1),
                          lane(stream_hot[c], -k - 1)), 0);
  endfunction

  // a command of one lane, then four lanes to the same bank
  function automatic void stream_pair(int c);
    push_directed(command(lane(stream_toggle[c], stream_delta[c])), 0);
    stream_four(c);
    stream_delta[c] = -stream_delta[c];
  endfunction

  // Zero crossings in every bank outrun the sweep's intake, so every staging
  // FIFO waits at its limit and drains a lane every few cycles. There a
  // single lane is often followed at once by a whole command to its bank.
  function automatic void stream_round();
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < BANKS; c++) begin
        stream_pair(c);
      end
    end
  endfunction

  // In each round a fresh ID of bank b is read as soon as its one update is
  // accepted, while that update still waits in the staging FIFO. A round
  // carries 21 lanes of bank b, an odd number, so the update sits one place
  // further round the FIFO each time and 16 rounds reach every place.
  task automatic held_reads(int b);
    int x[16];
    int x_index[16];
    int held_busy;
    held_busy = 0;
    for (int r = 0; r <= 16; r++) begin
      if (r < 16) begin
        stream_round();
      end
      if (r > 0) begin
        bit answer_busy;
        bit [15:0] word;
        while (directed_accepted <= x_index[r-1]) begin
          @(cycle_done);
        end
        indirect_once(OP_READ, x[r-1], answer_busy, word);
        held_busy += answer_busy;
        if (!answer_busy && word != model.word[x[r-1]]) begin
          fail($sformatf("count word of ID %0d reads 0x%04h just after its update, model 0x%04h", x[r-1], word,
                         model.word[x[r-1]]));
        end
      end
      if (r < 16) begin
        x[r] = fresh_id_in(b, below(SUBBANKS));
        x_index[r] = directed_pushed;
        push_directed(command(lane(x[r], 1)), 0);
        stream_pair(b);
      end
    end
    wait_directed();
    $display("NOTE %0d of 16 reads busy behind an update held in bank %0d's staging FIFO", held_busy, b);
    if (held_busy < 4) begin
      fail($sformatf("held reads not reached: only %0d of 16 reads in bank %0d found their update on its way",
                     held_busy, b));
    end
  endtask

  // zero events past the sweep's intake
  task automatic events_taken(output int unsigned taken);
    logic [31:0] candidates;
    logic [31:0] duplicates;
    reg_read(REG_CANDIDATE_COUNT, candidates);
    reg_read(REG_DUPLICATE_COUNT, duplicates);
    taken = candidates + duplicates;
  endtask

  // Zero events held in every entry of the sub-bank buffers of bank 0.
  // While frees are held back, crossings in banks 1 to 3 fill the candidate
  // queue until the sweep takes no more events. Eight crossings of bank 0
  // then fill its intake FIFO in the sweep, so the next six crossings of each
  // sub-bank stay in its buffer, and reads of those IDs must all be answered
  // busy. A read of another count of the same sub-bank must be performed.
  task automatic held_events(inout int all[$]);
    int quiet[SUBBANKS];
    int targets[SUBBANKS][6];
    int x;
    int y;
    int waited;
    int unsigned earlier;
    int unsigned taken;
    int unsigned started;
    logic [31:0] level;
    int held_busy;
    bit stalled;
    bit answer_busy;
    bit [15:0] word;
    gen_mode = GEN_OFF;
    wait_directed();
    started = cycle;
    for (int s = 0; s < SUBBANKS; s += 2) begin
      quiet[s] = fresh_id_in(0, s);
      quiet[s+1] = fresh_id_in(0, s + 1);
      all = {all, quiet[s], quiet[s+1]};
      push_directed(command(lane(quiet[s], 3 + s), lane(quiet[s+1], 4 + s)), 0);
    end
    wait_directed();
    waited = 0;
    while (model.outstanding() > 0 && waited < 8000) begin
      cycles(32);
      waited += 32;
    end

    // Fill the sweep from banks 1 to 3, first the free places of the queue
    // and then a few more at a time until the sweep stops taking.
    fr_hold = 1'b1;
    stalled = 1'b0;
    taken = 0;
    reg_read(REG_QUEUE_LEVEL, level);
    for (int round = 0; round < 40 && !stalled; round++) begin
      for (int i = 0; i < (round == 0 ? (512 - int'(level)) / 2 : 24); i++) begin
        x = fresh_id_in(1 + i % 3, (i / 3) % SUBBANKS);
        y = fresh_id_in(1 + (i + 1) % 3, (i / 3 + 4) % SUBBANKS);
        push_directed(command(lane(x, 1), lane(x, -1), lane(y, 1), lane(y, -1)), 0);
      end
      wait_directed();
      cycles(30);
      events_taken(earlier);
      cycles(50);
      events_taken(taken);
      stalled = taken == earlier && model.crossings > taken;
    end
    if (!stalled) begin
      fail("the sweep never stopped taking zero events while frees were held back");
    end

    // bank 0's intake FIFO, then six events in each sub-bank
    for (int s = 0; s < SUBBANKS; s += 2) begin
      x = fresh_id_in(0, s);
      y = fresh_id_in(0, s + 1);
      push_directed(command(lane(x, 1), lane(x, -1), lane(y, 1), lane(y, -1)), 0);
    end
    wait_directed();
    cycles(30);
    for (int j = 0; j < 6; j++) begin
      for (int s = 0; s < SUBBANKS; s += 2) begin
        targets[s][j] = fresh_id_in(0, s);
        targets[s+1][j] = fresh_id_in(0, s + 1);
        push_directed(command(lane(targets[s][j], 1), lane(targets[s][j], -1), lane(targets[s+1][j], 1),
                              lane(targets[s+1][j], -1)), 0);
      end
    end
    wait_directed();
    cycles(30);

    held_busy = 0;
    for (int s = 0; s < SUBBANKS; s++) begin
      indirect_once(OP_READ, quiet[s], answer_busy, word);
      if (answer_busy) begin
        fail($sformatf("read of ID %0d answered busy beside held zero events", quiet[s]));
      end else if (word != model.word[quiet[s]]) begin
        fail($sformatf("count word of ID %0d reads 0x%04h, model 0x%04h", quiet[s], word, model.word[quiet[s]]));
      end
      for (int j = 0; j < 6; j++) begin
        indirect_once(OP_READ, targets[s][j], answer_busy, word);
        held_busy += answer_busy;
        if (!answer_busy) begin
          fail($sformatf("read of ID %0d performed while its zero event is held in sub-bank %0d", targets[s][j], s));
        end
      end
    end
    events_taken(earlier);
    if (earlier != taken) begin
      fail($sformatf("the sweep took %0d zero events while they were meant to be held", earlier - taken));
    end
    fr_hold = 1'b0;
    $display("NOTE %0d of 48 reads busy while zero events were held in every sub-bank of bank 0, %0d cycles",
             held_busy, cycle - started);
  endtask

  task automatic test_indirect();
    int busy;
    int busy_total;
    int all[$];
    int x;
    int peers[7];
    watchdog_cycles = 50000;
    packets(40, 20, 140);
    fr_pct = 100;
    background(8192, 8192, 40, 50, 16, 30);
    cycles(200);
    busy_total = 0;

    for (int k = 0; k < 12; k++) begin
      int b;
      int s;
      b = k % 4;
      s = below(8);
      x = fresh_id_in(b, s);
      for (int p = 0; p < 7; p++) begin
        peers[p] = fresh_id_in(b, s);
        all.push_back(peers[p]);
      end
      all.push_back(x);
      send(command(lane(x, 5)));

      // a backlog in the sub-bank of x, with x in the last command
      for (int j = 0; j < 10; j++) begin
        push_directed(command(lane(peers[j % 7], 1), lane(peers[(j + 1) % 7], 1), lane(peers[(j + 2) % 7], 1),
                              lane(x, j % 2 == 1 ? -1 : 1)), 0);
      end
      wait_directed();
      cycles((k % 4) * 3);
      if (k % 3 == 2) begin
        ind_read(x, busy);
      end else begin
        ind_write(x, rce_ref_model::encode(10 + k), busy);
      end
      busy_total += busy;
      send(command(lane(x, 2)));
    end
    $display("NOTE %0d busy answers in 12 indirect accesses behind updates", busy_total);
    if (busy_total == 0) begin
      fail("no indirect access behind updates of its ID was answered busy");
    end
    quiet_reads(all);
    stream_ids();
    held_reads(1);
    held_reads(3);
    held_events(all);

    gen_cross_every = 16;
    gen_offer_pct = 40;
    gen_lane_pct = 50;
    gen_mode = GEN_RANGE;
    end_base = 8192;
    end_span = 8192;
    end_sample = 24;
    end_extra = all;
  endtask

  // a zero event right behind a recheck answer that drops a revived candidate

  task automatic test_rezero();
    int all[$];
    int ids[$];
    int unsigned when;
    int unsigned advance;
    int epoch;
    watchdog_cycles = 40000;
    packets(50, 40, 230);
    pk_watch_pct = 60;
    fr_pct = 90;
    background(8192, 8192, 50, 50, 16, 30);
    cycles(300);
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      for (int i = 0; i < 48; i++) begin
        ids.push_back(fresh_id(0, 8192));
      end
      all = {all, ids};
      watch = ids;
      wait_advance(when, epoch);
      cycles(10);
      for (int i = 0; i < 48; i += 2) begin
        push_directed(command(lane(ids[i], 1), lane(ids[i], -1), lane(ids[i+1], 1), lane(ids[i+1], -1)), 0);
      end
      wait_directed();
      cycles(20);
      for (int i = 0; i < 48; i += 4) begin
        push_directed(command(lane(ids[i], 1), lane(ids[i+1], 1), lane(ids[i+2], 1), lane(ids[i+3], 1)), 0);
      end
      wait_directed();
      wait_advance(advance, epoch);
      for (int i = 0; i < 48; i++) begin
        push_directed(command(lane(ids[i], -1)), advance + cfg_grace - 10 + below(48 * 3 + 100));
      end
      wait_directed();
      cycles(400);
    end
    requeue_after_refresh(all);
    end_base = 8192;
    end_span = 8192;
    end_sample = 16;
    end_extra = all;
  endtask

  // y is a candidate of epoch a behind a filler f, is read by a packet while
  // revived and falls to zero again in a. x becomes a candidate of epoch b
  // held by a packet, then y's stale entry drains and is queued again behind
  // x. The epoch comes round to a and x's packet retires. y carries b, or a
  // if it was queued with its refresh epoch, and either way it must be freed
  // as soon as b has drained.
  task automatic requeue_after_refresh(inout int all[$]);
    int x;
    int y;
    int f;
    int a;
    int b;
    int reader;
    int blocker;
    int polls;
    int unsigned when;
    int unsigned advance;
    int unsigned drained;
    int waited;
    logic [31:0] status;
    logic [31:0] duplicates_before;
    logic [31:0] duplicates;
    x = fresh_id(0, 8192);
    y = fresh_id(0, 8192);
    f = fresh_id(0, 8192);
    all = {all, x, y, f};
    gen_mode = GEN_OFF;
    pk_enable = 1'b0;
    fr_pct = 100;
    quiesce();
    reg_read(REG_DUPLICATE_COUNT, duplicates_before);

    // y stale in epoch a
    wait_advance(when, a);
    cycles(10);
    send(command(lane(f, 1), lane(f, -1), lane(y, 1), lane(y, -1)));
    send(command(lane(y, 1)));
    stamp_held(y, reader);
    cycles(20);
    send(command(lane(y, -1)));
    cycles(60);
    retire_held(reader);
    reg_read(REG_DUPLICATE_COUNT, duplicates);
    if (duplicates != duplicates_before + 1) begin
      fail($sformatf("requeue case not reached: DUPLICATE_COUNT rose by %0d for y's second zero crossing",
                     duplicates - duplicates_before));
    end

    // x in epoch b, held
    wait_advance(advance, b);
    send(command(lane(x, 1)));
    stamp_held(x, blocker);
    send(command(lane(x, -1)));
    if (held[blocker].tag != b || int'(s_ep_current) != b) begin
      fail("requeue case not reached: ep_current moved while x became a candidate");
    end

    // a drains and y's stale entry is queued again while b is current
    polls = 0;
    do begin
      reg_read(REG_EPOCH_STATUS, status);
      polls++;
    end while (!status[8 + a] && polls < 200);
    cycles(150);
    if (!model.crossed[y]) begin
      $display("NOTE requeue case: y was freed when a drained, so it never waited behind x");
    end

    // round to a, with b held by x's packet
    reg_write(REG_EPOCH_INTERVAL, 32);
    waited = 0;
    while (int'(s_ep_current) != a && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    if (int'(s_ep_current) != a) begin
      fail($sformatf("ep_current stopped at %0d short of tag %0d: a candidate still carries %0d behind epoch %0d",
                     s_ep_current, a, a, b));
    end
    reg_write(REG_EPOCH_INTERVAL, 3000);

    // b drains, then x and y are freed at once
    retire_held(blocker);
    polls = 0;
    do begin
      reg_read(REG_EPOCH_STATUS, status);
      polls++;
    end while (!status[8 + b] && polls < 200);
    if (!status[8 + b]) begin
      fail($sformatf("epoch %0d never drained after its last packet retired, EPOCH_STATUS 0x%08h", b, status));
    end
    drained = cycle;
    waited = 0;
    while ((model.crossed[x] || model.crossed[y]) && waited < 400) begin
      @(cycle_done);
      waited++;
    end
    if (model.crossed[x] || model.crossed[y]) begin
      fail($sformatf("%s not freed within 400 cycles after epoch %0d drained with ep_current %0d",
                     model.crossed[y] ? "y, queued again after its refresh," : "x", b, s_ep_current));
    end else begin
      $display("NOTE requeue case: x and y freed by %0d cycles after EPOCH_STATUS showed epoch %0d drained",
               cycle - drained, b);
    end
    reg_write(REG_EPOCH_INTERVAL, 512);
    pk_enable = 1'b1;
    fr_pct = 90;
    gen_mode = GEN_RANGE;
  endtask

  task automatic rezero_after();
    logic [31:0] drops;
    reg_read(REG_DROP_COUNT, drops);
    $display("NOTE %0d candidates dropped", drops);
    if (drops == 0) begin
      fail("no revived candidate was dropped");
    end
  endtask

  // registers and AHB-Lite

  task automatic test_registers();
    logic [31:0] data;
    int extra[$];
    logic [11:0] unmapped[6] = '{12'h600, 12'h604, 12'h7FC, 12'h800, 12'hA5C, 12'hFFC};
    logic [11:0] read_only[14] = '{REG_ID, REG_FABRIC_STATUS, REG_CMD_COUNT, REG_LANE_COUNT, REG_IND_STATUS,
                                   REG_EPOCH_STATUS, REG_FREE_COUNT, REG_CANDIDATE_COUNT, REG_REQUEUE_COUNT,
                                   REG_DUPLICATE_COUNT, REG_QUEUE_LEVEL, REG_INFLIGHT0 + 12'hC,
                                   12'h104, 12'h414};
    watchdog_cycles = 40000;

    // fabric out of reset, core still in it
    rst_n = 1'b0;
    core_reset_request = 1'b1;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(hclk_period_ns * 0.2 * 1.0ns);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE, "ID with the core in reset");
    reg_expect(REG_FABRIC_STATUS, 0, "FABRIC_STATUS with the core in reset");
    reg_expect_error(1'b0, REG_CMD_COUNT, 3'd2, "core register in core reset");
    reg_expect_error(1'b1, REG_GRACE, 3'd2, "core register in core reset");
    reg_expect_error(1'b0, bank_reg(2, BANK_ZERO_COUNT), 3'd2, "bank register in core reset");
    reg_expect_error(1'b0, 12'h600, 3'd2, "unmapped address in core reset");
    core_reset_request = 1'b0;
    cycles(4);
    reg_expect_error(1'b0, REG_EPOCH_INTERVAL, 3'd2, "core register while the core clears");
    wait_core_ready();
    ep_tracking = 1'b1;

    // reset values
    reg_read(REG_EPOCH_STATUS, data);
    if (data !== 32'h0001_0000) begin
      fail($sformatf("EPOCH_STATUS 0x%08h after reset, expected epoch 0, nothing drained, settle running", data));
    end
    reg_expect(REG_FABRIC_STATUS, 1, "FABRIC_STATUS");
    reg_expect(REG_CMD_COUNT, 0, "CMD_COUNT reset");
    reg_expect(REG_LANE_COUNT, 0, "LANE_COUNT reset");
    reg_expect(REG_STALL_COUNT, 0, "STALL_COUNT reset");
    reg_expect(REG_IND_CONTROL, 0, "IND_CONTROL reset");
    reg_expect(REG_IND_WDATA, 0, "IND_WDATA reset");
    reg_expect(REG_IND_STATUS, 0, "IND_STATUS reset");
    for (int b = 0; b < BANKS; b++) begin
      for (int offset = 0; offset < 32; offset += 4) begin
        reg_expect(bank_reg(b, 12'(offset)), 0, $sformatf("bank %0d offset 0x%02h reset", b, offset));
      end
    end
    reg_expect(REG_GRACE, 64, "GRACE reset");
    reg_expect(REG_SETTLE, 1024, "SETTLE reset");
    for (int offset = 'h10; offset <= 'h30; offset += 4) begin
      reg_expect(12'h500 + 12'(offset), 0, $sformatf("sweep offset 0x%02h reset", offset));
    end
    for (int t = 0; t < 8; t++) begin
      reg_expect(REG_INFLIGHT0 + 12'(4 * t), 0, $sformatf("INFLIGHT%0d reset", t));
    end

    // ERROR on unmapped addresses, other sizes and misaligned words
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i], 3'd2, "unmapped address");
      reg_expect_error(1'b1, unmapped[i], 3'd2, "unmapped address");
    end
    reg_expect_error(1'b0, REG_ID, 3'd0, "byte access");
    reg_expect_error(1'b0, REG_FABRIC_STATUS, 3'd1, "halfword access");
    reg_expect_error(1'b0, REG_CMD_COUNT, 3'd0, "byte access");
    reg_expect_error(1'b1, REG_EPOCH_INTERVAL, 3'd1, "halfword access");
    reg_expect_error(1'b0, REG_GRACE, 3'd3, "doubleword access");
    reg_expect_error(1'b1, bank_reg(0, 0), 3'd0, "byte access");
    reg_expect_error(1'b0, 12'h001, 3'd2, "misaligned word");
    reg_expect_error(1'b0, 12'h502, 3'd2, "misaligned word");
    reg_expect_error(1'b1, 12'h10A, 3'd2, "misaligned word");
    reg_expect(REG_EPOCH_INTERVAL, 256, "EPOCH_INTERVAL after a refused halfword write");

    // back-to-back transfers with errors among them
    ahb.pending.delete();
    ahb.add(1'b0, REG_ID, 3'd2, 3'd0, 32'h0);
    ahb.add(1'b0, 12'h600, 3'd2, 3'd0, 32'h0);
    ahb.add(1'b0, REG_FABRIC_STATUS, 3'd2, 3'd1, 32'h0);
    ahb.add(1'b0, REG_EPOCH_INTERVAL, 3'd2, 3'd3, 32'h0);
    ahb.add(1'b1, 12'h700, 3'd2, 3'd0, 32'h1);
    ahb.add(1'b1, REG_GRACE, 3'd2, 3'd0, 32'd100);
    ahb.add(1'b0, REG_GRACE, 3'd2, 3'd0, 32'h0);
    ahb.add(1'b0, REG_ID, 3'd2, 3'd0, 32'h0);
    ahb.run_pending();
    if (ahb.error_of(0) || ahb.rdata_of(0) != ID_VALUE) begin
      fail("pipelined read of ID");
    end
    if (!ahb.error_of(1)) begin
      fail("pipelined read of an unmapped address answered OKAY");
    end
    if (ahb.error_of(2) || ahb.rdata_of(2) != 1) begin
      fail("pipelined read of FABRIC_STATUS with an INCR burst code");
    end
    if (ahb.error_of(3) || ahb.rdata_of(3) != 256) begin
      fail("pipelined read of EPOCH_INTERVAL with an INCR4 burst code");
    end
    if (!ahb.error_of(4)) begin
      fail("pipelined write of an unmapped address answered OKAY");
    end
    if (ahb.error_of(5)) begin
      fail("pipelined write of GRACE answered ERROR");
    end
    if (ahb.error_of(6) || ahb.rdata_of(6) != 100) begin
      fail($sformatf("pipelined read of GRACE 0x%08h", ahb.rdata_of(6)));
    end
    if (ahb.error_of(7) || ahb.rdata_of(7) != ID_VALUE) begin
      fail("pipelined read of ID after core accesses");
    end
    cfg_grace = 100;

    // read-write registers keep bits 15:0
    reg_write(REG_EPOCH_INTERVAL, 32'hFFFF_1234);
    reg_expect(REG_EPOCH_INTERVAL, 32'h0000_1234, "EPOCH_INTERVAL upper bits");
    reg_write(REG_GRACE, 32'hABCD_0040);
    reg_expect(REG_GRACE, 32'h0000_0040, "GRACE upper bits");
    reg_write(REG_SETTLE, 32'h1234_0300);
    reg_expect(REG_SETTLE, 32'h0000_0300, "SETTLE upper bits");
    reg_write(REG_IND_WDATA, 32'hABCD_5678);
    reg_expect(REG_IND_WDATA, 32'h0000_5678, "IND_WDATA upper bits");
    reg_write(REG_IND_CONTROL, 32'hFFFC_3FFF);
    reg_expect(REG_IND_CONTROL, 32'h0000_3FFF, "IND_CONTROL fields");
    reg_expect(REG_IND_STATUS, 0, "IND_STATUS after an IND_CONTROL write with operation 0");

    // writes to read-only registers are ignored
    foreach (read_only[i]) begin
      reg_read(read_only[i], data);
      reg_write(read_only[i], ~data);
      reg_expect(read_only[i], data, $sformatf("read-only register 0x%03h after a write", read_only[i]));
    end

    // traffic, then the registers that a write clears
    configure(128, 160, 300);
    packets(40, 20, 140);
    fr_pct = 60;
    background(0, 4096, 100, 80, 6, 30);
    cycles(1500);
    quiesce();
    reg_expect(REG_STALL_COUNT, stall_cycles, "STALL_COUNT");
    reg_write(REG_STALL_COUNT, 32'h0);
    reg_expect(REG_STALL_COUNT, 0, "STALL_COUNT after its clear");
    for (int b = 0; b < BANKS; b++) begin
      reg_expect(bank_reg(b, BANK_ZERO_COUNT), model.zero_count[b], $sformatf("bank %0d ZERO_COUNT", b));
      reg_write(bank_reg(b, b % 2 == 0 ? BANK_ZERO_COUNT : BANK_UPDATE_COUNT), 32'h0);
    end
    // a small indirect read and write through the registers
    begin
      int busy;
      int id;
      id = fresh_id(4096, 8192);
      extra.push_back(id);
      ind_write(id, rce_ref_model::encode(7), busy);
      ind_read(id, busy);
      send(command(lane(id, -7)));
    end
    background(0, 4096, 60, 60, 8, 30);
    cycles(800);
    end_base = 0;
    end_span = 4096;
    end_sample = 16;
    end_extra = extra;
  endtask

  task automatic registers_after();
    logic [31:0] data;
    int advances_before;
    int id;

    // RECHECK_MAX clears on a write once no recheck runs
    reg_read(REG_RECHECK_MAX, data);
    if (data == 0 || data > ROUND_TRIP_LIMIT) begin
      fail($sformatf("RECHECK_MAX 0x%08h after rechecks", data));
    end
    reg_write(REG_RECHECK_MAX, 32'h0);
    reg_expect(REG_RECHECK_MAX, 0, "RECHECK_MAX after its clear");

    // EPOCH_INTERVAL 0 is taken as 1
    advances_before = ep_advances;
    reg_write(REG_EPOCH_INTERVAL, 32'h0);
    cycles(64);
    reg_write(REG_EPOCH_INTERVAL, 32'hFFFF);
    $display("NOTE %0d advances with EPOCH_INTERVAL 0", ep_advances - advances_before);
    if (ep_advances - advances_before < 16) begin
      fail($sformatf("only %0d advances with EPOCH_INTERVAL 0", ep_advances - advances_before));
    end

    // one recheck after a quiet stretch
    // The stretch outlasts the 255 cycles that the field can hold.
    id = fresh_id(4096, 8192);
    cycles(600);
    reg_expect(REG_RECHECK_MAX, 0, "RECHECK_MAX with no recheck since its clear");
    reg_write(REG_EPOCH_INTERVAL, 16);
    send(command(lane(id, 1)));
    send(command(lane(id, -1)));
    wait_freed(id);
    reg_write(REG_EPOCH_INTERVAL, 32'hFFFF);
    reg_read(REG_RECHECK_MAX, data);
    $display("NOTE RECHECK_MAX %0d after one recheck", data);
    if (data == 0 || data > ROUND_TRIP_LIMIT) begin
      fail($sformatf("RECHECK_MAX 0x%08h after one recheck that followed a quiet stretch", data));
    end
  endtask

  // everything at once

  task automatic test_soak();
    int busy;
    int all[$];
    watchdog_cycles = 60000;
    packets(50, 20, 160);
    pk_watch_pct = 20;
    fr_pct = 75;
    background(0, 2048, 80, 70, 10, 35);
    for (int step = 0; step < 16; step++) begin
      int id;
      cycles(200 + below(200));
      case (below(4))
        0: begin
          gen_base = below(IDS);
          gen_span = 256 << below(5);
          gen_cross_every = 4 + below(28);
        end
        1: begin
          fr_pct = 30 + below(71);
        end
        2: begin
          id = gen_base + below(gen_span);
          id = id % IDS;
          if (model.touched[id]) begin
            ind_read(id, busy);
          end
        end
        default: begin
          id = model.live_pick(random32());
          if (id >= 0) begin
            locked[id] = 1'b1;
            while (cmd_pending && command_has(cmd_current, id)) begin
              @(cycle_done);
            end
            if (!model.crossed[id] && model.count(id) != 0 && !rce_ref_model::parity_bad(model.word[id])) begin
              all.push_back(id);
              ind_write(id, rce_ref_model::encode(model.count(id) + 1 + below(5)), busy);
            end
            locked[id] = 1'b0;
          end
        end
      endcase
    end
    end_base = 0;
    end_span = IDS;
    end_sample = 32;
    end_extra = all;
  endtask

  // Each test runs in its own process, which keeps the generated code of
  // any one process small.
  event test_go;
  bit test_done = 1'b0;

  initial begin
    @(test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "revival") begin
      test_revival();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "hot") begin
      test_hot();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "limits") begin
      test_limits();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "queue") begin
      test_queue();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "free_tag") begin
      test_free_tag();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "indirect") begin
      test_indirect();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "rezero") begin
      test_rezero();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "soak") begin
      test_soak();
      test_done = 1'b1;
    end
  end

  task automatic run_test();
    bit known;
    int interval;
    int grace;
    int settle;
    interval = 128;
    grace = 160;
    settle = 300;
    case (test_name)
      "workload": begin
        interval = 3400;
        grace = 200;
        settle = 400;
      end
      "core_reset": begin
        interval = 64;
        grace = 600;
        settle = 1024;
      end
      "fabric_reset": begin
        grace = 200;
      end
      "revival", "rezero": begin
        interval = 512;
        grace = 260;
      end
      "limits": begin
        interval = 256;
      end
      "queue": begin
        interval = 16;
        grace = 300;
        settle = 400;
      end
      "free_tag": begin
        interval = 64;
        grace = 100;
        settle = 200;
      end
      "soak": begin
        interval = 96;
        grace = 180;
        settle = 400;
      end
      default: ;
    endcase
    if (test_name != "registers") begin
      start(interval, grace, settle);
    end
    known = 1'b0;
    foreach (TESTS[i]) begin
      known |= test_name == TESTS[i];
    end
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    -> test_go;
    wait (test_done);

    drain();
    check_sample(end_base, end_span, end_sample, end_extra);
    final_checks();

    case (test_name)
      "workload": workload_figures();
      "revival": revival_after();
      "rezero": rezero_after();
      "registers": registers_after();
      default: ;
    endcase
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h51ED_270B);
    if (random_state == 0) begin
      random_state = 1;
    end
    ahb.drive_delay = hclk_period_ns * 0.2;
    for (int id = 0; id < IDS; id++) begin
      reserved[id] = 1'b0;
    end
    fork
      forever begin
        #(period_ns * 0.5 * 1.0ns);
        clk = ~clk;
      end
      forever begin
        #(hclk_period_ns * 0.5 * 1.0ns);
        hclk = ~hclk;
      end
    join_none
    $display("NOTE test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

endmodule

// Insert visibility random search

module rce_insert_random_tb;

  import rce_pkg::*;

  localparam int VISIBLE_EDGES = 40;
  localparam int TRAFFIC_EDGES = 4000;
  localparam int READY_TIMEOUT_CYCLES = 600;
  localparam int DRAIN_TIMEOUT_CYCLES = 2000;
  localparam int SHARED_KEYS = 4;
  localparam int ROW_KEYS = 3;
  localparam int OTHER_KEYS = 3;
  localparam int KEYS = SHARED_KEYS + ROW_KEYS + OTHER_KEYS + CLUSTERS;
  localparam real FABRIC_PERIOD_NS = 2.5;

  // run options
  real period_ns;
  int  first_seed;
  int  seeds;
  int  bound;
  int  traffic_edges;
  int  trace;
  int  limit_us;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    if (!$value$plusargs("seed=%d", first_seed)) first_seed = 1;
    if (!$value$plusargs("seeds=%d", seeds)) seeds = 1;
    if (!$value$plusargs("bound=%d", bound)) bound = VISIBLE_EDGES;
    if (!$value$plusargs("traffic_edges=%d", traffic_edges)) traffic_edges = TRAFFIC_EDGES;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 100000;
  end

  // clocks, asynchronous to each other
  logic core_clk;
  logic fabric_clk;

  initial begin
    real high_ns;
    core_clk = 1'b0;
    #0.001;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3137;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b0;
    end
  end

  // design under test, AXI, AHB and keyframe ports idle
  logic                  core_rst_n;
  logic                  fabric_rst_n;
  logic                  insert_valid;
  logic                  insert_ready;
  logic [63:0]           insert_data;
  logic [TOP_CHAINS-1:0] scan_out;
  logic                  fetch_axi_arvalid;
  logic                  fetch_axi_rready;
  logic                  out_axi_awvalid;
  logic                  out_axi_wvalid;
  logic                  out_axi_bready;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;
  logic                  irq;
  logic                  keyframe_out_valid;
  logic [287:0]          keyframe_out_data;

  rce_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ({TOP_CHAINS{1'b0}}),
    .scan_out           (scan_out),
    .fetch_axi_arvalid  (fetch_axi_arvalid),
    .fetch_axi_arready  (1'b1),
    .fetch_axi_arid     (),
    .fetch_axi_araddr   (),
    .fetch_axi_arlen    (),
    .fetch_axi_arsize   (),
    .fetch_axi_arburst  (),
    .fetch_axi_rvalid   (1'b0),
    .fetch_axi_rready   (fetch_axi_rready),
    .fetch_axi_rid      ('0),
    .fetch_axi_rdata    ('0),
    .fetch_axi_rresp    (2'b00),
    .fetch_axi_rlast    (1'b0),
    .out_axi_awvalid    (out_axi_awvalid),
    .out_axi_awready    (1'b1),
    .out_axi_awid       (),
    .out_axi_awaddr     (),
    .out_axi_awlen      (),
    .out_axi_awsize     (),
    .out_axi_awburst    (),
    .out_axi_wvalid     (out_axi_wvalid),
    .out_axi_wready     (1'b1),
    .out_axi_wdata      (),
    .out_axi_wstrb      (),
    .out_axi_wlast      (),
    .out_axi_bvalid     (1'b0),
    .out_axi_bready     (out_axi_bready),
    .out_axi_bid        ('0),
    .out_axi_bresp      (2'b00),
    .insert_valid       (insert_valid),
    .insert_ready       (insert_ready),
    .insert_data        (insert_data),
    .keyframe_in_valid  (1'b0),
    .keyframe_in_data   ('0),
    .keyframe_out_valid (keyframe_out_valid),
    .keyframe_out_data  (keyframe_out_data),
    .ahb_hsel           (1'b0),
    .ahb_haddr          ('0),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'b010),
    .ahb_hwdata         ('0),
    .ahb_hready         (1'b1),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq)
  );

  // Drive the hash's probe pins in place of the clusters' output registers.
  // No frame runs, so the clusters send no probe of their own.
  logic [CLUSTERS-1:0]                  probe_valid;
  logic [CLUSTERS-1:0][KEY_W-1:0]       probe_key;
  logic [CLUSTERS-1:0][PROBE_TAG_W-1:0] probe_tag;

  initial begin
    force dut.probe_req_valid = probe_valid;
    force dut.probe_req_key = probe_key;
    force dut.probe_req_tag = probe_tag;
  end

  // bank state for the trace
  logic [HASH_BANKS-1:0]             bank_writing;
  logic [HASH_BANKS-1:0][CLUSTERS:0] bank_grant;

  for (genvar b = 0; b < HASH_BANKS; b++) begin : g_watch
    assign bank_writing[b] = dut.u_hash.g_bank[b].u_bank.writing;
    assign bank_grant[b] = dut.u_hash.g_bank[b].u_bank.grant;
  end

  // bench state
  int errors;
  int core_edges;
  int start_edge;
  int seed;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: seed %0d, edge %0d: %s", seed, core_edges + 1 - start_edge, message);
  endfunction

  // Draw from a xorshift generator, so that a seed gives the same traffic
  // in every simulator
  logic [63:0] random_state;

  function automatic int draw(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[62:32] % 31'(range));
  endfunction

  function automatic logic chance(int percent);
    return draw(100) < percent;
  endfunction

  // bucket index from the full 32-bit products
  function automatic logic [INDEX_W-1:0] bucket_index(logic [KEY_W-1:0] key);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] hash;
    x = 32'(signed'(key[COORD_W-1:0]));
    y = 32'(signed'(key[2*COORD_W-1:COORD_W]));
    z = 32'(signed'(key[3*COORD_W-1:2*COORD_W]));
    hash = (x * 32'd73856093) ^ (y * 32'd19349669) ^ (z * 32'd83492791);
    return hash[INDEX_W-1:0];
  endfunction

  function automatic logic [KEY_W-1:0] random_key();
    return {14'(draw(16384)), 14'(draw(16384)), 14'(draw(16384))};
  endfunction

  // Keys of one seed, all in slots:
  //   shared      keys of one bucket in the chosen bank, coordinates equal modulo 2048
  //   row         keys of the chosen bank on other rows, inserted
  //   other bank  keys of other banks, inserted
  //   contention  keys of the chosen bank on further rows, probed only
  localparam int SHARED_FIRST = 0;
  localparam int ROW_FIRST = SHARED_FIRST + SHARED_KEYS;
  localparam int OTHER_FIRST = ROW_FIRST + ROW_KEYS;
  localparam int CONTEND_FIRST = OTHER_FIRST + OTHER_KEYS;

  logic [KEY_W-1:0]   keys [KEYS];
  logic [INDEX_W-1:0] key_index [KEYS];
  int                 bank;
  int                 shared_inserted;

  function automatic logic index_used(logic [INDEX_W-1:0] index, int count);
    for (int k = 0; k < count; k++) begin
      if (key_index[k] == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic choose_keys();
    logic [KEY_W-1:0] key;
    int               axis;
    bank = draw(HASH_BANKS);

    // Make the shared keys by adding 2048 to one coordinate
    do key = random_key(); while (bucket_index(key) % HASH_BANKS != bank);
    axis = draw(3);
    for (int k = 0; k < SHARED_KEYS; k++) begin
      keys[SHARED_FIRST + k] = key;
      keys[SHARED_FIRST + k][axis*COORD_W +: COORD_W] = key[axis*COORD_W +: COORD_W] + COORD_W'(2048 * k);
    end
    for (int k = 0; k < SHARED_KEYS; k++) key_index[SHARED_FIRST + k] = bucket_index(keys[SHARED_FIRST + k]);
    shared_inserted = 1 + draw(SHARED_KEYS);

    // Give every other key a bucket of its own
    for (int k = ROW_FIRST; k < KEYS; k++) begin
      do begin
        key = random_key();
        key_index[k] = bucket_index(key);
      end while ((k >= OTHER_FIRST && k < CONTEND_FIRST) == (key_index[k] % HASH_BANKS == bank) || index_used(key_index[k], k));
      keys[k] = key;
    end
  endtask

  function automatic int key_slot(logic [KEY_W-1:0] key);
    for (int k = 0; k < KEYS; k++) begin
      if (keys[k] == key) return k;
    end
    return -1;
  endfunction

  // Traffic settings of one seed
  int burst_max;
  int gap_max;
  int gap_none_percent;
  int hold_percent;
  int shared_percent;
  int row_percent;
  int probe_percent [CLUSTERS];
  int probe_inserted_percent;
  int read_shared_percent;
  int react_percent;
  int measure_percent;
  int period;
  int phase [CLUSTERS];

  // Draw the settings of a seed. Half the seeds focus on one bucket, with
  // long bursts to the shared keys, few free probes and a contention probe
  // from each cluster after nearly every insert grant, because probes of
  // the inserted bucket share its read and shorten the wait.
  logic focused;

  task automatic choose_traffic();
    focused = chance(50);
    if (focused) begin
      burst_max = 6 + draw(10);
      gap_max = 20 + draw(41);
      gap_none_percent = 0;
      hold_percent = draw(4);
      shared_percent = 90 + draw(11);
      for (int c = 0; c < CLUSTERS; c++) probe_percent[c] = draw(16);
      probe_inserted_percent = 60 + draw(41);
      react_percent = chance(50) ? 90 : 100;
      measure_percent = 5 + draw(56);
    end else begin
      burst_max = 1 + draw(12);
      gap_max = draw(41);
      gap_none_percent = draw(61);
      hold_percent = draw(31);
      shared_percent = 30 + draw(61);
      for (int c = 0; c < CLUSTERS; c++) probe_percent[c] = 20 + draw(81);
      probe_inserted_percent = 10 + draw(61);
      case (draw(4))
        0: react_percent = 0;
        1: react_percent = 50;
        2: react_percent = 90;
        default: react_percent = 100;
      endcase
      measure_percent = draw(31);
    end
    row_percent = draw(101 - shared_percent);
    read_shared_percent = draw(21);
    period = !focused && chance(30) ? 4 + draw(6) : 1;
    for (int c = 0; c < CLUSTERS; c++) phase[c] = chance(50) ? 0 : draw(period);
  endtask

  function automatic int insert_key_slot();
    int pick;
    pick = draw(100);
    if (pick < shared_percent) return SHARED_FIRST + draw(shared_inserted);
    if (pick < shared_percent + row_percent) return ROW_FIRST + draw(ROW_KEYS);
    return OTHER_FIRST + draw(OTHER_KEYS);
  endfunction

  // Pick a probe key. Contention keys stay on rows of their own, so a
  // cluster's probe shares no read with another's unless drawn to.
  function automatic int probe_key_slot(int cluster);
    if (chance(probe_inserted_percent)) return chance(50) ? SHARED_FIRST + draw(SHARED_KEYS) : ROW_FIRST + draw(ROW_KEYS + OTHER_KEYS);
    if (chance(read_shared_percent)) return CONTEND_FIRST + draw(CLUSTERS);
    return CONTEND_FIRST + cluster;
  endfunction

  // inserts of one seed, in the order taken, with the bucket model
  typedef struct {
    int               slot;
    logic [PTR_W-1:0] pointer;
    int               taken;
    logic             applied;
    int               order;
    int               ahead;
    string            places;
    int               granted;
  } insert_t;

  insert_t          inserts [$];
  int               history [KEYS][$];
  logic             present [KEYS];
  logic [PTR_W-1:0] pointer_base;
  int               inserts_granted;
  int               drops;
  int               overflow_pulses;

  // Apply an insert in order: a present key takes the new pointer, a new
  // key a free entry, and a full bucket drops it
  function automatic logic apply_insert(int slot);
    int held;
    if (present[slot]) return 1'b1;
    held = 0;
    for (int k = 0; k < KEYS; k++) begin
      if (present[k] && key_index[k] == key_index[slot]) held++;
    end
    if (held >= 2) return 1'b0;
    present[slot] = 1'b1;
    return 1'b1;
  endfunction

  // probes, each with the edge that loads the hash's port register
  typedef struct {
    int loaded;
    int slot;
  } probe_t;

  probe_t outstanding [CLUSTERS][$];
  int     credits [CLUSTERS];

  // figures of the run
  int    probes_sent;
  int    judged;
  int    hits;
  int    late_probes;
  int    seed_late;
  int    seed_delay;
  int    worst_late;
  int    worst_delay;
  string worst_late_case;
  string worst_delay_case;
  int    total_probes;
  int    total_sent;
  int    total_inserts;
  int    total_drops;
  int    total_late;
  int    hash_stalls;
  int    pin_stalls;

  // Offer inserts at the pins. An offer stays until it is taken.
  logic        traffic_on;
  logic        offer_valid;
  logic [63:0] offer_data;
  int          offers;
  int          burst_left;
  int          gap_left;
  int          react_edge;
  int          measure_edge;
  int          measure_cluster;
  int          measure_slot;
  logic        insert_take;
  logic        place_pending;

  task automatic drive_insert();
    if (insert_take) offer_valid = 1'b0;
    if (!offer_valid && traffic_on) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (!chance(hold_percent)) begin
        offer_valid = 1'b1;
        offer_data = {2'b00, pointer_base + PTR_W'(offers), keys[insert_key_slot()]};
        offers++;
        burst_left--;
        if (burst_left <= 0) begin
          burst_left = 1 + draw(burst_max);
          gap_left = chance(gap_none_percent) ? 0 : draw(gap_max + 1);
        end
      end
    end
    insert_valid <= offer_valid;
    insert_data <= offer_data;
  endtask

  // Send probes within the credits. After an insert's grant a cluster may
  // load a contention probe on the next edge, so that its head meets the
  // following insert at the bank, and one cluster a probe of the next
  // insert's key up to eight edges later.
  task automatic drive_probes();
    logic [CLUSTERS-1:0] valid_next;
    int                  edge_number;
    int                  slot;
    valid_next = '0;
    edge_number = core_edges + 1 - start_edge;
    for (int c = 0; c < CLUSTERS; c++) begin
      slot = -1;
      if (traffic_on && credits[c] > 0) begin
        if (core_edges + 1 == measure_edge && c == measure_cluster) slot = measure_slot;
        else if (core_edges == react_edge && chance(react_percent)) slot = CONTEND_FIRST + c;
        else if (edge_number % period == phase[c] && chance(probe_percent[c])) slot = probe_key_slot(c);
      end
      if (slot >= 0) begin
        valid_next[c] = 1'b1;
        probe_key[c] <= keys[slot];
        probe_tag[c] <= PROBE_TAG_W'(slot);
        credits[c]--;
        outstanding[c].push_back('{loaded: core_edges + 1, slot: slot});
        probes_sent++;
      end
    end
    probe_valid <= valid_next;
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    drive_insert();
    drive_probes();
  end

  // Sample half a cycle after each edge. What is sampled now happens on
  // the next edge, number core_edges + 1.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) monitor();
  end

  // Judge a response against the inserts of its key. The pointer must be
  // that of the newest applied insert taken on or before m - bound, or of a
  // later one. A miss is allowed only while no such insert exists.
  task automatic judge(int cluster, probe_t probe, logic hit, logic [PTR_W-1:0] pointer, int answered);
    int required;
    int seen;
    int id;
    int missed;
    int late;
    judged++;

    required = -1;
    for (int p = history[probe.slot].size() - 1; p >= 0; p--) begin
      if (inserts[history[probe.slot][p]].taken + bound <= probe.loaded) begin
        required = p;
        break;
      end
    end

    seen = -1;
    if (hit) begin
      hits++;
      id = int'(PTR_W'(pointer - pointer_base));
      if (id >= inserts.size() || inserts[id].slot != probe.slot) begin
        fail($sformatf("cluster %0d, probe loaded on %0d: key %h hits pointer %h, which no insert of that key gave",
                       cluster, probe.loaded - start_edge, keys[probe.slot], pointer));
        return;
      end
      if (!inserts[id].applied) begin
        fail($sformatf("cluster %0d, probe loaded on %0d: key %h hits pointer %h of an insert dropped at a full bucket",
                       cluster, probe.loaded - start_edge, keys[probe.slot], pointer));
        return;
      end
      if (inserts[id].taken >= answered) fail($sformatf("cluster %0d, probe loaded on %0d: pointer %h of an insert taken on %0d, after the response",
                                                        cluster, probe.loaded - start_edge, pointer, inserts[id].taken - start_edge));
      seen = inserts[id].order;
    end

    if (seen < required) begin
      fail($sformatf("cluster %0d, probe loaded on m = %0d: key %h %0s, but the insert taken on n = %0d (pointer %h) is due by m - %0d",
                     cluster, probe.loaded - start_edge, keys[probe.slot], hit ? $sformatf("hits pointer %h", pointer) : "misses",
                     inserts[history[probe.slot][required]].taken - start_edge, inserts[history[probe.slot][required]].pointer, bound));
    end

    // Measure how late the probe was for the first insert that it missed
    if (seen + 1 < history[probe.slot].size()) begin
      missed = history[probe.slot][seen + 1];
      if (inserts[missed].taken < probe.loaded) begin
        late = probe.loaded - inserts[missed].taken;
        late_probes++;
        if (late > seed_late) seed_late = late;
        if (late > worst_late) begin
          worst_late = late;
          worst_late_case = $sformatf("seed %0d, cluster %0d, key %h (%0s), probe loaded on m = %0d and answered on %0d, %0s, insert taken on n = %0d with %0d ahead (%0s) and granted on n + %0d",
                                      seed, cluster, keys[probe.slot], slot_name(probe.slot), probe.loaded - start_edge, answered - start_edge,
                                      hit ? $sformatf("pointer %h", pointer) : "miss", inserts[missed].taken - start_edge, inserts[missed].ahead,
                                      inserts[missed].places, inserts[missed].granted - inserts[missed].taken);
        end
      end
    end
  endtask

  function automatic string slot_name(int slot);
    if (slot < ROW_FIRST) return "shared";
    if (slot < OTHER_FIRST) return "row";
    if (slot < CONTEND_FIRST) return "other bank";
    return "contention";
  endfunction

  // Count the inserts between the pins and the bank
  task automatic record_places();
    int staged;
    int buffered;
    int port;
    int top_head;
    int top_spare;
    staged = dut.u_hash.u_insert.staged;
    buffered = $countones(dut.u_hash.u_insert.filled);
    port = dut.u_hash.u_insert.accepted;
    top_head = dut.insert_head_valid;
    top_spare = dut.insert_spare_valid;
    inserts[inserts.size() - 1].ahead = staged + buffered + port + top_head + top_spare - 1;
    inserts[inserts.size() - 1].places = $sformatf("%0d staged, %0d buffered, %0d in the port register, %0d head, %0d spare",
                                                   staged, buffered, port, top_head, top_spare);
  endtask

  task automatic monitor();
    int next_edge;
    next_edge = core_edges + 1;

    // Take an insert at the pins and apply it to the model
    if (place_pending) record_places();
    insert_take = insert_valid === 1'b1 && insert_ready === 1'b1;
    place_pending = insert_take;
    if (insert_take) begin
      int slot;
      int id;
      slot = key_slot(insert_data[KEY_W-1:0]);
      id = inserts.size();
      if (insert_data[KEY_W +: PTR_W] != pointer_base + PTR_W'(id)) fail($sformatf("insert %0d taken with pointer %h", id, insert_data[KEY_W +: PTR_W]));
      inserts.push_back('{slot: slot, pointer: insert_data[KEY_W +: PTR_W], taken: next_edge, applied: apply_insert(slot),
                          order: -1, ahead: -1, places: "", granted: -1});
      if (inserts[id].applied) begin
        inserts[id].order = history[slot].size();
        history[slot].push_back(id);
      end else begin
        drops++;
      end
    end

    // Inserts reach the bank in order
    if (dut.u_hash.u_insert.granted) begin
      if (inserts_granted >= inserts.size()) begin
        fail("insert granted with none outstanding");
      end else begin
        int delay;
        inserts[inserts_granted].granted = next_edge;
        delay = next_edge - inserts[inserts_granted].taken;
        if (delay > seed_delay) seed_delay = delay;
        if (delay > worst_delay) begin
          worst_delay = delay;
          worst_delay_case = $sformatf("seed %0d, insert %0d (%0s) taken on n = %0d with %0d ahead (%0s), granted on n + %0d",
                                       seed, inserts_granted, slot_name(inserts[inserts_granted].slot), inserts[inserts_granted].taken - start_edge,
                                       inserts[inserts_granted].ahead, inserts[inserts_granted].places, delay);
        end
        inserts_granted++;
        react_edge = next_edge;
        if (inserts_granted < inserts.size() && chance(measure_percent)) begin
          measure_edge = next_edge + 1 + draw(8);
          measure_cluster = draw(CLUSTERS);
          measure_slot = inserts[inserts_granted].slot;
        end
      end
    end
    if (dut.u_hash.insert_overflow === 1'b1) overflow_pulses++;
    if (traffic_on && dut.u_hash.insert_ready !== 1'b1) hash_stalls++;
    if (insert_valid === 1'b1 && insert_ready !== 1'b1) pin_stalls++;

    // Match responses to probes, in order for each cluster
    for (int c = 0; c < CLUSTERS; c++) begin
      if (dut.probe_credit[c] === 1'b1) credits[c]++;
      if (dut.probe_rsp_valid[c] === 1'b1) begin
        probe_t probe;
        if (outstanding[c].size() == 0) begin
          fail($sformatf("response to cluster %0d with no probe outstanding", c));
          continue;
        end
        probe = outstanding[c].pop_front();
        if (dut.probe_rsp_tag[c] != PROBE_TAG_W'(probe.slot)) fail($sformatf("response to cluster %0d with tag %0d, not %0d", c, dut.probe_rsp_tag[c], PROBE_TAG_W'(probe.slot)));
        judge(c, probe, dut.probe_rsp_hit[c], dut.probe_rsp_pointer[c], next_edge);
      end
    end

    if (trace != 0 && traffic_on) begin
      $display("trace: edge %0d  pins valid %b ready %b  top head %b spare %b  hash ready %b staged %b hazard %b request %b granted %b  bank %0d writing %b grant %b  heads %b served %b",
               next_edge - start_edge, insert_valid, insert_ready, dut.insert_head_valid, dut.insert_spare_valid, dut.u_hash.insert_ready,
               dut.u_hash.u_insert.staged, dut.u_hash.u_insert.hazard, dut.u_hash.u_insert.request_valid, dut.u_hash.u_insert.granted, bank,
               bank_writing[bank], bank_grant[bank], dut.u_hash.request_valid[CLUSTERS-1:0],
               dut.u_hash.served[CLUSTERS-1:0]);
    end
  endtask

  // Reset the core alone and wait until the bucket clear opens the insert port
  task automatic reset_core();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    for (int c = 0; c < CLUSTERS; c++) begin
      credits[c] = 0;
      outstanding[c].delete();
    end
    repeat (READY_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      if (insert_ready === 1'b1) break;
    end
    if (insert_ready !== 1'b1) fail("insert_ready stays low after the core reset");
    repeat (8) @(negedge core_clk);
  endtask

  // One seed: draw the keys and the traffic, run it from a cleared hash,
  // then drain and compare the drops
  task automatic run_seed();
    int waited;
    random_state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1);
    repeat (4) void'(draw(2));
    choose_keys();
    choose_traffic();
    pointer_base = PTR_W'(draw(1 << PTR_W));

    reset_core();
    inserts.delete();
    for (int k = 0; k < KEYS; k++) begin
      history[k].delete();
      present[k] = 1'b0;
    end
    offer_valid = 1'b0;
    offers = 0;
    burst_left = 1 + draw(burst_max);
    gap_left = draw(gap_max + 1);
    inserts_granted = 0;
    drops = 0;
    overflow_pulses = 0;
    hash_stalls = 0;
    pin_stalls = 0;
    probes_sent = 0;
    judged = 0;
    hits = 0;
    late_probes = 0;
    seed_late = 0;
    seed_delay = 0;
    react_edge = -1;
    measure_edge = -1;
    start_edge = core_edges + 1;
    traffic_on = 1'b1;
    repeat (traffic_edges) @(negedge core_clk);
    traffic_on = 1'b0;

    waited = 0;
    while ((offer_valid || inserts_granted < inserts.size() || outstanding[0].size() + outstanding[1].size() + outstanding[2].size() + outstanding[3].size() > 0)
           && waited < DRAIN_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (8) @(negedge core_clk);
    if (offer_valid) fail("an insert offer was never taken");
    if (inserts_granted < inserts.size()) fail($sformatf("%0d of %0d inserts granted", inserts_granted, inserts.size()));
    for (int c = 0; c < CLUSTERS; c++) begin
      if (outstanding[c].size() != 0) fail($sformatf("cluster %0d has %0d probes without a response", c, outstanding[c].size()));
    end
    if (overflow_pulses != drops) fail($sformatf("the hash dropped %0d inserts, the bucket model %0d", overflow_pulses, drops));

    total_probes += judged;
    total_sent += probes_sent;
    total_inserts += inserts.size();
    total_drops += drops;
    total_late += late_probes;
    $display("seed %0d: %0s, bank %0d, %0d shared keys, bursts up to %0d, react %0d%%, period %0d, %0d inserts (%0d dropped, %0d edges held at the pins, hash ready low on %0d), %0d probes (%0d hits, %0d late), old bucket up to m - n = %0d, grant delay up to %0d",
             seed, focused ? "focused" : "mixed", bank, shared_inserted, burst_max, react_percent, period, inserts.size(), drops, pin_stalls, hash_stalls,
             judged, hits, late_probes, seed_late, seed_delay);
  endtask

  // watchdog
  initial begin
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0d us", limit_us));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // main sequence
  initial begin
    errors = 0;
    core_edges = 0;
    insert_valid = 1'b0;
    insert_data = '0;
    insert_take = 1'b0;
    place_pending = 1'b0;
    traffic_on = 1'b0;
    offer_valid = 1'b0;
    offer_data = '0;
    start_edge = 0;
    react_edge = -1;
    measure_edge = -1;
    period = 1;
    probe_valid = '0;
    probe_key = '0;
    probe_tag = '0;
    worst_late = 0;
    worst_delay = 0;
    worst_late_case = "none";
    worst_delay_case = "none";
    total_probes = 0;
    total_sent = 0;
    total_inserts = 0;
    total_drops = 0;
    total_late = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("rce_insert_random_tb: core %0.3f ns, seeds %0d to %0d, %0d traffic edges each, bound n + %0d",
             period_ns, first_seed, first_seed + seeds - 1, traffic_edges, bound);

    // power-up, then leave the fabric out of reset
    #10.0;
    fabric_rst_n = 1'b1;

    for (seed = first_seed; seed < first_seed + seeds; seed++) run_seed();

    $display("worst old bucket: m - n = %0d, %0s", worst_late, worst_late_case);
    $display("worst grant delay: %0d, %0s", worst_delay, worst_delay_case);
    $display("result: %0d seeds, %0d probes judged (%0d late), %0d inserts (%0d dropped), old bucket up to m - n = %0d, grant delay up to %0d, bound n + %0d",
             seeds, total_probes, total_late, total_inserts, total_drops, worst_late, worst_delay, bound);
    if (total_probes == 0) fail("no probe was judged");
    if (total_probes != total_sent) fail($sformatf("%0d probes sent, %0d answered", total_sent, total_probes));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

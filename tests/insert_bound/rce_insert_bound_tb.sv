// Insert visibility bound testbench

module rce_insert_bound_tb;

  import rce_pkg::*;

  localparam int INSERT_VISIBLE_EDGES = 40;
  localparam int BANK = 5;
  localparam int PROBE_EDGES = 48;
  localparam int LOST_GRANTS = CLUSTERS;
  localparam int INSERT_PERIOD = LOST_GRANTS + 3;
  localparam int FIRST_GRANT_EDGES = LOST_GRANTS + 4;
  localparam int WRITE_EDGES = 3;
  localparam int READY_TIMEOUT_CYCLES = 600;
  localparam int SCENARIO_TIMEOUT_CYCLES = 400;
  localparam int RESPONSE_CYCLES = 16;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam logic [PTR_W-1:0] POINTER_BASE = 20'h40000;

  // run options
  real   period_ns;
  int    visible_limit;
  int    probe_edges;
  string burst_list;
  int    trace;
  int    limit_us;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    if (!$value$plusargs("insert_visible_edges=%d", visible_limit)) visible_limit = INSERT_VISIBLE_EDGES;
    if (!$value$plusargs("probe_edges=%d", probe_edges)) probe_edges = PROBE_EDGES;
    if (!$value$plusargs("bursts=%s", burst_list)) burst_list = "5,6,7";
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 500;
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

  // bench state
  int errors;
  int core_edges;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0.1f ns, core edge %0d: %s", $realtime, core_edges, message);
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

  function automatic logic [KEY_W-1:0] make_key(int x, int y, int z);
    return {14'(z), 14'(y), 14'(x)};
  endfunction

  // Pick the inserted key and, for each cluster, a key on another row of its bank
  logic [KEY_W-1:0]   insert_key;
  logic [KEY_W-1:0]   other_key [CLUSTERS];
  logic [INDEX_W-1:0] insert_index;

  task automatic choose_keys();
    int found;
    int x;
    x = -37;
    insert_key = make_key(x, 21, 6);
    while (bucket_index(insert_key) % HASH_BANKS != BANK) begin
      x++;
      insert_key = make_key(x, 21, 6);
    end
    insert_index = bucket_index(insert_key);

    found = 0;
    x = 0;
    while (found < CLUSTERS) begin
      logic [KEY_W-1:0] key;
      logic             fresh;
      x++;
      key = make_key(x, -5, 11);
      fresh = bucket_index(key) % HASH_BANKS == BANK && bucket_index(key) != insert_index;
      for (int c = 0; c < found; c++) fresh &= bucket_index(key) != bucket_index(other_key[c]);
      if (fresh) begin
        other_key[found] = key;
        found++;
      end
    end
    $display("keys: inserts of %h to bank %0d row %0d, cluster probes to rows %0d, %0d, %0d and %0d of that bank",
             insert_key, BANK, insert_index >> 3, bucket_index(other_key[0]) >> 3, bucket_index(other_key[1]) >> 3,
             bucket_index(other_key[2]) >> 3, bucket_index(other_key[3]) >> 3);
  endtask

  // probes, each planned for the edge that loads the hash's port register
  typedef enum logic [1:0] {
    CONTEND,
    MEASURE
  } kind_t;

  typedef struct {
    int               loaded;
    int               cluster;
    logic [KEY_W-1:0] key;
    kind_t            kind;
  } plan_t;

  typedef struct {
    int               loaded;
    int               cluster;
    logic [KEY_W-1:0] key;
    kind_t            kind;
    int               granted;
    logic             hit;
    logic [PTR_W-1:0] pointer;
  } probe_t;

  plan_t  plans [$];
  probe_t outstanding [CLUSTERS][$];
  probe_t measured [$];
  int     credits [CLUSTERS];

  // inserts of one scenario
  typedef struct {
    logic [PTR_W-1:0] pointer;
    int               taken;
    int               ahead;
    string            places;
    int               staged;
    int               granted;
    int               read_waits;
    int               write_waits;
    int               lost_grants;
  } insert_t;

  insert_t inserts [$];
  int      burst;
  int      inserts_granted;
  int      inserts_staged;
  int      first_taken;
  logic    scenario_open;
  logic    insert_take;
  logic    place_pending;
  int      measure_offset;
  int      overtaken;

  function automatic void plan_probe(int loaded, int cluster, logic [KEY_W-1:0] key, kind_t kind);
    foreach (plans[i]) begin
      if (plans[i].loaded == loaded && plans[i].cluster == cluster) begin
        fail($sformatf("two probes planned for cluster %0d on edge %0d", cluster, loaded));
        return;
      end
    end
    if (loaded <= core_edges + 1) fail($sformatf("probe for edge %0d planned too late", loaded));
    plans.push_back('{loaded: loaded, cluster: cluster, key: key, kind: kind});
  endfunction

  // worst-case grant of insert i, counted from the first insert at the pins
  function automatic int predicted_grant(int i);
    return first_taken + FIRST_GRANT_EDGES + INSERT_PERIOD * i;
  endfunction

  // Plan the probes that make every insert lose four grants. A head that
  // reached the bank in the cycle after an insert's grant would win alone
  // and move the round robin, so clusters 0 to 2 load on the edge after each
  // grant. Cluster 3 loads on the grant edge itself, so that a probe of the
  // key can follow it on the next edge.
  task automatic plan_contention();
    for (int c = 0; c < CLUSTERS; c++) plan_probe(first_taken + 2, c, other_key[c], CONTEND);
    for (int i = 1; i < burst; i++) begin
      for (int c = 0; c < CLUSTERS - 1; c++) plan_probe(predicted_grant(i - 1) + 1, c, other_key[c], CONTEND);
      plan_probe(predicted_grant(i - 1), CLUSTERS - 1, other_key[CLUSTERS - 1], CONTEND);
    end
  endtask

  // Plan one probe of the inserted key and return the insert that it gets
  // ahead of, or -1. Behind cluster 3's head it shares an insert's read and
  // changes no wait. Loaded on an earlier insert's grant edge or the one
  // before, it reaches the bank ahead of the next insert and shortens that
  // insert's contention.
  function automatic int plan_measure(int loaded);
    int last;
    last = burst - 1;
    if (loaded >= predicted_grant(last) - 1) begin
      plan_probe(loaded, 0, insert_key, MEASURE);
      return -1;
    end
    for (int i = 0; i < last; i++) begin
      if (loaded <= predicted_grant(i) - 2) begin
        plan_probe(loaded, CLUSTERS - 1, insert_key, MEASURE);
        return -1;
      end
      if (loaded <= predicted_grant(i)) begin
        plan_probe(loaded, 0, insert_key, MEASURE);
        return i + 1;
      end
    end
    plan_probe(loaded, CLUSTERS - 1, insert_key, MEASURE);
    return -1;
  endfunction

  // Drive the pins for the next edge
  always @(posedge core_clk) begin
    logic [CLUSTERS-1:0] valid_next;
    core_edges++;
    valid_next = '0;
    for (int i = plans.size() - 1; i >= 0; i--) begin
      if (plans[i].loaded == core_edges + 1) begin
        valid_next[plans[i].cluster] = 1'b1;
        probe_key[plans[i].cluster] <= plans[i].key;
        probe_tag[plans[i].cluster] <= PROBE_TAG_W'(plans[i].kind);
        if (credits[plans[i].cluster] == 0) fail($sformatf("cluster %0d has no probe credit for edge %0d", plans[i].cluster, plans[i].loaded));
        else credits[plans[i].cluster]--;
        outstanding[plans[i].cluster].push_back('{loaded: plans[i].loaded, cluster: plans[i].cluster, key: plans[i].key,
                                                  kind: plans[i].kind, granted: -1, hit: 1'b0, pointer: '0});
        plans.delete(i);
      end
    end
    probe_valid <= valid_next;
    if (insert_take) begin
      if (inserts.size() < burst) insert_data <= {2'b00, POINTER_BASE + PTR_W'(inserts.size()), insert_key};
      else insert_valid <= 1'b0;
    end
  end

  // Sample half a cycle after each edge. What is sampled now happens on
  // the next edge, number core_edges + 1.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) monitor();
  end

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
    inserts[inserts.size() - 1].places = $sformatf("%0d staged, %0d in the buffer, %0d in the port register, %0d at the head and %0d in the spare entry of the top's queue",
                                                   staged, buffered, port, top_head, top_spare);
  endtask

  task automatic monitor();
    int next_edge;
    int current;
    next_edge = core_edges + 1;

    // Take an insert at the pins, and see where it stands one edge later
    if (place_pending) record_places();
    insert_take = insert_valid && insert_ready;
    place_pending = insert_take && scenario_open;
    if (insert_take && scenario_open) begin
      inserts.push_back('{pointer: insert_data[KEY_W +: PTR_W], taken: next_edge, ahead: -1, places: "", staged: -1,
                          granted: -1, read_waits: 0, write_waits: 0, lost_grants: 0});
      if (inserts.size() == 1) begin
        first_taken = next_edge;
        plan_contention();
      end
      if (inserts.size() == burst && measure_offset > 0) overtaken = plan_measure(next_edge + measure_offset);
    end

    // Follow the insert unit, which holds the oldest insert not yet granted
    current = inserts_granted;
    if (dut.u_hash.u_insert.take && inserts_staged < inserts.size()) begin
      inserts[inserts_staged].staged = next_edge;
      inserts_staged++;
    end
    if (dut.u_hash.u_insert.staged && current < inserts.size()) begin
      if (dut.u_hash.u_insert.hazard) inserts[current].read_waits++;
      else if (dut.u_hash.g_bank[BANK].u_bank.writing) inserts[current].write_waits++;
      else if (!dut.u_hash.u_insert.granted) inserts[current].lost_grants++;
    end
    if (dut.u_hash.u_insert.granted && current < inserts.size()) begin
      inserts[current].granted = next_edge;
      inserts_granted++;
    end

    // Match grants and responses to the probes, in order for each cluster
    for (int c = 0; c < CLUSTERS; c++) begin
      if (dut.u_hash.served[c]) begin
        for (int i = 0; i < outstanding[c].size(); i++) begin
          if (outstanding[c][i].granted < 0) begin
            outstanding[c][i].granted = next_edge;
            break;
          end
        end
      end
      if (dut.probe_credit[c] === 1'b1) credits[c]++;
      if (dut.probe_rsp_valid[c] === 1'b1) begin
        probe_t probe;
        if (outstanding[c].size() == 0) begin
          fail($sformatf("response to cluster %0d with no probe outstanding", c));
          continue;
        end
        probe = outstanding[c].pop_front();
        probe.hit = dut.probe_rsp_hit[c];
        probe.pointer = dut.probe_rsp_pointer[c];
        if (probe.kind == MEASURE) measured.push_back(probe);
        else if (probe.hit) fail($sformatf("probe of cluster %0d to a key never inserted hits", c));
      end
    end

    if (trace != 0 && scenario_open && measure_offset == 0) begin
      $display("trace: edge %0d  insert staged %b hazard %b request %b granted %b  bank %0d writing %b grant %b  heads %b served %b",
               next_edge, dut.u_hash.u_insert.staged, dut.u_hash.u_insert.hazard, dut.u_hash.u_insert.request_valid,
               dut.u_hash.u_insert.granted, BANK, dut.u_hash.g_bank[BANK].u_bank.writing, dut.u_hash.g_bank[BANK].u_bank.grant,
               dut.u_hash.request_valid[CLUSTERS-1:0], dut.u_hash.served[CLUSTERS-1:0]);
    end
  endtask

  // Reset the core alone and wait until the bucket clear opens the insert port
  task automatic reset_core();
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    for (int c = 0; c < CLUSTERS; c++) begin
      credits[c] = 0;
      outstanding[c].delete();
    end
    plans.delete();
    repeat (READY_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      if (insert_ready === 1'b1) break;
    end
    if (insert_ready !== 1'b1) fail("insert_ready stays low after the core reset");
    repeat (8) @(posedge core_clk);
  endtask

  // Run one burst from a cleared hash, with one probe of the key on the
  // given edge after the last insert, or none for offset 0
  task automatic run_scenario(int offset);
    int start;
    reset_core();
    inserts.delete();
    measured.delete();
    inserts_granted = 0;
    inserts_staged = 0;
    measure_offset = offset;
    overtaken = -1;
    scenario_open = 1'b1;
    @(posedge core_clk);
    insert_data <= {2'b00, POINTER_BASE, insert_key};
    insert_valid <= 1'b1;
    start = core_edges;
    while ((inserts_granted < burst || plans.size() > 0) && core_edges < start + SCENARIO_TIMEOUT_CYCLES) @(posedge core_clk);
    repeat (RESPONSE_CYCLES) @(posedge core_clk);
    scenario_open = 1'b0;
    if (inserts_granted < burst) fail($sformatf("%0d of %0d inserts granted", inserts_granted, burst));
    for (int c = 0; c < CLUSTERS; c++) begin
      if (outstanding[c].size() != 0) fail($sformatf("cluster %0d has %0d probes without a response", c, outstanding[c].size()));
    end
  endtask

  // Check that every insert met the derived contention
  task automatic check_contention();
    foreach (inserts[i]) begin
      if (inserts[i].lost_grants != LOST_GRANTS) fail($sformatf("insert %0d lost %0d grants, not %0d", i, inserts[i].lost_grants, LOST_GRANTS));
      if (i > 0 && (inserts[i].read_waits != 1 || inserts[i].write_waits != 1)) begin
        fail($sformatf("insert %0d waited %0d cycles for the read and %0d for the write, not one each", i, inserts[i].read_waits, inserts[i].write_waits));
      end
      if (inserts[i].granted != predicted_grant(i)) fail($sformatf("insert %0d granted on edge %0d, not %0d", i, inserts[i].granted, predicted_grant(i)));
    end
  endtask

  // One burst size: the burst alone, then once for each probe edge
  int worst_latency;
  int worst_first_seen;

  task automatic run_series(int size);
    int    last;
    int    taken;
    int    latency;
    int    first_seen;
    int    last_old;
    string outcome;

    burst = size;
    last = size - 1;
    $display("== burst of %0d inserts of one key, each losing %0d grants in bank %0d", size, LOST_GRANTS, BANK);
    run_scenario(0);
    check_contention();
    foreach (inserts[i]) begin
      $display("insert %0d: taken on edge %0d with %0d ahead, staged on %0d, waited %0d for the read and %0d for the write, lost %0d grants, granted on %0d (+%0d), written on %0d",
               i, inserts[i].taken, inserts[i].ahead, inserts[i].staged, inserts[i].read_waits, inserts[i].write_waits,
               inserts[i].lost_grants, inserts[i].granted, inserts[i].granted - inserts[i].taken, inserts[i].granted + WRITE_EDGES);
    end
    taken = inserts[last].taken;
    latency = inserts[last].granted - taken;
    $display("last insert: taken on edge n = %0d, then %0s", taken, inserts[last].places);
    if (latency > worst_latency) worst_latency = latency;

    // Probe the key once per scenario, on n + k
    first_seen = -1;
    last_old = -1;
    for (int k = 1; k <= probe_edges; k++) begin
      logic seen;
      run_scenario(k);
      if (measured.size() != 1) begin
        fail($sformatf("probe on n + %0d got %0d responses", k, measured.size()));
        continue;
      end
      taken = inserts[last].taken;
      seen = measured[0].hit && measured[0].pointer == inserts[last].pointer;
      if (overtaken < 0 && inserts[last].granted - taken != latency) fail($sformatf("probe on n + %0d moved the last grant to n + %0d", k, inserts[last].granted - taken));
      outcome = overtaken < 0 ? "" : $sformatf(", ahead of insert %0d, which moves the last grant to n + %0d", overtaken, inserts[last].granted - taken);
      $display("probe on n + %0d: cluster %0d, granted on n + %0d, %0s%0s", k, measured[0].cluster, measured[0].granted - taken,
               !measured[0].hit ? "miss" : seen ? "new bucket" : $sformatf("old bucket (pointer %h)", measured[0].pointer), outcome);

      if (seen && overtaken < 0 && first_seen < 0) first_seen = k;
      if (!seen) last_old = k;
      if (!seen && overtaken < 0 && first_seen > 0) fail($sformatf("probe on n + %0d sees the old bucket after one on n + %0d saw the new", k, first_seen));
      if (!seen && k >= visible_limit) fail($sformatf("probe on n + %0d sees the old bucket, bound n + %0d", k, visible_limit));
    end

    if (first_seen < 0) fail($sformatf("no probe up to n + %0d sees the last insert", probe_edges));
    else if (first_seen > worst_first_seen) worst_first_seen = first_seen;
    $display("result: burst of %0d, last insert granted on n + %0d, first seen by a probe on n + %0d, old bucket up to n + %0d, bound n + %0d",
             size, latency, first_seen, last_old, visible_limit);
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
    string remaining;
    int    comma;
    errors = 0;
    core_edges = 0;
    insert_valid = 1'b0;
    insert_data = '0;
    insert_take = 1'b0;
    place_pending = 1'b0;
    probe_valid = '0;
    probe_key = '0;
    probe_tag = '0;
    scenario_open = 1'b0;
    measure_offset = 0;
    overtaken = -1;
    worst_latency = 0;
    worst_first_seen = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("rce_insert_bound_tb: core %0.3f ns, bursts %0s, probes on n + 1 to n + %0d, bound n + %0d", period_ns, burst_list, probe_edges, visible_limit);
    choose_keys();
    if (probe_edges <= visible_limit) fail($sformatf("probes up to n + %0d do not reach past the bound n + %0d", probe_edges, visible_limit));

    // power-up, then leave the fabric out of reset
    #10.0;
    fabric_rst_n = 1'b1;

    // Run each burst size of the list
    remaining = burst_list;
    while (remaining.len() > 0) begin
      comma = 0;
      while (comma < remaining.len() && remaining[comma] != ",") comma++;
      run_series(remaining.substr(0, comma - 1).atoi());
      remaining = comma < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
    end

    $display("worst: last insert granted on n + %0d, first seen by a probe on n + %0d, bound n + %0d", worst_latency, worst_first_seen, visible_limit);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

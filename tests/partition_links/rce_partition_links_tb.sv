// Partition link checks around the top testbench

module rce_partition_links_tb;

  import rce_pkg::*;

  rce_top_tb u_bench ();
  rce_frame_start_check u_frame_start_check ();

  // Count the probe credits at every cluster's own ports
  bind rce_cluster rce_partition_checks u_partition_checks (.core_clk(core_clk), .core_rst_n(core_rst_n),
    .pin_rst_n(rce_top_tb.core_rst_n), .probe_credit(probe_credit), .probe_req_valid(probe_req_valid),
    .fetch_credit(fetch_credit), .result_credit(result_credit));

  // Bounds of the interface, in core edges. Edge 1 is the first edge that
  // samples the core pin low, and an insert taken at the top's pins on edge
  // n is seen by every probe loaded into the hash on edge n + 40 or later.
  localparam int RAY_DRAIN_EDGES = 17;
  localparam int CREDIT_DRAIN_EDGES = 4;
  localparam int INSERT_VISIBLE_EDGES = 40;

  int drain_rays_limit;
  int drain_credits_limit;
  int visible_limit;

  initial begin
    if (!$value$plusargs("ray_drain_edges=%d", drain_rays_limit)) drain_rays_limit = RAY_DRAIN_EDGES;
    if (!$value$plusargs("credit_drain_edges=%d", drain_credits_limit)) drain_credits_limit = CREDIT_DRAIN_EDGES;
    if (!$value$plusargs("insert_visible_edges=%d", visible_limit)) visible_limit = INSERT_VISIBLE_EDGES;
  end

  // sample the partition ports half a cycle after each edge
  logic [CLUSTERS-1:0]            cluster_rst_n;
  logic [CLUSTERS-1:0]            ray_valid;
  logic [CLUSTERS-1:0]            fetch_credit;
  logic [CLUSTERS-1:0]            result_credit;
  logic [CLUSTERS-1:0]            probe_credit;
  logic [CLUSTERS-1:0]            probe_valid;
  logic [CLUSTERS-1:0][KEY_W-1:0] probe_key;
  logic [CLUSTERS-1:0]            response_valid;
  logic [CLUSTERS-1:0]            response_hit;
  logic [CLUSTERS-1:0][PTR_W-1:0] response_pointer;
  logic                           hash_rst_n;
  logic                           insert_taken;
  logic [63:0]                    insert_data;

  always @(negedge u_bench.core_clk) begin
    cluster_rst_n = {u_bench.dut.u_cluster3.core_rst_n, u_bench.dut.u_cluster2.core_rst_n,
                     u_bench.dut.u_cluster1.core_rst_n, u_bench.dut.u_cluster0.core_rst_n};
    ray_valid = {u_bench.dut.u_cluster3.ray_valid, u_bench.dut.u_cluster2.ray_valid,
                 u_bench.dut.u_cluster1.ray_valid, u_bench.dut.u_cluster0.ray_valid};
    fetch_credit = {u_bench.dut.u_cluster3.fetch_credit, u_bench.dut.u_cluster2.fetch_credit,
                    u_bench.dut.u_cluster1.fetch_credit, u_bench.dut.u_cluster0.fetch_credit};
    result_credit = {u_bench.dut.u_cluster3.result_credit, u_bench.dut.u_cluster2.result_credit,
                     u_bench.dut.u_cluster1.result_credit, u_bench.dut.u_cluster0.result_credit};
    probe_credit = {u_bench.dut.u_cluster3.probe_credit, u_bench.dut.u_cluster2.probe_credit,
                    u_bench.dut.u_cluster1.probe_credit, u_bench.dut.u_cluster0.probe_credit};
    probe_valid = {u_bench.dut.u_hash.probe3_req_valid, u_bench.dut.u_hash.probe2_req_valid,
                   u_bench.dut.u_hash.probe1_req_valid, u_bench.dut.u_hash.probe0_req_valid};
    probe_key = {u_bench.dut.u_hash.probe3_req_key, u_bench.dut.u_hash.probe2_req_key,
                 u_bench.dut.u_hash.probe1_req_key, u_bench.dut.u_hash.probe0_req_key};
    response_valid = {u_bench.dut.u_hash.probe3_rsp_valid, u_bench.dut.u_hash.probe2_rsp_valid,
                      u_bench.dut.u_hash.probe1_rsp_valid, u_bench.dut.u_hash.probe0_rsp_valid};
    response_hit = {u_bench.dut.u_hash.probe3_rsp_hit, u_bench.dut.u_hash.probe2_rsp_hit,
                    u_bench.dut.u_hash.probe1_rsp_hit, u_bench.dut.u_hash.probe0_rsp_hit};
    response_pointer = {u_bench.dut.u_hash.probe3_rsp_pointer, u_bench.dut.u_hash.probe2_rsp_pointer,
                        u_bench.dut.u_hash.probe1_rsp_pointer, u_bench.dut.u_hash.probe0_rsp_pointer};
    hash_rst_n = u_bench.dut.u_hash.core_rst_n;
    insert_taken = u_bench.insert_valid === 1'b1 && u_bench.insert_ready === 1'b1;
    insert_data = u_bench.insert_data;
    check_drain();
    check_inserts();
  end

  // Drain of a core reset alone, from the first edge that samples the pin
  // low until the clusters' reset inputs fall
  logic drain_open;
  int   drain_start;
  int   ray_last;
  int   credit_last;
  int   probe_credits;
  int   ray_worst;
  int   credit_worst;
  int   drains;

  initial begin
    drain_open = 1'b0;
    drain_start = -1;
    ray_worst = 0;
    credit_worst = 0;
    drains = 0;
  end

  task automatic check_drain();
    int edge_number;
    if (u_bench.drain_address_check && u_bench.core_assert_edge != drain_start) begin
      drain_open = 1'b1;
      drain_start = u_bench.core_assert_edge;
      ray_last = 0;
      credit_last = 0;
      probe_credits = 0;
    end
    if (!drain_open) return;

    // the values sampled now were loaded on this edge of the reset
    edge_number = u_bench.core_edges - drain_start;
    if (cluster_rst_n !== {CLUSTERS{1'b1}}) begin
      drain_open = 1'b0;
      drains++;
      if (ray_last > ray_worst) ray_worst = ray_last;
      if (credit_last > credit_worst) credit_worst = credit_last;
      $display("%0.1f ns: links: core reset alone, internal reset at the clusters on edge %0d, last ray on edge %0d, last fetch or result credit on edge %0d, %0d probe credits in the drain",
               $realtime, edge_number, ray_last, credit_last, probe_credits);
      return;
    end
    if (edge_number < 1) return;
    if (ray_valid != '0) begin
      ray_last = edge_number;
      if (edge_number > drain_rays_limit) u_bench.fail($sformatf("ray to clusters %b on edge %0d of a core reset alone, %0d at most", ray_valid, edge_number, drain_rays_limit));
    end
    if ((fetch_credit | result_credit) != '0) begin
      credit_last = edge_number;
      if (edge_number > drain_credits_limit) begin
        u_bench.fail($sformatf("fetch credit %b, result credit %b on edge %0d of a core reset alone, %0d at most", fetch_credit, result_credit, edge_number, drain_credits_limit));
      end
    end
    probe_credits += $countones(probe_credit);
  endtask

  // Inserts against probes. A probe's response must hold the pointer of the
  // last insert of its key taken on or before edge m - 40, or of a later
  // one, where m is the edge that loads the probe into the hash. A key
  // that was found once is never missed again. A miss on a key never found
  // is not judged, because the insert may have been dropped from a full
  // bucket. The lateness of a probe is m - n for the first insert of its
  // key, taken on edge n, that it did not see.
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [PTR_W-1:0] pointer;
    int               taken;
  } insert_t;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    int               loaded;
  } probe_t;

  insert_t inserts [$];
  probe_t  probes [CLUSTERS][$];
  logic    found [logic [KEY_W-1:0]];
  int      judged;
  int      late_probes;
  int      lateness_worst;

  initial begin
    judged = 0;
    late_probes = 0;
    lateness_worst = -1;
  end

  task automatic check_inserts();
    probe_t probe;
    if (!u_bench.powered_up || hash_rst_n !== 1'b1) begin
      inserts.delete();
      foreach (probes[c]) probes[c].delete();
      found.delete();
      return;
    end

    // an insert or a probe sampled now is taken on the next edge
    if (insert_taken) inserts.push_back('{key: insert_data[KEY_W-1:0], pointer: insert_data[KEY_W +: PTR_W], taken: u_bench.core_edges + 1});
    for (int c = 0; c < CLUSTERS; c++) begin
      if (probe_valid[c] === 1'b1) probes[c].push_back('{key: probe_key[c], loaded: u_bench.core_edges + 1});
      if (response_valid[c] === 1'b1) begin
        if (probes[c].size() == 0) begin
          u_bench.fail($sformatf("response to cluster %0d with no probe outstanding", c));
          continue;
        end
        probe = probes[c].pop_front();
        judge(c, probe, response_hit[c], response_pointer[c]);
      end
    end
  endtask

  task automatic judge(int cluster, probe_t probe, logic hit, logic [PTR_W-1:0] pointer);
    int required;
    int seen;
    int missed;

    // the last insert that must be seen, and the latest one that was
    required = -1;
    seen = -1;
    foreach (inserts[i]) begin
      if (inserts[i].key != probe.key) continue;
      if (inserts[i].taken + visible_limit <= probe.loaded) required = i;
      if (hit && inserts[i].pointer == pointer && inserts[i].taken < probe.loaded + visible_limit) seen = i;
    end

    if (!hit) begin
      if (found.exists(probe.key)) u_bench.fail($sformatf("probe of cluster %0d loaded on edge %0d misses key %h, found before", cluster, probe.loaded, probe.key));
      return;
    end
    found[probe.key] = 1'b1;
    judged++;
    if (seen < 0 && required < 0) begin
      u_bench.fail($sformatf("probe of cluster %0d loaded on edge %0d sees pointer %h of key %h, which no insert gave", cluster, probe.loaded, pointer, probe.key));
      return;
    end
    if (seen < required) begin
      u_bench.fail($sformatf("probe of cluster %0d loaded on edge %0d sees pointer %h of key %h, the insert taken on edge %0d gave %h",
                             cluster, probe.loaded, pointer, probe.key, inserts[required].taken, inserts[required].pointer));
    end

    // the first later insert of the key with another pointer that it missed
    missed = -1;
    for (int i = seen + 1; i < inserts.size(); i++) begin
      if (inserts[i].key == probe.key && inserts[i].pointer != pointer && inserts[i].taken < probe.loaded) begin
        missed = i;
        break;
      end
    end
    if (missed >= 0) begin
      late_probes++;
      if (probe.loaded - inserts[missed].taken > lateness_worst) lateness_worst = probe.loaded - inserts[missed].taken;
    end
  endtask

  final begin
    $display("links: %0d drains of a core reset alone, rays reach the clusters up to edge %0d (bound %0d), fetch and result credits up to edge %0d (bound %0d)",
             drains, ray_worst, drain_rays_limit, credit_worst, drain_credits_limit);
    if (late_probes == 0) $display("links: %0d probes judged against inserts, none missed a newer insert of its key (bound %0d)", judged, visible_limit);
    else $display("links: %0d probes judged against inserts, %0d missed a newer insert of their key, loaded at most %0d edges after it was taken (bound %0d)",
                  judged, late_probes, lateness_worst, visible_limit);
  end

endmodule

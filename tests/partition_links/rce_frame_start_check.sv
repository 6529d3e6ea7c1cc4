// Frame start against inserts

module rce_frame_start_check;

  import rce_pkg::*;

  // The fastest path from the fabric edge that writes a start to the
  // frame's first probe in the hash's input register, counted from the last
  // core edge at or before that fabric edge.
  localparam int START_PATH_EDGES = 36;
  localparam real SAMPLE_DELAY_NS = 0.05;

  int path_limit;
  int start_shift;

  initial begin
    if (!$value$plusargs("start_path_edges=%d", path_limit)) path_limit = START_PATH_EDGES;
    if (!$value$plusargs("start_shift_edges=%d", start_shift)) start_shift = 0;
  end

  // Find the fabric edges that launch a start. The check runs a little
  // after each edge, because the bench drives its pins on the opposite edge
  // and the order of processes at one time step is not fixed.
  real  core_edge_time;
  logic request_before;
  logic start_pending;
  int   pending_edge;

  initial begin
    core_edge_time = 0.0;
    request_before = 1'b0;
    start_pending = 1'b0;
    pending_edge = -1;
  end

  always @(posedge rce_partition_links_tb.u_bench.core_clk) core_edge_time = $realtime;

  always @(posedge rce_partition_links_tb.u_bench.fabric_clk) begin
    real fabric_edge_time;
    logic request;
    fabric_edge_time = $realtime;
    #(SAMPLE_DELAY_NS);
    request = rce_partition_links_tb.u_bench.dut.u_control.config_req;
    if (request !== request_before && rce_partition_links_tb.u_bench.dut.u_control.config_start === 1'b1) begin

      // A core edge at the same time as the fabric edge samples the old toggle
      start_pending = 1'b1;
      pending_edge = rce_partition_links_tb.u_bench.core_edges;
      if (core_edge_time > fabric_edge_time) pending_edge--;
    end
    request_before = request;
  end

  // core-side state, sampled a little after each falling core edge
  typedef struct {
    logic [KEY_W-1:0] key;
    logic [PTR_W-1:0] pointer;
    int               taken;
    int               granted;
  } insert_t;

  typedef struct {
    logic [KEY_W-1:0] key;
    int               cluster;
    int               loaded;
    int               granted;
    int               start;
    logic             hit;
    logic [PTR_W-1:0] pointer;
  } probe_t;

  insert_t inserts [$];
  probe_t  probes [CLUSTERS][$];
  probe_t  answered [$];
  logic    dropped [logic [KEY_W-1:0]];
  int      insert_grants;
  int      frame_start_edge;
  int      frame_first_probe;
  int      frames;
  int      path_shortest;
  int      path_longest;
  int      grant_latest;
  int      late_taken_frames;
  int      ungranted_frames;
  int      judged;
  int      required_total;
  int      closest;

  initial begin
    insert_grants = 0;
    frame_start_edge = -1;
    frame_first_probe = -1;
    frames = 0;
    path_shortest = -1;
    path_longest = -1;
    grant_latest = 0;
    late_taken_frames = 0;
    ungranted_frames = 0;
    judged = 0;
    required_total = 0;
    closest = -1;
  end

  logic [HASH_BANKS-1:0] bank_drop;

  for (genvar b = 0; b < HASH_BANKS; b++) begin : g_drop
    assign bank_drop[b] = rce_partition_links_tb.u_bench.dut.u_hash.g_bank[b].u_bank.writing
                          && !rce_partition_links_tb.u_bench.dut.u_hash.g_bank[b].u_bank.place0
                          && !rce_partition_links_tb.u_bench.dut.u_hash.g_bank[b].u_bank.place1;
  end

  always @(negedge rce_partition_links_tb.u_bench.core_clk) begin
    #(SAMPLE_DELAY_NS);
    sample();
  end

  task automatic clear_state();
    inserts.delete();
    foreach (probes[c]) probes[c].delete();
    answered.delete();
    dropped.delete();
    insert_grants = 0;
    frame_start_edge = -1;
    frame_first_probe = -1;
  endtask

  task automatic sample();
    int          next_edge;
    logic [63:0] data;
    probe_t      probe;
    logic [CLUSTERS-1:0] valid;
    logic [CLUSTERS-1:0] served;
    logic [CLUSTERS-1:0] response;

    // Forget everything that a core reset clears. A start written near the
  // end of the reset is kept, because its toggle may still be loaded.
    if (!rce_partition_links_tb.u_bench.powered_up || rce_partition_links_tb.u_bench.dut.u_hash.core_rst_n !== 1'b1) begin
      clear_state();
      return;
    end
    next_edge = rce_partition_links_tb.u_bench.core_edges + 1;

    // Take the start that this frame_start pulse belongs to
    if (rce_partition_links_tb.u_bench.dut.u_control.frame_start === 1'b1) begin
      if (!start_pending) rce_partition_links_tb.u_bench.fail("frame_start without a start write seen");
      else begin
        frame_start_edge = pending_edge;
        frame_first_probe = -1;
        frames++;
        $display("%0.1f ns: frame start %0d written after core edge %0d, frame_start %0d edges later",
                 $realtime, frames, frame_start_edge, next_edge - 1 - frame_start_edge);
      end
      start_pending = 1'b0;
    end

    // Record inserts at the pins and their grants in the hash, which keep order
    data = rce_partition_links_tb.u_bench.insert_data;
    if (rce_partition_links_tb.u_bench.insert_valid === 1'b1 && rce_partition_links_tb.u_bench.insert_ready === 1'b1) begin
      inserts.push_back('{key: data[KEY_W-1:0], pointer: data[KEY_W +: PTR_W], taken: next_edge, granted: -1});
    end
    if (rce_partition_links_tb.u_bench.dut.u_hash.u_insert.granted === 1'b1) begin
      if (insert_grants < inserts.size()) inserts[insert_grants].granted = next_edge;
      else rce_partition_links_tb.u_bench.fail("insert granted in the hash with none taken at the pins");
      insert_grants++;
    end
    for (int b = 0; b < HASH_BANKS; b++) begin
      if (bank_drop[b] === 1'b1) dropped[rce_partition_links_tb.u_bench.dut.u_hash.write_entry[KEY_W-1:0]] = 1'b1;
    end

    // Follow the probes through the hash, in order for each cluster
    valid = {rce_partition_links_tb.u_bench.dut.u_hash.probe3_req_valid, rce_partition_links_tb.u_bench.dut.u_hash.probe2_req_valid,
             rce_partition_links_tb.u_bench.dut.u_hash.probe1_req_valid, rce_partition_links_tb.u_bench.dut.u_hash.probe0_req_valid};
    served = rce_partition_links_tb.u_bench.dut.u_hash.served[CLUSTERS-1:0];
    response = {rce_partition_links_tb.u_bench.dut.u_hash.probe3_rsp_valid, rce_partition_links_tb.u_bench.dut.u_hash.probe2_rsp_valid,
                rce_partition_links_tb.u_bench.dut.u_hash.probe1_rsp_valid, rce_partition_links_tb.u_bench.dut.u_hash.probe0_rsp_valid};
    for (int c = 0; c < CLUSTERS; c++) begin
      if (served[c] === 1'b1) begin
        for (int i = 0; i < probes[c].size(); i++) begin
          if (probes[c][i].granted < 0) begin
            probes[c][i].granted = next_edge;
            break;
          end
        end
      end
      if (response[c] === 1'b1) begin
        if (probes[c].size() == 0) continue;
        probe = probes[c].pop_front();
        if (probe.granted < 0) probe.granted = next_edge;
        probe.hit = rce_partition_links_tb.u_bench.dut.probe_rsp_hit[c];
        probe.pointer = rce_partition_links_tb.u_bench.dut.probe_rsp_pointer[c];
        if (probe.start >= 0) answered.push_back(probe);
      end
      if (valid[c] === 1'b1) begin
        probes[c].push_back('{key: rce_partition_links_tb.u_bench.dut.probe_req_key[c], cluster: c, loaded: next_edge, granted: -1,
                              start: frame_start_edge, hit: 1'b0, pointer: '0});
        if (frame_start_edge >= 0 && frame_first_probe < 0) first_probe(next_edge);
      end
    end

    // Judge each answer once every insert that it must see has been taken
    while (answered.size() > 0 && answered[0].start + start_shift < next_edge) judge(answered.pop_front());
  endtask

  // Measure the path from the start write to the frame's first probe
  task automatic first_probe(int loaded);
    int path;
    int last_taken;
    int last_granted;
    int waiting;
    frame_first_probe = loaded;
    path = loaded - frame_start_edge;
    if (path_shortest < 0 || path < path_shortest) path_shortest = path;
    if (path > path_longest) path_longest = path;
    if (path < path_limit) begin
      rce_partition_links_tb.u_bench.fail($sformatf("first probe of frame %0d loaded into the hash %0d edges after its start write, fewest %0d",
                                                    frames, path, path_limit));
    end

    // the last insert taken before the start, and the latest grant of those
    last_taken = -1;
    last_granted = -1;
    waiting = 0;
    foreach (inserts[i]) begin
      if (inserts[i].taken > frame_start_edge) break;
      last_taken = inserts[i].taken;
      if (inserts[i].granted < 0) waiting++;
      else if (inserts[i].granted > last_granted) last_granted = inserts[i].granted;
    end
    if (last_taken < 0) begin
      $display("%0.1f ns: frame %0d: first probe loaded %0d edges after the start write, no insert before it", $realtime, frames, path);
      return;
    end
    if (last_taken == frame_start_edge) late_taken_frames++;
    if (waiting > 0) begin
      ungranted_frames++;
      $display("%0.1f ns: frame %0d: first probe loaded %0d edges after the start write, %0d inserts taken before it not yet granted",
               $realtime, frames, path, waiting);
      return;
    end
    if (last_granted - frame_start_edge > grant_latest) grant_latest = last_granted - frame_start_edge;
    $display("%0.1f ns: frame %0d: first probe loaded %0d edges after the start write, last insert before it taken %0d edges before, all granted by %0d edges after",
             $realtime, frames, path, frame_start_edge - last_taken, last_granted - frame_start_edge);
  endtask

  // A probe of a frame must see the last insert of its key that was taken on
  // or before the frame's start write, or a later one. Only an insert taken
  // before the probe's grant can have given the pointer that it returns.
  task automatic judge(probe_t probe);
    int required;
    int seen;
    int previous;
    required = -1;
    seen = -1;
    foreach (inserts[i]) begin
      if (inserts[i].key != probe.key) continue;
      if (inserts[i].taken <= probe.start + start_shift) required = i;
      if (probe.hit && inserts[i].pointer == probe.pointer && inserts[i].taken < probe.granted) seen = i;
    end
    judged++;
    if (required < 0) return;
    required_total++;

    // Note the closest required insert that changed what its key returns
    previous = -1;
    for (int i = 0; i < required; i++) begin
      if (inserts[i].key == probe.key) previous = i;
    end
    if (previous < 0 || inserts[previous].pointer != inserts[required].pointer) begin
      if (closest < 0 || probe.loaded - inserts[required].taken < closest) closest = probe.loaded - inserts[required].taken;
    end

    if (!probe.hit) begin
      if (!dropped.exists(probe.key)) begin
        rce_partition_links_tb.u_bench.fail($sformatf("probe of cluster %0d loaded on edge %0d misses key %h, inserted on edge %0d before the start write after edge %0d",
                                                      probe.cluster, probe.loaded, probe.key, inserts[required].taken, probe.start + start_shift));
      end
      return;
    end
    if (seen < required) begin
      rce_partition_links_tb.u_bench.fail($sformatf("probe of cluster %0d loaded on edge %0d sees pointer %h of key %h, the insert taken on edge %0d gave %h before the start write after edge %0d",
                                                    probe.cluster, probe.loaded, probe.pointer, probe.key, inserts[required].taken,
                                                    inserts[required].pointer, probe.start + start_shift));
    end
  endtask

  // A run whose bench checked frames must have measured them too
  final begin
    $display("links: %0d frame starts, first probe loaded %0d to %0d edges after the start write (fewest %0d)",
             frames, path_shortest, path_longest, path_limit);
    $display("links: inserts taken before a start granted by %0d edges after it, %0d frames with an insert on the last edge before the start, %0d with one not granted by the first probe",
             grant_latest, late_taken_frames, ungranted_frames);
    $display("links: %0d probes of frames judged, %0d against an insert taken before their start write, the closest %0d edges before the probe%0s",
             judged, required_total, closest, start_shift != 0 ? $sformatf(" (start moved by %0d edges)", start_shift) : "");
    if (rce_partition_links_tb.u_bench.frames_checked > 0 && frames == 0) rce_partition_links_tb.u_bench.fail("no frame start seen in a run with frames");
  end

endmodule

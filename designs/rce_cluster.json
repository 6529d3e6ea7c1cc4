{
  "top": "rce_cluster",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_block_cache.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_cluster.sv",
    "rtl/rce_march.sv",
    "rtl/rce_march_position.sv",
    "rtl/rce_march_sched.sv",
    "rtl/rce_march_step.sv",
    "rtl/rce_miss_unit.sv",
    "rtl/rce_queue.sv",
    "rtl/rce_refine_divider.sv",
    "rtl/rce_rf_32x46.sv",
    "rtl/rce_sampler.sv",
    "rtl/rce_sampler_lerp.sv",
    "rtl/rce_sram_256x128.sv",
    "rtl/rce_tag_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_top_tb",
    "files": [
      "tb/models/AO22x1_ASAP7_75t_R.v",
      "tb/models/INVx1_ASAP7_75t_R.v",
      "rtl/rce_pkg.sv",
      "rtl/rce_arbiter.sv",
      "rtl/rce_control.sv",
      "rtl/rce_fetch.sv",
      "rtl/rce_fifo.sv",
      "rtl/rce_first_set.sv",
      "rtl/rce_hash.sv",
      "rtl/rce_hash_arbiter.sv",
      "rtl/rce_hash_bank.sv",
      "rtl/rce_hash_clear.sv",
      "rtl/rce_hash_fifo.sv",
      "rtl/rce_hash_index.sv",
      "rtl/rce_hash_insert.sv",
      "rtl/rce_hash_queue.sv",
      "rtl/rce_hash_response.sv",
      "rtl/rce_hash_serve.sv",
      "rtl/rce_keyframe_pipe.sv",
      "rtl/rce_raygen.sv",
      "rtl/rce_reset_ctrl.sv",
      "rtl/rce_reset_sync.sv",
      "rtl/rce_test_mux.sv",
      "rtl/rce_sync.sv",
      "rtl/rce_toggle_sync.sv",
      "rtl/rce_top.sv",
      "rtl/rce_writer.sv",
      "tb/rce_axi_memory.sv",
      "tb/rce_ahb_master.sv",
      "tb/rce_keyframe_check.sv",
      "tb/rce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=cases +case=plane,oblique_thin_wall,smallest_positive,result_order,norm_sweep +seed=2",
      "+test=cases +case=entry_surface,block_faces,corner_partial +seed=3",
      "+test=cases +case=frames,hash_buckets,x_corridor +seed=4 +reinsert=1",
      "+test=cases +case=random_scene,volume_edge,wide_angle +seed=5 +reinsert=1",
      "+test=axi +case=plane +seed=6",
      "+test=reset_core +case=plane +seed=7",
      "+test=reset_fabric +case=plane +seed=8",
      "+test=reset_both +case=plane +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_sweep,reset_start +case=reset_tile +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=cases +case=corner_pressure,unallocated_insert +dram=70,40,200,40 +seed=11",
      "+test=fill_sweep +case=lookup_race +seed=12"
    ],
    "instance": "dut.u_cluster0"
  },
  "spec": "doc/plan.rst",
  "model": "model/rce_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_cluster/config.mk",
    "sdc": [
      "constraints/rce_cluster.func.sdc",
      "constraints/rce_cluster.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

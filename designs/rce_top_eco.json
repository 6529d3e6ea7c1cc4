{
  "top": "rce_top",
  "files": [
    "build/eco/src/rtl/rce_pkg.sv",
    "build/eco/src/rtl/rce_arbiter.sv",
    "build/eco/src/rtl/rce_block_cache.sv",
    "build/eco/src/rtl/rce_clock_gate.sv",
    "build/eco/src/rtl/rce_cluster.sv",
    "build/eco/src/rtl/rce_control.sv",
    "build/eco/src/rtl/rce_fetch.sv",
    "build/eco/src/rtl/rce_fifo.sv",
    "build/eco/src/rtl/rce_first_set.sv",
    "build/eco/src/rtl/rce_hash.sv",
    "build/eco/src/rtl/rce_hash_arbiter.sv",
    "build/eco/src/rtl/rce_hash_bank.sv",
    "build/eco/src/rtl/rce_hash_clear.sv",
    "build/eco/src/rtl/rce_hash_fifo.sv",
    "build/eco/src/rtl/rce_hash_index.sv",
    "build/eco/src/rtl/rce_hash_insert.sv",
    "build/eco/src/rtl/rce_hash_queue.sv",
    "build/eco/src/rtl/rce_hash_response.sv",
    "build/eco/src/rtl/rce_hash_serve.sv",
    "build/eco/src/rtl/rce_keyframe_pipe.sv",
    "build/eco/src/rtl/rce_march.sv",
    "build/eco/src/rtl/rce_march_position.sv",
    "build/eco/src/rtl/rce_march_sched.sv",
    "build/eco/src/rtl/rce_march_step.sv",
    "build/eco/src/rtl/rce_miss_unit.sv",
    "build/eco/src/rtl/rce_queue.sv",
    "build/eco/src/rtl/rce_raygen.sv",
    "build/eco/src/rtl/rce_refine_divider.sv",
    "build/eco/src/rtl/rce_reset_ctrl.sv",
    "build/eco/src/rtl/rce_reset_sync.sv",
    "build/eco/src/rtl/rce_rf_32x46.sv",
    "build/eco/src/rtl/rce_sampler.sv",
    "build/eco/src/rtl/rce_sampler_lerp.sv",
    "build/eco/src/rtl/rce_sram_256x128.sv",
    "build/eco/src/rtl/rce_sync.sv",
    "build/eco/src/rtl/rce_tag_table.sv",
    "build/eco/src/rtl/rce_test_mux.sv",
    "build/eco/src/rtl/rce_toggle_sync.sv",
    "build/eco/src/rtl/rce_top.sv",
    "build/eco/src/rtl/rce_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_top_tb",
    "files": [
      "build/eco/src/tb/rce_axi_memory.sv",
      "build/eco/src/tb/rce_ahb_master.sv",
      "build/eco/src/tb/rce_keyframe_check.sv",
      "build/eco/src/tb/rce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +seed=1 +case_dir=build/eco/src/tests/cases",
      "+test=cases +case=plane,oblique_thin_wall,smallest_positive,result_order,norm_sweep +seed=2 +case_dir=build/eco/src/tests/cases",
      "+test=cases +case=entry_surface,block_faces,corner_partial,z_column +seed=3 +case_dir=build/eco/src/tests/cases",
      "+test=cases +case=frames,hash_buckets,x_corridor +seed=4 +reinsert=1 +case_dir=build/eco/src/tests/cases",
      "+test=cases +case=random_scene,volume_edge,wide_angle +seed=5 +reinsert=1 +case_dir=build/eco/src/tests/cases",
      "+test=axi +case=plane +seed=6 +case_dir=build/eco/src/tests/cases",
      "+test=reset_core +case=plane +seed=7 +case_dir=build/eco/src/tests/cases",
      "+test=reset_fabric +case=plane +seed=8 +case_dir=build/eco/src/tests/cases",
      "+test=reset_both +case=plane +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +case_dir=build/eco/src/tests/cases",
      "+test=reset_sweep,reset_start +case=reset_tile +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +case_dir=build/eco/src/tests/cases",
      "+test=cases +case=corner_pressure,unallocated_insert +dram=70,40,200,40 +seed=11 +case_dir=build/eco/src/tests/cases",
      "+test=fill_sweep +case=lookup_race +seed=12 +case_dir=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/rce_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "rce_cluster",
    "rce_hash"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_top/config.mk",
    "sdc": [
      "constraints/rce_top.func.sdc",
      "constraints/rce_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

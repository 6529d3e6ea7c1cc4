tb/models/fakeram_256x128.v
tb/models/fakeregfile_32x46.v
tb/models/ICGx1_ASAP7_75t_R.v
rtl/rce_pkg.sv
rtl/rce_block_cache.sv
rtl/rce_clock_gate.sv
rtl/rce_cluster.sv
rtl/rce_march.sv
rtl/rce_march_position.sv
rtl/rce_march_sched.sv
rtl/rce_march_step.sv
rtl/rce_miss_unit.sv
rtl/rce_queue.sv
rtl/rce_refine_divider.sv
rtl/rce_rf_32x46.sv
rtl/rce_sampler.sv
rtl/rce_sampler_lerp.sv
rtl/rce_sram_256x128.sv
rtl/rce_tag_table.sv
tests/reset_x/rce_cluster_reset_x.sv

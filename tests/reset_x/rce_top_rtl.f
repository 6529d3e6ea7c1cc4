tb/models/fakeram_256x128.v
tb/models/fakeregfile_32x46.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/INVx1_ASAP7_75t_R.v
tb/models/AO22x1_ASAP7_75t_R.v
rtl/rce_pkg.sv
rtl/rce_arbiter.sv
rtl/rce_block_cache.sv
rtl/rce_clock_gate.sv
rtl/rce_cluster.sv
rtl/rce_control.sv
rtl/rce_fetch.sv
rtl/rce_fifo.sv
rtl/rce_first_set.sv
rtl/rce_hash.sv
rtl/rce_hash_arbiter.sv
rtl/rce_hash_bank.sv
rtl/rce_hash_clear.sv
rtl/rce_hash_fifo.sv
rtl/rce_hash_index.sv
rtl/rce_hash_insert.sv
rtl/rce_hash_queue.sv
rtl/rce_hash_response.sv
rtl/rce_hash_serve.sv
rtl/rce_keyframe_pipe.sv
rtl/rce_march.sv
rtl/rce_march_position.sv
rtl/rce_march_sched.sv
rtl/rce_march_step.sv
rtl/rce_miss_unit.sv
rtl/rce_queue.sv
rtl/rce_raygen.sv
rtl/rce_refine_divider.sv
rtl/rce_reset_ctrl.sv
rtl/rce_reset_sync.sv
rtl/rce_rf_32x46.sv
rtl/rce_sampler.sv
rtl/rce_sampler_lerp.sv
rtl/rce_sram_256x128.sv
rtl/rce_sync.sv
rtl/rce_tag_table.sv
rtl/rce_test_mux.sv
rtl/rce_toggle_sync.sv
rtl/rce_top.sv
rtl/rce_writer.sv
tests/reset_x/rce_top_reset_x.sv

tb/models/fakeram_256x128.v
tb/models/fakeregfile_32x46.v
tb/models/ICGx1_ASAP7_75t_R.v
rtl/rce_pkg.sv
rtl/rce_clock_gate.sv
rtl/rce_sram_256x128.sv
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
tests/reset_x/rce_hash_reset_x.sv

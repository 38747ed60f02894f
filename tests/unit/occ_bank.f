--timescale 1ns/1ps
tests/models/clock_gate_cell.sv
rtl/occ_pkg.sv
rtl/occ_bank_pkg.sv
rtl/occ_clock_gate.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram7_64x256.sv
rtl/occ_version_ram.sv
rtl/occ_staging_ram.sv
rtl/occ_bank_op_queue.sv
rtl/occ_bank_lock_table.sv
rtl/occ_bank_versions.sv
rtl/occ_bank_result.sv
rtl/occ_bank_staging.sv
rtl/occ_bank_drain.sv
rtl/occ_bank_credits.sv
rtl/occ_bank.sv
tests/unit/occ_bank_tb.sv

--timescale 1ns/1ps
rtl/occ_pkg.sv
rtl/occ_bank_pkg.sv
rtl/occ_top_pkg.sv
rtl/occ_bank.sv
rtl/occ_bank_credits.sv
rtl/occ_bank_drain.sv
rtl/occ_bank_lock_table.sv
rtl/occ_bank_op_queue.sv
rtl/occ_bank_result.sv
rtl/occ_bank_staging.sv
rtl/occ_bank_versions.sv
rtl/occ_clock_gate.sv
rtl/occ_drain.sv
rtl/occ_event_counter.sv
rtl/occ_ingress.sv
rtl/occ_regport.sv
rtl/occ_regport_request.sv
rtl/occ_reset_sync.sv
rtl/occ_response.sv
rtl/occ_sequencer.sv
rtl/occ_spine.sv
rtl/occ_staging_ram.sv
rtl/occ_sync.sv
rtl/occ_validator.sv
rtl/occ_version_ram.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_128x64.sv
tests/models/clock_gate_cell.sv
tb/occ_model.sv
tb/occ_stimulus.sv
tb/occ_validator_tb.sv

rtl/ctu_pkg.sv
rtl/lib/ctu_bank_ram.sv
rtl/lib/ctu_clock_gate.sv
rtl/lib/ctu_clock_mux.sv
rtl/lib/ctu_reset_sync.sv
rtl/lib/ctu_schema_ram.sv
rtl/lib/ctu_sync.sv
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_128x64.v
rtl/slice/ctu_slice_pkg.sv
rtl/slice/ctu_bank_array.sv
rtl/slice/ctu_chunk_dispatch.sv
rtl/slice/ctu_field_table.sv
rtl/slice/ctu_input_buffer.sv
rtl/slice/ctu_lane.sv
rtl/slice/ctu_output_queue.sv
rtl/slice/ctu_pass_sequencer.sv
rtl/slice/ctu_read_engine.sv
rtl/top/ctu_apb.sv
rtl/top/ctu_control.sv
rtl/top/ctu_null_path.sv
rtl/top/ctu_output_merge.sv
rtl/top/ctu_output_skid.sv
rtl/top/ctu_receive_queue.sv
rtl/top/ctu_stream_in.sv
rtl/top/ctu_transposer.sv
rtl/ctu_slice.sv
rtl/scupper_ctu.sv
tb/cells/AO22x2_ASAP7_75t_L.v
tb/cells/ICGx1_ASAP7_75t_L.v
tb/cells/INVx2_ASAP7_75t_L.v
tb/ctu_tb.sv

rtl/dspc_pkg.sv
rtl/dspc.sv
rtl/dspc_agu.sv
rtl/dspc_async_fifo.sv
rtl/dspc_clock_gate.sv
rtl/dspc_enable_gate.sv
rtl/dspc_crossbar.sv
rtl/dspc_engine.sv
rtl/dspc_fft_control.sv
rtl/dspc_fir_control.sv
rtl/dspc_lane.sv
rtl/dspc_network.sv
rtl/dspc_reset_sync.sv
rtl/dspc_sequencer.sv
rtl/dspc_sram.sv
rtl/dspc_stream_in.sv
rtl/dspc_stream_out.sv
rtl/dspc_sync.sv
rtl/dspc_twiddle.sv
tb/fakeram_256x64.sv
tb/dspc_tb.sv
tb/dspc_gate_check.sv

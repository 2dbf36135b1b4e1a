# any_length lets a frame end after any number of groups and must fail
[tasks]
prove
any_length

[options]
prove: mode prove
prove: depth 5
any_length: mode bmc
any_length: depth 30

[engines]
smtbmc z3

[script]
~any_length: read_slang dsc_pkg.sv dsc_slice_encoder.sv dsc_bit_packer.sv dsc_rate_control.sv dsc_slice_coder.sv dsc_slice_mode_select.sv dsc_slice_predictor.sv dsc_slice_history.sv dsc_slice_line_buffer.sv dsc_rate_buffer_port.sv dsc_sram_256x32.sv dsc_sram_256x64.sv fakeram7_256x32.sv fakeram_256x64.sv dsc_clock_gate.sv icg_model.sv dsc_bit_packer_flush.sv --top dsc_bit_packer_flush --blackboxed-module dsc_slice_predictor --blackboxed-module dsc_slice_history --blackboxed-module dsc_slice_line_buffer --blackboxed-module dsc_sram_256x32 --blackboxed-module dsc_sram_256x64 --blackboxed-module dsc_rate_buffer_port
any_length: read_slang dsc_pkg.sv dsc_slice_encoder.sv dsc_bit_packer.sv dsc_rate_control.sv dsc_slice_coder.sv dsc_slice_mode_select.sv dsc_slice_predictor.sv dsc_slice_history.sv dsc_slice_line_buffer.sv dsc_rate_buffer_port.sv dsc_sram_256x32.sv dsc_sram_256x64.sv fakeram7_256x32.sv fakeram_256x64.sv dsc_clock_gate.sv icg_model.sv dsc_bit_packer_flush.sv --top dsc_bit_packer_flush -G FRAME_GROUPS=1 -G LEMMAS=0 --blackboxed-module dsc_slice_predictor --blackboxed-module dsc_slice_history --blackboxed-module dsc_slice_line_buffer --blackboxed-module dsc_sram_256x32 --blackboxed-module dsc_sram_256x64 --blackboxed-module dsc_rate_buffer_port
cutpoint -blackbox
prep -top dsc_bit_packer_flush
setundef -anyseq

[files]
rtl/dsc_pkg.sv
rtl/dsc_slice_encoder.sv
rtl/dsc_bit_packer.sv
rtl/dsc_rate_control.sv
rtl/dsc_slice_coder.sv
rtl/dsc_slice_mode_select.sv
rtl/dsc_slice_predictor.sv
rtl/dsc_slice_history.sv
rtl/dsc_slice_line_buffer.sv
rtl/dsc_rate_buffer_port.sv
rtl/dsc_clock_gate.sv
rtl/dsc_sram_256x32.sv
rtl/dsc_sram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
formal/icg_model.sv
formal/dsc_bit_packer_flush.sv

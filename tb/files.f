rtl/ffe_pkg.sv
rtl/ffe_sync.sv
rtl/ffe_clock_gate.sv
rtl/ffe_sram_256x128.sv
rtl/ffe_sram_256x64.sv
rtl/ffe_rf_64x64.sv
rtl/ffe_record.sv
rtl/ffe_hazard.sv
rtl/ffe_bank.sv
rtl/ffe_ingress.sv
rtl/ffe_assembler.sv
rtl/ffe_export.sv
rtl/ffe_counters.sv
rtl/ffe_apb.sv
rtl/ffe_cdc.sv
rtl/ffe.sv
models/fakeram_256x128.v
models/fakeram_256x64.v
models/fakeregfile_64x64.v
models/ICGx1_ASAP7_75t_R.v
tb/ffe_tb_pkg.sv
tb/ffe_tb.sv

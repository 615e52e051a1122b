$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/spi_target.sv
rtl/regfile.sv
tb/unit/spi_target_tb.sv

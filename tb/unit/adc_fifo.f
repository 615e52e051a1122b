$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_buffer.sv
rtl/clk_rst.sv
rtl/adc_fifo.sv
rtl/adc_if.sv
rtl/regfile.sv
tb/unit/adc_fifo_tb.sv

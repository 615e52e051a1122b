# Duckweed-DEMOD chip (pad ring and core, signed off flat): the specification's limits.
# Every figure below comes from the requirements; nothing here follows the implementation.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the 31,000-cell estimate

# Setup holds at the slow corner, hold at the fast one; the typical corner gives clock slew.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3                    # static drop per rail, of the slow-corner supply

[power]
corner = "slow_1p08V_125C"         # every requirement holds at the slow corner, the drop included

[routing]
top_layer = "TopMetal1"            # signals on Metal1 to Metal5 and TopMetal1
top_supply_layer = "TopMetal2"     # the grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                     # fill is part of the chip

# Clocks. Functional mode first; scan shift holds every domain to the 25 MHz shift clock.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 31.25                  # 32 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "out_clk*"                  # out_clk_int inside, out_clk forwarded: a quarter of the core clock
modes = ["func"]
period_ns = 34.04
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.26]

# Board timing, functional mode.
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_ns = [0.0, 12.0]             # of the 31.25 ns ADC clock period

[[timing.port]]
name = ["out_data*", "out_valid", "out_sop"]
modes = ["func"]
output_ns = [0.0, 15.0]            # of the 34 ns forwarded clock period

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]             # of the 50 ns SPI clock period

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]            # of the 25 ns half cycle

# Every pad: board loads up to 10 pF, driven by a mid-size driver.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput, from the bench's FIGURE lines.
[[goal]]
figure = "bench_cycles_per_sample"     # FIGURE cycles_per_sample: core cycles per aggregate complex sample, workload run
max = 7.3

[[goal]]
figure = "bench_max_search_cycles"     # FIGURE search_cycles: longest single-channel 256-point search
max = 1880

# Outline, set at RTL freeze: the core holds the frozen design's final cells and
# banks (1,042,164 and 1,200,819 um2) at 53 % utilization, keep-out included,
# a core of 2,057 um and, with the pad ring, a die of 2,820 um.
[[goal]]
figure = "die_area_um2"
max = 7952400                          # (2,820 um)^2

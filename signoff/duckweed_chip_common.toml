# Settings shared by the sign-off configurations of the flat chip.
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The front-end placeholder pads (sg13g2_IOPadAnalog) carry no digital signal;
# the kit's bidirectional pass-through model of that cell does not build in
# Verilator once the pad's net is present (see the model's header).
[sim]
models = ["tb/models/sg13g2_IOPadAnalog.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# The pad cells' views, by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan ports: timed on clk_core in the functional mode so that their first and
# last cells get hold repair, and at the 25 MHz shift clock in shift mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Output pads (sg13g2_IOPadOut16mA) drive the board's 10 pF, beyond the pad's
# Liberty max_capacitance (2.1 pF at the slow corner) but within its tables
# (15 pF).
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_irq/pad", "u_pad_lock/pad", "u_pad_scan_out_*/pad"]
reason = "board load of 10 pF on a 16 mA output pad, within the range of its timing tables (15 pF)"

# The MISO pad (sg13g2_IOPadTriOut16mA) adds its own pad pin (0.25 pF at the
# slow corner) to the board's 10 pF; its tables end at 10 pF.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad"]
reason = "tri-state 16 mA pad whose load, the board's 10 pF and its own pad pin, is 10.25 pF at the slow corner, beyond the 10 pF end of its timing tables; listed so that the board load is taken as the pad's (its Liberty max_capacitance is 2.2 pF at the slow corner) and held to its tables' range, and the pending rows of the capacitance check carry the miss"

# Scan is added by the flow after synthesis.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flip-flops and chains are inserted and stitched by the flow after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Crossings into clk_core and back, functional mode.
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core/u_adc_if/u_fifo/wr_gray", "u_core/u_adc_if/u_fifo/wr_bin[4]", "u_core/u_adc_if/u_fifo/rd_gray",
        "u_core/u_adc_if/overflow_toggle", "u_core/u_spi_target/request_toggle", "u_core/u_spi_target/ack_toggle",
        "spi_cs_n"]
reason = """Gray pointers of the ADC FIFO, the overflow toggle, the SPI request and acknowledge toggles and chip
select; the Gray pointer's top bit equals the binary count's, and synthesis keeps one register for both"""

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_core/u_adc_if/u_fifo/memory", "u_core/u_spi_target/held_*", "u_core/u_spi_target/read_hold"]
reason = "FIFO words read after their pointer crossed; SPI fields held until the next request or acknowledge"

# The SPI target's registers are cleared by rst_n directly. spi_sclk does not
# run while rst_n rises: the interface requires 60 ns from the release to the
# first SCLK edge, so no synchroniser is needed.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core/u_spi_target/*"]
reason = "asynchronous clear of the SPI target; SCLK is stopped at release (SPI reset recovery of 60 ns)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core/u_regfile/adc_soft_reset_req"]
reason = """chip reset and the ADC soft reset (CONTROL register), asserted asynchronously and released through a
synchroniser in each domain"""

# The kit's extra rule decks are left out, as at a release of a design over
# 10,000 cells. On this die two of them (the flat NWell and latch-up decks) ran
# for over 96 minutes on one core each without finishing (signoff-4), while the
# other four found nothing; the main, density, well and back-end decks run.
# A run of the DRC check alone with them on the final layout passed in
# 136 minutes.
#
# The kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than
# 5.0 um over a parallel run of more than 50 um) is judged by the project's
# own deck: the kit's deck finds no pair of two wide lines (the case layouts of
# tests/cases/topmetal2_space.txt, run by make topmetal2-cases).
[decks]
extra_rules = false
own = ["signoff/decks/topmetal2_space.drc"]

Duckweed-DEMOD interface
========================

This is what is seen at the chip's ports and registers. It is complete enough
to verify the chip from.

Ports
-----

==============  ====  =====  ============  ==========================================
port            dir   width  clock         function
==============  ====  =====  ============  ==========================================
clk_core        in    1      -             core clock, 117.5 MHz
rst_n           in    1      async         chip reset, active low
test_mode       in    1      static        1 selects scan clocking and resets
scan_en         in    1      clk_core      scan shift enable
scan_in         in    8      clk_core      scan chain inputs
scan_out        out   8      clk_core      scan chain outputs
adc_clk         in    1      -             ADC clock, 32 MHz
adc_data        in    12     adc_clk       ADC word, two's complement
adc_frame       in    1      adc_clk       high with the first word of a frame
spi_sclk        in    1      -             SPI clock, mode 0, up to 20 MHz
spi_cs_n        in    1      spi_sclk      SPI chip select, active low
spi_mosi        in    1      spi_sclk      SPI data in
spi_miso        out   1      spi_sclk      SPI data out, released while deselected
out_clk         out   1      -             forwarded output clock, clk_core / 4
out_data        out   8      out_clk       soft-decision byte
out_valid       out   1      out_clk       out_data holds a byte
out_sop         out   1      out_clk       first byte of a packet
irq             out   1      async         interrupt, active high
lock            out   1      async         the detector is locked
==============  ====  =====  ============  ==========================================

Pads
----

Every signal port has its own pad cell: ``sg13g2_IOPadIn`` for inputs,
``sg13g2_IOPadOut16mA`` for outputs and ``sg13g2_IOPadTriOut16mA`` for
``spi_miso``. A pad instance is named after its port (``u_pad_rst_n``) and bit
(``u_pad_adc_data_3``). The supply pads and the three front-end placeholders
(``sg13g2_IOPadAnalog``, connected to nothing) are named by side and order
(``u_pad_w_vdd0``, ``u_pad_s_frontend2``); their supply pins are joined by the
flow, not in the RTL.

=====  =================================================  ==========================
side   signal pads                                        other pads
=====  =================================================  ==========================
west   adc_data[11:0], adc_frame, adc_clk                 2 VDD, 1 VSS, 1 IOVDD,
                                                          1 IOVSS
east   out_data[7:0], out_valid, out_sop, out_clk,        1 VDD, 1 VSS, 1 IOVDD,
       spi_sclk, spi_cs_n, spi_mosi, spi_miso             1 IOVSS
north  clk_core, rst_n, test_mode, scan_en, irq, lock,    1 VDD, 2 VSS, 1 IOVDD,
       scan_out[7:0]                                      1 IOVSS
south  scan_in[7:0]                                       2 VDD, 2 VSS, 2 IOVDD,
                                                          2 IOVSS, 3 front-end
                                                          placeholders
=====  =================================================  ==========================

ADC bus
-------

The ADC launches a word on each rising edge of adc_clk; the chip captures it
on the falling edge. A frame is 16 words: channel 0 I, channel 0 Q, channel 1
I, and so on to channel 7 Q. ``adc_frame`` is high with the first word. The
data is valid from 12 ns after the rising edge to the next rising edge.
adc_clk must be high for at least 15.6 ns, because the words are captured on
its falling edge.

The chip checks the framing as it reads the words on the core clock. Words
before the first strobe after a reset are discarded without a frame error. A
strobe inside a frame ends that frame and starts a new one; a 17th word without
a strobe starts a stretch that is discarded up to the next strobe; the 16 words
before it are a frame and are processed. Either case sets STATUS[2] once, and
the broken frame is not processed. If the ADC delivers words faster than the
core clock can take them, the chip stops storing words until the next strobe
and sets STATUS[0]; the frame that was cut also sets STATUS[2]. At the rated
clocks neither happens.

Output bus
----------

Each decided symbol leaves as a packet of two bytes on consecutive out_clk
cycles:

=============  =========  =======  ==========
out_clk cycle  out_valid  out_sop  out_data
=============  =========  =======  ==========
first          1          1        soft_I
second         1          0        soft_Q
idle           0          0        0
=============  =========  =======  ==========

Soft values are two's complement in -127 to 127; a positive value favours bit
0. Packets may follow each other without an idle cycle. Up to four decided
symbols wait in the chip; a packet takes two out_clk cycles and a symbol is
decided once per block, so none is lost at the rated clocks.

The receiver captures ``out_data``, ``out_valid`` and ``out_sop`` on the
rising edge of ``out_clk``. ``out_clk`` is the core clock divided by 4, high
for two core cycles and low for two. The chip changes its outputs one core
cycle (8.51 ns) after a rising edge of ``out_clk``, through the same pad type,
so they are stable from 8.51 ns after one rising edge to the next one,
whatever the loads on the pins.

SPI
---

Mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge. Bits go most
significant first. A frame starts with ``spi_cs_n`` falling and begins with a
command byte: bit 7 is 1 for a read, bits 6 to 0 are the register address.

* Write: command, then 16 data bits. The 24th rising edge issues the write,
  and the register takes the new value within 5 core cycles (43 ns).
* Read: command, then a turnaround byte (8 clocks), then 16 data bits on
  ``spi_miso``. The 8th rising edge issues the read, and the register is
  sampled within 5 core cycles of it.

The edges of a read frame, numbered from ``spi_cs_n`` falling::

   spi_cs_n  ""|______________________________________________|""
   spi_sclk  ____|"|_|"|_ .. _|"|_|"|_ .. _|"|_|"|_ .. _|"|_______
   edge          1   2        8   9        16  17       32
   spi_mosi   c7  c6  ..   c0   (ignored)
   spi_miso  Z  0   0   ..   0   0   ..   0  d15 d14 .. d0   Z

====================  ===============================  ===============================
SCLK edge             write frame                      read frame
====================  ===============================  ===============================
rising 1 to 8         command bits 7 to 0 sampled      command bits 7 to 0 sampled
rising 8                                               read issued
rising 9 to 24        data bits 15 to 0 sampled        ``spi_mosi`` ignored
rising 24             write issued
falling 16 to 31                                       ``spi_miso`` takes data bits
                                                       15 to 0
rising 17 to 32                                        the master samples data bits
                                                       15 to 0
====================  ===============================  ===============================

``spi_miso`` is low in every other bit of a frame, write frames included. A
frame performs exactly one access. A frame that ends (``spi_cs_n`` rising)
before its last bit has no effect, and clocks after the last bit of a complete
frame are ignored. ``spi_miso`` is driven only while ``spi_cs_n`` is low and
``rst_n`` is high; otherwise the pad is in high impedance.

==================================================  ================  ======================
timing                                              value             note
==================================================  ================  ======================
``spi_sclk`` period                                 50 ns min         high and low 25 ns min
                                                                      each
``spi_mosi`` and ``spi_cs_n`` valid after the       20 ns max         input delay
falling edge of ``spi_sclk`` that launches them
``spi_mosi`` held after the rising edge that        until the next
samples it                                          falling edge
``spi_cs_n`` falling to the first rising edge       25 ns min
last falling edge to ``spi_cs_n`` rising            0 ns min          may rise with it
``spi_cs_n`` high between frames                    50 ns min
``rst_n`` rising to ``spi_cs_n`` falling            60 ns min         reset recovery
``spi_miso`` valid after the falling edge of        15 ns max         at 10 pF; the master
``spi_sclk``                                                          samples 25 ns later
==================================================  ================  ======================

The SPI port has a reset recovery time. Its core side leaves reset on the
sixth rising edge of ``clk_core`` after ``rst_n`` rises, at most 6 core cycles
(51 ns) later, and a frame whose ``spi_cs_n`` falls before that edge is
ignored. With a margin for the clock phase, the first frame after ``rst_n``
may start 60 ns after it rises.

The SCLK side and the core side of the SPI target exchange a request toggle
and an acknowledge toggle, each through a two-stage synchroniser, with the
command, address and data held beside them. The read data reaches
``spi_miso`` only if the acknowledge has passed the SCLK side's synchroniser by
the 16th rising edge, and a late answer reads as 0. The acknowledge arrives at
most four core cycles after the 8th rising edge and must precede the 15th, so
a 20 MHz read is answered for every core clock period up to 87 ns, well above
the 40 ns of scan shift. A slower core clock answers some reads and not
others. The unit bench ``spi_target`` steps the core clock period from 40 to
130 ns by 0.7 ns with two reads at each, checks that every read returns its
register or 0, and prints the slowest period at which some read was answered
(111.4 ns), which is not a bound for every read.

Resets
------

Every reset is asserted asynchronously and released through a two-stage
synchroniser in each clock domain that it reaches. The SPI shift logic is the
exception: it is reset by ``rst_n`` directly, because ``spi_sclk`` does not run
while ``rst_n`` is released.

=======================  =============  ====================================  ===================================
reset                    length         logic reset                           seen at the ports
=======================  =============  ====================================  ===================================
``rst_n`` low            140 ns min     everything                            outputs low, ``out_clk`` low,
                                                                              ``spi_miso`` in high impedance,
                                                                              ADC words and SPI frames ignored,
                                                                              registers at their reset values
core datapath reset,     16 core        dechirp, bank array, search, lanes,   ``out_valid`` low at once (a
CONTROL[0]               cycles         detector, output FIFO and output      packet in progress is cut), ADC
                         (136 ns)       registers                             frames dropped and counted in
                                                                              FRAMES_DROPPED, ``lock`` low,
                                                                              ``out_clk`` keeps running;
                                                                              registers kept
ADC interface reset,     16 core        ADC capture, both sides of the FIFO,  ADC words lost and not counted;
CONTROL[1]               cycles         frame alignment                       no frame error for the frame that
                         (136 ns)                                             was cut
``spi_cs_n`` high        50 ns min      SPI bit counter and shift registers   the frame ends
=======================  =============  ====================================  ===================================

The 140 ns of ``rst_n`` give every clock that runs during the reset at least
four edges in it (the slowest is adc_clk at 31.25 ns); ``out_clk`` stops low
while ``rst_n`` is low. The 16 core cycles of a soft reset give adc_clk at
least four edges. Writing 1 again to a CONTROL bit while its reset runs
starts the 16 cycles again. With both CONTROL bits written together, the frame
that both resets cut may or may not be counted in FRAMES_DROPPED. In test mode
the soft resets are masked, and every domain's reset follows ``rst_n`` without
a synchroniser.

After a reset ends, each clock domain leaves reset and its port takes or
drives its first transfer in the cycles given in the specification, section
Resets. At the ports this means:

* ``rst_n``: ``out_clk`` first rises on the third rising edge of ``clk_core``
  after ``rst_n`` rises, and ``out_valid`` is low at each rising edge of
  ``out_clk`` before the fourth. An SPI frame is performed if its ``spi_cs_n``
  falls after the sixth rising edge of ``clk_core``, so a board that starts
  its first frame 60 ns after ``rst_n`` rises is served whatever the clock
  phase. A frame in progress when ``rst_n`` falls is lost, and one in progress
  when ``rst_n`` rises, or whose ``spi_cs_n`` falls before the sixth edge, is
  ignored. The first ADC frame taken is the first whose strobe word is
  launched on or after the second rising edge of ``adc_clk`` after ``rst_n``
  rises; a frame launched from the first edge is lost. A board that starts on
  the third edge is served even when ``rst_n`` rises close to an ``adc_clk``
  edge.
* Core datapath reset: a frame is passed to the dechirp whole if its strobe
  word is written into the FIFO after the reset ends. At the rated clocks this
  holds for every frame whose strobe word is launched on the last rising edge
  of ``adc_clk`` before the end of the 16 core cycles or later; the boundary
  moves by up to one core cycle with the phase of the two clocks. A frame
  launched earlier that was not wholly read before the reset began is dropped
  and counted once in FRAMES_DROPPED.
* ADC interface reset: the first frame taken is the first whose strobe word is
  launched on or after the second rising edge of ``adc_clk`` after the reset
  ends, as after ``rst_n``. The frame that was cut is not reported as a frame
  error, and no frame is counted in FRAMES_DROPPED.

Registers
---------

Registers are 16 bits. Unlisted bits read as 0. Unlisted addresses read as 0
and ignore writes. Writes to read-only registers are ignored. The reset column
gives the value after ``rst_n``; a soft reset changes no register, but
SYMBOLS, DOPPLER and STATUS[4] follow the core datapath and return to 0 with
it.

=======  ==============  ======  =======  ============================================
address  name            access  reset    content
=======  ==============  ======  =======  ============================================
0x00     ID              RO      0xD3ED   chip identifier
0x01     CONTROL         WO      0        [0] core datapath reset, [1] ADC interface
                                          reset; writing 1 starts a 16-cycle reset,
                                          reads as 0
0x02     STATUS          R/W1C   0        [0] ADC overflow, [1] pipeline overrun,
                                          [2] ADC frame error, [3] lock change;
                                          [4] lock (live, read only)
0x03     IRQ_ENABLE      RW      0        [3:0] enables for STATUS[3:0]
0x04     THRESHOLD       RW      0x0100   pick threshold on ``magn``, read by each
                                          search at its start
0x05     SOFT_SHIFT      RW      20       [5:0] soft-decision shift, read by each
                                          decision in its cycle
0x06     DOPPLER_SHIFT   RW      8        [4:0] Doppler loop gain shift, read by
                                          each decision in its cycle
0x07     SEARCH_MAX      RO/WC   0        longest search in core cycles; any write
                                          clears it
0x08     FRAMES_DROPPED  RO/WC   0        ADC frames dropped by the core datapath
                                          reset (saturating at 0xFFFF); any write
                                          clears it
0x09     DOPPLER         RO      0        dop_inc[23:8], live
0x0A     SYMBOLS         RO      0        symbols sent as packets, modulo 2^16
=======  ==============  ======  =======  ============================================

STATUS[3:0] are sticky: each is set by its event and cleared by writing 1 to
it. STATUS[3] is set by every change of ``lock``, rising or falling. ``irq``
is high while any STATUS bit [3:0] and its enable are both set; it follows
them one core cycle later.

Where requests meet
-------------------

* A STATUS bit written with 1 in the cycle in which its event occurs stays
  set: the event wins.
* A write to SEARCH_MAX or FRAMES_DROPPED in the cycle in which the core
  updates it: the core's update wins. The clear takes effect first and the
  update is applied to the cleared register, so FRAMES_DROPPED reads 1 and
  SEARCH_MAX the cycles of the search that just ended.
* Two SPI frames: the accesses are performed in the order of the frames. A
  read that follows a write in the next frame returns the written value.
* Two requesters never meet on one bank in one cycle: the access rule gives
  each cycle of each bank to exactly one requester.
* A lane reading a word that the input writer writes in the same block period:
  the lanes read slots ``n - 1`` and ``n`` while the writer fills slot
  ``n + 1``, so they never meet on one word while the pipeline keeps up. After a
  pipeline overrun the order is free and the data may be either.
* SPI or ADC traffic during a reset: ignored. An SPI frame started during
  ``rst_n`` or before the SPI reset recovery time has no effect; ADC frames
  during an ADC interface reset are lost, and during a core datapath reset are
  dropped and counted in FRAMES_DROPPED.
  A frame that meets the core datapath reset for even one word is dropped
  whole.

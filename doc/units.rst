Units and their ports
=====================

The core (``duckweed_core``) is one module per unit, connected as below. All
units except the SPI shift logic, the ADC capture side and the output registers
run on the core clock. Parameters come from ``duckweed_pkg``:
``N_LANES = 1``, ``BANK_LATENCY = 5``, ``NUM_REQ = 2 + N_LANES``,
``NUM_WRITERS = 2`` and ``FIRST_READER = 1``.

Unless stated otherwise, every port is active high, every pulse lasts one
core cycle, ``clk`` is the unit's (possibly gated) core clock and ``rst_n`` its
active-low asynchronous reset.

Bank requester port
-------------------

Each requester (W = 0, S = 1, L0 = 2, L1 = 3, ...) drives these signals
straight from its R0 flip-flops, and receives the return data. Only the
writers (W and S, indices below ``NUM_WRITERS``) have ``req_write``,
``req_wdata`` and ``req_wmask``, and only the readers (S and the lanes, indices
from ``FIRST_READER``) have ``rdata`` and ``rdata_valid``:

==================  ===  =====  ==============================================
signal              dir  width  meaning
==================  ===  =====  ==============================================
req_valid           out  1      R0 holds a request this cycle
req_write           out  1      write (else read)
req_bank            out  3      bank
req_addr            out  9      word address
req_wdata           out  64     write data
req_wmask           out  2      halves written: [0] bits 31:0, [1] bits 63:32
rdata               in   64     return data, valid in cycle R0 + 4
rdata_valid         in   1      high in the cycle R0 + 4 after a read
slot_cycle          in   3      the access-rule counter ``t`` in this cycle
==================  ===  =====  ==============================================

The requester registers ``rdata`` at the end of the cycle in which
``rdata_valid`` is high (its X5 register). A requester that registers a request
into R0 at the end of cycle ``t - 1`` must check the access rule with
``t = slot_cycle + 1``.

bank_array
----------

Ports: ``clk``, ``rst_n``, ``slot_cycle`` (out), and the requester port above
as packed arrays over the requesters that have each signal:
``req_valid[NUM_REQ-1:0]``, ``req_bank[NUM_REQ-1:0][2:0]``,
``req_addr[NUM_REQ-1:0][8:0]``, ``req_write[NUM_WRITERS-1:0]``,
``req_wdata[NUM_WRITERS-1:0][63:0]``, ``req_wmask[NUM_WRITERS-1:0][1:0]``,
``rdata[NUM_REQ-1:FIRST_READER][63:0]`` and
``rdata_valid[NUM_REQ-1:FIRST_READER]``.

Inside: the spine register S1 (one copy for each bank column, holding every
requester's request that targets that column, with write data for the writers
only), per-bank request select into B2 in the bank wrapper (``bank_wrapper``:
B2, macro, D4, ties), and per reader an 8:1 return select from the eight D4
registers, steered by the bank of the read issued four cycles earlier.
Assertions: at most one request per bank per cycle; W requests only writes;
every read returns exactly ``BANK_LATENCY`` cycles after R0.

dechirp
-------

==================  ===  =====  ==============================================
signal              dir  width  meaning
==================  ===  =====  ==============================================
sample_valid        in   1      complex sample from adc_if
sample_channel      in   3      its channel
sample_i            in   12     I
sample_q            in   12     Q
corr_valid          in   1      pulse: a correction for the next boundary
corr_drop           in   8      frames to drop at that boundary (0 to 255)
corr_repeat         in   1      repeat one frame at that boundary
dop_inc             in   24     Doppler increment, taken at each boundary
block_done          out  1      pulse: every word of a block is in its bank
block_slot          out  2      slot of that block (block number mod 3)
block_corr          out  2      signed: the correction applied at its start
                                (+1 drop of one frame, -1 repeat, 0 none or a
                                slip of more than one frame)
W requester port    out         index 0
==================  ===  =====  ==============================================

A frame is complete when the sample of channel 7 arrives. ``k`` advances on
each complete frame. The dechirped samples of a frame are held in per-channel
pair registers; when the odd sample of the pair is complete, the frame's eight
words go into eight per-channel word registers, which W drains in its
access-rule cycles. One word a channel is enough: a channel's words are at
least one frame apart and W reaches each bank every 8 cycles. The one
exception is a frame cut by an early strobe. It never reaches channel 7, so
``k`` stays and the next frame writes the same addresses again; its word
replaces a pending word of the same address, which the assertion
``word_overflow`` allows. The last frame of each block is kept raw, for a
repeat.

search
------

==================  ===  =====  ==============================================
signal              dir  width  meaning
==================  ===  =====  ==============================================
start               in   1      pulse
channel             in   3      bank to search
slot                in   2      history slot of the block
acquire             in   1      pick over all 256 bins
threshold           in   16     pick threshold on ``magn``
busy                out  1      from start to done
done                out  1      pulse
cycles              out  16     cycles from start to done (held)
pick_valid          out  N      per pick, strongest first (held)
pick_bin            out  8      bin of each of the N picks
pick_mag            out  17     magnitude of each of the N picks
S requester port    out         index 1
==================  ===  =====  ==============================================

The search uses every owner cycle of its bank.

path_lane
---------

Parameter ``LANE`` (0 to ``N_LANES - 1``).

==================  ===  =====  ==============================================
signal              dir  width  meaning
==================  ===  =====  ==============================================
start               in   1      pulse
channel             in   3      bank
slot_prev           in   2      slot of block n - 1
slot_cur            in   2      slot of block n
valid               in   1      the lane has a held delay
delay               in   8      held delay d (frame of block n)
corr                in   2      signed s at the start of block n
busy                out  1
done                out  1      pulse
out_valid           out  1      held: the result is from a valid delay
y_i, y_q            out  16     sat_16(Y >>> 8), held
L requester port    out         index 2 + LANE
==================  ===  =====  ==============================================

A lane without a valid delay makes no request and signals done in the cycle
after start, with zero outputs.

detector
--------

The detector holds the block sequencer, the held delays and references, the
combiner, the loops and lock.

==================  ===  =====  ==============================================
signal              dir  width  meaning
==================  ===  =====  ==============================================
block_done          in   1      from dechirp
block_slot          in   2
block_corr          in   2
search_*            out         start, channel, slot, acquire to search
search_done         in   1      and cycles, picks from search
lane_*              out         start, channel, slots, valid, delay, corr
lane_done           in   N      and outputs from each lane
corr_valid          out  1      to dechirp
corr_drop           out  8
corr_repeat         out  1
dop_inc             out  24
decision_valid      out  1      pulse
soft_i, soft_q      out  8
lock                out  1
overrun             out  1      pulse
busy                out  1      for its clock gate
soft_shift          in   6      configuration
dop_shift           in   5      configuration
==================  ===  =====  ==============================================

The symbol alignment check and the return to acquisition on loss of timing
(specification, section Acquisition and tracking) are internal to the
detector. ``detector_loops`` takes from the combiner each lane slot's
decision quadrant of this block and the one before (``quadrant``,
``previous_quadrant`` and their valid bits), and from the sequencer
``clear_tracking``, which clears its counts with the held delays. From the
held-delay update (``detector_delays``) it takes ``early_pick``, set when a
tracking search picked a bin from 242 on, which is never held, and
``early_bin``, the latest such bin of that search. It keeps the latest of
these bins over the block's searches and compares it with ``dmin``: a pick
more than 225 bins after ``dmin`` marks an arrival before the origin, which
keeps lock low and counts towards a loss of timing. It gives the sequencer
``timing_lost``, after which the next block is an acquisition block.

adc_if
------

Write side on ``adc_clk`` (captured on the falling edge), read side on the
core clock. The read side pairs I and Q, counts words in a frame and presents
``sample_valid``, ``sample_channel``, ``sample_i``, ``sample_q``. A frame
strobe at a word count other than 0, or a word count of 16 without a strobe,
discards the words up to the next strobe and pulses ``frame_error``. On a full
FIFO the write side stops writing until the next strobe and pulses
``overflow`` (synchronised to the core clock). Input ``sink_ready`` low (the
core datapath in reset) drops complete frames and pulses ``frame_dropped``.

out_if
------

Core side: ``decision_valid``, ``soft_i``, ``soft_q`` into a FIFO of 4
decisions. Output side on ``out_clk_int``: each decision leaves as two bytes,
soft_I with ``out_sop`` and then soft_Q, each with ``out_valid``. The output
registers are clocked by out_clk_int; ``out_clk`` is forwarded by clk_rst.

spi_target and regfile
----------------------

spi_target runs on spi_sclk with the core-side handshake registers on the
core clock. It presents to regfile ``reg_write`` and ``reg_read`` pulses with
``reg_addr[6:0]`` and ``reg_wdata[15:0]``, and takes ``reg_rdata[15:0]`` in
the cycle of ``reg_read``. regfile holds configuration and status, drives
``irq``, and gives the soft-reset requests to clk_rst.

clk_rst
-------

Test clock multiplexers (``clock_mux`` wrapper), the divide-by-4 with its two
phase registers, reset synchronisers (``reset_sync`` wrapper) for clk_core,
adc_clk and out_clk_int, and the soft-reset masking in test mode. Clock gates
(``clock_gate`` wrapper around sg13g2_slgcp_1) and synchronisers
(``sync_2ff``) are used by the units.

Size
----

The first estimate gave each unit a cell count, 28,600 in all at
``N_LANES = 1``. The measured counts below come from the synthesis report of
rebuild-2 (``synth_stat.txt`` of stamp ``synth-8e156b56``, RTL ``f736f7b``, the
netlist of route-2), which keeps every module. Each unit is counted with its
submodules and its clock gate. The banks and pads are left out, and the 3,687
buffers that ABC inserts, which the floorplan removes, are included.

======================  ==========  ========  =================================================
unit                    estimate    measured  largest parts (measured)
======================  ==========  ========  =================================================
clk_rst                 150         49        5 reset synchronisers, 4 test clock muxes
adc_if                  700         1,506     FIFO 1,323 with its synchronisers
dechirp                 3,000       10,243    rotator 3,579, input writer 3,390 (944
                                              flip-flops), sine table 1,438
bank_array              4,000       8,591     crossbar 5,415, eight bank wrappers of 397
                                              (B2, D4 and ties)
search                  8,500       18,794    complex multiplier 7,540, picker 3,911,
                                              butterfly 2,157, twiddle sine table 1,438
path_lane (one)         4,300       7,127     mixer 3,722, sine table 1,354
detector                5,500       8,851     combiner 3,280 and its multiplier 2,023,
                                              loops 1,878, held delays 1,319
out_if                  600         399
spi_target and regfile  1,800       952
core glue               -           16
total                   28,600      56,528
======================  ==========  ========  =================================================

Most of the difference is arithmetic. The kit's library has no full-adder or
half-adder cell, so every adder and multiplier bit maps to several two-input
gates. The four modules that hold the multipliers (the search's complex
multiplier, the dechirp rotator, the lane mixer and the detector's multiplier)
take 16,864 cells, more than half of the first estimate, and the design holds
4,781 XOR and XNOR gates. The three sine tables are constant ROMs mapped to
gates, two quarter-wave ROMs of 257 13-bit entries and a select each, and take
4,230 cells. The 6,674 flip-flops, each with an asynchronous reset and each
swapped one for one for its scan twin at the floorplan, and the ABC buffers
make up most of the rest. Only the clock and reset logic, the output interface
and the SPI target with its registers came out below their estimates.

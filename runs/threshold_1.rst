threshold-1: noise-only blocks against THRESHOLD 0x0100
=======================================================

Run: ``python3 model/noise_floor.py --levels 60 70 80 85 90 95 100 105 110 120
--seeds 40 --blocks 100 --jobs 4`` at commit ``9721e8b`` (N_LANES = 1), 3
minutes on four processes.

Loss of signal needs four consecutive searched blocks of tracking without a
pick on any channel. We wanted to know up to which noise level THRESHOLD
0x0100 still gives that, so that the detector leaves tracking within four
blocks of the transmitter stopping. The model notes gave about 50 rms per
component and block peaks up to about 170 for noise of 100 to 120 LSB, with
256 five standard deviations above. Measured with the search arithmetic, the
noise is higher and its block maxima reach 256 from about 90 LSB on.

Method
------

Each stream is the channel simulator's noise alone: white Gaussian noise of
the given rms on every ADC component, rounded to 12 bits, and no arrival.
Every level has 40 streams (seeds 1000 to 1039) of 100 blocks, 4,000 blocks
of 8 channels. Each block of each channel goes through the bit-exact dechirp
at zero Doppler, the four FFT stages with block-floating scaling
(``magn = mag >> (8 - e)``) and the peak picker as a search of tracking (bins
0 to 239, THRESHOLD 256), all from ``model/arith.py``. Whether a block gives a
pick does not depend on the number of lanes, because the first peak of the
list is always taken.

The script prints, per level: the rms of ``magn`` per component,
``sqrt(mean(magn^2) / 2)`` over every bin; the largest ``magn`` of a block
over the 8 channels and bins 0 to 239 (mean, 5th and 95th percentile); the
blocks with a pick on any channel; the expected number of blocks up to the
fourth consecutive pick-free one, ``(1 - q^4) / ((1 - q) q^4)`` with ``q``
the share of pick-free blocks; and the same count measured along the 4,000
blocks, restarting after each run of four (mean, and the number of runs).

::

   threshold 256 (0x0100), 1 lane(s), 40 streams of 100 blocks per level, seeds 1000 to 1039
    noise    blocks   magn rms   max mean     max 5%    max 95%   pick blocks   expected      measured
       60      4000       32.3      131.5        117        151      0   0.0%       4.00   4.00 (1000)
       70      4000       37.7      153.4        137        176      0   0.0%       4.00   4.00 (1000)
       80      4000       43.1      175.4        157        201      0   0.0%       4.00   4.00 (1000)
       85      4000       45.9      186.4        166        214      0   0.0%       4.00   4.00 (1000)
       90      4000       48.6      197.4        176        227      5   0.1%       4.01    4.01 (997)
       95      4000       51.3      208.4        186        239     41   1.0%       4.10    4.10 (974)
      100      4000       54.0      219.4        196        252    145   3.6%       4.39    4.38 (912)
      105      4000       56.7      230.4        206        264    392   9.8%       5.21    5.20 (769)
      110      4000       59.4      241.4        215        277    834  20.8%       7.42    7.44 (536)
      120      4000       64.9      263.4        235        302   2393  59.8%      62.49    76.73 (52)

Figures
-------

=============  ==============  ================  ================  ================
noise, LSB     ``magn`` rms    largest ``magn``  blocks with a     blocks to
rms per        per component   of a block,       pick              acquisition,
component                      mean                                expected
=============  ==============  ================  ================  ================
80             43.1            175               0 of 4,000        4.00
85             45.9            186               0 of 4,000        4.00
90             48.6            197               5 of 4,000        4.01
100            54.0            219               145 (3.6 %)       4.39
110            59.4            241               834 (20.8 %)      7.42
120            64.9            263               2,393 (59.8 %)    62.5
=============  ==============  ================  ================  ================

The rms of ``magn`` grows as 0.54 times the noise: the dechirp gains
8191 / 1024, the 256-point sum 16 in rms, the normalisation divides by 256,
and ``max + min / 2`` reads about 8 % above the true magnitude. THRESHOLD
0x0100 therefore returns the detector to acquisition within four blocks for
noise up to about 90 LSB rms per component. At the 120 LSB of the workload
case most noise-only blocks give a pick, and the detector would stay in
tracking for 62 blocks on average (77 along the sequence, over 52 runs). The register defaults of the model
notes now give these figures.

Not checked
-----------

* The detector's own loss-of-signal count, in the model's sequencer or in the
  RTL, was not run on these streams. The expected counts assume independent
  blocks, which noise-only blocks of disjoint samples are; the counts measured
  along the sequence agree with them within their spread.
* The case of a transmitter that stops while the detector tracks (held
  delays, lock high, lanes deciding on noise) was not simulated.
* Only white noise at zero Doppler and the cases' front-end gain; a Doppler
  increment only rotates the noise, but was not run.

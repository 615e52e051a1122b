threshold-3: noise-only blocks against THRESHOLD 0x0100, every bin of tracking
==============================================================================

Run: ``python3 model/noise_floor.py --levels 60 70 80 85 90 95 100 105 110 120
--seeds 40 --blocks 100 --jobs 4``, on commit ``dac2f92``, whose model is that
of ``e79032d`` (N_LANES = 1), 2 min 25 s on four processes.

Since ``e79032d`` every bin is eligible in a search of tracking, as in
acquisition, and picks at bins 0 to 241 are held (specification, section
"Datapath arithmetic", peak picking). The script's block maximum covers all
256 bins since the same commit, and its picks come from the model's picker.
The streams, seeds and method are threshold-1's and threshold-2's.

::

   threshold 256 (0x0100), 1 lane(s), 40 streams of 100 blocks per level, seeds 1000 to 1039
    noise    blocks   magn rms   max mean     max 5%    max 95%   pick blocks   expected      measured
       60      4000       32.3      131.9        118        151      0   0.0%       4.00   4.00 (1000)
       70      4000       37.7      153.9        138        176      0   0.0%       4.00   4.00 (1000)
       80      4000       43.1      176.0        157        202      0   0.0%       4.00   4.00 (1000)
       85      4000       45.9      187.0        167        214      0   0.0%       4.00   4.00 (1000)
       90      4000       48.6      198.1        177        227      5   0.1%       4.01    4.01 (997)
       95      4000       51.3      209.1        187        240     42   1.1%       4.11    4.11 (973)
      100      4000       54.0      220.1        197        252    152   3.8%       4.41    4.41 (906)
      105      4000       56.7      231.2        207        265    405  10.1%       5.26    5.27 (759)
      110      4000       59.4      242.2        217        278    871  21.8%       7.67    7.72 (517)
      120      4000       64.9      264.3        236        303   2475  61.9%      74.88    92.79 (43)

Against threshold-2 (bins 0 to 239 and 242 to 255): the same 5 blocks with a
pick at 90 LSB and 42 at 95 LSB, 152 blocks against 151 at 100 LSB (3.8 %
both), 871 against 865 at 110 LSB (21.8 % against 21.6 %) and 2,475 against
2,464 at 120 LSB (61.9 % against 61.6 %), with 75 blocks to acquisition on
average at 120 LSB against 73. The mean block maximum rises by 0.1 to 0.2.
Bins 240 and 241 add 0.8 % of the bins, and the figures move by as much.
THRESHOLD 0x0100 still returns the detector to acquisition within four
blocks for noise up to about 90 LSB rms per component. What threshold-1
lists as not checked still holds.

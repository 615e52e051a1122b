threshold-2: noise-only blocks against THRESHOLD 0x0100, tracking bins 242 to 255 added
=======================================================================================

Run: ``python3 model/noise_floor.py --levels 60 70 80 85 90 95 100 105 110 120
--seeds 40 --blocks 100 --jobs 4``, on the model of commit ``e99d113``
(N_LANES = 1), about 10 minutes on four processes beside the flow of run
release-6.

Since ``e99d113`` a search of tracking picks bins 242 to 255 as well as 0 to
239 (specification, section "Datapath arithmetic", peak picking), and such a
pick also holds off the loss of signal. The script's block maximum now covers
the same bins (commit of this record); its picks already came from the model's
picker. The streams, seeds and method are threshold-1's.

::

   threshold 256 (0x0100), 1 lane(s), 40 streams of 100 blocks per level, seeds 1000 to 1039
    noise    blocks   magn rms   max mean     max 5%    max 95%   pick blocks   expected      measured
       60      4000       32.3      131.8        118        151      0   0.0%       4.00   4.00 (1000)
       70      4000       37.7      153.9        138        176      0   0.0%       4.00   4.00 (1000)
       80      4000       43.1      175.9        157        202      0   0.0%       4.00   4.00 (1000)
       85      4000       45.9      186.9        167        214      0   0.0%       4.00   4.00 (1000)
       90      4000       48.6      198.0        177        227      5   0.1%       4.01    4.01 (997)
       95      4000       51.3      209.0        187        240     42   1.1%       4.11    4.11 (973)
      100      4000       54.0      220.0        197        252    151   3.8%       4.41    4.41 (907)
      105      4000       56.7      231.0        206        265    403  10.1%       5.25    5.25 (761)
      110      4000       59.4      242.1        216        278    865  21.6%       7.63    7.70 (518)
      120      4000       64.9      264.1        236        303   2464  61.6%      73.04    92.79 (43)

Against threshold-1 (bins 0 to 239): the same 5 blocks with a pick at 90 LSB,
3.8 % of blocks against 3.6 % at 100 LSB, 61.6 % against 59.8 % at 120 LSB,
and 73 blocks to acquisition on average at 120 LSB against 62. THRESHOLD
0x0100 still returns the detector to acquisition within four blocks for noise
up to about 90 LSB rms per component. What threshold-1 lists as not checked
still holds.

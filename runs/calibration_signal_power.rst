Calibration at two signal powers
================================

The correlators take the inverted, scaled residue before the dither is removed, and the
estimator corrects its stored gain and cubic term from what is left. This run shows that
the loop reaches the same gain whatever the input power, which the open-loop form of the
plan could not.

The reference model ran one lane (amplifier 1 with g = 1.03 and c = -0.04 in the model's
units, amplifier 2 with g = 0.97 and c = 0.03) through 300 windows of 2^16 samples,
once with a full-scale sine and once with an idle input, at 96 segments::

  python3 model/calibrate.py --log2-window 16 --windows 300 --swing 0 --signal sine --report-every 50
  python3 model/calibrate.py --log2-window 16 --windows 300 --swing 0 --signal idle --report-every 50

Values in parentheses are the exact ones for the modelled amplifiers.

============================  ===================  ===================
Figure                        Sine, full scale     Idle input
============================  ===================  ===================
Error rms / max, before       6.876 / 13 LSB       4.379 / 8 LSB
Error rms / max, window 299   1.114 / 4 LSB        1.024 / 3 LSB
ginv1 at window 299           31878 (31814)        31827 (31814)
K1 at window 299              -0.0284 (-0.0366)    -0.0222 (-0.0366)
ginv2 at window 299           33739 (33781)        33704 (33781)
============================  ===================  ===================

The gain settles within 0.2% of its true value at both powers. The cubic terms are
still moving after 300 windows, because the loop gain of the cubic update is small to
keep the noise of one window out of the tables. Amplifier 2's cubic term stays biased,
as the coarse stage 3 leaves a quantization error that does not average out against
the dither; its error reaches the output divided by 32.

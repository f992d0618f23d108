Vacaville-TXF filter design
===========================

Each of the 20 coefficient sets is a root-raised-cosine pulse with a
roll-off of 0.2, combined with a group-delay pre-equalizer for one
carrier zone of the upconverter. Set ``z`` is designed for zone ``z``. The
sets, the emission check and every figure below come from
``model/design_coefs.py``, which writes the sets to
``tests/cases/common/coef_sets.hex`` in load order and the tables behind
this note to ``tests/cases/design/``.

Rates are those of the 8-lane build, and the section Lane counts gives
the other two. The symbol rate is ``Rs`` = 1.4 GHz / 24 = 58.33 Msym/s,
the mask filter runs at 4 samples a symbol (233.3 MS/s) and the DAC at 24
samples a symbol.

Shaping
-------

The pulse spans 48 symbols, which is the 192 taps of a set at 4 samples a
symbol. Its peak is on tap 96 of the full filter, which is phase 0, tap 24
of the polyphase layout. We taper the truncated pulse with a Kaiser window
(beta 4) to lower the sidelobes of the truncation. The taper costs a
little of the Nyquist property: with an ideal matched filter in the
receiver the residual ISI is 51 dB below the main tap.

Upconverter group delay
-----------------------

We model the upconverter's L-band input filter as a parabolic group delay
around its band centre ``F0`` = 1,550 MHz::

    tau(F) = K * (F - F0)^2,   K = 10 ns / (600 MHz)^2 = 2.78e-5 ns/MHz^2

The 20 zones are carriers at ``980 + 60 z`` MHz. Seen from baseband
frequency ``f`` of a carrier at offset ``dz = Fz - F0``, the delay beyond
the carrier centre's is ``2 K dz f + K f^2``. Across the carrier this is
mostly a linear slope, from -0.032 ns/MHz in zone 0 to +0.032 ns/MHz in
zone 19, and the curvature adds only 0.03 ns at the band edge.

The pre-equalizer of zone ``z`` is the phase
``2 pi K (dz f^2 + f^3 / 3)``, which cancels that delay. We apply it to the
spectrum of the windowed pulse on an 8,192-point grid and take the 192
taps back, which makes the sets complex. The dispersion is at most 1 ns,
a quarter of a sample, so the truncation does not disturb it.

.. list-table:: Group delay across ``|f| < 0.5 Rs`` after the upconverter, peak to peak, and residual ISI
   :header-rows: 1

   * - zone
     - centre (MHz)
     - slope (ns/MHz)
     - delay, shaping only (ns)
     - delay, with the set (ns)
     - ISI, shaping only (dB)
     - ISI, with the set (dB)
   * - 0 and 19
     - 980, 2,120
     - -0.0317, +0.0317
     - 1.85
     - 0.04
     - -31.5
     - -51.1
   * - 4 and 15
     - 1,220, 1,880
     - -0.0183, +0.0183
     - 1.07
     - 0.05
     - -36.2
     - -51.1
   * - 9 and 10
     - 1,520, 1,580
     - -0.0017, +0.0017
     - 0.11
     - 0.04
     - -50.1
     - -51.1

The figures for every zone are in ``tests/cases/design/zone_delay.txt``.

Scaling and quantization
------------------------

The coefficients are Q1.15 (32,768 is 1.0) and are rounded from the
scaled design. We scale every set so that no symbol sequence inside the
12-bit box (``|I|, |Q| <= 2047``) can drive any stage from the gain stage
to HB2 beyond 0.9 of full scale at unity gain (1,024). The bound is exact
for a linear chain: for each output phase it is 2,047 times the sum of
``|Re|`` and ``|Im|`` of the chain's response to one symbol. QPSK, 16APSK
and any other constellation inside the box therefore never saturates for
gains up to about 1,130, and with the identity corrector the DAC peak stays
below 0.9 of its full scale. Higher gains can saturate on unlucky
sequences, which the saturation test uses. The 24-bit lane and cascade sums come
before the gain, and their bound is about 13 dB below their limit.

Emission
--------

Levels are power densities relative to the mean density in
``|f| < 0.4 Rs``. We compute them in two ways and take the worst of the 20
sets:

* the expected density for independent symbols, which for this chain is
  ``|G(f)|^2`` with ``G`` the response of the chain to one symbol, from the
  quantized sets without rounding,
* the bit-exact model's DAC output for random full-scale QPSK, four
  bursts of 1,024 symbols a set, averaged with 4,096-point Hann windows
  (0.34 MHz bins), steady part of each burst only.

The mask is stated as the largest level allowed at any offset within a
range, on either side of the carrier.

.. list-table:: Emission mask and margins
   :header-rows: 1

   * - offset from the carrier
     - limit (dBc)
     - worst expected (dBc)
     - margin (dB)
     - worst measured (dBc)
     - margin (dB)
   * - 0.625 to 0.75 Rs
     - -40
     - -72.0
     - 32.0
     - -66.0
     - 26.0
   * - 0.75 to 1.0 Rs
     - -45
     - -78.3
     - 33.3
     - -78.3
     - 33.3
   * - 1.0 Rs to 12 Rs (700 MHz)
     - -50
     - -55.4
     - 5.4
     - -53.4
     - 3.4

The power that falls into an adjacent carrier at 1.2 ``Rs`` spacing is
-51.5 dBc (-50.9 dBc measured), and the in-band ripple is 0.03 dB.

The far range is set by the Farrow stage, not by the sets. The mask
filter's output repeats its spectrum every 233.3 MHz, and the cubic
interpolation leaves those images about 55 dB down. At 350 MS/s they fold
to 1.4 to 2.6 ``Rs`` on both sides, which is where the worst levels of the
last row lie. The half-bands leave their own images near 5.4 and 11.4
``Rs`` at -69 and -65 dBc. The whole
density is tabulated in ``tests/cases/design/emission.txt``.

Lane counts
-----------

The RTL elaborates at 4, 8 and 12 lanes, which the top-level unit test
checks by linting the top at each. The specification also accepts 3 and
6 lanes, which are not built (design plan, "Sizing"). Every rate of the data path counts
core_clk cycles and a symbol takes ``192 / LANES`` of them, so the lane
count sets the symbol rate, while the Farrow output stays at 350 MS/s and
the DAC at 1.4 GS/s. The mask and every level are in symbol rates,
so each stage's images move against the mask as the lane count changes.
The total of 192 taps, and with it the shaping, does not change.

.. list-table:: Rates by lane count at 1.4 GHz
   :header-rows: 1

   * - lanes
     - taps a lane
     - ``Rs`` (Msym/s)
     - mask filter output (MS/s)
     - Farrow ratio
     - Farrow output
     - DAC Nyquist frequency
   * - 4
     - 12
     - 29.17
     - 116.7
     - 3
     - 12 ``Rs``
     - 24 ``Rs``
   * - 8
     - 6
     - 58.33
     - 233.3
     - 1.5
     - 6 ``Rs``
     - 12 ``Rs``
   * - 12
     - 4
     - 87.5
     - 350
     - 1, phase always 0
     - 4 ``Rs``
     - 8 ``Rs``

The design script derives these rates from its ``--lanes`` option, which
is 8 unless given. We ran it once for each lane count::

    python3 model/design_coefs.py --lanes 4 --out build/lanes4
    python3 model/design_coefs.py
    python3 model/design_coefs.py --lanes 12 --out build/lanes12

Each run designs 20 sets of its own, because the word layout in the
macros, the pre-equalizer (in MHz) and the scaling bound depend on the
lane count, and checks them as in the section Emission.

.. list-table:: Mask margins by lane count, expected and measured (dB)
   :header-rows: 1

   * - offset from the carrier
     - limit (dBc)
     - 4 lanes
     - 8 lanes
     - 12 lanes
   * - 0.625 to 0.75 Rs
     - -40
     - 32.0 and 18.6
     - 32.0 and 26.0
     - 32.9 and 25.6
   * - 0.75 to 1.0 Rs
     - -45
     - 33.4 and 34.5
     - 33.3 and 33.3
     - 32.2 and 31.6
   * - 1.0 to 12 Rs
     - -50
     - 3.7 and 2.6
     - 5.4 and 3.4
     - 8.3 and 5.5, up to 8 ``Rs`` only
   * - worst expected level from 1 to 12 Rs
     -
     - -53.7 dBc at 3.5 ``Rs``
     - -55.4 dBc at 2.5 ``Rs``
     - -58.3 dBc at 7.5 ``Rs``

All three lane counts meet the mask in this check. The least margin lies
in the range from 1 to 12 ``Rs`` each time, but a different stage sets it.

**4 lanes.** The Farrow sets the limit. The mask filter's output repeats
every 4 ``Rs`` and the cubic interpolation leaves those images about
54 dB down. At a ratio of 3 the Farrow's output rate is 12 ``Rs``, so the
first image stays at 3.4 to 4.6 ``Rs``, and HB1 passes it almost
unchanged (-0.01 dB at 102 MHz).

**8 lanes.** The same image folds at 350 MS/s to 1.4 to 2.6 ``Rs``, as
described in the section Emission. There it meets the upper edge of
HB1's pass band, which takes 1.6 dB off at 2.5 ``Rs`` (146 MHz at
700 MS/s). This is why 8 lanes has 1.6 dB more expected margin than
4 lanes with the same Farrow.

**12 lanes.** HB2 sets the limit. The Farrow passes its input unchanged
and adds no images. The mask filter's image at 4 ``Rs`` (350 MHz) falls
into HB1's stop band, which rejects at least 62.3 dB over 297.5 to
402.5 MHz, and ends at -66.3 dBc at 3.6 ``Rs``. HB2's image of the
carrier lies at 16 ``Rs`` less the carrier, from 7.4 to 8.6 ``Rs``, where
its 11 taps reject only 53.4 dB at worst (59.5 dB over its image band at
8 lanes), which gives -58.3 dBc at 7.5 ``Rs``. The mask runs to 12 ``Rs``
(1,050 MHz), but the digital output ends at 8 ``Rs``, so the check stops
there. Above 8 ``Rs`` the output repeats, mirrored about 8 ``Rs``, and the
mirror of the HB2 image reaches -58.3 dBc at 8 to 8.6 ``Rs``, or
-62.8 dBc after an ideal zero-order hold. That range rests on the DAC and
the analog image filter, as described in the section Limits of these
figures.

We confirmed each limit by changing one stage at a time in a scratch
copy of the script's floating-point chain, which is not kept in the
repository. An ideal stage is a band-limited interpolator computed by
FFT, and the longer half-bands are Kaiser-windowed.

.. list-table:: Worst expected level from 1 to 12 Rs with one stage changed (dBc)
   :header-rows: 1

   * - change
     - 4 lanes
     - 8 lanes
     - 12 lanes
   * - none, as built
     - -53.7 at 3.5 ``Rs``
     - -55.4 at 2.5 ``Rs``
     - -58.3 at 7.5 ``Rs``
   * - ideal Farrow
     - -77.3 at 1.3 ``Rs``
     - -64.8 at 11.5 ``Rs``
     - -58.3
   * - Farrow on six points (quintic)
     - -71.5 at 3.5 ``Rs``
     - -64.8 at 11.5 ``Rs``
     - -58.3
   * - ideal HB1
     - -53.7
     - -53.8 at 2.5 ``Rs``
     - -58.3
   * - ideal HB2
     - -53.8
     - -55.3
     - -62.3 at 3.6 ``Rs``
   * - ideal HB1 and HB2
     - -53.8
     - -53.7
     - -77.5 at 1.1 ``Rs``
   * - HB1 on 15 taps (46.1 dB over its image band)
     - not run
     - not run
     - -50.1 at 3.6 ``Rs``
   * - HB2 on 15 taps (60.6 dB over its image band)
     - not run
     - not run
     - -64.2 at 7.5 ``Rs``

The same runs rule out several other candidates. The tap count a lane
changes the schedule only, and the margins from 0.625 to 1.0 ``Rs`` stay
within 1.2 dB of each other. With unrounded sets the worst level from 1
to 12 ``Rs`` moves by at most 0.03 dB, so the Q1.15 coefficients cost
margin only in the near ranges, which keep at least 32 dB expected. The
Farrow's droop is small, and the in-band ripple is 0.04 dB at 4 lanes,
0.03 dB at 8 and 0.02 dB at 12, where the Farrow passes its input
unchanged. The measured margins lie 1.1 to 2.8 dB below the expected
ones because the measured level is the peak of a noisy estimate, and
with 16 bursts a set instead of 4 they rise to 3.3, 4.4 and 6.9 dB. The
measured 18.6 dB from 0.625 to 0.75 ``Rs`` at 4 lanes is the leakage of
the 4,096-point window, because the carrier's edge is only 0.73 MHz
away. With 16,384-point windows the level there is -71.0 dBc.

Note that the script's rates must follow the lane count. With the 8-lane
symbol rate kept and only ``LANES`` changed, the ranges are read on the
wrong axis. At 4 lanes the reference band then reaches 0.8 ``Rs`` into the
roll-off and lowers the reference by 2.05 dB, so the Farrow image above
reads -50.0 dBc measured, a miss of 0.04 dB. At 12 lanes the ranges from
0.625 to 1.0 (8-lane) ``Rs`` fall on 0.42 to 0.67 ``Rs`` of the carrier
itself, at -0.1 and -3.0 dBc, 40 to 44 dB above the limits.

With the present filters, 4, 8 and 12 lanes therefore all meet the mask
as far as the digital output reaches, with the least margin at 4 lanes.
Only the 8-lane build has its sets and test cases. A 4- or 12-lane build
needs the following first:

* its own 20 sets from the script with ``--lanes``, and test cases
  generated for that lane count,
* at 4 lanes, a Farrow on six points if the 8-lane margin is wanted,
  which puts the image at -71.5 dBc,
* at 12 lanes, a check of 8 to 12 ``Rs`` with the DAC's hold and the
  image filter, or an HB2 of 15 taps (four distinct coefficients), which
  lowers its image to -64.2 dBc.

Limits of these figures
-----------------------

The emission is that of the digital output with the identity corrector.
It does not include the DAC's hold response, the analog image filter, or
the mirror image that a real I/Q imbalance leaves, which the corrector
exists to cancel. The group-delay model is an assumption for design and
test, not a measured upconverter, and every figure here comes from the
model.

Kootenay-CE specification
=========================

Kootenay-CE estimates the downlink channel from the PDSCH DMRS of one OFDM
symbol: DMRS type 1, single symbol, ports 1000 to 1003, four receive antennas.
Each antenna is served by one partition, ``ce_antenna``, which descrambles its
REs, forms cover pairs, solves a small regularized least-squares problem for
every pair, tracks the power of each port and the noise, and stores one
estimate per port and pair. This page gives the arithmetic of that path to the
bit. The reference model (``model/ce_model.py``) is the executable form of it,
and where the two disagree the model is right and this page gets fixed. What is
seen at the ports, including the H word and the readout timing, is in the
Kootenay-CE interface. The full-rate derivative is given in the Kootenay-CE
full-rate derivative specification.

Signal model
------------

Ports 1000 and 1001 form CDM group 0 on the even subcarriers of the allocation,
and ports 1002 and 1003 form group 1 on the odd ones (TS 38.211, section
7.4.1.1.2). We call the two ports of group :math:`g` port A (1000 or 1002) and
port B (1001 or 1003). With :math:`P` PRBs there are :math:`12P` REs per antenna,
numbered :math:`k = 0 \ldots 12P-1` from the first subcarrier of the allocation,
and :math:`3P` cover pairs per group. Pair :math:`n` of group :math:`g` holds the
REs :math:`4n+g` and :math:`4n+2+g`. Port A carries the cover :math:`(+1, +1)`
on them and port B carries :math:`(+1, -1)`.

RE :math:`k` carries the QPSK value :math:`r(m)`, :math:`m = \lfloor k/2
\rfloor`, built from the Gold sequence :math:`c` of TS 38.211, section 5.2.1,
with :math:`c_{init}` taken from ``fft_seed``:

.. math::

   r(m) = \tfrac{1}{\sqrt 2}\bigl((1 - 2c(2m)) + j\,(1 - 2c(2m+1))\bigr)

The estimate of a port at pair :math:`n` is its channel at the centre of the
pair, subcarrier :math:`4n+1+g`, in the scale of the REs. Ports that the port
mask leaves out get exactly zero.

Descrambling
------------

RE :math:`k` with parts :math:`(I, Q)` and sequence value :math:`(c_0, c_1) =
(c(2m), c(2m+1))` gives, with :math:`a = 1 - 2c_0` and :math:`b = 1 - 2c_1`,

.. math::

   d_k = (aI + bQ) + j\,(aQ - bI)

This is :math:`\sqrt 2\, r^*(m)\, y_k`, so a port with channel :math:`h` appears
in :math:`d` as :math:`\sqrt 2\, h`. We keep that factor until the estimate is
formed, where one multiplication removes it. The parts of :math:`d` are 18-bit
signed (:math:`|d| \le 2^{16}`).

Cover pairs
-----------

For pair :math:`n` of group :math:`g` let :math:`d_0 = d_{4n+g}` and :math:`d_1 =
d_{4n+2+g}`. The pair is passed on as its sum and difference,

.. math::

   s_n = d_0 + d_1, \qquad t_n = d_0 - d_1

both 19-bit signed per part. On a flat channel :math:`s` carries
:math:`2\sqrt 2\, h_A` and :math:`t` carries :math:`2\sqrt 2\, h_B`. A slope across
the pair leaks from one into the other, which is why the ports are solved
jointly with a slope each.

Window statistics
-----------------

The window of pair :math:`n` covers the pairs :math:`n+m` for :math:`m = -L
\ldots R` with

.. math::

   L = \min(n, 3), \qquad R = \min(3P - 1 - n, 3)

so it is cut at both edges of the allocation. Since :math:`P \ge 1`, :math:`L+R
\ge 2` always. The window gives four complex sums and one energy, all exact
integers:

.. math::

   b_0 = \sum_m s_{n+m}, \quad
   b_1 = \sum_m (4m\, s_{n+m} - t_{n+m}), \quad
   b_2 = \sum_m t_{n+m}, \quad
   b_3 = \sum_m (4m\, t_{n+m} - s_{n+m})

.. math::

   E = \sum_m \bigl(|d_0|^2 + |d_1|^2\bigr) = \tfrac12 \sum_m \bigl(|s_{n+m}|^2 + |t_{n+m}|^2\bigr)

Measured from the centre of pair :math:`n`, the two REs of pair :math:`n+m` lie
at :math:`u = 4m-1` and :math:`u = 4m+1` subcarriers. Each port is modelled over
the window as a level plus a slope per subcarrier, with the unknowns ordered
(level A, slope A, level B, slope B). The sums above are then exactly the
right-hand side of the normal equations, and the normal matrix depends only on
the cut. With :math:`c = L+R+1`, :math:`S_1 = \sum m` and :math:`S_2 = \sum m^2`:

.. math::

   G(L,R) = \left(\begin{matrix}
   2c & 8S_1 & 0 & -2c \\
   8S_1 & 32S_2 + 2c & -2c & -16S_1 \\
   0 & -2c & 2c & 8S_1 \\
   -2c & -16S_1 & 8S_1 & 32S_2 + 2c
   \end{matrix}\right)

For the full window, :math:`G(3,3)` has 14 on the level diagonal, 910 on the
slope diagonal, :math:`-14` between each level and the other port's slope, and
zeros elsewhere. There are 13 cuts, and with the three group masks (A only, B
only, both) 39 cases.

Regularized solve
-----------------

The solver measures the slope of each port from the middle of the window
rather than from pair :math:`n`. The middle lies at

.. math::

   u_c = 4 S_1 / c = 2(R - L)

subcarriers from the centre of pair :math:`n`. Let :math:`\kappa` be the cover
of port B (+1 on the first RE of a pair, -1 on the second). With :math:`u - u_c`
in place of :math:`u`, the sums :math:`\sum (u - u_c)`, :math:`\sum \kappa` and
:math:`\sum \kappa (u - u_c)^2` over the window vanish, and :math:`\sum \kappa (u
- u_c) = -2c`. The normal matrix then splits exactly into two 2x2 blocks, (level
A, slope B) and (slope A, level B):

.. math::

   \left(\begin{matrix} 2c + \lambda_A/64 & -2c \\ -2c & V + \lambda_B/64 \end{matrix}\right)
   \left(\begin{matrix} \ell_A \\ \gamma_B \end{matrix}\right) =
   \left(\begin{matrix} b_0 \\ b'_3 \end{matrix}\right), \qquad
   \left(\begin{matrix} V + \lambda_A/64 & -2c \\ -2c & 2c + \lambda_B/64 \end{matrix}\right)
   \left(\begin{matrix} \gamma_A \\ \ell_B \end{matrix}\right) =
   \left(\begin{matrix} b'_1 \\ b_2 \end{matrix}\right)

Here :math:`\ell` is a port's level at the window's middle, :math:`\gamma` its
slope, :math:`V = \sum (u - u_c)^2` the centred spread, :math:`b'_1 = b_1 - u_c
b_0` and :math:`b'_3 = b_3 - u_c b_2`. The regularization :math:`\lambda` of each
enabled port (Q.6, 0 to 16383) is added to the diagonal of its level and of its
slope. It therefore weighs the level at the window's middle. In the full window
that is pair :math:`n` itself, while in a cut window it is a different prior
from one on the level at pair :math:`n`. Without regularization the two give
the same fit.

To stay in integers, the slope rows are scaled by :math:`c`:

.. math::

   B_1 = c\, b_1 - 4 S_1 b_0, \qquad B_3 = c\, b_3 - 4 S_1 b_2, \qquad
   V_c = c V = 32\,(c S_2 - S_1^2) + 2c^2

:math:`V_c` depends only on :math:`c`:

.. list-table::
   :header-rows: 1

   * - Pairs :math:`c`
     - 3
     - 4
     - 5
     - 6
     - 7
   * - :math:`V_c`
     - 210
     - 672
     - 1650
     - 3432
     - 6370

Each block is solved in closed form on the matrix scaled by 64. Block 1 has

.. math::

   p = 128 c + \lambda_A, \quad q = 64 V_c + c\,\lambda_B, \quad
   k_x = 128 c, \quad k_y = 128 c^2, \quad r = b_0, \quad s = B_3

and block 2 has :math:`p = 64 V_c + c\,\lambda_A`, :math:`q = 128 c + \lambda_B`,
:math:`k_x = 128 c^2`, :math:`k_y = 128 c`, :math:`r = B_1` and :math:`s = b_2`.
A port that the mask leaves out has its sums set to zero before the centring and
its diagonal entries replaced by 64, and both cross terms :math:`k_x`,
:math:`k_y` of each block are zero. Its unknowns then come out as zero and the
other port is solved alone, and its estimate is forced to exactly zero. With
``recip`` of the next section,

.. math::

   \det = p\,q - k_x k_y, \qquad (\mu, e) = \mathrm{recip}(\det)

.. math::

   x = \bigl((q\, r + k_x s)\, \mu\bigr) \gg (e + 1), \qquad
   y = \bigl((p\, s + k_y r)\, \mu\bigr) \gg (e + 1)

on the real and the imaginary parts alike. The shifts are arithmetic, which
floors, and :math:`e + 1 = 15 + e - 6 - 8` takes out the reciprocal's scale, the
64 and the 8 fraction bits of the result. Block 1 gives :math:`x = \ell_A` and
:math:`y = \gamma_B`, block 2 gives :math:`x = \gamma_A` and :math:`y = \ell_B`,
all in Q.8 of :math:`d` units. The levels then go back to pair :math:`n` with
the constant :math:`\delta = \mathrm{round}(-4 S_1 2^{16} / c)`:

.. math::

   x_A = \ell_A + ((\delta\, \gamma_A) \gg 16), \qquad
   x_B = \ell_B + ((\delta\, \gamma_B) \gg 16)

Because :math:`u_c` is a whole number, :math:`\delta = 2(L-R) \cdot 2^{16}`
exactly, and the step is exactly :math:`2(L-R)` times the slope.

The two determinants of a window do not depend on each other, so a window needs
two reciprocals and no chain of them. At one window every four cycles the
solver's reciprocal unit is busy half the time.

Estimates
~~~~~~~~~

A level becomes an estimate by removing the :math:`\sqrt 2` and the 8 fraction
bits, with rounding, and saturation to 16 bits:

.. math::

   \hat h = \mathrm{sat}_{16}\bigl((x \cdot 23170 + 2^{22}) \gg 23\bigr)

Each part is treated alone. If either part of any estimate of the symbol is
clipped, the antenna's estimate-saturated flag is set for the symbol.

Reciprocal
----------

``recip(v)`` for :math:`v > 0` returns a mantissa :math:`\mu` (Q1.15, 16384 to
32767) and an exponent :math:`e` with :math:`1/v \approx \mu \cdot 2^{-(15+e)}`.

#. :math:`e` is the position of the leading one of :math:`v`.
#. The value is normalized to 16 bits: :math:`w = v \ll (15 - e)` for :math:`e
   \le 15`, else :math:`w = v \gg (e - 15)`, which truncates.
#. Bits 14 to 8 of :math:`w` address a 128-entry table, :math:`T_i =
   \mathrm{round}(2^{15} / (1 + (2i+1)/256))`, so :math:`T_0 = 32640` and
   :math:`T_{127} = 16416`.
#. One Newton step: :math:`p = (w\, T_i) \gg 15`, :math:`\mu = (T_i\, (2^{16}
   - p)) \gg 15`.

The result is within :math:`2^{-14}` of :math:`1/v` relative for inputs below
:math:`2^{16}`, and within :math:`2^{-13}` for wider ones, whose normalization
truncates. Its inputs are the two determinants of each window (up to 34 bits),
the floored power of the tracker (27 bits) and the symbol's dof sum (14 bits).

Residual and explained energy
-----------------------------

The noise needs the energy that the level-and-slope fit leaves unexplained. We
take it from the unregularized fit, so that a large regularization cannot hold
the noise high. With the slope centred, the explained energy :math:`b^H G^{-1}
b` of that fit is a quadratic form in the centred sums over one constant
denominator per cut and mask:

.. math::

   Q = c V_c \bigl(|b_0|^2 + |b_2|^2\bigr)
       + 4c^2 \,\mathrm{Re}\bigl(b_0^* B_3 + B_1^* b_2\bigr)
       + 2c \bigl(|B_1|^2 + |B_3|^2\bigr)

with the sums of a masked port set to zero as in the solve. The denominator is
:math:`F = 2c^2 (V_c - 2c^2)` with both ports of the group enabled and
:math:`F = 2c^2 V_c` with one. Each :math:`1/F` is
held as a 24-bit mantissa :math:`\nu = \mathrm{round}(2^\sigma / F)` and a
shift :math:`\sigma` (35 to 43), the smallest for which :math:`2^\sigma / F \ge
2^{23}`, and

.. math::

   X = \bigl((Q \gg 20)\, \nu\bigr) \gg (\sigma - 20)

is the explained energy in units of :math:`d^2`. The constants of the 13 cuts
are those of the model's ``CUT_TABLE``. Then

.. math::

   \mathrm{residual} = \max(E - X, 0), \qquad
   \mathrm{dof} = 2c - 2\,(\text{enabled ports of the group})

The dof counts complex REs less complex unknowns, so the residual over the dof
is the noise variance of :math:`d`, which is twice that of the REs.

Only the windows of even pair index (:math:`n = 0, 2, 4, \ldots`) are counted
towards the noise, and an odd window adds nothing to either sum. Neighbouring
windows share five of their seven pairs, so the odd ones add little, and the
residual path can run at half the rate of the solve.

Power tracker and regularization
--------------------------------

The tracker keeps one power per port, in units of 256 LSB squared of the
estimates, and derives each port's regularization from it. The two groups are
tracked independently.

Start value
   Before the first solve of a symbol, each port's power is taken from the window
   of pair 0, which holds the :math:`c_0 = R + 1` pairs 0 to :math:`R` (4 pairs,
   or 3 when :math:`P = 1`). Port A uses :math:`b_0` and port B uses :math:`b_2`
   of that window:

   .. math::

      P_{start} = \Bigl( \bigl((b_{re} \gg 6)^2 + (b_{im} \gg 6)^2\bigr)\, K \Bigr) \gg 16,
      \qquad K = \mathrm{round}\bigl(2^{19} / (2c_0)^2\bigr)

   :math:`K` is 8192 for four pairs and 14564 for three. On a flat channel this
   is :math:`|h|^2/256`.

Update
   After the solve of pair :math:`n`, each enabled port takes in its new
   estimate, and a masked port's power stays as it is:

   .. math::

      S = (\hat h_{re}^2 + \hat h_{im}^2) \gg 8, \qquad
      P \leftarrow P + ((S - P) \gg 3)

Regularization term
   From the setting :math:`\rho` (``regularization``, UQ8.8), the noise
   :math:`N` and a power :math:`P`: if :math:`N = 0`, :math:`\lambda = 0`.
   Otherwise, with :math:`(\mu, e) = \mathrm{recip}(\max(P, N))`,

   .. math::

      \lambda = \min\bigl( (\rho\, N\, \mu) \gg (17 + e),\; \rho \gg 2 \bigr)

   This is :math:`64 \rho N / \max(P, N)` in Q.6, so the floor at the noise
   keeps :math:`\lambda` at or below the setting.

Delay
   The solve of pair :math:`n` uses :math:`\lambda(n - D)`, the term computed
   from the power after the update of pair :math:`n - D`, with :math:`D = 20`.
   The first 20 solves of the symbol use the term from the start value. D is
   counted in pairs: the term of pair :math:`n` goes into entry :math:`n \bmod
   20` of a ring in the tracker, and the solve of pair :math:`n + 20` reads
   that entry by its index, so no estimate depends on when the REs arrived.
   The solver takes a group's windows at most every four cycles, so the loop
   has at least 80 cycles, and a term is written about 30 cycles after its
   window is taken.

The noise :math:`N` used in every term of a symbol is the noise as it stood
before the symbol's first solve, described next.

Noise
-----

Over a symbol, the tracker adds up the residual and the dof of every window of
even pair index in every group that has at least one enabled port. A group
without an enabled port contributes nothing, because its REs may carry PDSCH
data. When the symbol is complete and the dof sum is above 0, with :math:`(\mu,
e) = \mathrm{recip}(\mathrm{dof\ sum})`,

.. math::

   N = \min\bigl( \bigl((\mathrm{residual\ sum} \gg 9)\, \mu + 2^{14+e}\bigr) \gg (15 + e),\; 65535 \bigr)

which is the variance :math:`E|n|^2` of the RE noise in units of 256 LSB squared,
rounded to the nearest unit (the shift by 9 takes the factor 2 of :math:`d` and
the 256). If it reaches 65535, the antenna's noise-saturated flag is set for the
symbol. With no enabled port the dof sum is 0 and the noise keeps its value. The
noise is 0 after reset, so the first symbol after a reset is solved without
regularization.

The noise after symbol :math:`s` (or after the last earlier symbol with an
enabled port) is used by every solve of symbol :math:`s+1`. A symbol that is
abandoned leaves the noise as it was. The
next symbol's first RE can follow the last RE of the previous one by 33 cycles,
so the residual path must finish and the new noise must be final before the
first solve of the next symbol is issued. A short wait at the solver's input is
allowed for that, while the RE input never stalls. The H word carries the floor
of the mean of the four antennas' noise.

Widths
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - RE parts
     - s16
     - :math:`-2^{15}` to :math:`2^{15}-1`
   * - :math:`d` parts
     - s18
     - :math:`|d| \le 2^{16}`
   * - :math:`s`, :math:`t` parts
     - s19
     - :math:`\le 2^{17}`
   * - :math:`b_0`, :math:`b_2` parts
     - s21
     - :math:`\le 7 \cdot 2^{17}`
   * - :math:`b_1`, :math:`b_3` parts
     - s24
     - :math:`\le 55 \cdot 2^{17}`
   * - :math:`B_1`, :math:`B_3` parts
     - s27
     - :math:`\le 415 \cdot 2^{17}`
   * - :math:`E`
     - u37
     - :math:`< 7 \cdot 2^{34}`
   * - :math:`\lambda`
     - u14, Q.6
     - 0 to 16383
   * - level diagonal (:math:`128c + \lambda`)
     - u15
     - 64 to 17279
   * - slope diagonal (:math:`64 V_c + c\lambda`)
     - u19
     - 64 to 522361
   * - cross terms :math:`k_x`, :math:`k_y`
     - u13
     - 0 to 6272
   * - determinant
     - u34
     - 24576 to 9020256007
   * - numerators :math:`q r + k_x s`, :math:`p s + k_y r`
     - s41
     - :math:`< 2^{39.8}`
   * - reciprocal
     - u16 Q1.15 and u6
     - 16384 to 32767, exponent 0 to 33
   * - levels :math:`\ell` and slopes :math:`\gamma`
     - s28, Q.8
     - :math:`< 2^{26.4}` and :math:`< 2^{25.5}`
   * - levels :math:`x_A`, :math:`x_B`
     - s30, Q.8
     - :math:`< 2^{28.1}`
   * - estimates
     - s16
     - saturated
   * - numerator :math:`Q`
     - u59
     - :math:`< 2^{58.2}`
   * - inverse of :math:`F`
     - u24 and u6
     - :math:`2^{23}` to :math:`2^{24}-1`, shift 35 to 43
   * - explained energy :math:`X`
     - u44
     - above :math:`E` only by rounding for real REs
   * - residual of a window
     - u37
     - 0 to :math:`E`
   * - power :math:`P`
     - u27
     - samples below :math:`2^{23}`, start value below :math:`2^{27}`
   * - residual sum, dof sum of a symbol
     - u47, u14
     - :math:`\le 2 \cdot 410` windows
   * - noise :math:`N`
     - u16
     - 0 to 65535

The widths from :math:`B_1` to :math:`X` hold for any sums within their ranges,
not only for sums that real REs can produce. The largest levels come from the
three-pair windows at the edge of a one-PRB allocation, where the step back to
pair :math:`n` is four subcarriers.

Worked example
--------------

Take a flat channel with :math:`h_A = 1200 + 400j` and :math:`h_B = -300 +
900j` on group 0, no noise, and a pair in the middle of a long allocation. RE
:math:`4n` carries :math:`(h_A + h_B)\, r`. With :math:`c_0 = c_1 = 0` the
sequence value is :math:`(1+j)/\sqrt 2`, the RE is :math:`(-283, 1556)`, and
descrambling with :math:`a = b = 1` gives :math:`d_0 = (1273, 1839)`, which is
:math:`\sqrt 2\,(900 + 1300j)` to within the rounding of the RE. In the same
way, whatever its sequence value, RE :math:`4n+2` gives :math:`d_1 = (2121,
-707)`, which is :math:`\sqrt 2\,(h_A - h_B)`. Every pair of the window carries
these values, so :math:`s = (3394, 1132)` and :math:`t = (-848, 2546)`.

The full window (:math:`L = R = 3`) gives

.. math::

   b_0 = (23758, 7924), \quad b_1 = (5936, -17822), \quad
   b_2 = (-5936, 17822), \quad b_3 = (-23758, -7924)

and :math:`E = 70006580`. Note that :math:`b_1 = -b_2` and :math:`b_3 = -b_0`
here, because :math:`\sum m = 0`. For the same reason :math:`u_c = 0`, so
:math:`B_1 = 7 b_1 = (41552, -124754)` and :math:`B_3 = 7 b_3 = (-166306,
-55468)`.

Without regularization (the first symbol after a reset), each block has 896 on
its level diagonal and 407680 on its slope diagonal, cross terms of 896 and
6272, and the determinant 359661568, whose reciprocal is (24457, 28). The slopes
come out as exactly zero, the levels as :math:`x_A = (434439, 144898)` and
:math:`x_B = (-108546, 325893)` in Q.8, and the estimates as :math:`(1200, 400)`
and :math:`(-300, 900)`. With :math:`\lambda = 40` on both ports (0.625 against
a level diagonal of 14), the determinants grow to 376230848 and the estimates
shrink to :math:`(1148, 383)` and :math:`(-287, 861)`.

The same window has :math:`Q = 43029964436480` over :math:`F = 614656`, which
is exactly :math:`E`. The floors give :math:`X = 70006578`, so its residual is
2. For the tracker, the window of pair 0 (:math:`L = 0`, :math:`R = 3`) has
:math:`b_0 = (13576, 4528)` and :math:`b_2 = (-3392, 10184)`, which give start
powers of 6230 and 3511 against the true :math:`|h_A|^2/256 = 6250` and
:math:`|h_B|^2/256 = 3516`.

Accuracy of the arithmetic
--------------------------

Every sum, product and numerator above is an exact integer, so only the
reciprocals, the inverses of :math:`F` and the shifts that floor or round move
a result away from exact arithmetic. ``model/check_model.py`` compares the model
with floating-point least squares fitted to the individual REs, with the slope
measured from the window's middle and the same regularization, on random
windows, channels, masks and settings. It fails if any error exceeds the bounds
below, which follow from the arithmetic.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Error allowed
   * - reciprocal
     - :math:`2^{-13}` relative
   * - levels :math:`x_A`, :math:`x_B`, per part in :math:`d` units
     - :math:`(1 + |u_c|)/256`, plus :math:`2^{-13}` of :math:`|\ell|` and of
       :math:`|u_c \gamma|`
   * - explained energy
     - :math:`1 + 2^{20}/F + 2^{-24} X`
   * - regularization term
     - 1 LSB plus :math:`2^{-13}` relative
   * - start power
     - 1 plus :math:`182/|b| + 2^{-13}` relative
   * - noise
     - 0.5 unit plus :math:`2^{-13}` relative, plus the explained-energy
       errors of the counted windows over 512 times the dof sum, plus one unit
       over the dof sum

A level in a cut window is nearly as accurate as in the full one, because
only the slope's own small error is multiplied by the step :math:`u_c`. The weak
point is the pre-shift of :math:`Q`, which can lose up to :math:`2^{20}/F` of the
explained energy. That is about 300 :math:`d^2` in a three-pair window, 50 in a
four-pair window and less than 2 in the full window. Only allocations of one
PRB count three-pair windows, and at 40 dB SNR (about 1,600 :math:`d^2` of
residual in such a window) the loss can move their noise by about 0.3 units,
less than the final rounding of the noise.

Throughput
----------

The partition has one solver, which serves both groups. Each RE stream may
carry at most one RE in any two consecutive cycles, so a group completes a
pair, and with it a window, at most every eight cycles. The solver takes a
window every four cycles, from the two groups in turn, which is exactly the
rate at which the groups complete windows at the fastest legal input. A window
of even pair index with an enabled port also needs the residual path, which
takes one such window every eight cycles. While that path is taken, the window
of the other group goes first, so no slot of the solver is lost.

A window unit hands its window over only when the solver takes it, and keeps
the pairs that arrive meanwhile in a FIFO of six pairs. At the end of a symbol
of two PRBs or more, the four windows cut at the allocation edge close
together in each group, and the eight solves take 32 cycles. The tail from
the last RE of a symbol to ``est_done`` counts that burst, the 13 cycles from
the last window to its estimate and 16 to its residual, the noise step and the
SRAM write. We budget 120 cycles for it. A 273-PRB symbol spends 6,552 cycles
on its REs, so with the 48 cycles of the largest stream skew (24 REs) it
completes within 6,720 cycles of its first RE. The testbench measures the
figure at the fastest legal rate with the streams at the skew limit.

An RE in the cycle after an RE that its stream's partition has taken breaks
the rate rule. The partition ignores it and flags the antenna, so the symbol
is one RE short on that antenna and is abandoned at the next symbol start, and
the windows and the solver never see the faster input. The interface gives the
outcome at the ports.

The descrambler relies on the same rule. An accepted RE stays in its first
stage for two cycles, so we square I in the cycle that accepts the RE and Q in
the next on one squarer, and descramble the real part of :math:`d` in the
first of the two cycles and the imaginary part in the second. The pairs leave
the descrambler in the same cycles as with one RE a cycle, so the window FIFO
depth and the wait for the start terms are unchanged. In the tracker, the
product of the setting and the noise is formed over two cycles, one byte of
the noise at a time. The product is complete three cycles after its
operands change (the two bytes in turn, then the sum), and a term must not
read it earlier. By the schedule the first term after a setting change reads
it eleven cycles after the change, and the first after a noise step twelve
cycles after the step begins, when the product has been complete for seven
and four cycles. The start terms and the noise therefore keep their latency,
and the assertion ``product_fresh`` checks at every term that the product is
that of the current setting and noise.

Limits of the model
-------------------

A level and a slope describe the channel well only while it bends little over a
window of 28 subcarriers. The table gives the error of the noise reading and of
the estimates for a single path per port, delayed against the FFT timing, at 30
dB SNR (the power of one port's channel over E|n|^2 of the RE noise) and 30
kHz subcarrier spacing. Each figure is the mean over three
symbols after a reset and over four draws of phases and noise, with 50 PRBs,
four antennas, four ports of equal power and a regularization of 1.0. The plain
length-2 cover, which fits a level only, is shown for comparison.

.. list-table::
   :header-rows: 1

   * - Delay
     - Phase across a pair
     - Noise error
     - Noise error of the plain cover
     - Estimate error (rms)
   * - 0 ns
     - 0.0 deg
     - -0.1 dB
     - 0.0 dB
     - -41.2 dB
   * - 50 ns
     - 1.1 deg
     - 0.0 dB
     - +11.5 dB
     - -40.8 dB
   * - 100 ns
     - 2.2 deg
     - +0.9 dB
     - +17.3 dB
     - -37.1 dB
   * - 200 ns
     - 4.3 deg
     - +7.1 dB
     - +23.1 dB
     - -27.1 dB
   * - 300 ns
     - 6.5 deg
     - +13.3 dB
     - +26.4 dB
     - -20.2 dB
   * - 1000 ns
     - 21.6 deg
     - +31.0 dB
     - +33.5 dB
     - -2.0 dB

So the joint fit removes the cover's failure up to about 100 ns of delay, or an
rms delay spread of about 60 ns, and degrades beyond. A larger spread reads as
noise and raises the regularization with it.

In a window cut at the allocation edge, a strong regularization shrinks the
level at the window's middle much sooner than the slope, so the estimate of the
edge pair loses the middle's level rather than its own. Under a strong slope
that error can exceed the edge pair's level. For example, in a four-pair edge
window with a slope of 5% of the level per subcarrier and :math:`\lambda =
4096` on both ports, the estimate is off by 108% of the level, where a
regularization of the level at pair :math:`n` would leave 94%. This matters
only when the regularization is several times the level diagonal, that is for
a port well below the noise, whose estimate is mostly lost either way.

The sequence starts at the first subcarrier of the allocation with the given
:math:`c_{init}`. An allocation that does not start at common resource block 0,
and the per-group scrambling identity of TS 38.211, section 7.4.1.1.1, when
``dmrs-Downlink-r16`` is configured, are not covered.

Clocking and resets
-------------------

The design has two clocks. ``clk`` runs the whole datapath at 1105.92 MHz
(904.2 ps), nine times the 122.88 MHz sample rate. ``ring_clk`` runs the ring
node at 250 MHz and is asynchronous to ``clk``. Only two things cross between
them: the settings bus (29 bits, ring to core) and the status word (16 bits,
core to ring), each as a held bus with a four-phase handshake, plus one
out-of-reset level in each direction. Every crossing bit goes through a
two-stage ``ce_sync``, and the held buses are sampled only while the
synchronized request is high, so they need no synchronizer of their own.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 904.2 ps
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 4.0 ns
     - 10 ns

The clock enters on the south edge under the spine and is carried to the die
centre before it branches to the four partitions, the north and south bands
and the east channel. The partitions' insertion delay is taken from their
timing views, and the top's tree is built to arrive at its own port registers
within 30 ps of the mean arrival at the partitions' port registers. The tree
builder balances a partition at the latest register of its view, about 40 ps
after the mean of its registers, so once the tree is built we delay each
partition's clock pin with buffers until the partitions' registers lead the
top's by no more than 12 ps.

Registers are gated where they are idle. Each SRAM's clock passes a gate of
its own (``ce_sram_clock_gate``, the kit's ICGx5p33DC, strong enough for the
25 fF clock pin), enabled by the SRAM's ``ce_in`` of the same cycle. The SRAM
holds ``rd_out`` while ``ce_in`` is low, so a stopped clock changes nothing
that the logic sees. The layout places each of these gates beside its SRAM's
clock pin, fed from the net that feeds the nearest leaf of the tree. Every
register bank of eight flops or more that loads in at most half of the
workload's cycles sits behind a gate of the generic wrapper
(``ce_clock_gate``), whose enable is the bank's own, widened where that
eases the gate's setup. A gate is closed only in cycles in which its bank
would hold, and where a gate is wider than its bank's enable, the bank keeps
that enable in its own always block, so the function is unchanged.

Registers use synchronous resets taken from ``ce_reset_sync``, because no
ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` and ``ring_rst_n``
assert the synchronizer outputs at once and release them after two edges of
their clock. In ``shift`` the synchronizers are bypassed, so the resets stay
controllable from the pins. Every clock gate in front of registers that
have a reset passes while its domain is in reset, and every gate passes in
``shift``, so gated registers see their reset (DR-7).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must clear every pipeline and must be seen by the ring side.
The spine's reset reaches the partitions through one spine register and one
partition port register, and every valid register of the pipelines is cleared
by one edge after that, so four ``clk`` cycles clear the core. The ring side
sees the core's out-of-reset level fall only through its two-stage
synchronizer, and must sample it low on at least one edge to start a full
transfer afterwards. That takes up to three ``ring_clk`` cycles (12 ns, or
13.3 ``clk`` cycles) after the level falls. We set the minimum at 32 ``clk``
cycles (28.9 ns), more than twice what is needed.

The ring reset must let the core drop its acknowledge of a transfer cut off
by the reset before the ring side can start a new one. The ring side's request
falls at the first ``ring_clk`` edge of the reset, and the core answers within
four ``clk`` cycles (3.6 ns), well inside one ``ring_clk`` cycle. The core
also needs to see the ring's out-of-reset level low, which takes three ``clk``
cycles. We set the minimum at 8 ``ring_clk`` cycles (32 ns), which also covers
the two-stage synchronizer release of the ring side.

Reset assertion
~~~~~~~~~~~~~~~

A reset asserts through its synchronizer's clear. When ``rst_n`` falls, the
clear of ``u_core_reset_sync`` raises stage 2's QN, and the inverter and the
bypass AO22 (``u_bypass``) take the domain's reset low. The three interface
registers below run on the ungated ``clk`` and take their reset value on the
first edge that sees it at D. If ``rst_n`` falls a quarter period (226 ps)
before a ``clk`` edge at the pins, they must be low from that edge on. The
ring side has the same requirement for ``ring_out_valid`` against a quarter
``ring_clk`` period (1000 ps).

.. list-table:: Compare points
   :header-rows: 1

   * - Output
     - Register
     - Reset pin
     - Lead
   * - ``hword_valid``
     - ``u_readout.word_valid``
     - ``rst_n``
     - 226 ps
   * - ``hword_ready``
     - ``u_readout.ready``
     - ``rst_n``
     - 226 ps
   * - ``llr_out_valid``
     - ``u_llr_pipe.second_valid``
     - ``rst_n``
     - 226 ps
   * - ``ring_out_valid``
     - ``u_ring_master.out_valid``
     - ``ring_rst_n``
     - 1000 ps

At SS, the late arrival at D, counted from the fall at the pin, must be at
most the lead plus the register's early clock arrival, less the 30 ps setup
uncertainty and the register's setup time:

.. math::

   A_{pin \to clear} + 1.05\,t_{clear} + A_{QN \to D} \le
   t_{lead} + T_{clk,early} - 30\ \mathrm{ps} - t_{setup}

:math:`t_{clear}` is the clear-to-QN arc of the kit's Liberty view
(DFFASRHQNx1) at the slew on the clear pin and the load on QN, taking the
worst of its conditional arcs. The other delays carry the 5% late derate of
the functional constraints, and :math:`T_{clk,early}` the 0.95 early derate.
The lead and the clock are both measured at the pins, so the clock's
insertion delay counts in our favour, as it does for any register.

The timer skips clear and preset arcs by default. The reset assertion
constraints turn them on (``sta_preset_clear_arcs_enabled``, a timer variable
of OpenROAD), so the assertion is one timed path from the pin to D, and each
compare point gets one ``set_max_delay -ignore_clock_latency`` from its reset
pin to its D pin. They are a file of their own, read after the functional
mode's constraints by the configuration of the 1.5 top. The layout of release
1.4 was built and signed off with the functional constraints as they were,
and the 1.5 top keeps its base layers, so that file stays as it was.

.. math::

   B = t_{lead} - 30\ \mathrm{ps} + T_{clk,early}

With ``-ignore_clock_latency`` the timer adds no clock latency and no
uncertainty to this bound, and takes off only the library setup time at D, so
a met bound is exactly the requirement above. :math:`T_{clk,early}` enters as
a number from the clock tree of release 1.4, rounded down to 0.1 ps. Release
1.5 is a metal-only ECO and leaves the tree as it is, but any change to the
tree needs new bounds. ``make reset-path`` measures the clock arrival afresh
and judges the requirement itself, so it catches a stale bound.

.. list-table:: Bounds and the release 1.4 top at SS (ps)
   :header-rows: 1

   * - Output
     - Pin to clear
     - Clear to QN
     - Inverter, AO22
     - Fan-out to D
     - Arrival
     - Early clock
     - Setup
     - Required
     - Bound
     - Slack
   * - ``hword_valid``
     - 205.3
     - 77.4
     - 42.1
     - 362.4
     - 687.3
     - 447.1
     - 18.9
     - 624.2
     - 643.1
     - -63.2
   * - ``hword_ready``
     - 205.3
     - 77.4
     - 42.1
     - 349.0
     - 674.0
     - 447.2
     - 17.0
     - 626.2
     - 643.2
     - -47.8
   * - ``llr_out_valid``
     - 205.3
     - 77.4
     - 42.1
     - 215.7
     - 540.6
     - 441.6
     - 18.8
     - 618.8
     - 637.6
     - 78.2
   * - ``ring_out_valid``
     - 155.5
     - 78.3
     - 76.6
     - 160.0
     - 470.3
     - 185.9
     - 18.7
     - 1137.2
     - 1155.8
     - 666.8

The figures are those of ``make reset-path``, and "Pin to clear" includes
the port's driving cell. The clear arc is 73.8 ps in the Liberty view at
37.7 ps slew and 0.64 fF (74.6 ps at 41.8 ps and 0.67 fF on the ring side).
On release 1.4 both ``hword_`` registers miss. The domain's reset reaches
them through six or seven cells of its buffer tree (about 350 ps), and
``hword_valid``'s register sits 138 um north of the synchronizer.
``llr_out_valid`` and the ring pass.

Every bound is shorter than its period, so none of them relaxes a path and
none needs a proof. The release edge keeps its own timing. Its paths start at
stage 2's clock pin, not at the reset pin, so the bounds leave them alone. They
keep their full-period setup check and their hold check, the latter judged at
FF. The bounds of one period from each reset pin, which have no ``-to``, now
reach through the clear arcs as well, and hold the assertion into every
register that the domain's reset feeds directly to one period of its clock
(on release 1.4, 246 core and 67 ring registers, least slack 42.5 ps).

A bound from stage 2's QN to the registers does not serve. The timer makes
that pin a startpoint and cuts every other path through it, so the release
edge would lose its setup and hold checks and five endpoints would be left
unconstrained. A bound split at the clear pin cannot be checked either,
because the falling edge at the clear pin has no timing check to end on.

Readout latency
~~~~~~~~~~~~~~~

A request at the pin in cycle 0 gives its H word at the pin in cycle 6, one
cycle inside the limit of 7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - request register (``ce_readout``)
     - north band, above the spine
   * - 2
     - partition request register
     - partition port
   * - 3
     - SRAM read
     - partition, north or south row
   * - 4
     - partition read register
     - partition port
   * - 5
     - capture register (``ce_readout``)
     - spine, beside each partition's H ports
   * - 6
     - H word register
     - north band, under its pins

The LLR bus has exactly two register stages (``ce_llr_pipe``), both in the
east channel. Each leg is about 180 um of M7, about 130 ps.

Status of a symbol start
~~~~~~~~~~~~~~~~~~~~~~~~

A symbol start reaches the readout two cycles after ``fft_sym_start`` is
sampled (``sym_accept`` from the RE fan-out), but the closing symbol's flags
come later. An RE in cycle t at the top's pins is seen by the partition's
descrambler in cycle t+3, its flag is registered in cycle t+4, and
``est_status`` carries it at the partition's pin in cycle t+5. The partition
gets the start in cycle 2 and holds bits 0 and 1 low from cycle 5, so the last
RE that can flag the closing symbol arrives in cycle -1 and reaches the pin in
cycle 4, and the readout's register ``flags_q`` in cycle 5. We measured the
five cycles on the routed netlists of release 1.2 (record "Functional ECO of
release 1.3").

Each start's status therefore waits in a closing pipeline of three stages in
the readout (``close_*``). At the start the pipeline takes the streams that
are missing REs, the dropped streams and the flags gathered so far, because
the fan-out and the sequence generator clear these for the new symbol. Three
cycles later, in cycle 5, the status is formed with the flags that ``flags_q``
holds in that cycle and is sent. Bits 0 and 1 are held until the partition
blanks them, so their value in cycle 5 holds every event of the symbol. A
start after a completed symbol takes the same cycle-5 flags into the status
that the symbol left. An extra RE sets the same bit 1 in the same register as
an RE above the legal rate, so a late extra RE is caught in the same way. A
second start takes the next free stage, so each start's status is formed from
its own symbol. A new symbol's first flag reaches ``flags_q`` in cycle 7 at
the earliest, from an RE in cycle 1.

Release 1.2 closed the status at ``sym_accept`` and then ignored the flags for
eight cycles, so an RE above the legal rate 1 to 5 cycles before the start
abandoned the symbol without setting status bit 4+a. The closing pipeline
mends this. It changes the readout alone, and the status is sent three
cycles later than in release 1.2. The readout latency, the LLR latency,
every H word and the sign-off workload are unchanged. Release 1.3 shipped the
pipeline on the routed top of release 1.2 (record "Functional ECO of release
1.3"), and from release 1.4 it is part of the readout's RTL.

Sequence FIFO depth
~~~~~~~~~~~~~~~~~~~

The generator sends a value to all live partitions in one cycle, and only when
every one of them has a credit, so the lagging stream's FIFO fills first. With
the streams skewed by up to 24 REs (12 sequence values), the leading partition
then holds 12 values fewer than the lagging one. It must not run dry while a
credit travels around the loop: one credit register in the partition, one
input register in the spine, the credit count, the send register in the spine
and the partition's input register, about seven cycles, in which the leading
stream uses 3.5 values. A depth of 24 leaves 12 values in the leading FIFO,
three times the loop. A depth of 16 would leave 4, which one more register in
the loop would use up (DR-8).

The generator drops a partition whose credit count is 0 while another live
partition's count is 20 or more. At the allowed skew the counts differ by at
most 12 plus the credits in flight (4), so a healthy partition is never
dropped.

Floorplan
---------

Partition
~~~~~~~~~

``ce_antenna`` is a 3:5 rectangle, wide to tall, at 53% utilization counting
cells and SRAMs. At release 1.1 the partition synthesized to 43,616 cells
(6,488 um2) and eight SRAMs (5,504 um2 by their Liberty area). With scan
flops in place of the plain ones that is 12,107 um2, so the core is 117.1 x
195.5 um (22,885 um2) and the die 119.2 x 197.6 um (23,565 um2). The gated
RTL of release 1.2 synthesizes to 42,851 cells (12,038 um2 with scan flops
and SRAMs), and its placed count stays within 2% of 1.1's, so the settings
hold the core at 1.1's size and the design starts at 52.6%.

The SRAMs stand in two rows of four, group 0 along the north edge and group 1
along the south edge, each row next to the solver of its group. Every SRAM
pin lies on the macro's west edge (M4), and each pin edge faces a channel of
at least 6 um: the 2 um halo leaves 4 um of rows beside the pins for the hold
buffers that their 50 ps hold time needs (DR-11). A row of four is then
4 x (16.72 + 6) = 91 um wide. The two rows take 84 um of the height, and the
logic fills the 115 um between them and the strip beside the rows.

All ports lie on the west edge of the R0 view: the H read ports near the north
end, the RE and sequence ports near the south end, and the settings, status,
reset and scan ports between. The pin order is the same in every instance, and
the west copies are mirrored (MY), so their pins face the spine too. The
partition routes signals on M1 to M6, with rails on M1 and M2, straps on M5
and M6, M6 at a pitch of 5.376 um, and supply pins on M6.

Top
~~~

.. list-table:: Top regions
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - NW, NE, SW, SE
     - 119.2 x 197.6 um each
     - ``u_ant0`` (NW), ``u_ant1`` (NE), ``u_ant2`` (SW), ``u_ant3`` (SE); west copies in MY, east copies in R0
   * - spine
     - 30 um wide, 2 um from each partition
     - RE fan-out, sequence generator, readout capture registers, ring node at the channel's mouth
   * - channel between north and south partitions
     - 6.648 um (at most 10 um)
     - LLR stages (east), ring wires to the ring ports on the east edge
   * - north and south bands
     - 10 um each
     - H word and request registers (north), FFT input registers (south)
   * - die
     - 274.6 x 424.4 um
     -

The north-south pitch of the partitions is a multiple of their 5.376 um M6
strap pitch, so that one M8 strap pattern lands on the M6 supply pins of both
rows of partitions (DR-10). The channel is chosen as the smallest width of at
least 4.6 um that makes the pitch such a multiple, and the floorplan check
holds the placed design to it. With the partition 197.64 um tall that gives
6.648 um, and the next multiple (12.024 um) would break the limit of 10 um.
The channel carries the LLR stages at its east end and the LLR and ring wires
above them, and the ring node stands in the spine at the channel's mouth.

At the middle of the spine about 390 signals run north and south: the H reads
of the south partitions (2 x 144), the RE and sequence streams of the north
ones (2 x 37) and the requests. A 30 um spine has 833 M3, 625 M5 and 468 M7
tracks, about 1,900 in all, so the spine is about a fifth full at its
narrowest place. Only M7 crosses a partition, so the LLR bus runs on M7 over
NE and SE and keeps out of the spine.

Power
-----

The supply is 0.63 V at the slow corner. The static drop limit of 2.5% is
shared out as 0.5% (3.2 mV) inside the partition and 2.0% (12.6 mV) at the
top, because the two levels' drops add. Each SRAM is counted at 2 mW.

On the sign-off workload (three 273-PRB symbols, each followed by its
819-word readout) the partition may draw at most 36.0 mW and the top, four
partitions and the spine, at most 150 mW, both at TT. Figures that include the
SRAMs are estimates, because the SRAM's view is typical only and charges its
clock pin on every edge that reaches it.

The partition's grid has M1 and M2 rails, M5 straps at 2.7 um, M6 straps at
5.376 um and supply pins on M6. The top carries its mesh on M8 and M9 and joins the
partitions' M6 pins by via stacks. The supply comes from bumps, VDD and VSS
each on a 50 um grid, and each bump feeds the M9 straps under its 16 um pad.
The middle band of the die holds 16 SRAMs within 92 um (32 mW), so the top
mesh is sized for that band. The top's drop check carries each partition's
current at its supply pins.

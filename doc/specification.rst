Furka-CHE specification
=======================

Furka-CHE is the DMRS channel estimator for one 100 MHz downlink carrier of a four-antenna handset
modem. It takes the DMRS pilots of one OFDM symbol from the RE demapper, removes their QPSK
scrambling, projects every pilot vector off a tracked rank-2 interferer subspace, forms
least-squares (LS) estimates for up to four serving ports and interpolates them to every subcarrier
with 4-tap MMSE filters. Per subband of 8 PRBs it also keeps a residual covariance and runs one
projection-approximation subspace-tracking (PAST) update per PRB. The block is called ``che`` and
is hardened flat on ASAP7 with six SRAM macros.

This document fixes the function bit for bit and the hardware that carries it. The reference
model (``model/``) follows the function, and the RTL and the testbench are checked against the
model. Ports, registers and the rules where requests meet are in the interface specification. The
design review lists the cases that broke the plan, with the fix and the test or run that covers
each.

Numbers and rounding
--------------------

Every value is an integer with an implied unit. A complex value is a pair of integers (I, Q) with
the same unit. Two operations appear in every formula below:

``rnd(v, s)``
    Half-up rounding of ``v`` by ``s`` bits: ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``, and
    ``v`` itself for ``s = 0``. For a negative ``v`` this is the arithmetic shift of
    ``v + 2^(s-1)``.

``sat(v, w)``
    Saturation to ``w``-bit two's complement: ``v`` clamped to ``[-2^(w-1), 2^(w-1) - 1]``.

Sums of products are exact, so the order in which the lanes and the reduction tree add them does
not change a result. Rounding and saturation happen only where a formula writes them, and apply to
the real and the imaginary part separately. ``conj`` negates the imaginary part, and a product of
two complex values is the exact complex product.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - symbol
     - width
     - unit
   * - pilot input (I and Q)
     - p
     - 12
     - 2^-11
   * - descrambled pilot
     - z
     - 13
     - 2^-11
   * - projection coefficient
     - u
     - 16
     - 2^-11
   * - projected pilot
     - r
     - 16
     - 2^-11
   * - LS estimate, projected and unprojected
     - L, U
     - 16
     - 2^-15
   * - tracker input
     - x
     - 16
     - 2^-15
   * - basis
     - W
     - 16
     - 2^-15
   * - tracker matrix
     - P
     - 24
     - 2^-12
   * - M = P W^H
     - M
     - 24
     - 2^-12
   * - tracker projections
     - y
     - 16
     - 2^-15
   * - tracker gain numerator
     - h
     - 16
     - 2^-6
   * - tracker denominator
     - q
     - 24
     - 2^-12
   * - tracker gain
     - g
     - 24
     - 2^-15
   * - tracker error
     - e
     - 16
     - 2^-15
   * - covariance, stored
     - R
     - 24
     - 2^-18
   * - interpolation tap
     - t
     - 16
     - 2^-15
   * - estimate
     - E
     - 16
     - 2^-15

Every product in the block has one factor of at most 24 bits and one of at most 16 bits, which is
what a lane multiplier takes.

Reciprocal
~~~~~~~~~~

The gain unit forms ``recip(v)`` for an integer ``1 <= v < 2^23`` as a 16-bit mantissa ``y1`` and
an exponent ``e``, such that ``1/v`` is close to ``y1 * 2^-(15+e)``:

1. Normalize: ``e = floor(log2(v))`` and ``mn = floor(v * 2^(15-e))``, so ``2^15 <= mn < 2^16``
   (a left shift for ``e <= 15``, a truncating right shift above).
2. Seed: ``i = floor(mn / 2^9) - 64`` (the six bits below the leading one) and
   ``y0 = T[i] = floor(2^30 / (2^15 + 2^9 * i + 2^8))``.
3. One Newton step: ``y1 = min(2^15 - 1, rnd(y0 * (2^31 - mn * y0), 30))``.

``T`` has 64 entries between 16,448 and 32,513. The model computes it from the formula, and the RTL
holds it as a table written by a generator script.

Descrambling
------------

The pilot sequence is that of TS 38.211, clause 7.4.1.1.1, for PDSCH DMRS configuration type 1,
single symbol, with the initialization of the Rel-15 form

``c_init = (2^17 * (14 * n_s + l + 1) * (2 * N_ID + 1) + 2 * N_ID + n_SCID) mod 2^31``

where ``n_s`` is ``tmr_slot``, ``l`` is ``tmr_symbol``, ``N_ID`` is ``tmr_n_id`` and ``n_SCID`` is
``tmr_n_scid``. ``c(n)`` is the Gold sequence of clause 5.2.1 (``x1`` started at 1, ``x2`` at
``c_init``, ``N_c = 1600``), and the QPSK symbol ``m`` uses ``c(2m)`` and ``c(2m+1)``. The sequence
is referred to subcarrier 0 of CRB 0, which is the carrier's first subcarrier.

Subcarrier ``k`` (counted from subcarrier 0 of CRB 0) of CDM group ``d`` is ``k = 4n + 2k' + d``
with ``k'`` in {0, 1}, and carries symbol ``m = 2n + k'`` (clause 7.4.1.1.2). With both CDM groups,
subcarriers ``2j`` and ``2j+1`` therefore share one symbol, and a PRB uses six symbols (12 bits of
``c``) whichever groups stream. The generator is started at ``c(12 * tmr_prb_start)``.

With ``a = 1 - 2 c(2m)`` and ``b = 1 - 2 c(2m+1)``, the descrambled pilot of antenna ``i`` is the
pilot times ``conj(a + jb)``, exactly:

``z_I = sat(a * p_I + b * p_Q, 13)``, ``z_Q = sat(a * p_Q - b * p_I, 13)``

This is the pilot times the conjugate of the QPSK symbol scaled by the square root of two, so no
rounding is needed. Only a pilot with both parts at -2048 can reach 4096, which saturates to 4095.

Pilot order and PRB grid
------------------------

The demapper sends the DMRS REs of the symbol in subcarrier order, one RE for all four antennas per
transfer. With one CDM group (``tmr_cdm_groups`` = 0) only group 0 streams, six REs per PRB at
subcarriers 0, 2, 4, 6, 8 and 10 of the PRB. With two groups (``tmr_cdm_groups`` = 1) all twelve
subcarriers of the PRB stream. The allocation is ``tmr_n_prb`` PRBs from CRB ``tmr_prb_start``.

Subbands are cut on a fixed grid of 8 PRBs from CRB 0: subband ``b`` holds CRBs ``8b`` to
``8b + 7``, so 273 PRBs make subbands 0 to 34. All tracker and covariance state is indexed by this
grid, so an allocation that moves from symbol to symbol still meets the state of its own
frequencies. The first and the last subband of an allocation can be short (1 to 8 PRBs).

A start is accepted when ``1 <= tmr_n_prb``, ``tmr_prb_start + tmr_n_prb <= 273``, the port mask is
not zero, and every port in the mask belongs to a streaming CDM group (ports 0 and 1 to group 0,
ports 2 and 3 to group 1).

Per-PRB processing
------------------

A subband's state is the basis ``W`` (4 x 2 complex), the tracker matrix ``P`` (2 x 2 Hermitian,
stored as the reals ``P00``, ``P11`` and the complex ``P01``, with ``P10 = conj(P01)``) and the
covariance ``R`` (4 x 4 Hermitian, stored as its upper triangle). At a subband's start ``W`` and
``P`` are read from their memories. For each PRB of the subband, in CRB order, the following steps
use the ``W`` and ``P`` in force when the PRB starts.

Projection
~~~~~~~~~~

For every pilot vector ``z`` of the PRB (four antennas ``a``, two basis columns ``k``):

``u_k = sat(rnd(sum_a conj(W[a][k]) * z[a], 15), 16)``

``r[a] = sat(rnd(z[a] * 2^15 - sum_k W[a][k] * u_k, 15), 16)``

LS estimates
~~~~~~~~~~~~

Within a CDM group ``d``, the REs of a PRB form three pairs ``n = 0, 1, 2`` at subcarriers
``4n + d`` (``k' = 0``) and ``4n + 2 + d`` (``k' = 1``) of the PRB. Port ``2d + c`` has the FD-OCC
signs (+1, +1) for ``c = 0`` and (+1, -1) for ``c = 1`` (TS 38.211, table 7.4.1.1.2-1). For every
pair, every antenna and every port of a streaming group (code ``c``):

``L = sat((r0 + (-1)^c * r1) * 8, 16)`` from the projected pilots

``U = sat((z0 + (-1)^c * z1) * 8, 16)`` from the descrambled pilots

where index 0 and 1 are ``k'``. The factor 8 is the average of the pair (one half) and the change
of unit from 2^-11 to 2^-15. The projected estimates ``L`` of the ports in the mask go to the LS
buffer. The position of pair ``n`` on the subband's LS grid is ``j = 3 * (PRB index within the
subband) + n``, at subcarrier ``4j + d + 1`` of the subband, where the PRB index counts from the
subband's first allocated PRB. Subbands use the two LS buffers in turn, in the order they are
processed and across symbols, starting with buffer 0 after a core reset.

Tracker input
~~~~~~~~~~~~~

The tracker must see the interference and not the serving channel. A channel that is linear in
frequency across the PRB vanishes from the second difference of the three pair estimates of each
code, while the interference, which is not matched to the code, does not. So the tracker input
is the sum over every code of every streaming group (two or four codes, whether or not the port is
in the mask) of the unprojected second difference:

``x[a] = sat(rnd(sum_codes (U_0[a] - 2 * U_1[a] + U_2[a]), 3), 16)``

with ``U_n`` the estimate of pair ``n``. The scale (one eighth) only sets the level of ``x``
against the forgetting factor. ``x`` depends only on the PRB's own pilots, so the first PRB of a
symbol is no special case.

PAST update
~~~~~~~~~~~

With ``kt`` the tracker's forgetting exponent (``beta = 1 - 2^-kt``):

1. ``M[k][a] = sat(rnd(sum_j P[k][j] * conj(W[a][j]), 15), 24)``
2. ``y_k = sat(rnd(sum_a conj(W[a][k]) * x[a], 15), 16)``
3. ``h_k = sat(rnd(sum_a M[k][a] * x[a], 21), 16)``
4. ``q = max(B, sat(B + rnd(Re(sum_k conj(y_k) * h_k), 9), 24))`` with ``B = 2^12 - 2^(12-kt)``,
   which is ``beta``. The true ``q`` of a positive definite ``P`` is at least ``beta``, so the
   clamp changes only the result of a damaged ``P``.
5. ``(y1, e) = recip(q)`` and ``g_k = sat(rnd(h_k * y1, e - 6), 24)``. Because ``q >= B``,
   ``e >= 11`` and the shift is at least 5.
6. ``e[a] = sat(rnd(x[a] * 2^15 - sum_k W[a][k] * y_k, 15), 16)``
7. ``D00 = P00 * 2^9 - Re(g_0 * conj(h_0))``, ``D11 = P11 * 2^9 - Re(g_1 * conj(h_1))``,
   ``D01 = P01 * 2^9 - g_0 * conj(h_1)``, each exact.
8. Division by ``beta`` as a fixed series: with ``C = 2^18 + 2^(18-kt) + 2^(18-2kt) + 2^(18-3kt)``,
   ``P'jk = rnd(Djk * C, 27)`` for the four reals. If any of them lies outside the 24-bit range,
   or ``P'00 <= 0`` or ``P'11 <= 0``, the stored ``P`` becomes ``P0 * I`` with ``P0 = 2^16``
   (16.0). Otherwise the four reals are stored as they are.
9. ``W'[a][k] = sat(rnd(W[a][k] * 2^15 + e[a] * conj(g_k), 15), 16)``

``W'`` and ``P'`` are written back, and the next PRB of the subband starts from them. The state
reset in step 8 stops a saturated ``P`` from becoming indefinite, which would otherwise drive
``q`` to its clamp and write a saturated basis for good.

Covariance
~~~~~~~~~~

For every pilot of the subband the upper triangle of ``r r^H`` is summed exactly:
``S[i][j] = sum r[i] * conj(r[j])`` for ``i <= j`` (``S[i][i]`` is real). When the subband's last
PRB has been projected, with ``n`` the subband's number of pilots and ``k`` the covariance
forgetting exponent:

``Sr = sat(rnd(S, 4), 24)``, ``(y1, e) = recip(n)``, ``A = sat(rnd(Sr * y1, 15 + e), 24)``

``R' = sat(R + rnd(A - R, k), 24)``

for each of the 16 reals (``R' = (1 - 2^-k) R + 2^-k A``).

Interpolation
-------------

Each estimate is one port, four antennas and one subcarrier. For a subband with ``J`` LS positions
per port (3 per PRB), subcarrier ``s`` of the subband (0 to 12 times its PRBs, minus 1) and a port
in group ``d``, the window starts at

``j0 = min(max(floor((s - d - 1) / 4) - 1, 0), J - 4)``

and ``rel = s - 4 * j0``, which lies in 0 to 15. The filter address is

``{tap_set[1:0], short, d, rel[3:0]}`` (eight bits), with ``short`` = 1 for a one-PRB subband.

A one-PRB subband (``J = 3``) uses ``j0 = 0`` and ``rel = s``. Its fourth tap is taken as zero and
its fourth LS address is held at ``j = 2``. The estimate is

``E[a] = sat(rnd(sum_(i=0..3) t_i * L[j0 + i][a], 15), 16)``

with ``t_i`` the filter's taps (real). Interior subcarriers have ``rel`` 5 to 8 (group 0) or 6 to 9 (group 1), and edge subcarriers
use the other addresses, so software loads the interior and edge filters it wants. Filters are
loaded over APB and are not changed by the block.

Estimates leave per subband, port by port in ascending order among the ports in the mask, and
subcarrier by subcarrier within a port. ``est_sc`` is the absolute subcarrier ``12 * CRB + k``.

State initialization
--------------------

Writing ``CTRL.init`` sets the state of subbands 0 to 34 to its start value (basis words 0 to 34,
covariance words 0 to 209, tracker words 0 to 69): ``W`` has 32,767 at
``W[0][0]`` and ``W[1][1]`` and zeros elsewhere, ``P = P0 * I`` and ``R = 0``. The interpolation
taps are not touched. The memories hold no defined value after power-up, so software initializes
the state before the first symbol.

Schedule
--------

The core has ``LANES`` complex multiply-accumulate lanes, which the front end and the
interpolator share. The front end works through the PRBs of a subband on a fixed schedule and
issues to the lanes in every cycle it needs them. The interpolator issues in every other cycle,
as long as the output FIFO has room. The RTL is built with ``LANES`` = 3, which the ID register
reports, and the figures below are those of the RTL as built, at 3 and at 4 lanes.

Lane pipeline
~~~~~~~~~~~~~

An operation issues into the lanes' operand registers in cycle ``t``. In ``t+1`` each lane forms
the radix-4 Booth rows of its four multipliers, with a product's negation in the digit signs, and
compresses them with the addend into a sum and a carry vector for each component. In ``t+2`` the
reduction tree adds the lanes' carry-save pairs and the partial sum with a single carry-propagate
add into the exact-sum register. In ``t+3`` the result is rounded, saturated and written to its
destination, with every select decoded a cycle earlier. An operation issued in ``t+4`` can use it,
so the lane latency is 4 cycles from operand register to rounded result.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - ``t``
     - operand network, operand registers
   * - ``t+1``
     - Booth rows, signs and addend, compressed to carry-save form
   * - ``t+2``
     - tree (one sum, pair sums or single lanes) with the partial sum, one add, exact-sum register
   * - ``t+3``
     - rounding shift, saturation, write

The half-up rounding constant of a result rides in the addend of its first product, so the
rounder is a shift. A result that takes several cycles adds its own previous exact sum in the
tree stage. The front end and the interpolator keep separate partial sums, because an
interpolation step can fall between two front-end steps.

Per-PRB schedule
~~~~~~~~~~~~~~~~

Projection and covariance run one pilot per lane. A round takes ``LANES`` pilots of the PRB and
has three parts:

.. list-table::
   :header-rows: 1

   * - part
     - steps
     - tree
     - result
   * - U
     - 8 (two columns, four antennas)
     - single lanes, accumulating
     - ``u_0``, ``u_1`` of each lane's pilot
   * - R
     - 8 (four antennas, two columns)
     - single lanes, accumulating
     - ``r`` of each lane's pilot
   * - C
     - 10 (the upper triangle)
     - sum of all lanes
     - added to the covariance accumulators

R needs ``u`` of its own round, which is ready four cycles after the last U step, and C needs
``r``. The rounds therefore interleave as U0, M, R0, U1, C0, R1, U2, C1, R2, and so on, ending
with the last round's C, so no step waits. M = P W^H takes the slot between U0 and R0: eight
pair sums, one a cycle on lanes 0 and 1 (8 cycles), or two a cycle with lanes 2 and 3 as well
(4 cycles) when there are at least four lanes. With two CDM groups the pilot order takes the two
REs of each pair in adjacent lanes, so the LS unit despreads a pair as soon as its round's ``r``
is written. A pair split over two rounds takes its first RE from a copy of the last lane's ``r``
saved when the next round starts.

Tracker update
~~~~~~~~~~~~~~

The tracker update follows the projection. Cycle 0 is its first issue, with ``x`` in the
corner-turn register. It uses lanes 0 to 2, and lane 3 for ``h_1`` when there are four or more
lanes.

.. list-table:: Tracker update as built
   :header-rows: 1

   * - step
     - lanes
     - cycles at 3 lanes
     - cycles at 4 lanes
   * - ``y_0``, ``y_1``, ``h_0`` (one sum per lane over the antennas)
     - 0, 1, 2
     - 0 to 3
     - 0 to 3
   * - ``h_1``
     - pair 0 and 1, or lane 3
     - 4 to 5
     - 0 to 3
   * - ``e`` (four pair sums)
     - pair 0 and 1
     - 7, 8, 10, 11
     - 8 to 11
   * - ``q``
     - pair 0 and 1
     - 9
     - 7
   * - reciprocal of ``q``
     - gain unit
     - 13 to 15
     - 11 to 13
   * - ``g_0``, ``g_1``
     - 0, 1
     - 16
     - 14
   * - ``D00``, ``D11``, ``D01``
     - 0, 1, 2
     - 20
     - 18
   * - ``W'`` (8 single products)
     - 0, 1, 2
     - 21 to 23
     - 19 to 21
   * - division by beta and reset rule (``P01``, then ``P00``, ``P11``)
     - fixed stage
     - 24 to 25
     - 22 to 23
   * - tracker memory writes (two words)
     -
     - 26, 27
     - 24, 25
   * - basis memory write
     -
     - 27
     - 25
   * - latency (cycles 0 to the last write)
     -
     - 28
     - 26

The critical chain is ``h`` to ``q`` (4 cycles), the reciprocal (3), ``g`` (4), ``D`` or
``W'`` (4) and the write. At 3 lanes ``h_1`` is the last sum, so ``q`` issues two cycles later
than at 4 lanes, and the ``e`` sums fill the cycles around it. The update must finish within 32
cycles, which leaves 4 cycles at 3 lanes and 6 at 4 lanes. This loop is the recursion that the
next PRB waits for, so no stage may be added to it without removing another. The PRB record is
released after the last use of ``x`` in cycle 12, so the next record is already waiting when the
basis write ends the update, and the next PRB's projection starts from the new ``W`` and ``P``.
TRACKER_LATENCY counts the same cycles, and the testbench reads 28 from it at 3 lanes
(``FIGURE tracker_latency``).

.. list-table:: Front-end cycles per PRB, two CDM groups
   :header-rows: 1

   * - lanes
     - rounds
     - projection and M
     - tracker
     - record hand-over
     - total
     - lanes busy
   * - 3
     - 4
     - 112
     - 28
     - 1
     - 141
     - 128
   * - 4
     - 3
     - 82
     - 26
     - 1
     - 109
     - 96

With one CDM group a PRB has two rounds, and projection and M take 60 cycles at 3 lanes and 56 at
4 lanes.

Subbands
~~~~~~~~

A subband opens when its first PRB record arrives and an LS buffer is free. W is read from the
basis memory and P from the tracker memory (5 cycles), and the covariance accumulators are
cleared. It closes when a record of another subband or the END record arrives. Closing reads
R (six words) and forms ``recip(n)`` in the gain unit while the accumulator adders round S to
``Sr`` in place (10 steps). Lanes 0 and 1 then scale ``Sr`` (4 steps), and the forgetting update
runs two reals a cycle before the six words are written back, 33 cycles in all. The LS buffer
then goes to the interpolator.

The interpolator takes closed subbands in buffer order. It works port by port in groups of
``LANES`` consecutive subcarriers, one estimate per lane, in eight steps (four antennas, two tap
pairs each). While one group issues, the next group's taps (one read per lane) and its window
of LS words (5 words up to 4 lanes, 6 above) are read into a second slot. A group starts only
when the output FIFO can take all its estimates, and it reserves them then, so ``est_ready``
held low stops the interpolator at a group boundary and never a lane.

Cycle budget
~~~~~~~~~~~~

The front end and the interpolator only meet at the lanes, so a subband costs about the lane
cycles of both. For a full subband (8 PRBs, 12 pilots each, 4 ports) these are:

.. list-table::
   :header-rows: 1

   * - lanes
     - front end
     - interpolation (384 estimates, 8 steps per group)
     - sum
     - measured
     - budget
   * - 3
     - 8 x 128 + 4 = 1,028
     - 128 x 8 = 1,024
     - 2,052
     - 2,052
     - 3,200
   * - 4
     - 8 x 96 + 4 = 772
     - 96 x 8 = 768
     - 1,540
     - not run
     - 2,400

The budget is 2,400 cycles at 4 lanes, scaled by 4 / ``LANES``. The measured figure is the
testbench's ``FIGURE subband_cycles`` from its workload run: the largest distance between the
last estimates of consecutive subbands (subbands 2 to 33) of a 273-PRB symbol with four ports and
two CDM groups, with no stall at either stream. The same run prints 72,397 cycles from the first
pilot accepted to the last estimate as ``FIGURE symbol_cycles``, against a budget of 112,000 at
3 lanes. The pilot stream needs 3,276 cycles for such a symbol, so the front end of the block does
not limit it. The design is built at 3 lanes, so the 4-lane row is the schedule's count only.

Memories
--------

The state and the LS buffers are held in six macros of the kit, each behind a wrapper of its own.
A wrapper registers the macro's read data in the cycle after a read and holds it until the next
read, so a read takes two cycles from address to register and the operand network only ever sees
registered data. The six SRAM clocks come from the memory gate (section Clock gating). The clock
tree brings each SRAM's clock 60 ps ahead of the mean arrival at the registers on its pins, which
meets the macros' hold time of 50 ps without buffers on their 761 inputs and costs the short
registered paths into them little.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - words used
     - kit's simulation model
   * - basis
     - fakeram7_64x256
     - 33.25 x 46.80
     - 35 of 64
     - empty stub
   * - covariance
     - fakeram_256x64
     - 16.72 x 42.00
     - 210 of 256
     - writes OR into the old word
   * - tracker
     - fakeram7_128x64
     - 16.72 x 21.60
     - 70 of 128
     - empty stub
   * - taps
     - fakeram_256x64
     - 16.72 x 42.00
     - 256 of 256
     - writes OR into the old word
   * - LS buffer 0 and 1
     - fakeram_256x128
     - 16.72 x 84.00
     - 96 of 256 each
     - writes OR into the old word

The kit has no simulation model of fakeram7_64x256 and fakeram7_128x64, so we wrote behavioural
models of our own for them, and our simulations use models of ours for the other two as well. In a
write cycle our models return the old word, which the wrappers never register. The macros' timing
views are typical only, so every timing figure that rests on them is an estimate.

Software reaches every word over APB by a posted indirect command, which runs while no symbol
occupies the core and opens the datapath and memory gates for its access. The interface
specification gives its registers and its ordering against starts and initialization (section
Indirect memory access).

Word layouts
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - word
   * - basis
     - ``b``
     - element ``W[a][k]`` at bits ``32(2a+k)+31 : 32(2a+k)``, Q in the upper half
   * - covariance
     - ``6b + w``, ``w = 0..5``
     - the 384-bit vector ``{v15, ..., v0}`` (24 bits each) cut into six words, word ``w`` holding
       bits ``64w+63 : 64w``; ``v0..v3`` are ``R00, R11, R22, R33``, then ``R01, R02, R03, R12,
       R13, R23`` as (I, Q) pairs, I first
   * - tracker
     - ``2b`` and ``2b+1``
     - ``2b``: ``P00`` at 23:0, ``P11`` at 47:24; ``2b+1``: ``P01`` I at 23:0, Q at 47:24; bits
       63:48 zero in words that the block writes, and stored as given by a MEM_CMD write
   * - taps
     - filter address
     - tap ``i`` at ``16i+15 : 16i``
   * - LS buffer 0 and 1
     - ``24 * port + j``
     - antenna ``a`` at ``32a+31 : 32a``, Q in the upper half

Clocks and modes
----------------

The block has two clocks, asynchronous to each other. ``clk`` runs the whole core and the core side
of the register file, and ``pclk`` runs the APB side. The core clock is 32 times the sample rate of
30.72 Msps.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - scan chains
   * - ``clk``
     - ``clk``
     - 983.04 MHz (1017.25 ps)
     - 100 MHz
     - 0 to 14
   * - ``pclk``
     - ``pclk``
     - 200 MHz (5 ns)
     - 100 MHz
     - 15

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in every mode. Setup is closed
at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and the fast corner (FF, 0.77 V, 0 C).
On-chip variation is a derate of 5% on cell and net delays, early and late, and of 10% on the
SRAMs, whose timing views are typical only.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - what it sets
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - timed
     - 1
     - every scan flop shifts while ``scan_en`` is 1 and captures while it is 0, every clock gate is
       transparent, both resets come straight from their ports

The ``func`` mode holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and the ``shift``
mode holds ``test_mode`` at 1. In ``shift``, ``scan_en`` is timed to its 5 ns budget with a
minimum of zero, like every other port. It feeds the flops and clock gates of both clocks, and
each of them takes it against its own clock: the paths into ``clk`` registers against ``clk`` and
those into ``pclk`` registers against ``pclk``. The launch of the same port against the other
clock is cut, since it is the same transition and no crossing. ``shift`` therefore times the shift
paths and the capture paths of test mode at 100 MHz, and the scan-enable tree (one net to every
scan flop, about 14,900 loads) meets setup and hold as well as Liberty's slew and load limits.
Because the budget starts at the mean clock arrival and the tree reaches registers whose clock
comes later, its shortest paths need some delay for hold, which delay cells at the root of the
tree give (eco/scan_enable.tcl). The constraints that the flow uses for implementation
leave ``scan_en`` free and hold ``test_mode`` at 0 (the reason stands in the constraints file).
Because that gives away the reset bypass of shift, the clock-tree and global-route stages repair
hold once more under the ``shift`` constraints after the functional repair, with the functional
exceptions on ``rst_n`` and ``presetn`` taken off for that repair, and then read the flow's
constraints again.

Port budgets
~~~~~~~~~~~~

The neighbours abut, so every port that has a budget is registered next to its pin, with nothing
between pin and register but the valid/ready skid. A budget is the part of the cycle that belongs
to the neighbour, set as input or output delay from the mean clock arrival at the block's
registers, with a minimum of zero. The clock tree is built to clock the registers of
``pilot_*``, ``est_*`` and ``tmr_*`` within 15 ps of that mean. Ports are driven by a
BUFx2_ASAP7_75t_L and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
   * - ``pilot_*``
     - ``clk``
     - 410 ps, both directions
   * - ``est_*``
     - ``clk``
     - 460 ps, both directions
   * - ``tmr_*``
     - ``clk``
     - 510 ps, inputs only
   * - ``apb_*``
     - ``pclk``
     - 2.5 ns, both directions
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, and ``pclk`` for chain 15
     - half the period
   * - ``rst_n``, ``presetn``
     - own clock
     - one core period to the first synchronizer stage, no hold check

In ``shift`` every port has 5 ns, half the 10 ns period, against ``clk``, or against ``pclk`` for
the APB ports, ``presetn`` and chain 15.

Crossings
~~~~~~~~~

Every signal between the two clocks either goes through a two-stage synchronizer or is data that
its receiver takes only after a synchronized request. Reset states, ``CTRL.enable``, the status
levels and the APB side's level of posted and in-flight operations, which holds a waiting start,
cross as levels. Configuration, indirect commands, events and counter snapshots cross as toggles
with the data held still until the receiver has seen the toggle, which the receiver's
acknowledge tells the sender. An event that comes before the last one of its kind has been
acknowledged waits and is sent next, so events of one kind can merge but are never lost. Each
cycle in which the core raises an event line is one event, so a run of events in consecutive
cycles keeps setting its STATUS bit after software clears it. Each
crossing path is
bounded to one core period (1017.25 ps) with the clock latency left out, and has no hold check,
since the two clocks have no phase relation.

Clock gating
------------

The block works only on DMRS symbols and is idle for the rest of the slot, so the ``clk`` tree is
gated just below its root. Four gates of the same cell (ICGx1_ASAP7_75t_L) split it into branches,
and every register on ``clk`` sits behind one of them, except the reset synchronizer and the gate
enables. Because every branch has the same gate, the tree can clock the port registers of all
three ``clk`` interfaces near the same mean arrival.

.. list-table::
   :header-rows: 1

   * - gate
     - branch
     - clocks
     - open while
   * - front end
     - ``clk_fe``
     - pilot port, pilot control with the Gold generator and descrambler, pilot sums, corner-turn
     - a start is pending or a symbol occupies the front end
   * - datapath
     - ``clk_dp``
     - sequencer, operand network, lanes, tree, gain unit, state, LS unit, interpolator, egress
     - the front end's terms, or the core is busy, an initialization runs or a command is active
   * - memory
     - ``clk_mem``
     - the six SRAMs and their read registers
     - as the datapath (the two gates share one enable register)
   * - always-on
     - ``clk_aon``
     - timer port and start logic, command control, core side of the register file with its
       synchronizers
     - always, from the first core reset on

Each enable is a register on the ungated clock next to its gate, with no logic between register
and gate, so the enable path keeps most of the period although the gate's clock arrives early. A
branch stays open for 4 cycles after its last wake term falls, and a wake term that rises after
edge ``k`` gives the branch its first edge at ``k + 2``. The enables are set while the core reset
is asserted, so every register behind a gate sees the edges that reset it. The always-on enable is
a register too, set by the first reset and never cleared, because static timing passes no clock
through a gate whose enable is tied high.

Synthesis adds fine gates of the same cell in front of every enabled register bank of at least 4
flops. A register whose reset overrides its enable has the reset folded into the gate's enable, so
fine gates are open during reset as well. The test enable of every gate, root or fine, is
``scan_en`` or ``test_mode``.

In idle the front end, datapath and memory gates are closed, and only the always-on branch and the
enable registers keep a clock. Standard-cell idle power must be at most 15% of full-load power,
both measured from the testbench's sustained workload.

Clock tree
----------

The ``clk`` tree has about 14,230 sinks on a core of 257.6 x 162 um, fed from the pin at the
middle of the south edge. Below the pin, two buffer levels reach the four root gates and the 12
registers that stay ungated (the reset synchronizer and the gate enables). Behind each root gate
the tree builder makes two trees: one to the fine gates that synthesis inferred (158 behind the
datapath gate, 34 behind the front end, 8 behind the always-on gate and 6 behind the memory gate)
and one to the registers of the branch that have no fine gate of their own (257, 19, 99 and 6).
Each fine gate then drives a tree of its own, from 4 to 1,376 flops. A flop behind a fine gate
thus sits about 13 stages below the pin: two root buffers, the root gate, four to seven branch
buffers (balancing buffers among them), the fine gate, and one to three buffers of the gate's own
tree. The builder balances the shallow trees against the deepest with chains of delay buffers,
and the ungated registers of each branch hang behind such a chain.

The budget follows from the period at SS. Beside the 30 ps of setup uncertainty, the tree gets
60 ps of the 1017.25 ps period: 35 ps for the 5% derate on the clock paths and 25 ps of skew
between registers that exchange data. Two registers behind different root gates share only the
path to the first root buffer, about 60 ps at SS, so the derate costs about
``2 x 0.05 x (D - 60 ps)`` of every such path, where ``D`` is the insertion delay. The 35 ps share
then sets ``D`` to at most about 410 ps at SS. That depth fits the structure above: a BUFx12
stage with its wire takes about 23 ps at SS and a clock gate about 30 ps, so 11 buffers and two
gates come to about 315 ps, and the rest is left for the leaf wires and the balancing chains.
The remaining limits are those of sign-off and of the kit.

.. list-table:: Clock tree budget
   :header-rows: 1

   * - figure
     - limit
     - reason
   * - mean insertion delay, SS
     - about 410 ps
     - derate share of 35 ps on paths between root branches
   * - skew between registers that exchange data, SS
     - 25 ps
     - setup share of the period
   * - port registers from the mean arrival, every corner
     - 50.9 ps (5% of the period)
     - port budgets count from the mean (sign-off clocks check)
   * - SRAM clock ahead of its registers, every corner
     - 30 to 90 ps, 60 ps planned
     - the macros' 50 ps of hold needs no buffers on their inputs
   * - slew at every clock pin, TT
     - 60 ps
     - the kit's clock-pin limit (sign-off clocks check)

Three steps of our own follow the builder. The balancing chains in front of the ungated register
trees are trimmed, or lengthened, by whole buffers until their registers' mean arrival lies within
half a buffer's delay of the mean of all registers. The SRAM clock pins are taken off the tree
before it is built, and each is then driven by a BUFx6f next to the macro, hung on the tap of the
memory branch whose arrival comes nearest 60 ps ahead of the registers at the macro's pins. Port
registers of ``pilot_*``, ``est_*`` and ``tmr_*`` more than 15 ps early get a BUFx4f in front of
them, and late ones move one level up their leaf's tree.

A fourth step, off by default, moves a builder buffer that has more than half its sinks farther
than a set distance, and that another builder buffer drives, to the centroid of its sinks before
the other steps (``CHE_CLOCK_BUFFER_FAR_UM``). At 30 um it cleared the global route's slew misses
on the release placement but made its setup 11.3 ps worse, so it is not used (run record *Tree
buffers among their sinks*).

After detailed routing the tree is checked once more on extracted parasitics, because the router
makes long clock wires slower than the builder's estimate. The builder places its buffers where
its geometric tree branches, so a leaf or branch buffer can sit 30 to 100 um from most of its
sinks. Where a buffer's sinks see more than 55 ps of slew at SS (registers) or 150 ps (buffers
only), its sinks are parted in two groups by location, and the farther group gets a copy of the
buffer among them on the same input net, so that both groups stay at the same depth of the tree.
Slew, setup (20 ps margin) and hold (10 ps, in both modes) are then repaired on the same
parasitics, and the design is routed again (run record *Repair on extracted parasitics*).

The second route differs from the first in its own parasitics, so a last stage extracts it and
repairs what setup misses remain by threshold-voltage swaps alone, timed to the ``func``
constraints of sign-off. The kit's LVT, RVT and SLVT variants of a cell share its outline and its
pin shapes, so a swap leaves every wire in place and no router runs again. Every data cell on a
path under 0 ps of setup slack moves one threshold faster, round by round; then a cell swapped so
that now lies on a path under 0 ps of hold slack goes back, and other data cells on such paths with
40 ps of setup slack to spare move one threshold slower. Clock-tree cells and clock gates are never
swapped. The stage stops if any swap would go to a master of another outline or other pin shapes,
or if the number of instances changed, and a session of its own reports both modes afterwards.
The extraction runs in a session of its own too: OpenRCX reorders each net's wire as it extracts,
and a database written after it joined the router's 3 nm end stubs onto longer paths, which the
GDS writer then dropped.
The resizer's own swap move ends in a segmentation fault in the global router's callback on the
routed database, so the swaps are the stage's own.

A last repair of what swaps can't mend follows, on the swapped route's own parasitics
(``flow/route_fix.tcl``, settings in ``flow/config_fix.mk``; ``CHE_ROUTE_FIX=`` leaves it out). It
repairs slew (10% margin under Liberty's limits), setup (5 ps) and hold (8 ps, in both modes) in
two rounds. Global routing runs in its incremental mode, so that only the nets whose pins changed
get new guides. After each round those nets' parasitics are estimated from their guides and take
the place of their extracted ones, and the next round and the stage's report are timed on that
mix. The design is then routed in detail again from the guides, and the swaps run once more.
The router can't route the changed nets alone around the kept wires: on a trial it went over the
whole die again with the kept wires in the way of its pin access, and stopped on a pin of an
untouched register left with no access point.
The first version of the stage (a4ffed3) also split clock nets with high slew, and timed each
changed net on its old wire. Each split hung its copy on the driver's input net far from the
driver, registers behind three such nets clocked up to 60 ps late, and hold at FF failed on 267
endpoints (run record *Last repair on the swapped route*). Timed on the estimates, splits with the
copy among the far sinks, half way to them or beside the driver left hold at -58, -28 and -15 ps
before the repair, and after one round of repair still -44 and -28 ps for the last two, so the
stage splits no clock net (run record *Last repair timed on estimates*). On the route of 2a9037e
it met hold at every corner and cut the data slew misses from 52 to 13, and setup came to -9.3 ps
against -11.8 ps.
The stage now makes three edits of its own (``flow/route_fix_edits.tcl``) and runs three rounds.
In the first round, a clock wire of more than 30 ps on the launch clock of a path within the
setup margin gets a repeater of its driver's size half way to its sink, and a builder's leaf
buffer whose registers see more than 60 ps of slew at SS moves, with its dummy loads, to the
centroid of those registers. The global router keeps non-leaf clock nets on M4 and above but
routes leaf nets like signals, so a leaf buffer left at a branch point 40 to 60 um from its
registers drove them over M2 and M3 and gave up to 109 ps at TT. In the second round, each net
that the estimates still show over Liberty's slew limit gets a buffer among its far loads, or
beside its driver where the loads lie near it. The resizer buffers a net by its own model of the
wire, and it had left nets whose routed wire was longer or more resistive than that model. The
third round repairs setup and hold once more.
On the route of 2a9037e the stage in this form (29e4dd3) met setup (+3.9 ps at SS) and hold
(+6.1 ps at FF), and left no clock pin over 60 ps at TT and no data pin over Liberty's slew limit
(run record *Last repair with clock and far-load edits*).

The tree of release 1.0 (b4cb828) misses this budget. At SS its ``clk`` flops see 405.5 to
549.7 ps, with a mean of 458.9 ps against about 410 ps. The worst setup paths show where the
skew goes: the ungated datapath registers hang behind a branch buffer that reaches one of its
leaves over 65 ps of wire, so they clock about 125 ps after the registers they feed, against the
25 ps of the budget. The port registers lie within 32.2 ps of the mean at every corner, the
SRAM clocks lead by 30.5 to 76.6 ps, and 91 clock pins exceed 60 ps of slew at TT (worst
93.6 ps). The figures are those of the own clock-skew check and of sign-off (run record
*Release 1.0*).

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side of the register file. Each is asserted
asynchronously and released through a synchronizer in its own clock, made of two stages and a
distribution register that gives the reset net a whole cycle to reach every register. Every
register resets synchronously. The second stage also tells the other clock domain, through a
synchronizer there, that this domain is in reset, one cycle ahead of the reset itself. While the
core reset is asserted the root gates are held open. In test mode (``test_mode`` = 1) each reset
comes straight from its port. What a reset of one domain alone does at the ports and registers is
specified in the interface specification, section Resets.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - in ``func``
   * - ``rst_n``
     - 32 ``clk`` cycles plus 4 ``pclk`` cycles
     - 52.6 ns
   * - ``presetn``
     - 8 ``pclk`` cycles plus 8 ``clk`` cycles
     - 48.1 ns

At power-up ``rst_n`` must be asserted no later than ``presetn``. The core side of the crossings
runs on the always-on branch, whose enable is first set by the core reset, and until then it can't
return its toggles to zero for the APB reset.

Derivation
~~~~~~~~~~

A reset must stay asserted until every register behind it has been reset and every handshake with
the other domain has returned to its reset level. We count clock edges from the fall of the port
to the last of these events. A first synchronizer stage can go metastable and cost one more edge,
and we count that edge at every synchronizer on the way. We take no credit for the three cycles
that the synchronizer keeps the reset asserted after the port rises, which are left as margin.

For ``rst_n`` the chain inside the core is:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` edges
   * - first stage takes the low port, once metastable
     - 2
   * - second stage low, which the APB side synchronizes
     - 1
   * - distribution register asserts the core reset
     - 1
   * - root-gate enable registers open, ungated registers reset
     - 1
   * - first edge through the gates, gated registers reset (``pilot_ready`` and ``est_valid`` low)
     - 1
   * - second reset edge, for the corner-turn outputs that load their sources during reset
     - 1
   * - in all
     - 7

So ``pilot_ready`` and ``est_valid`` are low at the latest from the sixth ``clk`` edge after
``rst_n`` falls. In parallel, the APB side must return the configuration and command request
toggles to zero, and the core side must see them there before its reset ends, or it would take
the change for a new request:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` edges
     - ``pclk`` edges
   * - core synchronizer to its second stage
     - 3
     -
   * - APB side's synchronizer sees the core reset, once metastable
     -
     - 3
   * - request toggles return to zero
     -
     - 1
   * - core side's synchronizers see them, once metastable
     - 3
     -
   * - receivers' seen registers follow
     - 1
     -
   * - in all
     - 7
     - 4

The round trip takes longer than the chain inside the core, 7 ``clk`` plus 4 ``pclk`` cycles or
27.1 ns in ``func``.
The minimum length of 32 ``clk`` plus 4 ``pclk`` cycles leaves 25 ``clk`` cycles beyond it, and its
``pclk`` part makes sure that the APB side sees a core reset however fast ``clk`` runs.

For ``presetn`` the chain on ``pclk`` has no gate:

.. list-table::
   :header-rows: 1

   * - step
     - ``pclk`` edges
   * - first stage takes the low port, once metastable
     - 2
   * - second stage low, which the core side synchronizes
     - 1
   * - distribution register asserts the APB reset, ``apb_pready`` falls
     - 1
   * - APB registers reset
     - 1
   * - in all
     - 5

So ``apb_pready`` is low at the latest from the fourth ``pclk`` edge after ``presetn`` falls. The
core side must return the event and snapshot toggles to zero, and the APB side must see them
before its reset ends, or it would set sticky bits for events that never happened:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` edges
     - ``pclk`` edges
   * - APB synchronizer to its second stage
     -
     - 3
   * - core side's synchronizer sees the APB reset, once metastable
     - 3
     -
   * - event and snapshot toggles return to zero
     - 1
     -
   * - APB side's synchronizers see them, once metastable
     -
     - 3
   * - seen registers follow
     -
     - 1
   * - in all
     - 4
     - 7

That is 7 ``pclk`` plus 4 ``clk`` cycles or 39.1 ns in ``func``, and the minimum length of 8
``pclk`` plus 8 ``clk`` cycles leaves one ``pclk`` and four ``clk`` cycles beyond it. When both
resets fall together at power-up, the always-on branch gets its first edge at the sixth ``clk``
edge of the core chain (6.1 ns), sooner than the three ``pclk`` edges allowed for the APB side's
second stage, so the round trip is the same.

In test mode the chain inside each domain is shorter, since the reset skips the synchronizer, and
the same minimum lengths hold.

Scan
----

The block has full scan in 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14
hold the ``clk`` flops and chain 15 the ``pclk`` flops. The RTL declares the scan ports and ties
``scan_out`` low, and the flow builds the chains with scripts of our own, because
``scan_replace`` crashes on this kit.

After the floorplan, every DFFHQN (DFFLQN) is replaced by the SDFH (SDFL) of the same drive and
threshold voltage, with SE on ``scan_en``. A register of any other kind stops the flow. The kit's
scan flops have only a QN output, like the flops they replace, so each stage inverts. A bit comes
out of a chain inverted when the chain holds an odd number of inversions, and the scan shift test
counts them in the netlist.

The chains are stitched by location after global placement. The ``clk`` flops are cut into 15
vertical stripes of equal flop count from west to east, and chain ``i`` takes stripe ``i``. It runs
north through the west half of its stripe and back south through the east half, so both of its
ends lie near its ports on the south edge. The ``pclk`` flops form chain 15 in the same way. The
stages of a synchronizer stay next to each other in their chain, so a first stage feeds only its
own second stage and no chain ends on a first stage. A buffer from the last flop of each chain
replaces the tie cell on its ``scan_out``.

Once the clock tree is built, each chain is stitched again along the tree. It keeps its flops,
but takes them leaf net by leaf net: the flops on one leaf buffer follow each other, and the
groups come in the order of their mean position in the first chain, so both ends stay near the
ports. A synchronizer's stages stay together. Neighbours in a chain then share a leaf buffer, and
the skew between them, which decided most scan-input hold misses, is nearly zero. On the
placement of ca06e6b this left 1,040 of 14,830 scan inputs under the hold margin where 11,815 had
been, and 1,184 delay cells where 13,389 had been (run record *Clock tree and global route of the
restitched chains*).

A scan input still under its margin gets HB4 delay cells in front of it, and no other path is
touched. Sign-off adds 8 ps of hold uncertainty and the 5% derate on top of the flow's figure.
Between two flops on one leaf net what the flow cannot foresee is mostly the wire between them, a
few ps at the fast corner, so a scan input launched from its own leaf net has a margin of 10 ps.
A chain also steps from one leaf group to the next, often behind another gate, and there the
skew between the two branches comes in. With 10 ps everywhere, four such steps missed hold at FF
by up to 8.1 ps at sign-off of dbb4ee9, about 18 ps below the global route's figure, so every
scan input that is not launched from its own leaf net has the functional 20 ps. On the tree of
dbb4ee9, 12,000 of the 14,875 scan inputs were launched from their own leaf net. A margin of
20 ps on every scan input took 9,633 delay cells at the tree stage of a run of 670cc27, which
stopped there on an error. The stock hold repair, which works to the functional margin, has the scan
inputs set aside while it runs.

Size
----

The requirements treat every cell count as an estimate until trial synthesis. The plan estimated
about 44,000 synthesized cells at 3 lanes against a target of 48,000 placed cells, and trial
synthesis of the full function at that lane count gave 114,924 cells on the first RTL (2e2e3da)
and 99,176 once the RTL was restructured for timing (4860bd9). No lane count within 3 to 6 comes
near the target, so the block is built at ``LANES`` = 3 and its planned size is about 100,000
synthesized cells. The clock tree, timing and hold repair and the scan-input delay cells bring it
to about 107,000 after routing (106,966 in release 1.0, b4cb828). The function stays
whole at this size, and no cell is added to reach a count.

Two things account for most of the difference. Every flop that the flow may use has only an
inverted output (DFFHQN, and SDFH after scan insertion), so an inverter follows most of them, and
the flat netlist of 4860bd9 holds 8,667 inverters beside its 14,830 flops. The units are also
larger than estimated. A lane alone is 7,513 cells against 6,000, and a lane added grows the block
by more, since each lane brings its own operand selection, tree inputs and two rounders. Going
from 3 to 4 lanes added 14,918 cells on the first RTL (2e2e3da) and 11,534 at 4860bd9 (110,710
cells at 4 lanes). In the table below the operand network, the tree, the LS unit with the pilot
sums, the state registers and the interpolator with its output FIFO each come out four to eight
times their estimate.

The table gives each unit's share at 4860bd9. It comes from ``make unit-cells``, which runs the
flow's synthesis steps on the same cell libraries but keeps every module, and prints one row per
module. The rows here group those modules into the units of the plan, and the last column is the
plan's estimate at 3 lanes. Since nothing is optimized across module ports, the modules add up to
112,150 cells against 99,176 for the flat netlist, and 5,110 of the 12,974 extra cells are
inverters (13,777 against 8,667). The shares are therefore close but not exact.

.. list-table:: Cells by unit at ``LANES`` = 3, synthesized by module (4860bd9)
   :header-rows: 1

   * - unit
     - modules
     - instances
     - cells
     - share
     - estimate
   * - ingress
     - ``che_ingress``, ``che_pilot_port``, ``che_pilot_ctrl``, ``che_start_ctrl``
     - 1
     - 2,253
     - 2.0%
     - 700
   * - Gold generator and descrambler
     - ``che_gold``, ``che_gold_jump``, ``che_descrambler``
     - 1
     - 2,677
     - 2.4%
     - 1,900
   * - corner-turn
     - ``che_corner_turn``
     - 1
     - 5,709
     - 5.1%
     - 5,000
   * - operand network
     - ``che_operand``
     - 1
     - 10,765
     - 9.6%
     - 2,625
   * - lanes
     - ``che_lane``
     - 3
     - 22,539
     - 20.1%
     - 18,000
   * - reduction tree with its 10 rounders
     - ``che_tree``, ``che_round``
     - 1
     - 11,014
     - 9.8%
     - 1,875
   * - gain unit
     - ``che_gain``, ``che_recip_table``
     - 1
     - 3,700
     - 3.3%
     - 2,500
   * - LS unit and pilot sums
     - ``che_ls``, ``che_pilot_sums``
     - 1
     - 10,692
     - 9.5%
     - 2,500
   * - tracker and covariance state
     - ``che_state``
     - 1
     - 18,626
     - 16.6%
     - 3,000
   * - interpolator and egress
     - ``che_interp``, ``che_egress``
     - 1
     - 13,570
     - 12.1%
     - 1,800
   * - sequencer and core
     - ``che_sequencer``, ``che_core``
     - 1
     - 3,280
     - 2.9%
     - 1,500
   * - register file, crossings and memory commands
     - ``che_regfile*``, ``che_sync2``, ``che_reset_sync``, ``che_command``
     - 1
     - 5,817
     - 5.2%
     - 2,800
   * - SRAM wrappers with the six macros, root gates and top level
     - ``che_sram_*``, ``che_root_gates``, ``che_clock_gate``, ``che``
     - 6 wrappers
     - 1,508
     - 1.3%
     - not estimated
   * - total
     -
     -
     - 112,150
     - 100%
     - 44,200

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.6 times as wide as it is tall, sized at 46% utilization. Utilization
is the standard-cell plus macro area of the synthesized netlist over the core area, as
``initialize_floorplan -utilization`` counts it. With ``A_cells`` and ``A_macros`` those two
areas, ``h = 0.27`` um the row height and ``s = 0.054`` um the site width, the core is

``A_core = (A_cells + A_macros) / 0.46``

``H = 2h * ceil(sqrt(A_core / 1.6) / (2h))``

``W = s * ceil(A_core / (H * s))``

The height is rounded up to whole pairs of rows and the width to whole sites, so utilization comes
out a little below 46%. The die adds 2.16 um on every side. The six macros take
``A_macros`` = 6,130.7 um². ``A_cells``, ``W`` and ``H`` are set at RTL freeze from the
synthesized netlist, and from then on the flow takes the outline as fixed.

The outline must also hold the macro arrangement below. Macros side by side closer than 18.5 um
must abut, so that every row beside them is long enough for its tap cells. One above the other
they may also leave a gap of up to two halos, which holds no row. The centre row reaches 63.4 um
east of the centre line, and the east column is 16.7 um wide, so a channel of 18.5 um between
them needs ``W`` >= 197.3 um. The east column is 128.2 um tall with its halo gap, and the 145
estimate pins below it need a halo and at least 4 um of edge at one pin on every M4 and M6 track,
so ``H`` must be about 134.4 um or more. At 1.6:1 the height decides, and the core must be at
least about 215 x 134.4 um. The formula gives that once ``A_cells`` reaches about 7,200 um².

Macros
~~~~~~

The kit's SRAMs have every signal pin on their west edge on M4. Each is placed R0 (pins west) or
MY (pins east), never rotated, with its pins toward the logic that uses it. The side columns and
the centre row sit flush with the core edges, which leaves no short rows between a macro and the
edge. Every macro has a halo of 2.16 um free of cells and rows.

.. list-table::
   :header-rows: 1

   * - memory
     - place
     - orientation
     - pins face
   * - LS buffer 0
     - west column, in the north-west corner
     - MY
     - east, toward the corner-turn
   * - LS buffer 1
     - east column, in the north-east corner
     - R0
     - west, toward the interpolator
   * - taps
     - east column, one halo (2.16 um) below LS buffer 1
     - R0
     - west, toward the interpolator
   * - basis
     - north edge, its east side 10 um west of the centre line
     - MY
     - east, into the channel above the lane column
   * - tracker
     - north edge, its west side 10 um east of the centre line
     - R0
     - west, into the same channel
   * - covariance
     - north edge, 20 um east of the tracker
     - R0
     - west, into a second channel

The pilot bus thus reaches the corner-turn below LS buffer 0 without crossing a macro, the state
memories open south into the lanes, and the estimates leave below the east column. The logic
between them is left to the placer.

Pins
~~~~

Pins on the west and east edges are on M4 and M6, and pins on the south edge on M5. Positions on
the south edge are fractions of the core width from its west end.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``pilot_*``
     - west
     - below LS buffer 0
   * - ``est_*``
     - east
     - below the taps memory
   * - ``tmr_*``
     - south
     - 0.25 to 0.45
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - 0.45 to 0.50
   * - ``clk``
     - south
     - 0.50
   * - ``pclk``, ``presetn``
     - south
     - 0.50 to 0.55
   * - ``apb_*``
     - south
     - 0.55 to 0.80
   * - ``scan_in[i]``, ``scan_out[i]`` for chains 0 to 14
     - south
     - ``(i + 0.5) / 15``, at the ends of chain ``i``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - 0.82, beside the APB pins

Power grid and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M1 is used only inside the cells. M8 and M9 carry power only, and
the block's supply pins are its M9 straps. The package's bumps over the block lie on a 50 um grid
for each rail, as 16 um pads on M9. The VSS bumps sit 11.7 um from the core's corner in both
directions and the VDD bumps 25 um further on, which puts 15 bumps of each rail on the die (five
columns of three). Under every bump column lies a group of M9 straps of its rail, and the
analysis feeds each rail only at the points of those straps under its pads.

.. list-table::
   :header-rows: 1

   * - layer
     - power
     - width and pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
   * - M5
     - straps, a VDD and a VSS strap side by side
     - 0.12 um, a pair every 5.4 um
   * - M6
     - straps, a VDD and a VSS strap side by side
     - 0.288 um, a pair every 5.4 um
   * - M7
     - straps from M8 down to M6, between the signal tracks
     - 0.544 um, one of each rail every 25 um
   * - M8
     - straps, VDD and VSS in turn
     - 1.8 um, one of each rail every 10 um
   * - M9
     - a group of three straps of one rail under each bump column
     - 1.8 um, 5.8 um apart in the group, a group of each rail every 50 um
   * - M5 over each SRAM
     - straps down to the macro's M4 supply pins, crossed by the core's M6 straps
     - 0.12 um every 2.16 um

The kit allows M8 and M9 straps up to 2 um wide and wide M9 needs 1 um of spacing, so the straps
stay at 1.8 um and more metal comes from more straps. The M7 straps take 4.4% of the layer, and
signals used 2.8% of M7 in the global route of 8638319.

Static IR drop must stay within 3% (21 mV) on each rail. We size the grid with the testbench's
sustained workload, 49.7 mW at TT on the database of e199684, with 2.5 mW for each
fakeram_256x128 and 1.5 mW for each other macro. At 0.7 V each rail carries 71 mA, on average
1.6 uA/um² over the die's 43,559 um², so a 50 um square around a bump draws about 4 mA. The
sign-off sheet resistances are 0.38 ohm/sq on M6 and 0.401 ohm/sq on M7 to M9, which gives
0.74 ohm/um for an M7 strap, 1.3 ohm/um for an M6 strap and 0.22 ohm/um for a 1.8 um strap.

The first grid (e199684) had M8 and M9 straps of 1.6 um, one of each rail every 50 um, and M7
straps only under the M9 straps. An M8 strap therefore met M7 only under a bump, and each M7
strap carried the current of its 50 um column for 25 um on either side of the bump, about
2 mA x 0.74 ohm/um x 25 um / 2 = 19 mV at the end of the run, close to the whole budget. East
of the last VSS column (x = 213.9 um) the cells had only M6 for the last 48 um of the die, and
the taps memory sits there. The new grid shortens every one of these paths:

- M7 has a strap of each rail every 25 um and meets M8 every 10 um, so an M7 segment carries
  0.4 mA over 10 um (under 0.5 mV) and no cell is more than 12.5 um from M7 along M6.
- M8 has a strap of each rail every 10 um, and each carries its 10 um band between two bump
  columns (about 1 mV at mid-span). The cells east of the last VSS column reach it on M8, about
  4 mV over the 48 um.
- Three M9 straps per bump give 5.4 um of M9 (0.074 ohm/um, about 2 mV along the column) and
  27 feed points per bump instead of 9.

An experiment on the routed database of e199684 measured both grids with the placement unchanged,
sign-off's instance powers and resistances and the same solve as sign-off's IR check (run record
"IR drop of the power grid, experiment on the routed database"). With the first grid it repeated
sign-off's figures exactly.

.. list-table::
   :header-rows: 1

   * - rail
     - first grid (sign-off of e199684)
     - new grid (experiment)
   * - VSS
     - 39.8 mV (5.69%), at the taps memory
     - 14.6 mV (2.09%), at the clock root buffers near (102, 114) um
   * - VDD
     - 25.4 mV (3.63%), at the taps memory
     - 9.4 mV (1.35%), at LS buffer 0 on the west edge

Sign-off of the routed designs confirms the experiment: 2.05% (14.3 mV) on VSS and 1.34% on VDD
in dbb4ee9, and 2.04% (14.3 mV, at the tracker memory) on VSS and 1.34% (9.4 mV, at LS buffer 0)
on VDD in release 1.0 (b4cb828). The block thus uses about 2.05% of the 3% on VSS and 1.35% on
VDD, and the rest (about 6.7 mV and 11.6 mV) is left to the parent's grid and the package,
because the drops of the two levels add.

Cells are LVT, and SLVT may repair critical paths up to 35% of all cells.

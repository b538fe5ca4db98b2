Design review
=============

The architecture plan was reviewed against the requirements before design work began, and a second
review of the plan followed. Each row is a case that the reviewers worked through and that broke
the plan, with the fix now in the specification and the test or run that covers it. The last column
says where the case is checked today. A case that no run checks yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With both CDM groups, subcarriers 2m and 2m+1 share one QPSK symbol. Stepping the sequence two
       bits per RE gives every pilot after the first the wrong symbol.
     - serious
     - One QPSK symbol per pair of adjacent subcarriers with two groups and per RE with one, 12 bits
       a CRB for the start offset.
     - Model unit test of the clause's mapping for one PRB; bench run ``masks`` with masks 0001,
       0011, 0101 and 1111, bit-exact.
   * - R2
     - Port mask 0011 can stream 6 or 12 REs a PRB. A mismatch leaves the symbol waiting for pilots
       that never come, or shifts every later symbol.
     - serious
     - ``tmr_cdm_groups`` port, the RE order fixed, the ingress counts REs and checks
       ``pilot_first``.
     - Bench run ``errors``: one pilot short, one long, a misplaced ``pilot_first``, each followed
       by a good symbol.
   * - R3
     - A one-PRB last subband has three LS positions a port. A 4-tap window reads a word left from
       an earlier subband.
     - serious
     - Three-position filters for a one-PRB subband (fourth tap zero, address held in the subband),
       covariance mean over the subband's own pilot count.
     - Bench run ``masks`` with N_PRB 273, 9 and 1.
   * - R4
     - With a reconstruction from projected estimates, or none for the first PRB, the tracker input
       holds the serving channel and the basis learns it.
     - serious
     - Superseded by N1 below: the input is the second difference of the unprojected estimates
       inside the PRB.
     - Model study of a serving-only channel (reference model, section Serving channel only);
       bench bit-exact.
   * - R5
     - One rounded sum per cycle gives the tracker's 11 separate results too late, and interpolation
       too few outputs.
     - serious
     - Segmentable reduction tree with a rounder and saturator on every lane output.
     - Bench figures ``tracker_latency`` and ``subband_cycles``.
   * - R6
     - Root gate enables that reset closed leave gated registers without reset edges.
     - serious
     - Enables reset open and held open during reset, counted in the minimum reset length.
     - Four-state reset simulation at the specified reset lengths; bench run ``resets``.
   * - R7
     - A core reset during an indirect access returns stale data as OKAY, an APB reset makes a
       phantom request, and ``apb_pready`` could wait a whole symbol.
     - serious
     - Reset states cross both ways, receivers take the current level as seen, posted indirect
       commands, zero-wait-state APB.
     - Bench run ``resets``.
   * - R8
     - Timer registers on the ungated trunk clock about 250 ps ahead of gated port registers.
     - serious
     - Every root branch behind the same gate cell, the always-on logic too, equal depth.
     - Sign-off's clock check on the routed design, which passes on the frozen design and the ECO
       (port registers within 39.3 and 39.4 ps of the mean at SS).
   * - R9
     - In idle the SRAM gate is closed, so a tap load or covariance read never reaches the macro.
     - serious
     - A pending indirect command opens the SRAM gate.
     - Bench run ``idle``: tap load and covariance read-back in the idle window, then a symbol with
       the new taps.
   * - R10
     - At 4 lanes the placed design lands near 56,000 to 58,000 cells, not 48,000.
     - serious
     - Schedule worked at 3 and 4 lanes, LANES set from the trial count.
     - Trial synthesis and placement counts in runs/.
   * - R11
     - Pilot pins at mid-height faced LS buffer 0 through a 7.5 um channel.
     - minor
     - LS buffers in the north of the side columns, pins and port logic south of them.
     - Floorplan check in CI and the placement picture.
   * - R12
     - Bad starts, out-of-range k and kt, a zero or negative reciprocal input and a shallow output
       FIFO were undefined.
     - minor
     - Rejected starts, saturated fields, clamped reciprocal input, 8-entry credit FIFO.
     - Bench runs ``errors`` and ``stalls``.
   * - R13
     - The throughput goal could be read as scaling the wrong way with the lane count.
     - none
     - No change: cycles times LANES/4 at most 2,400.
     - The goals check of the sign-off run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Port 0 alone, no interferer, 100 ns delay: the previous PRB's mean differs from this PRB's by
       the channel's turn across one PRB, so the tracker input holds 15 times more serving power
       than noise and the basis converges on the serving channel.
     - serious
     - Tracker input from the second difference of the three unprojected pair estimates of each
       code inside the PRB, which removes a channel linear in frequency.
     - Model study with 100 and 300 ns delays, with and without an interferer (reference model,
       sections Serving channel only and Interferer at equal power); bench bit-exact on delayed
       channels.
   * - N2
     - A dropped or rejected start leaves its pilots in the demapper, and every later symbol is
       estimated from the previous symbol's pilots.
     - serious
     - ``pilot_slot`` and ``pilot_symbol`` tag every ``pilot_first``; pilots of an earlier symbol
       are discarded, a later one aborts the waiting symbol.
     - Bench run ``errors`` with a dropped start whose pilots are still sent.
   * - N3
     - State indexed from the allocation's start gives a moved allocation another frequency's basis.
     - serious
     - Subbands on a fixed 8-PRB grid from CRB 0, short first and last subbands.
     - Bench run ``masks`` with a moved allocation and a start off the grid.
   * - N4
     - A saturated ``P`` becomes indefinite, and the clamp on ``q`` then writes a saturated basis for
       good.
     - serious
     - ``P`` reset to ``P0 * I`` when an element would saturate or a diagonal is not positive, and
       ``q`` clamped at ``beta``.
     - Model study of the quiet spell; bench run ``tracker``, in which ``P`` saturates and is reset.
   * - N5
     - One lost RE with the next start already queued aborts the next symbol too.
     - serious
     - The pilot that aborts a symbol is not taken and starts the next one.
     - Bench run ``errors``, lost RE with a queued start.
   * - N6
     - A core reset loses a posted command, which then hangs or is reported done without running.
     - serious
     - The APB side ends a pending command with ``cmd_done`` and ``cmd_failed`` on a core reset.
     - Bench run ``resets``.

Found in the laid-out block
---------------------------

These cases were found after the layout, in the register file's crossings and the shift mode's
constraints. The ECO of the laid-out block mends them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A start waiting behind a running symbol begins between a basis write and an initialization
       posted while that symbol streams, so it uses the state before the second operation or loses
       its updates to it.
     - serious
     - The APB side's posted and in-flight operations, synchronized to ``clk``, also hold the start
       (ECO).
     - Bench run ``held_start``, both orders of the two operations.
   * - L2
     - Two events of one kind within about two ``pclk`` periods flip their toggle twice before the
       APB side samples it, and STATUS shows neither.
     - serious
     - Each event toggle waits for the APB side's acknowledge, and an event that comes meanwhile is
       sent next (ECO).
     - Bench run ``starts``, pairs of rejected, dropped and tag-error events 1 to 6 cycles apart.
   * - L3
     - No signed-off mode times the ``scan_en`` transition, although its shift budget starts at zero,
       and the flow's report showed its hold missed by 15.35 ps at SS.
     - serious
     - The ``shift`` mode times ``scan_en`` against each clock at its own registers, and delay cells
       at the root of its tree give its hold a margin (ECO).
     - Sign-off of the ECO in both modes (``signoff/che_eco.toml``): ``scan_en`` hold +100.2 ps at
       FF in shift. The cut launches against the other clock stand open in the pending list.
   * - L4
     - A run of events of one kind in consecutive cycles holds the core's event line high, and the
       register file took only the line's rising edge as an event. When software cleared the STATUS
       bit during the run, no later event of the run set it again.
     - serious
     - Each cycle with an event line high is one event, which waits for the acknowledge and merges
       with later ones (ECO).
     - Bench run ``starts``, runs of 120 to 320 rejected starts, dropped starts, pilot errors and
       tag errors with the bit cleared in the middle of each run.

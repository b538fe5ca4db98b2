ECO on the final database
=========================

The ECO of eco/ (runs: ECO of the register file's crossings) ran on the frozen final database
for the first time. The rebuild of that database on this machine had stopped in its final
stage, after ``6_final.odb`` was written and before its extraction, so ``make final`` ran that
stage and the GDS again on the kept route (10 min). Its report repeats the run of 29e4dd3:
setup +3.9 ps at SS, hold +24.6 ps at SS and +6.1 ps at FF, 107,324 cells. ``make eco-signoff``
then ran on 8 threads, with the detailed router on 10.

The edits
---------

Synthesis of the patched RTL and the transplant gave the same 19 registers and 46 gates as the
trials, and the stage removed the same 18 cells, so the [frozen] exceptions of those trials hold::

    [INFO FLW-1040] eco: 18 cells without loads removed: _158621_ _158739_ _162712_ _162838_ ...
    [INFO FLW-1042] eco: scan_en hold 14.2 ps, setup 4332.9 ps before delay cells
    [INFO FLW-1044] eco: scan_en hold 54.5 ps, setup 4227.0 ps after 1 delay cells
    [INFO FLW-1041] eco: 63 cells added, 93 nets to route again.

The first route kept every other wire and stopped in its first iteration::

    [ERROR DRT-1231] Pin cmd_rdata\[13\]$_SDFF_PP0_/SE does not have access point

That register is untouched, its scan-enable net kept its wire, and no new cell lies within 3 um of
it, so this is the failure that stopped the frozen design's last repair. With
``CHE_ECO_ALL_WIRES=1`` the stage removed the wires of all 107,104 routed nets and the router
routed the design again from its guides: 2 h 9 min in the router, peak 40.3 GB, and the same
course as the frozen design's last route. ``CHE_ECO_ALL_WIRES`` is now 1 by default, so that ``make eco`` runs
this route without the setting on its command line.

.. list-table::
   :header-rows: 1

   * - route
     - violations by iteration
     - wire
     - vias
   * - frozen design, last route (run of 29e4dd3)
     - 37,448, 5,684, 4,079, 190, 39, 3, 3, 0
     - 927,835 um
     - 1,215,600
   * - ECO, from the guides
     - 36,545, 5,674, 3,973, 167, 10, 7, 1, 1, 0
     - 928,721 um
     - 1,217,354

Sign-off
--------

``signoff run signoff/che_eco.toml`` on the ECO's final database:

.. code-block:: text

    FAIL  frozen       6 of 7 items passed, 269 s
            fail listed: 2 frozen.except names that match no change: eco_*, FILLER_*
    FAIL  electrical   11 of 13 items passed, 533 s
            fail slew/func/SS: 1 pins over; worst _149023_/A3 0.3206 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _149023_/A3 0.3206 ns (at most 0.32)
    OPEN  constrained  18 of 19 items passed, 1135 s
            fail crossings/shift: clk to pclk: no bound on the paths to _180885_/SE, _180890_/SE and 663 more; ...
    FAIL  rtl          4 of 6 items passed, 1722 s
            fail registers: 6447 of 14786 registers' next states differ from the RTL: ...
            fail macros: 129 of 767 macro inputs differ from the RTL: ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for che_eco: run once with --record, and commit it
    SIGNOFF FAIL che_eco (not signed off): 25 passed; failed: rtl, frozen, electrical, record; open: constrained; not applicable: antenna, rebuilt, levels, faults

The frozen check counts neither the new cells nor the fill as changes, so the two names went from
its exceptions. The rtl check fails as on the frozen netlist and for the same cause, so it got
its own ``tool:`` row. The record check asks for a first run with ``--record``.

The slew miss is new. ``net13584`` runs from ``place13585`` (BUFx3, SLVT) to ``_149023_/A3``,
about 120 um. The route from the guides laid it with 5.61 kOhm against the frozen route's
5.28 kOhm, at the same 37.8 fF, and the far pin's slew at SS went from 298.4 ps to 320.6 ps. The
driver is already SLVT, so no threshold swap can mend it, and a stronger buffer has other pin
shapes, so its nets must be routed again; on this design that means the whole route again,
which did not fit in this session. It stands in ``signoff/pending`` with these figures.

``signoff run signoff/che_eco.toml --record`` with the corrected exceptions and the new pending
rows then gave:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 272 s
    OPEN  electrical   11 of 13 items passed, 620 s
    OPEN  constrained  18 of 19 items passed, 1192 s
    OPEN  rtl          4 of 6 items passed, 1617 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN che_eco (not signed off): 26 passed; open: rtl, electrical, constrained; not applicable: antenna, rebuilt, levels, faults, record

The rows of ``che_eco`` in ``runs/signoff.csv`` come from this run.

Figures of the two designs from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design (29e4dd3)
     - ECO
   * - setup, func, SS
     - +3.9 ps
     - +5.6 ps
   * - hold at FF, TT, SS (func and shift)
     - +6.1, +14.2, +24.6 ps
     - +4.9, +14.1, +24.4 ps
   * - setup, shift, SS
     - +754.1 ps
     - +754.1 ps
   * - worst data slew at SS
     - 299.9 ps
     - 320.6 ps (1 pin over 320)
   * - cells, registers
     - 107,324, 14,875
     - 107,369, 14,890
   * - clock insertion at SS, skew
     - 403.4 to 520.5 ps, 117.1 ps
     - 404.0 to 522.2 ps, 118.2 ps
   * - clock-pin slew at TT
     - 50.6 ps
     - 49.8 ps
   * - port registers from the mean
     - within 39.3 ps at SS
     - within 39.4 ps at SS
   * - IR drop
     - 2.04% (VSS)
     - 2.04% (VSS)
   * - power, workload at TT
     - 49.70 mW
     - 49.72 mW
   * - DRC, LVS, routing, antennas
     - clean
     - clean

``scan_en`` in shift, timed by OpenSTA on the ECO's final database and extraction with the
patched shift constraints (a short script outside the repository):

.. list-table::
   :header-rows: 1

   * - paths from ``scan_en``
     - hold at SS
     - hold at FF
     - setup at SS
   * - into ``clk`` registers (worst: ``u_root_gates.enable_aon`` SE)
     - +354.7 ps
     - +179.1 ps
     - +4,234.0 ps
   * - into ``pclk`` registers (worst: ``apb_pslverr`` SE)
     - +201.6 ps
     - +100.2 ps
     - +4,138.3 ps

The own checks passed on the ECO's final database: 16 scan chains with 14,890 flops (lengths 651
to 962), SLVT 10.73%, utilization 51.43% placed, the SRAM clock leads at every corner, and idle
power at 3.46% of full load at TT (1.142 of 33.026 mW). The hand-off views in ``build/eco/views``
and their read-back passed as well.

.. image:: 2026-12-29-eco-final.png
   :alt: che after the ECO, final database with fill

Not run
-------

The slew miss is not mended. The frozen design's sign-off was not run again on the rebuilt final
database, whose flow report equals that of 29e4dd3.

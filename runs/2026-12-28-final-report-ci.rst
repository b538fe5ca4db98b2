Final report in the functional mode, and a shorter CI
=====================================================

Two changes to how the flow reports and runs, neither of which changes a result: the final
report now times the routed block as sign-off's functional mode does, and the flow's make no
longer spends 18 s on each call of the stock flow. Both were checked against the databases of
the run of 29e4dd3, which are the ones that the rebuild from a clean clone repeated.

The flow's own final report
---------------------------

Up to now the flow's final report gave a setup miss at SS that sign-off did not see:

.. code-block:: text

    [INFO FLW-0951] final: slow setup worst     -46.7 ps  TNS      -1455.4 ps
    [INFO FLW-0951] final: slow hold  worst     -15.3 ps  TNS        -38.0 ps
    [INFO FLW-0951] final: fast setup worst     260.1 ps  TNS          0.0 ps
    [INFO FLW-0951] final: fast hold  worst       1.2 ps  TNS          0.0 ps
    [INFO FLW-0951] final: failing endpoints: setup 60, hold 3

The stock report reads the constraints that the stage wrote, which are the flow's own
(``constraints/che_flow.sdc``). They leave ``scan_en`` free at the core clock, so that the flow
repairs shift paths, and every failing path started there:

.. code-block:: text

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_regfile.cmd_wdata_apb[82]$_DFF_P_
                                    -46.66   slack (VIOLATED)
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_core.h[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                    -15.35   slack (VIOLATED)

In the func mode ``scan_en`` is held at 0, and the shift constraints of this run held it at 1, so
no mode of that sign-off timed these paths, at the core clock or at any other. The worst register-to-register path of the same
report was +3.95 ps, sign-off's figure. ``flow/final_timing.tcl`` now reads the func constraints
over the stage's before it writes the summary and the worst paths. On the final database of
29e4dd3, in a session of its own and then in the final stage of 7342af0:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report before
     - flow's final report now
     - sign-off, func mode
   * - setup at SS
     - -46.7 ps (60 endpoints)
     - +3.9 ps
     - +3.946 ps
   * - hold at SS
     - -15.3 ps (3 endpoints)
     - +24.6 ps
     - +24.594 ps
   * - setup at FF
     - +260.1 ps
     - +251.2 ps
     - +251.02 ps
   * - hold at FF
     - +1.2 ps
     - +6.1 ps
     - +6.129 ps

The shift mode stays with sign-off. Read over the constraints already loaded, in the same
session, ``constraints/che_shift.sdc`` gave setup +912.5 ps and hold +37.5 ps at SS and hold
+11.9 ps at FF, against sign-off's +754.1, +24.6 and +6.1 ps. The shift lines that the
threshold-swap stage prints (FLW-0986) are read the same way, so they are no sign-off figures
either.

With the changed script the final stage ran again (fill, final report and GDS, 6 min 18 s). The
final database, DEF, netlist and constraints are byte-identical to those of 29e4dd3, the SPEF
differs only in its date line, and ``strmcmp`` finds no difference between the two GDS files.

CI time
-------

CI on a clean clone of a57c34c took 30 min 11 s. Its flow part is the longer one, and over a
quarter of that lay between the stock flow's steps. Each call of the stock flow's make spent 18.4 s
before it started anything, against 0.4 s for the platform's example design:
``flow/config.mk`` set ``VERILOG_FILES`` with ``?=``, which makes a recursive variable, and as it
is exported, python read ``design.json`` again at every expansion. The sources are now read once
into simple variables (a95055c), and a call takes 0.6 s. The variables that the stock flow writes
for its steps (``vars.sh`` and ``vars.tcl``) are the same before and after.

In a second change (a0aa50c) the checks, reports and picture of the placed design, signoff's
early check and the floorplan check with its self-test run side by side once placement has
ended; the stock flow's own make stays serial.

.. list-table::
   :header-rows: 1

   * - part of the flow in CI
     - a57c34c
     - a95055c
     - a0aa50c
   * - synthesis
     - 6 min 02 s
     - 4 min 12 s
     - 4 min 09 s
   * - floorplan and its checks
     - 5 min 17 s
     - 2 min 09 s
     - 2 min 07 s
   * - global placement
     - 8 min 40 s
     - 7 min 04 s
     - 7 min 04 s
   * - resizing and detailed placement
     - 5 min 12 s
     - 4 min 21 s
     - 4 min 38 s
   * - checks, reports, early check, floorplan check
     - 5 min 00 s
     - 3 min 47 s
     - 1 min 38 s
   * - whole CI
     - 30 min 11 s
     - 21 min 33 s
     - 19 min 36 s

The flow ran on 8 threads in each. A later CI on 802e22d, whose changes since a0aa50c are message
numbers and records, took 20 min 16 s (synthesis 4 min 47 s beside the mutant runs, global
placement 7 min 18 s), so the whole varies by about a minute from run to run. The synthesized netlist of the a95055c
clone equals that of the a57c34c clone but for the
source paths in its attributes, and the placed databases hold the same instances, masters,
locations, orientations and net pins (the instance and net lists of the comparison script of the
rebuild).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` then ran in the repository at a0aa50c, which changes only
how CI orders the placement checks, on the final stage above (53 min 23 s, exit 0; no stage before the final one was rebuilt, and the views were written
again from the new final files). The whole run gave:

.. code-block:: text

    OPEN  rtl          4 of 6 items passed, 1671 s
            fail registers: 6445 of 14772 registers' next states differ from the RTL: ...
            fail macros: 129 of 767 macro inputs differ from the RTL: ...
    SIGNOFF OPEN che (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check now passes as well, since the run was in the repository rather than in a clone.
The rtl check, run again with signoff 1.6d, gives the figures of the runs of 29e4dd3 and of the
rebuild. ``runs/signoff.csv`` was rewritten unchanged. The own checks passed (idle power 3.38% of
full load at TT, 16 scan chains, SLVT 10.73%, utilization 51.41%, SRAM clock leads at every
corner), and so did the views and their read-back.

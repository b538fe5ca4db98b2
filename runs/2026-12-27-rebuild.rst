Rebuild from a clean clone
==========================

The run of 29e4dd3 started from the results of earlier runs: the release run's stages up to the
first detailed route, then the route repair and swaps of 2a9037e, with the stamps of those stages
renewed by hand. So no run had yet built the present flow from a clean checkout. This one does,
and compares each database that it writes with the one that the run of 29e4dd3 started from or
wrote.

How it ran
----------

A clean clone of main at c3a332d, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record``: the flow stages on 8 threads and the detailed router on
10, with nothing else heavy on the machine. While the router ran, the clone was pulled to
ca872d3, which gives each route repair and the detailed route after it make targets of their own
and changes no stamped file, and when make was started again after a stop, to a7cbcdf, which changes records
only. The stamped inputs of every stage equal those of the run of
29e4dd3, except the last repair's: ``flow/route_fix_edits.tcl`` has its message numbers of
5fd76c2 and ``flow/config_fix.mk`` its comments of 66b98bd.

A short OpenROAD script, kept outside the repository, listed every instance of a database with
its master, location and orientation, and every net with its pins. The sorted lists of the two
folders were compared by checksum.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - against the database that the run of 29e4dd3 started from
   * - synthesis, floorplan and placement
     - 16:40
     - 34 min from the start (synthesis 4 min 22 s, global placement 6 min 57 s)
     - the same 101,499 instances, masters, locations and orientations, and the same nets
   * - clock tree
     - 16:51
     - 9 min 19 s
     - the same, 109,975 instances
   * - global route with its repair
     - 17:08
     - 16 min 43 s
     - the same, 111,318 instances
   * - first detailed route
     - 18:47
     - 1 h 34 min 29 s, peak 40.4 GB
     - 35,626, 5,702, 4,061, 157 and 0 violations, 928,048 um of wire and 1,208,783 vias,
       every layer's length as in the release run's route
   * - route repair
     - 18:59
     - 12 min 55 s
     - the same, 111,598 instances; on the extracted first route setup read -101.9 ps at SS
       and hold -3.4 ps at FF, the worst slacks of the release run's sign-off on that route

   * - second detailed route
     - 20:41
     - 1 h 37 min 57 s, peak 39.8 GB
     - 36,741, 5,717, 3,904, 128, 4, 1, 1 and 0 violations, 929,724 um of wire and 1,216,307
       vias, every layer's length as in the second route of 2a9037e

   * - threshold swaps on the second route
     - 20:48
     - 6 min with their check
     - the same instances and masters; func setup -11.8 ps at SS and hold -2.8 ps at FF on the
       second route's extraction, as in the run of 2a9037e

   * - last repair (three rounds with their edits)
     - 21:34
     - 10 min, after a restart of ``make`` in the clone (now at a7cbcdf, which changes records only)
     - 107,324 cells, SLVT 10.7%, utilization 51.7%, as in the run of 29e4dd3
   * - third detailed route
     - 00:20
     - 1 h 45 min from its second start at 22:35 (1 h 41 min 26 s in the router), peak 41.2 GB
     - 37,448, 5,684, 4,079, 190, 39, 3, 3 and 0 violations, 927,835 um of wire and
       1,215,600 vias, as in the run of 29e4dd3
   * - threshold swaps, fill, final report, GDS
     - 00:35
     - 15 min
     - the final database holds the same 262,490 instances (fill included), masters, locations
       and orientations, and the same pins on each of its 107,165 nets as that of 29e4dd3
   * - ``make signoff`` (bumps, sign-off run with ``--record``, own checks, views)
     - 01:23
     - 47 min 50 s, of them 24 min 29 s in the sign-off run; the own checks, the views and their
       read-back passed
     - SIGNOFF OPEN, 26 passed, open: rtl; the 23 figures that ``--record`` wrote equal
       ``runs/signoff.csv``

The route repair's first lines on the extracted first route::

    [INFO FLW-0951] route_extracted: slow setup worst    -101.9 ps  TNS      -9153.4 ps
    [INFO FLW-0951] route_extracted: fast hold  worst      -3.4 ps  TNS         -3.4 ps
    [INFO FLW-0951] route_extracted: failing endpoints: setup 420, hold 1
    [INFO FLW-0951] route_extracted: cells 106966 (buffers 14218, clock buffers 2054, SLVT 8.5%), utilization 51.6%

So at a fixed thread count the flow repeats exactly, and the stamps renewed by hand for the run of
29e4dd3 (``flow/route_summary.tcl`` and ``flow/cts_finish.tcl``, which had only moved a procedure
between them) changed nothing up to the swapped second route.

The third route's first start
-----------------------------

The third detailed route first ran from 21:34 beside rtl checks of other trials (4 to 5 GB
each). At 22:25, with the router near 39 GB, the machine ran out of memory and the kernel ended
the router (make's error 137). Its database before the route, ``5_2_route_fix.odb``, was kept, so
``make`` started the route again from it, and other large processes were then marked as the
kernel's first choice, which later ended one of those trials instead of the router. The route of
the second start is the one in the table.

Result
------

The whole flow, built from a clean clone, repeats the run of 29e4dd3 exactly at fixed thread
counts, from synthesis to the final database and the sign-off figures, so the stamps renewed by
hand for that run changed nothing. Rebuilding takes about 7 h 40 min of machine time (4 h 42 min
to the swapped second route, 1 h 55 min for the last repair and third route, 15 min to the GDS and
48 min of ``make signoff``), not counting the third route's lost first start. Every one of the
114 figures in the sign-off report equals that of the run of 29e4dd3 but the simulator's wall
time. The flow's final layout image and its final report are byte for byte those of the run of
29e4dd3, and so is the picture below, made by ``flow/image.tcl`` from either final database. The
GDS files were not compared byte for byte.

Sign-off's slacks from the report of the rebuild (ns)::

    setup_slack_func_SS_ns 0.003946     hold_slack_func_FF_ns 0.006129
    setup_slack_shift_SS_ns 0.754123    hold_slack_shift_FF_ns 0.006129
    hold_slack_func_TT_ns 0.01416       hold_slack_func_SS_ns 0.024594

and its last line::

    SIGNOFF OPEN che (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. image:: 2026-12-27-rebuild.png
   :alt: che as rebuilt from a clean clone, final database with fill


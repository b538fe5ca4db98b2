Rebuild from a clean clone
==========================

The run of 29e4dd3 started from the results of earlier runs: the release run's stages up to the
first detailed route, then the route repair and swaps of 2a9037e, with the stamps of those stages
renewed by hand. So no run had yet built the present flow from a clean checkout. This one does,
and compares each database that it writes with the one that the run of 29e4dd3 started from.

How it ran
----------

A clean clone of main at c3a332d, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record``: the flow stages on 8 threads and the detailed router on
10, with nothing else heavy on the machine. While the router ran, the clone was pulled to
ca872d3, which gives each route repair and the detailed route after it make targets of their own
and changes no stamped file. The stamped inputs of every stage equal those of the run of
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

The route repair's first lines on the extracted first route::

    [INFO FLW-0951] route_extracted: slow setup worst    -101.9 ps  TNS      -9153.4 ps
    [INFO FLW-0951] route_extracted: fast hold  worst      -3.4 ps  TNS         -3.4 ps
    [INFO FLW-0951] route_extracted: failing endpoints: setup 420, hold 1
    [INFO FLW-0951] route_extracted: cells 106966 (buffers 14218, clock buffers 2054, SLVT 8.5%), utilization 51.6%

So at a fixed thread count the flow repeats exactly, and the stamps renewed by hand for the run of
29e4dd3 (``flow/route_summary.tcl`` and ``flow/cts_finish.tcl``, which had only moved a procedure
between them) changed nothing up to the swapped second route.

What was not run
----------------

The stages after the swaps (the last repair with its route from the guides, the swaps again, the
final stages, sign-off, the own checks and the views) were not reached in this session. The last
repair had started when this record was written. The first detailed route took 1 h 34 min
here against 1 h 51 min in the release run, with the same result.

Clock tree and global route of the restitched chains
====================================================

The placement of ca06e6b (the one behind the routed design of e199684) was taken through the
clock tree and global route again, on 4 threads, with the scripts of dbb4ee9 in a first form:
the chains restitched along the tree after its setup repair, scan inputs at a 10 ps hold margin,
and a hold repair under the shift constraints after the functional one. The tree took 13 minutes
and global route with its repair 33. Everything else, the tree builder's settings included, was
as in e199684.

.. code-block:: text

    [INFO FLW-0973] Scan chains restitched by leaf net: 16 chains, 2547 leaf groups, 11298 scan inputs moved.
    [INFO FLW-0953] cts round 0: 1040 scan inputs under the hold margin, worst -133.2 ps.
    [INFO FLW-0954] cts: 1184 scan-input delay cells.
    [INFO RSZ-0032] Inserted 11471 hold buffers.
    [INFO FLW-0975] cts shift mode: hold worst -53.4 ps before repair.
    [INFO FLW-0976] cts shift mode: hold worst -53.4 ps after repair.
    [INFO FLW-0953] grt round 0: 85 scan inputs under the hold margin, worst -45.8 ps.
    [INFO FLW-0954] grt: 87 scan-input delay cells.
    [INFO FLW-0951] grt: slow setup worst     -43.7 ps  TNS      -3992.2 ps
    [INFO FLW-0951] grt: fast hold  worst      12.9 ps  TNS          0.0 ps
    [INFO FLW-0951] grt: clk registers 14180, arrival mean 571.2 ps, from 519.5 to 661.2 ps (slow, late)
    [INFO FLW-0951] grt: cells 115796 (buffers 23139, clock buffers 2024, SLVT 7.4%), utilization 53.2%

.. list-table::
   :header-rows: 1

   * - figure, flow constraints
     - e199684
     - this run
   * - scan inputs under the margin after the tree
     - 11,815 (20 ps margin)
     - 1,040 (10 ps margin)
   * - scan-input delay cells, tree and global route
     - 13,389 and 822
     - 1,184 and 87
   * - functional hold buffers at the tree
     - 3,406
     - 11,471
   * - setup WNS / TNS at global route, slow
     - -111.3 ps / -13.1 ns
     - -43.7 ps / -4.0 ns
   * - clock arrival at global route, slow
     - 520.5 to 726.7 ps
     - 519.5 to 661.2 ps
   * - cells at global route
     - 121,077
     - 115,796

Two faults of the first form showed here and were mended before dbb4ee9 landed. The stock hold
repair still worked to the functional 20 ps on every scan input, so it buffered the 8,000 or so
that lay between 10 and 20 ps (the 11,471 hold buffers). The scan inputs are now set aside while
it runs. The shift repair added nothing to the reset path, because the func mode's one-period
bound on ``rst_n`` was still on and the 5 ns shift budget missed it; the reset exceptions are
now taken off for that repair. On the tree of this run the mended repair took shift hold from
-37.2 ps to +20.0 ps.

Detailed routing was not run on this tree.

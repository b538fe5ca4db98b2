Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS, 0.63 V, 100 C) with
30 ps setup uncertainty and 5% OCV, and hold at the fast corner, unless a row says otherwise.
Synthesis rows are timed with ideal clocks and no wires. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um²)
   * - `Trial synthesis and lane count <2026-12-25-synthesis.rst>`_, LANES 3
     - 2e2e3da
     - synthesis
     - 114,924
     - -335
     - -970
     - not run
     - not run
     - not run
     - 20,672
   * - same, LANES 4
     - 2e2e3da
     - synthesis
     - 129,842
     - not run
     - not run
     - not run
     - not run
     - not run
     - 22,548
   * - same, LANES 3, Booth multipliers and adder trees
     - c0420ea
     - synthesis
     - 117,089
     - -271
     - -781
     - not run
     - not run
     - not run
     - 20,757
   * - `First placement <2026-12-25-place.rst>`_, LANES 3
     - c0420ea, with the synthesis of the first row
     - placement
     - 133,835
     - -608
     - -1,832
     - -14.8
     - not run
     - not run
     - 23,768
   * - `Second placement, restructured RTL <2026-12-25-place-2.rst>`_, LANES 3
     - d8e9645
     - placement
     - 97,835
     - -133.5 (flow), +9.9 (func)
     - -219.5 (flow), 0 (func)
     - -14.4
     - not run
     - not run
     - 20,486
   * - `Clock tree of the restructured RTL <2026-12-25-cts.rst>`_
     - 8638319, constraints e13008d
     - clock tree
     - 115,980
     - -42.3
     - -2.8
     - -69.5 (fast), -100.8 (slow)
     - not run
     - not run
     - not recorded
   * - `Global route of the restructured RTL <2026-12-25-grt.rst>`_, stopped in hold repair
     - 8638319, constraints e13008d
     - global route
     - not recorded
     - -100.7
     - -3.3
     - -75.6 (slow, before hold repair)
     - 0
     - not run
     - not recorded
   * - CI placement from a clean checkout (flow constraints without test-port delay, chain ends fixed)
     - 8e0063b
     - placement
     - 97,109
     - -17.9
     - -0.19
     - -14.0
     - not run
     - not run
     - not recorded
   * - `Clock tree and global route with scan-input delay cells <2026-12-25-grt-2.rst>`_ (flow constraints; func mode in brackets); detailed routing stopped with DRT-0255 at two SRAMs' pins
     - cc61119
     - global route
     - 119,515
     - -191.5 (-151.4)
     - -996 (-36.0)
     - +17.5 (fast), +30.5 (slow)
     - 0
     - not run
     - not recorded
   * - `Placement to detailed routing with SRAM pins on the tracks <2026-12-25-route.rst>`_ (flow constraints; func mode in brackets)
     - ca06e6b
     - global route; detailed routing stopped in its second iteration (38,041 violations after the first)
     - 121,077
     - -111.3 (-111.3)
     - -13.1 (-9.3)
     - +13.7 (fast), +20.3 (slow); func +2.8 (fast)
     - 0
     - not finished
     - not recorded
   * - `Detailed routing to GDS and the first whole sign-off run <2026-12-25-signoff.rst>`_ (SIGNOFF FAIL; func mode, SS, from sign-off)
     - e199684, placement of ca06e6b
     - GDS; whole sign-off run
     - 121,077
     - -149.0
     - -21.9
     - -52.5 (shift mode, SS); flow constraints -11.6 (fast)
     - 0
     - 7 router violations; sign-off drc 2 markers, 1 short
     - 22,786 (16,655 cells, 6,131 macros)
   * - `IR drop of the power grid, experiment on the routed database <2026-12-25-ir-grid.rst>`_ (first grid VSS 5.69%, VDD 3.63%; new grid VSS 2.09%, VDD 1.35%)
     - e199684 (routed database), grid rebuilt
     - IR experiment on the routed database
     - 121,077
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Clock tree and global route of the restitched chains <2026-12-25-restitch.rst>`_ (flow constraints; scripts of dbb4ee9 in a first form)
     - placement of ca06e6b
     - global route
     - 115,796
     - -43.7
     - -4.0
     - +12.9 (fast), +22.0 (slow)
     - 0
     - not run
     - not recorded
   * - `Leaf balance on the global route, not kept <2026-12-25-leaf-balance.rst>`_ (flow constraints)
     - placement of ca06e6b, tree of the restitched-chains run
     - global route, scratch session
     - 113,497
     - -107.2
     - -51.8
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - `Second routed design and whole sign-off run <2026-12-25-signoff-2.rst>`_ (SIGNOFF FAIL; func mode, SS, from sign-off)
     - dbb4ee9, placement of 6858f45
     - GDS; whole sign-off run
     - 106,356
     - -77.2
     - -5.8
     - -8.1 (FF, 4 scan inputs); shift setup -5.0 ns on scan_en
     - 0
     - 1 router violation; sign-off drc clean, lvs clean
     - 21,355 (15,224 cells, 6,131 macros)
   * - `Release 1.0 <2026-12-26-release.rst>`_, tree stage of 670cc27 (stopped on the ``scan_en`` case value)
     - 670cc27
     - clock tree, stopped in its summary
     - 100,426 (before repair)
     - -73.2 (placement estimate, before repair)
     - -8.3
     - not recorded
     - not run
     - not run
     - not recorded
   * - `Release 1.0 <2026-12-26-release.rst>`_ (SIGNOFF FAIL; func mode, SS, from sign-off)
     - b4cb828, fresh clone
     - GDS; whole sign-off run, own checks, views, power report, read-back
     - 106,966
     - -101.9
     - -9.2
     - -3.4 (FF, 1 scan input, func and shift)
     - 0
     - 0 router violations; sign-off drc clean, lvs clean
     - 21,417 (15,286 cells, 6,131 macros)
   * - `Repair on extracted parasitics <2026-12-26-route-repair.rst>`_, trial 1 (final report, SS; sign-off stopped)
     - 4b61f25 on the release route
     - second route, fill and final report
     - 107,137
     - -143.3
     - -3.3
     - -7.4 (FF, 5 endpoints)
     - 0
     - 0 router violations; not signed off
     - not recorded
   * - `Repair on extracted parasitics <2026-12-26-route-repair.rst>`_, trial 2 (router still running at 1 violation)
     - 06639eb on the release route
     - repair and global route; detailed route to iteration 6
     - 107,246 (repaired placement)
     - -104.3 (global-route estimate)
     - -13.1 (estimate)
     - -8.8 (FF, estimate)
     - 0
     - 1 router violation after iteration 6, route not finished
     - not recorded
   * - `Tree buffers among their sinks <2026-12-26-tree-buffers.rst>`_, rule A (every buffer; global route stopped in its hold repair)
     - d682d94 without its distance and driver tests, release placement
     - tree stage; global route to its setup repair
     - not recorded
     - -46.5 (global-route setup repair's end)
     - -16.8
     - -18.4 (FF, tree stage)
     - not recorded
     - not run
     - not recorded
   * - `Tree buffers among their sinks <2026-12-26-tree-buffers.rst>`_, rule B (far buffers)
     - d682d94 without its driver test, 30 um, release placement
     - global route
     - 108,151
     - -64.0 (global-route estimate)
     - -3.6
     - 12.8 (FF, estimate)
     - 0
     - not run
     - not recorded
   * - `Tree buffers among their sinks <2026-12-26-tree-buffers.rst>`_, rule C (far buffers behind builder buffers)
     - d682d94 with CHE_CLOCK_BUFFER_FAR_UM=30, release placement
     - global route
     - 108,246
     - -58.4 (global-route estimate)
     - -6.5
     - 4.6 (FF, estimate)
     - 0
     - not run
     - not recorded
   * - `Second route and threshold swaps <2026-12-26-final-route.rst>`_, first sign-off (stopped after LVS failed)
     - 9fe8b85 on the release route (repair of 06639eb)
     - GDS; sign-off stopped after 14 checks
     - 107,246
     - -11.8 (stage figures, func, SS)
     - -0.1
     - -2.8 (FF, stage figures)
     - 0
     - 0 router violations; sign-off lvs: 17 database shapes missing from the GDS
     - not recorded
   * - `Second route and threshold swaps <2026-12-26-final-route.rst>`_ (SIGNOFF OPEN; func mode, SS, from sign-off)
     - 2a9037e on the release route (repair of 06639eb)
     - GDS; whole sign-off run, own checks, views, power report, read-back
     - 107,246
     - -11.8
     - -0.1
     - -2.8 (FF, 5 endpoints, func and shift)
     - 0
     - 0 router violations after iteration 7; sign-off drc clean, lvs clean
     - 21,447 (15,316 cells, 6,131 macros)
   * - `Last repair on the swapped route <2026-12-26-route-fix.rst>`_, first trial routing the changed nets alone, stopped with DRT-1231 (stage estimate before the route)
     - a4ffed3 (stage of a first form) on the swapped route of 2a9037e
     - detailed routing, stopped 16 min in
     - 107,329
     - +3.1 (estimate, changed nets without parasitics)
     - 0
     - +8.2 (FF, estimate)
     - 0
     - 2,550 router violations at 70% of iteration 0
     - not recorded
   * - `Last repair on the swapped route <2026-12-26-route-fix.rst>`_ (SIGNOFF OPEN; func mode, SS, from sign-off)
     - a4ffed3 on the swapped route of 2a9037e
     - GDS; whole sign-off run, own checks, views, power report, read-back
     - 107,329
     - +0.5
     - 0
     - -61.5 (FF, 267 endpoints, func and shift)
     - 0
     - 0 router violations after iteration 5; sign-off drc clean, lvs clean
     - 21,457 (15,326 cells, 6,131 macros)
   * - `Last repair timed on estimates <2026-12-27-route-fix-estimates.rst>`_, split trials (copy among the far sinks, half way, beside the driver; merged estimates, before repair)
     - febf74c (trial folders) on the swapped route of 2a9037e
     - last repair, first round at most
     - 107,266
     - -32.4, -28.5, -14.3
     - -0.85, -0.56, -0.06
     - -58.0, -28.4, -15.1
     - not run
     - not run
     - not recorded
   * - `Last repair timed on estimates <2026-12-27-route-fix-estimates.rst>`_ (SIGNOFF OPEN; func mode, SS, from sign-off)
     - febf74c on the swapped route of 2a9037e
     - GDS; whole sign-off run, own checks, views, power report, read-back
     - 107,320
     - -9.3
     - -0.11
     - +8.0 (FF, met in every mode and corner)
     - 0
     - 0 router violations after the route from the guides; sign-off drc clean, lvs clean
     - 21,453 (15,323 cells, 6,131 macros)
   * - `The rtl check on small cases <2026-12-27-rtl-check.rst>`_
     - RTL of febf74c (cases outside the repository)
     - rtl check on the core and on small modules
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `The rtl check on small cases <2026-12-27-rtl-check.rst>`_, moved registers listed under ``[[retimed]]`` (cuts of the core pass; the core and ``che`` still fail)
     - RTL of febf74c; routed netlist of 29e4dd3 (configurations outside the repository)
     - rtl check on small cases, cuts of the core, the core and ``che``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Last repair with clock and far-load edits <2026-12-27-route-fix-edits.rst>`_, trials of the stage (far-load buffers; with launch repeaters; with leaf moves too; merged estimates after the last round)
     - 29e4dd3 but for message names (trial folders) on the swapped route of 2a9037e
     - last repair, three rounds
     - 107,324
     - +4.9, +5.1, +5.1
     - 0, 0, 0
     - +8.3, +8.3, +8.3
     - not run
     - not run
     - not recorded
   * - `Last repair with clock and far-load edits <2026-12-27-route-fix-edits.rst>`_ (SIGNOFF FAIL on three stale pending rows; func mode, SS, from sign-off)
     - 29e4dd3 on the swapped route of 2a9037e
     - GDS; whole sign-off run, own checks, views, power report, read-back
     - 107,324
     - +3.9
     - 0
     - +6.1 (FF, met in every mode and corner)
     - 0
     - 0 router violations after the route from the guides; sign-off drc clean, lvs clean
     - 21,453 (15,323 cells, 6,131 macros)
   * - `Last repair with clock and far-load edits <2026-12-27-route-fix-edits.rst>`_, sign-off again with the pending list of rtl alone (SIGNOFF OPEN, open: rtl)
     - 29e4dd3 on the swapped route of 2a9037e; pending list of a30ed9b
     - whole sign-off run, own checks, views, power report, read-back; no stage rebuilt
     - 107,324
     - +3.9
     - 0
     - +6.1 (FF, met in every mode and corner)
     - 0
     - 0 router violations; sign-off drc clean, lvs clean
     - 21,453 (15,323 cells, 6,131 macros)
   * - `Rebuild from a clean clone <2026-12-27-rebuild.rst>`_ (flow's own figures on the extracted first route, at the route repair's start)
     - c3a332d, pulled to ca872d3 during the first route
     - swapped second route; placement, tree, global route, first route, repair, second route and swaps equal to those of the earlier runs
     - 106,966
     - -101.9
     - -9.153
     - -3.4 (FF)
     - 0
     - 0 router violations after the first route
     - not recorded
   * - `Rebuild from a clean clone <2026-12-27-rebuild.rst>`_, to the end (SIGNOFF OPEN, open: rtl; func mode, SS, from sign-off)
     - c3a332d, pulled to ca872d3 and a7cbcdf (records only)
     - GDS; whole sign-off run with ``--record``, own checks, views; final database equal to that of 29e4dd3
     - 107,324
     - +3.9
     - 0
     - +6.1 (FF, met in every mode and corner)
     - 0
     - 0 router violations after the route from the guides; sign-off drc clean, lvs clean
     - 21,453 (15,323 cells, 6,131 macros)
   * - `Final report in the functional mode <2026-12-28-final-report-ci.rst>`_, final stage again on the route of 29e4dd3 (SIGNOFF OPEN, open: rtl; func mode, SS, from sign-off)
     - 7342af0 (final stage), a0aa50c (sign-off)
     - GDS; whole sign-off run with ``--record``, own checks, views; final database byte-identical to that of 29e4dd3
     - 107,324
     - +3.9
     - 0
     - +6.1 (FF, met in every mode and corner)
     - 0
     - 0 router violations; sign-off drc clean, lvs clean
     - 21,453 (15,323 cells, 6,131 macros)
   * - `ECO of the register file's crossings <2026-12-28-eco-crossings.rst>`_ (tried before the final database; no layout figure)
     - 5dd8456 to 2e79624
     - patched RTL with function checks (12 bench runs, 29 of 30 and 19 of 20 mutants); ECO edits on the rebuild's placed and global-route databases (equiv, crossings, structure and gatesim pass on the placed trial)
     - 62 added, 18 removed (global-route trial)
     - not run
     - not run
     - ``scan_en`` in shift: +13.6 (FF, estimate on the global-route trial)
     - not run
     - not run
     - not run
   * - `ECO on the final database <2026-12-29-eco-final.rst>`_ (SIGNOFF OPEN, open: rtl, electrical, constrained; func mode, SS, from sign-off)
     - b37d9d4; the run with ``--record`` with the exceptions and pending rows of this record
     - GDS; whole sign-off run, own checks, views with read-back; route of the changed nets stopped on DRT-1231, whole route again from the guides
     - 107,369
     - +5.6
     - 0
     - +4.9 (FF, met in every mode and corner); ``scan_en`` in shift +100.2 (FF)
     - 0
     - 0 router violations after iteration 8; sign-off drc clean, lvs clean; 1 pin over the slew limit at SS
     - 21,461 (15,331 cells, 6,131 macros)
   * - `Events in runs across a STATUS clear <2026-12-29-event-runs.rst>`_ (no layout figure)
     - the commits that add this record
     - patched RTL with function checks (12 bench runs, 29 of 30 and 19 of 20 mutants, coverage, four-state reset check); synthesis of the patch and its transplant (19 registers, 44 gates); the stage's slew step tried on the rebuild's placed database
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

IR drop of the power grid, experiment on the routed database
============================================================

Sign-off of e199684 failed the IR check on both rails, with the worst point of each at the taps
memory on the east edge (VSS 5.69%, VDD 3.63%, limit 3%). To find the cause without waiting
hours for a routed run, we solved the old grid and a new upper grid on the routed database of
that run, outside the flow.

What was run
------------

OpenROAD 26Q2 on ``results/6_final.odb`` of e199684, once for each grid:

- First grid: the database as routed.
- New grid: every signal wire and both supply nets' special wires were taken out, and pdngen
  built the grid again from a grid file with the placement unchanged. The file is
  ``flow/pdn.tcl`` of this change except that the straps of a bump group stand 2.8 um apart
  instead of 2.9 um.

For each, the bumps' feed points were taken as ``scripts/bump_sources.tcl`` takes them (a 1.6 um
square every 2 um along each M9 strap of the rail under each 16 um pad), and
``analyze_power_grid`` solved each rail with sign-off's instance powers (the workload at TT,
49.7 mW), its supply of 0.7 V and its resistances: M1 1.268, M2 0.832, M3 0.654, M4 0.487,
M5 0.463, M6 0.38 and M7 to M9 0.401 ohm/sq, V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2 and
V8 6.3 ohm per cut. The first grid gave 135 feed points per rail (one strap under each of the 15
bumps), the new one 405.

pdngen built three straps in each M9 group, not the five that the grid file asks for: the middle
one and the two outer ones, without a message. We then built the grid of this change's
``flow/pdn.tcl`` (2.9 um) on the same database in the same way, without a solve, and pdngen again
placed three straps per group, at 8.06, 13.86 and 19.66 um (VSS) and 33.06, 38.86 and 44.66 um
(VDD) plus multiples of 50 um, with the same 16 and 17 M8 and 10 M7 straps per rail as in the
experiment. The experiment's grid therefore differs from the flow's only in the outer straps,
5.6 against 5.8 um from the middle.

Results
-------

The first grid repeats sign-off exactly:

.. code-block:: text

    [INFO PSM-0040] All shapes on net VSS are connected.
    Net              : VSS
    Total power      : 4.97e-02 W
    Average IR drop  : 1.22e-02 V
    Worstcase IR drop: 3.98e-02 V
    Percentage drop  : 5.69 %

    [INFO PSM-0040] All shapes on net VDD are connected.
    Net              : VDD
    Average IR drop  : 9.72e-03 V
    Worstcase IR drop: 2.54e-02 V
    Percentage drop  : 3.63 %

The new grid:

.. code-block:: text

    [INFO PSM-0040] All shapes on net VSS are connected.
    Net              : VSS
    Total power      : 4.97e-02 W
    Average IR drop  : 2.16e-03 V
    Worstcase IR drop: 1.46e-02 V
    Percentage drop  : 2.09 %

    [INFO PSM-0040] All shapes on net VDD are connected.
    Net              : VDD
    Average IR drop  : 1.86e-03 V
    Worstcase IR drop: 9.44e-03 V
    Percentage drop  : 1.35 %

.. list-table::
   :header-rows: 1

   * - rail
     - first grid
     - new grid
   * - VSS, worst
     - 39.8 mV (5.69%), taps memory (251.4, 58.7) um
     - 14.6 mV (2.09%), clock root buffers (102.1, 114.5) um
   * - VSS, average
     - 12.2 mV
     - 2.2 mV
   * - VDD, worst
     - 25.4 mV (3.63%), taps memory (251.4, 59.1) um
     - 9.4 mV (1.35%), LS buffer 0 (10.5, 121.8) um
   * - VDD, average
     - 9.7 mV
     - 1.9 mV

The VSS drop maps give the largest drop among the cells' M1 supply terminals in each 20 um square
(mV, the square's lower-left corner in um, a dot where the square holds no terminal). The
first grid:

.. code-block:: text

     160   .  12.0 10.5 14.7 15.6   .  31.6 23.0 26.0 25.3 24.4 29.1 29.4
     140   .  10.9 12.1 15.7 16.5   .  31.3 37.6 27.9 29.0 26.5 30.2 30.3
     120 10.4 10.8 12.1 15.7 16.3 21.1 24.9 24.0 26.9 26.7 26.3 30.0 33.6
     100   .   9.0  8.7 11.1 21.1 22.8 17.7 14.6 16.9 19.4 19.7 27.7 27.9
      80   .   9.1  8.7 10.7 12.5 13.2 14.9 15.7 18.0 20.2 22.6 28.9 28.9
      60  6.5  7.2  7.7 10.8 12.9 12.9 14.0 14.9 18.0 20.2 22.3 32.0 32.1
      40  3.2  4.6  6.4 10.2 12.7 13.9 15.2 16.2 16.8 19.2 22.4 32.6 39.8
      20  3.0  4.4  6.2  9.8 12.7 13.8 15.4 15.3 16.1 18.0 20.8 28.9 29.0
       0  1.3  2.1  2.6  4.3  5.7  6.3  8.4  8.4  7.6  8.2  9.0 11.6 12.4
            0   20   40   60   80  100  120  140  160  180  200  220  240
    worst 251.3600 58.7040 0.039843

The new grid:

.. code-block:: text

     160   .   4.4  2.4  3.2  3.4   .   9.2  6.8  7.4  5.8  5.7  7.0  7.2
     140   .   2.5  2.3  3.2  3.5   .   7.8 14.3  6.9  7.1  5.9  6.7  6.7
     120  3.2  2.0  2.1  2.8  3.0  5.8  4.8  4.5  5.6  5.1  4.9  6.1 10.1
     100   .   2.0  1.9  2.4 13.1 14.6  6.6  2.5  2.9  3.1  2.8  5.2  5.2
      80   .   1.7  1.3  1.9  2.6  2.8  2.9  3.0  3.3  3.4  3.2  5.3  5.3
      60  0.8  0.8  1.2  2.8  3.4  3.8  2.8  2.8  4.4  4.5  4.5  6.8  6.8
      40  0.3  0.7  1.5  2.6  3.6  4.0  3.9  4.3  3.3  3.9  4.3  6.9 14.0
      20  0.2  0.4  1.2  2.1  3.6  3.6  3.9  3.5  2.9  3.4  3.6  5.9  5.9
       0  0.0  0.1  0.2  0.5  0.9  1.1  1.7  1.7  1.2  1.3  1.6  2.1  2.4
            0   20   40   60   80  100  120  140  160  180  200  220  240
    worst 102.1140 114.4800 0.014616

Cause
-----

In the first grid the M8 and M9 straps (1.6 um, one of each rail every 50 um) crossed only at the
bumps, and M7 had straps only under the M9 straps. An M8 strap thus reached M7 only under a bump,
and each M7 strap (0.544 um, 0.74 ohm/um) carried the current of its whole 50 um column for 25 um
on either side of the bump, about 19 mV of the 21 mV budget on its own. The first map shows it:
the drop grows from west to east, and east of the last VSS column (x = 213.9 um) the
cells and the taps memory draw through 48 um of M6 alone, so VSS is worst there. The VDD columns
end at 238.9 um, which is why VDD failed by less.

Fix
---

The new grid keeps the bumps and the layers below M7 and changes the upper grid
(``flow/pdn.tcl``):

- M7: a strap of each rail every 25 um instead of under the M9 straps only, so that every M8
  strap meets M7 every 25 um.
- M8: a 1.8 um strap of each rail every 10 um instead of 1.6 um every 50 um, which spreads the
  bump current across the die and reaches the east edge.
- M9: a group of straps of 1.8 um under each bump column instead of one of 1.6 um, which gives
  three times the feed points and 3.4 times the M9 width.

``scripts/bump_sources.tcl`` now centres a rail's bump grid on the middle of its group of straps.
The second map is flat within a few mV over most of the die. Its worst points are local: the
clock root buffers near (102, 114) um, the tracker memory (14.3 mV) and the taps memory
(14.0 mV).

Not checked
-----------

- The new grid has not been through DRC: the M9 groups, the 1.8 um straps and the V6 and V8 cut
  arrays under the new M7 and M8 straps.
- The grid file asks for five M9 straps per group and pdngen builds three. Either the file or the
  grid is to be made to agree before the next run, and why pdngen drops the inner two is not
  known.
- There is no routed run of the new grid. The experiment removed the signal wires, so it says
  nothing about routing around the M7 straps, which now come every 12.5 um.
- ``signoff/che_bumps.toml`` still holds the first grid's feed points until the flow writes it
  again from the next final database.
- The solve was made at the workload's power at TT only, as sign-off's check is. The sign-off
  figure of the next routed run replaces these.

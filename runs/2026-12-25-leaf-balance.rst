Leaf balance on the global route (not kept)
===========================================

The tree of the restitched-chains run (placement of ca06e6b) was routed globally in a scratch
session, and a script then tried to balance the tree leaf by leaf on the global-route parasitics,
in four rounds with global routing redone after each. A leaf net whose registers clocked more than
30 ps after the mean hung its leaf buffer one buffer higher, and a move that made the leaf later
was undone; a leaf more than 30 ps early got a BUFx2 in front of its leaf buffer.

.. code-block:: text

    [INFO FLW-0951] before_balance: clk registers 14180, arrival mean 570.4 ps, from 515.5 to 659.2 ps (slow, late)
    [INFO FLW-0980] Leaf balance round 0: 1455 leaves, 232 late and 300 early by more than 30 ps, mean 570.4 ps.
    [INFO FLW-0981] Leaf balance round 0: 232 leaves moved up, 170 moved back, 300 delay buffers.
    [INFO FLW-0980] Leaf balance round 3: 1455 leaves, 188 late and 15 early by more than 30 ps, mean 579.6 ps.
    [INFO FLW-0951] after_balance: slow setup worst    -107.2 ps  TNS     -51833.9 ps
    [INFO FLW-0951] after_balance: clk registers 14180, arrival mean 581.2 ps, from 546.1 to 733.6 ps (slow, late)

The early leaves came in, but the late ones did not: three moves in four made the leaf later,
since the buffer one level up sits farther away and its net carries more load, and the latest
register moved from 659.2 to 733.6 ps. Setup TNS grew from -42.0 to -51.8 ns. The script was not
kept. What it showed is that the late leaves are late because of their wires, not their depth, so
the cure lies in how the tree is built (leaf clusters and buffer spacing) and not in moving leaves
afterwards. The builder's delay chains, which are a uniform offset and not a wire effect, are
trimmed at the tree stage instead (flow/clock_chains.tcl).

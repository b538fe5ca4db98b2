The rtl check on small cases
============================

The sign-off command's rtl check fails on every netlist of ``che`` (6,445 of 14,772 registers and
129 macro inputs on 2a9037e), on the synthesized netlist already, while the testbench passes on
both netlists. These runs looked for the cause. Each one synthesized a module with the flow's own
Yosys steps (``read_slang``, ``synth -flatten`` with ``-booth``, the clock gates,
``rename -wire``, ``dfflibmap``, ``abc``, ``splitnets``) and ran
``signoff run ... --only rtl`` on that netlist alone, with a configuration of its own outside the
repository.

Where the core alone fails
--------------------------

The core (``che_core``) fails alone, and the first outputs that differ are the tracker latency
counters::

    FAIL  rtl          3 of 6 items passed, 652 s
            fail outputs: 7 of 438 outputs differ from the RTL: trk_latency_last[2], ...
            fail registers: 6307 of 9641 registers' next states differ from the RTL: ...
            fail macros: 129 of 767 macro inputs differ from the RTL: ...

In the netlist those counters read registers that synthesis merged or renamed: the sequencer's
``cycle[0..3]`` merged into flops of the same input and reset (``opt_merge``), the recoded
sequencer phase, and read registers that ``memory_dff`` pulled out of the sequencer's step
register and the interpolator's slot tables. The report also names the RTL's ``kind_pipe[1]``
and ``kind_pipe[2]`` bits as registers without a partner. ``kind_pipe``, ``step_pipe`` and
``tag_pipe`` are unpacked arrays of three words used as shift registers, and Yosys merges their
words into one and names the flops ``kind_pipe[0][0..11]``.

The smallest failing case
-------------------------

A module of 36 lines holds only ``logic [3:0] kind_pipe [3]`` as a shift register with a
synchronous reset, and beside it, unconnected, a registered 8x8 multiplier::

    FAIL  rtl          3 of 5 items passed, 17 s
            fail outputs: 4 of 20 outputs differ from the RTL: kind_out[0], kind_out[1], kind_out[2], kind_out[3]
            fail registers: 1 of 34 registers' next states differ from the RTL: kind_pipe[0]
            note: 4 registers of the RTL have no partner: kind_pipe[1][2], kind_pipe[1][1], kind_pipe[1][0], kind_pipe[1][3]

Yosys proves the same netlist equal to the RTL (a miter of both, ``sat -tempinduct`` with the
reset asserted in the first cycle): the induction step holds at length 3.

.. list-table:: The check on variants of the case
   :header-rows: 1

   * - variant
     - rtl check
   * - array and multiplier
     - fail, 4 of 20 outputs
   * - multiplier replaced by a concatenation
     - pass
   * - array written at index 0 only
     - pass
   * - array declared packed (``logic [2:0][3:0]``)
     - pass
   * - read with ``read_slang --no-implicit-memories``
     - pass
   * - the sequencer (``che_sequencer``) alone
     - pass
   * - the sequencer beside an unconnected 8x8 multiplier
     - fail, 114 of 530 outputs

.. list-table:: The check on the core
   :header-rows: 1

   * - synthesis of ``che_core``
     - registers that differ
     - macro inputs that differ
     - registers without a partner, RTL / netlist
   * - the flow's steps
     - 6,307 of 9,641
     - 129
     - 214 / 136
   * - ``synth -nordff``
     - 5,615 of 9,698
     - 117
     - 150 / 66
   * - ``synth -nordff -nofsm``
     - 5,615 of 9,699
     - 117
     - 148 / 60
   * - the three pipes declared packed
     - 4,583 of 9,671
     - 129
     - 190 / 118
   * - ``read_slang --no-implicit-memories`` and ``synth -nordff``
     - 4,528 of 8,675
     - 138
     - 1,968 / 1,083

Conclusion
----------

The check reports differences in a design that a proof shows equal, so the rtl row of
``signoff/pending`` is now a ``tool:`` row with this case. The construct explains only part of
the core's count: with the pipes packed 4,583 registers still differ, and the rest was not traced.
Read with ``--no-implicit-memories`` (the setting under which the small case passes) and
synthesized with ``-nordff``, the core still fails on 4,528 of 8,675 registers and 138 macro
inputs (694 s), and the check then finds no partner for 1,968 registers of the RTL, among them the
pipes' words, and for 1,083 of the netlist, so that setting is no cure for the core either. The RTL and the flow's synthesis stay as they are; the
packed declaration changes names but is not a fix.

Run again
---------

With the same version of the sign-off command (1.6d), ``signoff run --only rtl`` on the 36-line
case failed again the same way: 4 of 20 outputs and 1 of 34 registers differ, and the RTL's
``kind_pipe[1]`` has no partner. The row stays. A third run of the case, later on the same day and
still with 1.6d, failed the same way again (20 s).

Moved registers listed
----------------------

The check's own instructions say that registers which synthesis moved must be listed under
``[[retimed]]`` by their RTL names, and that what they feed then rests on the random runs. These
runs (signoff 1.6d) tried that, first on the small cases and cuts of the core, then on the core
and on ``che``. The configurations were written for the runs and are not part of the repository.

.. list-table:: Small cases and cuts of ``che_core``, each synthesized with the flow's steps
   :header-rows: 1

   * - case
     - listed
     - rtl check
   * - the 36-line case
     - none
     - fail, 4 of 20 outputs
   * - the 36-line case
     - ``kind_pipe`` (the array, or its word ``kind_pipe[0]`` that the check reports as differing)
     - pass, 8 of 152 points on random cycles
   * - the 36-line case
     - ``kind_pipe[1][0]`` to ``[1][3]`` (the bits without a partner)
     - fail, as without
   * - the sequencer beside a multiplier
     - the 36 registers without a partner
     - pass, 8 of 1,070 points on random cycles
   * - ``che_state`` and the three pipes
     - none
     - fail, 3 of 5,719 outputs (``tag_pipe``, which does not reach ``che_state``)
   * - ``che_state`` and the three pipes
     - ``tag_pipe``
     - pass, 60 of 15,547 points on random cycles
   * - ``che_state``, ``che_tree`` and the pipes
     - the three pipes, ``u_tree.shift`` and ``u_tree.wide``
     - pass
   * - the data side (operand, lanes, tree, state, gain, LS) and the pipes
     - its nine arrays that synthesis maps as memories
     - pass, 78 of 19,489 points on random cycles
   * - the control side (sequencer, interpolator, egress, command, SRAM wrappers) and the pipes
     - none
     - pass
   * - each of the pipes alone, ``che_tree``, ``che_gain``, ``che_ls``, ``che_gain`` with ``che_ls``, the lanes with operand and tree
     - none
     - pass
   * - ``che_lane``, ``che_egress``, ``che_ingress``, ``che_pilot_sums``, each alone
     - none
     - pass

With the pipes alone the check passes, with ``che_state`` beside them it fails on ``tag_pipe``,
whose synthesis is the same in both (memory_share, opt_mem_widen by four, memory_map into one
12-bit register named ``tag_pipe[0]``). Yosys's ``sat -tempinduct`` proves that cone of the
netlist equal to the RTL at length 3.

.. list-table:: The whole core and ``che``
   :header-rows: 1

   * - netlist
     - listed
     - outputs that differ
     - registers that differ
     - macro inputs that differ
     - RTL registers without a partner
   * - ``che_core``
     - none (the earlier run)
     - 7 of 438
     - 6,307 of 9,641
     - 129
     - 214
   * - ``che_core``
     - those 214
     - 9 of 438
     - 6,271 of 9,618
     - 129
     - 331
   * - ``che_core``
     - the 26 arrays that synthesis maps as memories
     - 11 of 438
     - 4,550 of 8,671
     - 680
     - not recorded
   * - ``che_core``
     - the nine arrays of the data side
     - 7 of 438
     - 5,698 of 9,017
     - 129
     - not recorded
   * - ``che_core``
     - those nine and the 67 registers reported as differing
     - 7 of 438
     - 5,708 of 9,001
     - 136
     - not recorded
   * - ``che_core``
     - the 26 arrays and the 11 registers that synthesis merged into their read ports
     - 150 of 438
     - 4,144 of 8,654
     - 761
     - 2,134
   * - ``che``, routed, 29e4dd3
     - none (the sign-off run)
     - 0 of 179
     - 6,445 of 14,772
     - 129
     - 223
   * - ``che``, routed, 29e4dd3
     - those 223
     - 2 of 179 (``est_port``)
     - 6,407 of 14,753
     - 129
     - 320
   * - ``che``, routed, 29e4dd3
     - the 322 of both runs
     - 2 of 179
     - 6,838 of 14,829
     - 761
     - 339
   * - ``che``, routed, 29e4dd3
     - the five arrays of the ``che_state`` and ``che_tree`` cut, and 11 registers on the address or
       read data of a table or array, among them ``front_step``, the gain unit's table registers
       and the read addresses whose unnamed copies the netlist holds
     - 0 of 179
     - 6,253 of 14,739 (1,068 of them with a difference in the random runs)
     - 133
     - 195

Most lists make the check pair fewer registers, and no list reached a pass on the core or on
``che``. The last list on ``che`` makes every output equal and leaves the fewest registers, but
its random runs then find differences in 1,068 registers downstream of the listed ones, among
them the lanes' operand registers and the egress port registers, where the testbench on the same
netlist finds none. The check on ``che`` took 14 to 15 min with 2 to 4 jobs.

Where one point comes from
--------------------------

With a list, the check names the registers that no listed register reaches and that it must
therefore prove. On ``che`` they include ``u_ingress.u_sums.pair_y_q`` and ``pair_h_q``, and it
reports them as differing. In the routed netlist of 29e4dd3 the next state of ``pair_y_q[0]``
reads 43 flip-flops and the ports ``rst_n`` and ``test_mode``: 13 bits of ``token_z``, 26 bits of
both words of ``held``, the core reset register and ``_181047_``. That last one has no name, and
its own next state is that of ``u_ingress.token_group``. It is the copy of ``held``'s read
address that memory_dff made when it merged the address register into the array's read port.
The check pairs all 43 (none of them is among the points it lists), so the next state of
``pair_y_q[0]`` is a function of paired registers and ports, and it still stays unproved. With
the ingress checked alone, its netlist has the same structure (an unnamed copy of the address,
``_19810_``), and the check passes. The nine unnamed flip-flops that the check leaves without a
partner on ``che`` are other such copies, of the sequencer's PRB input registers, the
interpolator's buffer and fetch state, and the egress FIFO count.

An own proof
------------

A sequential equivalence proof with Yosys and ABC was tried as well: a miter of the flattened
RTL and netlist, clock gates taken as enables on one clock, the SRAMs cut so that their read data
is a shared free input and their inputs are compared, a start two cycles into reset, then ABC's
``scorr`` and ``dprove``. It proved the 36-line case and failed on two broken copies of its
netlist (one gate inverted, two flip-flop inputs swapped). It proved ``che_lane``,
``che_sequencer``, ``che_command``, ``che_egress``, ``che_interp``, ``che_tree``, ``che_ls`` and
``che_gain``, each synthesized alone with the flow's steps, and left ``che_state`` undecided
(its 64-bit compressor trees against the RTL's adder chain). On ``che_core`` it did not finish in
41 min. A bounded check of ``che_core`` found no difference in the 12 cycles after reset, and it
found a fault planted on the basis write data in cycle 4. A bounded check proves nothing beyond
its 12 cycles, and the scripts are not part of the repository, so this does not stand in for the
rtl check.

Conclusion after these runs
---------------------------

The small case that stood for a fault of the check passes once its array is listed, as the
check's instructions ask, so it no longer shows the check to be wrong, and the row no longer
cites it. Synthesis does move registers here: memory inference merges, widens and renames the
words of small unpacked arrays, and memory_dff merges registers into read ports and leaves
unnamed copies. Listing them clears every cut of the core that was tried, but no list made the
core or ``che`` pass. On ``che`` the check leaves ``pair_y_q`` unproved although every register
its next state reads is paired, and the same structure passes in the ingress alone, so the rtl
row stays a ``tool:`` row with that case. Earlier runs read the arrays as flip-flops
(``--no-implicit-memories``, ``-nordff``), which names them as flat vectors (``entry_data[k]``
for the RTL's ``entry_data[w][b]``) and pairs even fewer. A synthesis that keeps the words'
names was tried on the core alone, outside the flow: the flow's steps with ``memory_collect`` and
``memory_map`` right after ``proc``, so that every array is flip-flops named by word and bit before
synthesis starts (with and without ``-nordff``, which gave the same netlist for the check). The
three pipes and the interpolator's slot tables then find their partners, and the core fails on
3,856 of 9,729 registers, 6 of 438 outputs (``trk_latency_*``) and 117 macro inputs, with 122 RTL
registers without a partner instead of 214 (10 min each). The rest are mostly the sequencer's
registers, constant bits of the lanes and arrays that the check's own reading of the RTL merges
(``u_tree.shift``, ``u_tree.wide``). In that netlist memory_dff merged nothing, yet the check's
random runs still find differences in 81 registers, among them the gain unit's input registers,
``front_step`` and lane 2's sums, while the gain unit and the lane pass alone. That synthesis
changes the netlist and would need a new
layout, so the flow keeps its steps.

Test mode held
--------------

On 2026-12-28 the check ran once more on the routed netlist of 29e4dd3, still with signoff 1.6d,
with ``test_mode`` held at 0 beside ``scan_en`` in the ``[[inserted]]`` entry of a configuration
outside the repository. ``pair_y_q[0]`` reads ``test_mode`` through the core reset's bypass, and
the func mode holds it at 0. The check still failed, a little lower (17 min 24 s):

.. code-block:: text

    fail registers: 6031 of 14773 registers' next states differ from the RTL: ...
    fail macros: 129 of 767 macro inputs differ from the RTL: ...
    note: compared only with scan_en = 0, test_mode = 0
    note: 240 registers of the RTL have no partner: ...

``test_mode`` is a port of the RTL and its test logic is the RTL's, so the entry stays as it was.
The whole sign-off run of the same day, with the entry unchanged, gave 6,445 of 14,772 registers
and 129 macro inputs again.

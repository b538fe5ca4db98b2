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

Furka-CHE interface
===================

This is what the block shows at its ports and registers. It is written to verify from: every rule
that a test needs is given here once, with the outcome wherever two requests meet on one address or
resource. The function behind the ports is in the specification.

Ports
-----

All ports are registered next to their pins. Their timing budgets are in the specification,
section Port budgets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode (resets from the ports, clock gates transparent), 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains 0 to 14 on ``clk``, 15 on ``pclk``
   * - ``pilot_valid``, ``pilot_ready``
     - in, out
     - 1 each
     - ``clk``
     - pilot stream handshake
   * - ``pilot_data``
     - in
     - 96
     - ``clk``
     - antenna ``a`` at bits ``24a+23 : 24a``, Q (12 bits) above I (12 bits)
   * - ``pilot_first``
     - in
     - 1
     - ``clk``
     - first DMRS RE of a symbol
   * - ``pilot_slot``, ``pilot_symbol``
     - in
     - 5, 4
     - ``clk``
     - slot and symbol of the pilot's symbol, read with ``pilot_first``
   * - ``est_valid``, ``est_ready``
     - out, in
     - 1 each
     - ``clk``
     - estimate stream handshake
   * - ``est_data``
     - out
     - 128
     - ``clk``
     - antenna ``a`` at bits ``32a+31 : 32a``, Q (16 bits) above I (16 bits)
   * - ``est_port``
     - out
     - 2
     - ``clk``
     - port 0 to 3 (antenna port 1000 to 1003)
   * - ``est_sc``
     - out
     - 12
     - ``clk``
     - subcarrier from subcarrier 0 of CRB 0
   * - ``est_last``
     - out
     - 1
     - ``clk``
     - last estimate of the symbol
   * - ``tmr_sym_start``
     - in
     - 1
     - ``clk``
     - one-cycle start of a DMRS symbol; the other ``tmr_*`` inputs are read in that cycle
   * - ``tmr_slot``, ``tmr_symbol``
     - in
     - 5, 4
     - ``clk``
     - slot ``n_s`` and symbol ``l`` in the slot
   * - ``tmr_n_id``, ``tmr_n_scid``
     - in
     - 16, 1
     - ``clk``
     - scrambling identity and ``n_SCID``
   * - ``tmr_port_mask``
     - in
     - 4
     - ``clk``
     - serving ports 0 to 3 (bit ``i`` is port ``i``)
   * - ``tmr_cdm_groups``
     - in
     - 1
     - ``clk``
     - 0: CDM group 0 streams (6 REs a PRB); 1: groups 0 and 1 stream (12 REs a PRB)
   * - ``tmr_prb_start``, ``tmr_n_prb``
     - in
     - 9, 9
     - ``clk``
     - first CRB and number of PRBs of the allocation
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - ``pclk``
     - APB slave, 12-bit address, 32-bit data

Streams
-------

A transfer happens on a rising ``clk`` edge where valid and ready are both high. A source keeps its
data and valid stable until the transfer. ``pilot_ready`` and ``est_valid`` are low while the core is
in reset, and ``apb_pready`` is low while the APB side is in reset, so no port accepts a transfer
while the logic behind it is in reset.

Estimates of a symbol leave in the order given in the specification, section Interpolation. The
block holds an 8-entry output buffer and issues interpolation only when it has room, so
``est_ready`` held low never stops the lanes in the middle of a tracker update. Held low long
enough, it stops ``pilot_ready`` at a subband boundary, once both LS buffers are full.

Symbols
-------

A symbol is started by ``tmr_sym_start`` while ``CTRL.enable`` is 1 (a start with ``CTRL.enable``
at 0 is ignored and not flagged). The start's inputs are checked as the specification states in
its section Pilot order and PRB grid. A start that fails the check is rejected: it sets
``STATUS.start_rejected`` and has no other effect, whatever the queue holds.

The front end works on one symbol at a time, and one accepted start can wait behind it in a
queue. An accepted start is queued whenever the queue has room, in any cycle and whether
the front end is idle or busy. For example, two starts in consecutive cycles from idle both run,
the second one after the first, and so do two starts a few cycles apart. While a pending command
or initialization holds the waiting start back and the front end is idle, one more start is queued
behind it, and a start that meets both is dropped. At any other time a start that meets a start
already waiting is dropped. A dropped start sets ``STATUS.start_dropped`` and has no other effect,
so a third start in the cycle after two consecutive ones from idle is dropped.

A waiting symbol begins when the front end has accepted the last pilot of the running one, or has
aborted it, and no command or initialization is pending (section Indirect memory access). A start
up to the cycle that ends with the running symbol's last pilot transfer, or with its abort, still
meets the waiting one and is dropped. In the 8 ``clk`` cycles after that transfer or abort a start
can be dropped or queued, and from then on the queue has room. Estimation of the earlier symbol
then finishes while the next one's pilots are taken in.

Clearing ``CTRL.enable`` stops only later starts, and a running or waiting symbol still runs.
The enable crosses to ``clk`` as a level, so a start in the first few ``clk`` cycles after the CTRL
write completes can see either value.

``pilot_ready`` is low while no symbol occupies the front end. Each symbol has a tag
``T = {tmr_slot, tmr_symbol}`` (9 bits) from its start, and every ``pilot_first`` carries the tag
``{pilot_slot, pilot_symbol}``. The distance ``D = (pilot tag - T) mod 512`` is "later" for 1 to
255 and "earlier" for 256 to 511. The front end acts on each offered pilot as follows.

.. list-table::
   :header-rows: 1

   * - front end
     - offered pilot
     - outcome
   * - waiting for the first pilot
     - ``pilot_first`` = 0
     - accepted and discarded, ``STATUS.pilot_error`` set
   * - waiting for the first pilot
     - ``pilot_first`` = 1, ``D`` = 0
     - accepted as the symbol's first RE
   * - waiting for the first pilot
     - ``pilot_first`` = 1, earlier
     - accepted and discarded with the pilots up to the next ``pilot_first``,
       ``STATUS.tag_error`` set
   * - waiting for the first pilot
     - ``pilot_first`` = 1, later
     - not accepted; the symbol is aborted with no estimate and ``STATUS.tag_error`` is set
   * - inside the symbol
     - ``pilot_first`` = 0
     - accepted
   * - inside the symbol
     - ``pilot_first`` = 1
     - not accepted; the symbol is aborted and ``STATUS.pilot_error`` is set

The port registers can hold up to two pilots beyond those the front end has accepted. A pilot that
is not accepted stays there and is offered to the next symbol that begins, so one lost or extra RE
costs one symbol. An abort completes within 400 ``clk`` cycles of the pilot that causes it, or about
130 for a symbol still waiting for its first pilot. Until then the symbol occupies the front end,
and its STATUS bit is set when the abort completes. An aborted symbol is estimated over its complete
PRBs, as if ``tmr_n_prb`` had been their number, and its last estimate carries ``est_last``. With no
complete PRB it gives no estimate. Tracker and covariance state of the complete PRBs is updated as
in a normal symbol.

Registers
---------

The APB slave has no wait states: ``apb_pready`` is high in every access phase, so each transfer
takes two ``pclk`` cycles. An access that is still open when the APB reset ends waits until
``apb_pready`` rises. A read of an unmapped or unaligned address returns 0 with ``apb_pslverr``, and
a write there is ignored with ``apb_pslverr``. A write to a read-only register is ignored, and a
read of MEM_CMD returns 0, both without an error. MEM_ADDR, MEM_WDATA and MEM_RDATA have no reset
value and keep their contents through the APB reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - ``0x43484500`` plus the lane count in bits 7:0
   * - 0x004
     - CTRL
     - RW
     - 0: ``enable`` (0); 1: ``init``, write 1 to initialize the state memories, reads 1 until done;
       a write of 1 while it reads 1 posts no second initialization
   * - 0x008
     - CONFIG
     - RW
     - 2:0 ``cov_k`` (4); 6:4 ``track_kt`` (4); 9:8 ``tap_set`` (0)
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0: ``busy``; 1: ``init_busy``; 2: ``cmd_busy``; 3: ``cfg_busy``; sticky, write 1 to clear:
       8 ``cmd_done``, 9 ``cmd_failed``, 10 ``start_dropped``, 11 ``start_rejected``,
       12 ``pilot_error``, 13 ``tag_error``, 14 ``core_reset``
   * - 0x010
     - TRACKER_LATENCY
     - RO
     - 7:0 latency of the last tracker update; 15:8 largest since the core reset
   * - 0x014
     - SYMBOL_COUNT
     - RO
     - 15:0 symbols whose last estimate has left, since the core reset
   * - 0x020
     - MEM_ADDR
     - RW
     - 7:0 word address; 10:8 memory: 0 basis, 1 covariance, 2 tracker, 3 taps, 4 LS buffer 0,
       5 LS buffer 1
   * - 0x024
     - MEM_CMD
     - WO
     - write 1 to post a read, 2 to post a write
   * - 0x040 to 0x05C
     - MEM_WDATA0 to 7
     - RW
     - write data, register ``i`` holding bits ``32i+31 : 32i`` of the memory word
   * - 0x060 to 0x07C
     - MEM_RDATA0 to 7
     - RO
     - data of the last completed read, laid out as MEM_WDATA

``cov_k`` and ``track_kt`` are saturated into 3 to 6 when written, and read back saturated.
``busy`` is 1 while a symbol occupies the front end or the back end, a start is waiting, or an
initialization runs. ``init_busy`` follows the core. It rises only when the core has taken
the initialization, which is later than the CTRL write and after a command posted earlier has run,
and after an APB reset it still shows an initialization that the core had taken. To wait for an
initialization, software polls ``CTRL.init``. Both TRACKER_LATENCY fields read 0 until the first
tracker update after a core reset. Words narrower than 256 bits use the low registers, and the
unused bits read 0. Address bits above a memory's depth are ignored.

Configuration
~~~~~~~~~~~~~

A CONFIG write is sent to the core and sets ``cfg_busy`` until the core has taken it. The core reads
its copy when a symbol begins in the front end, not when it is started, so the value in use is fixed
for the whole symbol. A symbol that begins after ``cfg_busy`` has fallen uses the new value, and one
that begins while ``cfg_busy`` is 1 uses the old or the new value throughout. ``rst_n`` sets the
core's copy to the CONFIG reset values, and after a core reset the APB side sends CONFIG again by
itself. ``cfg_busy`` reads 1 from the start of a core reset until the CONFIG sent again has been
taken. After an APB reset alone, CONFIG reads its reset value while the core keeps its copy until
the next CONFIG write.

Indirect memory access
~~~~~~~~~~~~~~~~~~~~~~

A MEM_CMD write posts a command with the current MEM_ADDR and MEM_WDATA, sets ``cmd_busy`` and
completes at once. The core runs it when no symbol occupies the front end or the back end and no
initialization runs. The command must first cross to ``clk``, which takes up to about 6 ns after
the MEM_CMD transfer completes. A start taken by the core in that window can begin first, and the
whole symbol then uses the memory as it was before the command. A start that comes later, while
the core is idle, waits until the command has run. When the command has run, ``cmd_busy`` falls and ``cmd_done`` is set, and after a read
MEM_RDATA holds the word. While ``cmd_busy`` is 1, writes to MEM_CMD, MEM_ADDR and MEM_WDATA are
ignored with ``apb_pslverr``. A MEM_CMD value other than 1 or 2 and a MEM_ADDR write with a memory
number above 5 are ignored with ``apb_pslverr`` at any time.

An initialization (``CTRL.init``) waits for the running symbols in the same way. A pending command
or initialization also holds back a start that is already waiting behind a running symbol, so that
symbol begins after the command has run, and its estimates use the memories as the command left
them. An initialization and a command are served in the order they were posted.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own clock.
Every register resets synchronously. In test mode (``test_mode`` = 1) the resets come straight
from their ports. Each reset must be held for at least its minimum length, which the
specification derives in its section Resets, together with the order of the two at power-up and
the edge from which the ports reach their reset state.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
   * - ``rst_n``
     - the core: symbols, queue, streams, state registers, counters, the core's copy of CONFIG,
       a pending initialization
   * - ``presetn``
     - the APB side: registers to their reset values, sticky bits, a posted command not yet taken

A reset of one domain alone leaves the other working. While the core is in reset, the APB side sets
``STATUS.core_reset``. A posted command still pending then ends with ``cmd_done`` and ``cmd_failed``
both set, and software must repeat it: it may or may not have run. CTRL writes with ``init`` = 1
and MEM_CMD writes, and reads of TRACKER_LATENCY and SYMBOL_COUNT, end with ``apb_pslverr`` while
the core is in reset, and such a CTRL write is ignored as a whole, ``enable`` included. An APB
reset clears its requests without creating one in the core, and a command the core has already
taken runs to its end with its result discarded. An event (a start dropped or rejected, a pilot or
tag error) that the core raises while the APB side is in reset, or within a few cycles of either
edge of that reset, may or may not set its STATUS bit. After either reset the receiving side
of every handshake takes the current request level as already seen.

A reset and a transfer can meet only in the few cycles before the port's ready or valid falls.
Stream transfers in the cycles between the fall of ``rst_n`` and the fall of ``pilot_ready`` or
``est_valid`` complete, and their symbols are lost with the reset, as are started and waiting
symbols. An APB transfer that completes before ``apb_pready`` falls takes effect, and the reset
then clears what it wrote to a register with a reset value. After ``rst_n`` rises, a start is
taken from the fifth ``clk`` edge on. One at the fourth edge is taken too unless the synchronizer's
first stage went metastable, and earlier ones are lost.

Figures read over APB
---------------------

The testbench's workload prints ``FIGURE lanes``, ``FIGURE subband_cycles`` (for each subband 2 to
33 of a 273-PRB symbol, the cycles between the last estimates of subband ``b-1`` and ``b`` with no
stall at either stream, the largest of these), ``FIGURE symbol_cycles`` (first pilot accepted to last
estimate of that symbol) and ``FIGURE tracker_latency`` (the largest over the run, read from
TRACKER_LATENCY). The tracker latency counts from the cycle the averaged residual ``x`` is in its
register to the cycle the last of ``W'`` and ``P'`` is written to its SRAM, SRAM write included.

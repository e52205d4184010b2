Netlist checks
==============

Five checks of the project's own cover what the sign-off command does not: a
scan shift through every chain, a four-state run in which no control output
is unknown after a reset, March C+ on the final netlist, the top's change into
test mode and back, and the equivalence of each level's last netlist with its
RTL. ``make own-sim`` runs all of them
and ``make test-own-sim`` runs their failure tests. Each target prints its
progress, keeps its log under ``build/own_sim/LEVEL/`` and exits non-zero
when its check fails or cannot run. The simulator and the equivalence check
are called through the hooks in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Netlist
     - Passes when
   * - ``scan-sim-LEVEL``
     - final
     - Every chain returns a random pattern at its ``scan_out`` after exactly
       its length, and the chains hold every scan flop
   * - ``xprop-sim-LEVEL``
     - final, or the top's synthesized netlist until its final one exists
     - No control output is unknown from the assertion of each reset on
   * - ``bist-sim-LEVEL``
     - final
     - BIST ends with done and every fail bit clear
   * - ``mode-sim-prx_top``
     - final
     - Entry into test mode, a full scan load and a capture, and the exit keep
       every watched clock and reset pin still while ``test_mode`` moves, and
       the block answers the link and the TAP with its reset values after
   * - ``equiv-LEVEL``
     - final, or the top's synthesized netlist until its final one exists
     - The proof ends with the verdict equivalent

The benches stand in ``tb/netlist/``, and the test-mode bench, which reuses
their design instance and link and TAP tasks, in ``tests/netlist/``. They read the kit's cell models and the
functional models of its SRAMs. Each level's design instance with its idle
inputs (``prx_part_dut.svh``, ``prx_top_dut.svh``) is shared with the RTL
benches, which take their run control and case reading from ``tb/common/``. Every flop and every SRAM word starts
unknown. The cells have no delays, so timing is left to sign-off.

Scan shift
----------

The bench holds ``test_mode`` and ``scan_en`` at 1 and every reset pin high,
and clocks the scan clock (``clk_smp`` of the partition, ``tck`` of the top)
at 40 ns. It drives ``scan_in`` before each rising edge and samples
``scan_out`` a quarter period after it. Each chain gets a random pattern of
its length plus 96 bits, and from edge *L* on the bit at ``scan_out`` must be
the one driven *L* - 1 edges before. A chain of another length, a broken
link or a flop that shifts twice in a cycle therefore passes only if some 96
random bits agree by chance.

The chain lengths come from the stitch stage's report
(``reports/scan_chains.rpt``). ``scripts/scan_chains.py`` checks that the
report lists every chain once and that the lengths add up to the scan flops
of the netlist, the top's counted with those of its four partitions. No
capture cycle is simulated.

Four-state run
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Control outputs
   * - ``prx_part``
     - ``cfg_ready``, ``cfg_rvalid``, ``trk_valid``, ``trk_osc_ack[3:0]``, ``rpt_valid``,
       ``bist_busy``, ``bist_done``, ``bist_fail[4:0]``
   * - ``prx_top``
     - ``mcu_rx_ready``, ``mcu_tx_valid``, ``tap_tdo``

The data buses, ``trk_restart``, ``trk_window`` and ``rpt_beat``, which a
valid qualifies, and ``scan_out`` are not checked. The run first confirms
that the control outputs are unknown before the first reset, or it fails,
since it would show nothing. Each reset is then held for its minimum length
from the interface document, and the outputs are checked in every cycle from
its assertion to the end of the run.

The partition bench applies the power-up reset, streams bursts of known
samples on its lane, loads the oscillators, reads and writes configuration
registers, runs BIST in traffic and takes a second reset in traffic with an
access straight after it, 2,860 cycles in all. The top bench applies all
three resets together, then ``sys_rst_n``, ``smp_rst_n`` and ``tap_trst_n``
alone in traffic, each followed by an MCU read or an IDCODE read through the
TAP, with random data on ``ftb_in``. Every lane sweeps the electrodes that it
owns in its partition (specification, "Lanes and bursts") in bursts of eight.
The bench checks the MCU handshakes in the middle of every ``clk_sys`` cycle
and ``tap_tdo`` at every rising edge of ``tck``, half a cycle after it
changes, and fails if a control output never moves. It drives each MCU word at
a falling edge of ``clk_sys`` and reads ``mcu_rx_ready`` a quarter period
before the rising edge, clear of the netlist's updates at that edge. After the
traffic it reads ``DROP`` of every partition, in which each lane may count
only the partial burst that it was in when ``smp_rst_n`` ended.

Memory BIST
-----------

The partition bench strobes ``bist_start`` after reset and waits up to 5,000
cycles for ``bist_done``. The top bench starts BIST once from the TAP (a 1 in
``BIST_CTRL``) and once by a BIST packet on ``mcu_rx`` (``+start=tap`` or
``+start=packet``). Before the start and every 20 ``tck`` cycles after it, it
reads ``BIST_STATUS`` through the TAP, and ``STATUS`` and ``BIST_FAIL``
through read packets whose replies arrive on ``mcu_tx``. Once both paths show
done, a last reading of both must agree, show busy low, passed set exactly
when no fail bit is, and the expected fail bits, all clear in the check
itself. Busy must have been read through both paths during the run.

For the failure tests, ``tests/cases/sram_1p64x64_stuck.v`` and
``sram_2p256x32_stuck.v`` stand in for the kit's macro models. They keep the
kit's array model and return a stuck value in one bit of one address of the
macro whose path contains ``+stuck_macro``. Such a cell must set exactly that
macro's fail bit.

Equivalence
-----------

The reference is written from the level's RTL files in ``designs/LEVEL.json``
without the scan outputs, and the netlist's ``scan_out`` port is removed from
a copy. The proof holds ``scan_en`` at 0 and leaves ``test_mode`` free. The
rule against new pulses on clocks and resets is off at both levels, so
glitches are not judged there. The Tools document gives the settings and
their reasons ("Netlist checks").

Failure tests
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Target
     - Bad input
     - Must give
   * - ``test-scan-sim``
     - The partition's netlist with one flop bypassed in its chain
     - One chain failing and the other passing
   * - ``test-xprop-sim``
     - The partition's netlist with the buffer of ``cfg_ready`` left without a driver
     - ``cfg_ready`` named unknown, and no other output
   * - ``test-xprop-sim-prx_top``
     - The top's bench with bursts of seven samples (``+burst_samples=7``);
       then the top's netlist with the buffer of ``mcu_tx_valid`` left
       without a driver
     - ``DROP`` over its limit in every partition, and no output unknown;
       then ``mcu_tx_valid`` named unknown, and no other output
   * - ``test-bist-sim``
     - A stuck cell in each partition macro in turn
     - Exactly that macro's fail bit, and a failing check of a clean run
   * - ``test-bist-sim-prx_top``
     - A stuck cell in ``u_part2``'s second accumulator macro, then in result
       buffer macro 2, each from both start paths, and each stuck run checked
       as clean
     - Bit 11, then bit 22, through the TAP and the link with passed clear, and
       clean checks that fail on the TAP's and the link's fail bits
   * - ``test-mode-sim``
     - The top's netlist with ``test_mode`` moved while the resets are released
       or the clocks run, at the entry and at the exit (``+fault=``)
     - A failure naming a released reset or a clock edge at a watched pin, in
       each of the four runs
   * - ``test-equiv``
     - The partition's netlist with its first two-input NAND turned into a NOR
     - The verdict not equivalent (exit 1)

``tests/cases/netlist_faults.py`` writes the faulty netlists into
``build/own_sim/``.

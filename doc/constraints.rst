Constraints
===========

Each level has one SDC file, ``constraints/prx_part.sdc`` and
``constraints/prx_top.sdc``, that holds all three modes. You select the mode
with the environment variable ``PRX_MODE`` (``func``, ``shift`` or ``bist``).
Without it the file takes the sign-off run's own mode name, and with neither
it stops with an error, so a mode is never guessed. The flow closes ``func``.

Both files are arranged the same way: clocks, test pins, the electrical
environment of the ports, on-chip variation, port budgets by interface, then
the exceptions. Port budgets count from the mean clock arrival at the level's
registers, through the ``at_mean_arrival`` procedure that the sign-off command
provides, so the insertion delay of a balanced tree does not reduce them.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk_smp`` 6.5104 ns, and at the top ``clk_sys`` 10.4167 ns and ``tck`` 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``tck`` 40 ns on every tree
     - ``test_mode`` = 1, ``scan_en`` free
   * - ``bist``
     - as ``func``
     - as ``func``

In ``shift`` the clock muxes at the roots of the ``clk_smp`` and ``clk_sys``
trees select ``tck``, so ``tck`` is the only clock. In the partition the clock
is declared on the ``clk_smp`` pin under the name ``tck``. ``scan_en`` is left
free on purpose: capture paths between the ``clk_smp`` and ``clk_sys`` trees,
which are then both clocked by ``tck``, are timed for setup and hold like the
shift paths, and a chain that crosses between the trees is checked in both
directions.

``bist`` times the same paths as ``func``, since the macros' BIST pins, the
result buffer's ``B_DOUT`` included, are timed at speed in both. It stands as
a mode of its own so that sign-off reports the BIST paths under their name.

Every mode uses the uncertainties of the specification ("Clocks and modes"),
derates of 0.95 early and 1.05 late on cell and net delays, ``sg13g2_buf_4``
driving every input and 20 fF on every output.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 6.5104 -ignore_clock_latency`` and ``set_false_path -hold`` from the reset pins
     - ``func``, ``bist``
     - The resets are asserted asynchronously and released through a synchronizer. The bound
       keeps the recovery paths within one ``clk_smp`` period of the pin.
   * - The same pair between each two of ``clk_smp``, ``clk_sys`` and ``tck`` (top only)
     - ``func``, ``bist``
     - The clocks are asynchronous, and every crossing ends in a synchronizer or a Gray-coded
       FIFO pointer. The bound of one ``clk_smp`` period keeps the bits of a pointer together.
   * - Reset pins as inputs on ``tck`` with the scan budget
     - ``shift``
     - With ``test_mode`` high the reset pins drive the registers directly, and the tester
       moves them on ``tck``.
   * - ``set_false_path`` from ``scan_in*`` and to ``scan_out*`` (top only)
     - ``func``, ``bist``
     - With ``scan_en`` at 0 every chain flop takes its functional input, so ``scan_in``
       reaches no register. ``scan_out`` is the output of the last flop of its chain, which
       changes in every cycle, and the chip samples it only while ``test_mode`` is 1
       (Interface, "Ports of ``prx_top``"). Scan shift times both.

No clock groups are used, and the only full false paths are those on the
scan ports, which lie inside ``clk_smp``, so every crossing keeps a bound.

The scan port exceptions rest on a proof on the final netlists of both
levels, which you run with ``make proof-scan-ports``. It reads the netlists
with the cells' Liberty functions, flattens them, ties ``scan_en`` and
``test_mode`` to 0 and propagates the constants, keeping every register. It
passes only if the combinational cone of ``scan_in`` reaches no register,
clock gate, macro or output, and if each ``scan_out`` bit comes through
buffers and inverters from a register of its own, with no input port in its
cone. The exception on ``scan_out`` then cuts only the eight paths from the
chains' last flops, and the rule that the chip samples ``scan_out`` only in
scan stands in the integration notes (Integration notes, "Test modes and
scan"). ``make test-proof-scan-ports`` runs the proof on two faults, which
must fail: ``scan_en`` left free, so that ``scan_in`` reaches the first flop
of every chain, and a top netlist whose ``scan_out[0]`` is driven from an
input port.

Top port budgets
----------------

The top's budgets are the chip's delays outside the block, set as outside
delay from the mean clock arrival. The integration notes list them by port
and mode ("Port budgets"). In ``shift`` every port takes 12 ns on ``tck``. In
``func`` and ``bist`` the scan ports take the same 12 ns on ``clk_smp``, and
their paths are cut (see `Exceptions`_).

Partition port budgets
----------------------

A partition's ports are registered at its boundary, inputs in the first
register and outputs straight from a register, so the inside of every port
path needs about 1 ns at the slow corner: an input buffer or a clock-to-output
delay, a wire from the edge and a setup time. The outside takes the rest of
the period, less the uncertainty, in the shares below. The estimates come from
the top's floorplan: partitions in a row along the south edge, the top strip
north of them with the loop logic at its centre and the control logic at its
east end. A buffered wire costs about 0.5 ns per millimetre at the slow
corner, and a clock-to-output delay about 0.45 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 8 36 12 12 12

   * - Ports
     - Dir
     - Outside path
     - Estimate
     - Share
     - Budget
   * - ``afe_*``
     - in
     - The chip's 2.9 ns, then the top's port buffer and the wire through its 30 um south band
     - 3.2 ns
     - 52%
     - 3.39 ns
   * - ``osc_*``
     - in
     - Repeater register in the top strip north of the partition, 100 um of wire
     - 0.8 ns
     - 20%
     - 1.30 ns
   * - ``cfg_*``, ``bist_start``, ``scan_in*``
     - in
     - Control logic at the east end, up to 3.3 mm away
     - 2.2 ns
     - 60%
     - 3.91 ns
   * - ``cfg_ready``, ``cfg_rvalid``, ``cfg_rdata*``, ``bist_busy``, ``bist_done``, ``bist_fail*``, ``scan_out*``
     - out
     - The same wire to the control logic, and its setup
     - 2.3 ns
     - 60%
     - 3.91 ns
   * - ``trk_*``, ``rpt_*``
     - out
     - Up to 1.7 mm to the top's input registers at the centre of the strip, and their setup
     - 1.0 ns
     - 50%
     - 3.26 ns
   * - every port
     - both
     - In ``shift``: the top's 12 ns at its own ports and up to 3.3 mm across the top
     - 14 ns
     - 40%
     - 16 ns

The least time left inside is 2.40 ns, for the configuration and BIST ports.
Every hold budget (``-min``) is 0, which gives the inside the whole hold
margin. ``test_mode`` is held by case analysis in every mode and needs no
budget. ``scan_en`` is held at 0 in ``func`` and ``bist`` and takes the shift
budget in ``shift``. ``smp_rst_n`` is asynchronous in ``func`` and ``bist``
and takes the shift budget in ``shift``.

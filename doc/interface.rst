Interface
=========

The block meets the chip at the ports of ``prx_top``: the AFE lanes, the
finger-touch bus, the MCU link and the test ports. Configuration is in-band.
Register writes and reads, baseline loads and BIST starts travel as packets on
the MCU link, which also carries the result frames back. Inside, the top meets
each partition at the registered ports of ``prx_part``. Wherever two requests
can meet on one register, address or resource, the outcome is given here. The
arithmetic and the behaviour behind the ports are in the specification.

Conventions
-----------

* Cycle *n* of a clock is the period that ends at its rising edge *n*. A
  register loaded at edge *n* holds its new value in cycle *n* + 1.
* A *stamp* is a 32-bit count of ``clk_smp`` rising edges. Stamp 0 is the first
  rising edge at which the ``smp_rst_n`` pin is sampled high. Stamps wrap.
* Every port is synchronous to the clock named in its row. Inputs are sampled
  at the rising edge and outputs change after it.
* ``LANES`` is the package parameter (1 or 2, built as 1). Lane *k* of the top
  belongs to partition *k* / ``LANES``, and is lane *k* mod ``LANES`` there.
* Bit fields are written ``[msb:lsb]``. Multi-bin buses hold bin *b* at bits
  ``[W*b+W-1:W*b]``.

Ports of ``prx_top``
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_smp``
     - in
     -
     - 153.6 MHz sample clock
   * - ``clk_sys``
     - in
     -
     - 96 MHz MCU fabric clock, asynchronous to ``clk_smp``
   * - ``tck``
     - in
     -
     - 25 MHz test clock, TAP and scan shift
   * - ``smp_rst_n``
     - in
     - async
     - Reset of the ``clk_smp`` domain, active low
   * - ``sys_rst_n``
     - in
     - async
     - Reset of the ``clk_sys`` domain, active low
   * - ``tap_trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``afe_valid[4*LANES-1:0]``
     - in
     - clk_smp
     - Sample valid, one bit per lane
   * - ``afe_electrode[24*LANES-1:0]``
     - in
     - clk_smp
     - Electrode index within the partition, 6 bits per lane. The index frames the samples
       into bursts. Each lane counts its windows in slots, one for each burst of the sweep,
       from the count of valid samples and the runs of one index, so that a burst of which
       one to seven samples arrive counts as one burst, also beside another short burst, and
       so does a burst with up to three wrong indices, three of one index among them; faulty
       bursts that stand at least one whole burst apart keep the windows in step
       (specification, "Lanes and bursts", which lists the patterns that the count reads as
       one burst too few)
   * - ``afe_sample[48*LANES-1:0]``
     - in
     - clk_smp
     - Sample, 12-bit two's complement per lane
   * - ``ftb_in[192:0]``
     - in
     - clk_smp
     - Finger-touch scan bus from the chip
   * - ``ftb_out[192:0]``
     - out
     - clk_smp
     - ``ftb_in`` delayed by exactly two cycles. The two stages have no reset, so ``ftb_out``
       follows ``ftb_in`` by two cycles also while ``smp_rst_n`` is low
   * - ``mcu_rx_valid``, ``mcu_rx_data[31:0]``
     - in
     - clk_sys
     - Packet words from the MCU
   * - ``mcu_rx_ready``
     - out
     - clk_sys
     - A word transfers when valid and ready are both high at an edge
   * - ``mcu_tx_valid``, ``mcu_tx_data[31:0]``
     - out
     - clk_sys
     - Reply and result-frame words to the MCU
   * - ``mcu_tx_ready``
     - in
     - clk_sys
     - The MCU takes a word when valid and ready are both high
   * - ``tap_tms``, ``tap_tdi``
     - in
     - tck
     - IEEE 1149.1 inputs, sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - tck
     - IEEE 1149.1 output, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture: ``tck`` drives every clock tree. It moves
       only with every reset asserted and every clock stopped (Specification,
       "Changing test_mode")
   * - ``scan_en``
     - in
     - tck
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - tck
     - Scan chains. Chains 2*p* and 2*p* + 1 pass through partition *p*.
       ``scan_out`` may be sampled only while ``test_mode`` is 1. In
       functional and BIST operation ``scan_in`` is ignored. ``scan_out`` then
       follows the last flop of its chain, which changes in every ``clk_smp``
       cycle, and is not timed

Ports of ``prx_part``
---------------------

Every port of the partition is registered at its boundary, inputs in the first
register and outputs straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Function
   * - ``clk_smp``
     - in
     - Clock (``tck`` in scan shift, through the top's clock mux)
   * - ``smp_rst_n``
     - in
     - Reset, active low, from the top's ``clk_smp`` reset synchronizer. The partition
       releases it again through a synchronizer of its own (bypassed in test mode)
   * - ``test_mode``, ``scan_en``
     - in
     - As at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - The partition's two scan chains. ``scan_out`` is tied low in the RTL and
       driven by the chains after scan insertion
   * - ``afe_valid[LANES-1:0]``, ``afe_electrode[6*LANES-1:0]``, ``afe_sample[12*LANES-1:0]``
     - in
     - The partition's lanes, as at the top
   * - ``osc_freq[127:0]``, ``osc_phase[127:0]``
     - in
     - Frequency word and phase of the four bins
   * - ``osc_load_frame``
     - in
     - One-cycle strobe: every bin loads frequency word and phase (frame start)
   * - ``osc_load_freq[3:0]``
     - in
     - One-cycle strobe per bin: that bin loads the frequency word (loop correction)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration request, taken when ``cfg_valid`` and ``cfg_ready`` are high
   * - ``cfg_ready``
     - out
     - Low in reset and while a request cannot be taken. After a ``BASE_COMMIT`` taken at edge
       *e* it is low from cycle *e* + 2 until the close pipeline has taken the commit, and a
       request taken at edge *e* + 1 waits behind the commit
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - Read data, one cycle per read request, in request order. A read taken at edge *e* returns
       in cycle *e* + 2 unless it waits behind a commit. A write takes effect at edge *e* + 1
   * - ``trk_valid``
     - out
     - One-cycle strobe: both lanes have closed a window, and ``trk_*`` hold its tracked sums.
       A lane closes a window with the first burst that ends at or after the window's last
       slot (specification, "Lanes and bursts")
   * - ``trk_restart``
     - out
     - With ``trk_valid``: the window follows a reset, a BIST run or a change of window length
   * - ``trk_i[95:0]``, ``trk_q[95:0]``
     - out
     - Tracked window sums per bin, 24-bit two's complement
   * - ``trk_electrode[23:0]``
     - out
     - Tracked electrode per bin, 6 bits
   * - ``trk_magnitude[95:0]``
     - out
     - Magnitude of each bin's tracked sums, 24-bit unsigned
   * - ``trk_window[2:0]``
     - out
     - With ``trk_valid``: the window length code *w* of the window
   * - ``trk_osc_ack[3:0]``
     - out
     - One-cycle strobe in the cycle after bin *b*'s frequency register loaded an ``osc_load_freq`` word
   * - ``rpt_valid``, ``rpt_beat[3:0]``, ``rpt_data[29:0]``
     - out
     - Window report, 16 beats in consecutive cycles, beat *j* for bin *j* / 4 and rank *j* mod 4
   * - ``bist_start``
     - in
     - One-cycle strobe: run March C+ on the partition's five macros
   * - ``bist_busy``
     - out
     - High from the second cycle after ``bist_start`` (the strobe passes the input register)
       until the run ends
   * - ``bist_done``
     - out
     - High from the end of a run until the next ``bist_start`` or reset
   * - ``bist_fail[4:0]``
     - out
     - Per macro, valid with ``bist_done``: accumulator macros 0 to 2, baseline macros 3 and 4

Oscillator path timing
~~~~~~~~~~~~~~~~~~~~~~

The path from the top's NCO bank to a partition's oscillator registers has
three register stages: the top's repeater register, the partition's input
register and the oscillator register. ``OSC_LATENCY`` in ``prx_pkg`` holds
this count. The words cross the strip two bins a cycle, so at a frame start
the repeater takes bins 0 and 1 one cycle before bins 2 and 3, and raises
``osc_load_frame`` with the second group. Every word is therefore on the
``osc_`` ports in the cycle of the strobe, and the oscillator registers load
all four bins together at edge *E* + 5, where *E* is the window event. A loop
correction raises ``osc_load_freq`` of its bin with its word, bins 2 and 3 one
cycle after bins 0 and 1. The edges of both loads, and the phase that a
frame-start load carries, are given in the specification ("Local
oscillators").

Report beats
~~~~~~~~~~~~

``rpt_data`` is ``{electrode[5:0], magnitude[23:0]}``. Beats come in order 0
to 15, rank 0 being the strongest electrode of the bin. No report is sent for a
discarded window.

Partition configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``WINDOW``
     - RW
     - [2:0] window length code *w*, W = 2\ :sup:`w` sweeps, 1 to 4, reset 1. [9:8] tag, the
       index modulo four of the window whose first lane close takes the code (reset 0). A write
       with another code is ignored whole. A read returns the latest code in [2:0]
   * - 0x10
     - ``DROP_LANE0``
     - RO
     - [15:0] bursts dropped on lane 0, saturating at 0xFFFF; [31:16] samples dropped while BIST
       starts and runs, saturating
   * - 0x11
     - ``DROP_LANE1``
     - RO
     - The same for lane 1 (zero with one lane)
   * - 0x12
     - ``STATUS``
     - RO
     - [0] BIST busy, [1] BIST done, [6:2] BIST fail bits, [7] discard pending
   * - 0x40 to 0x43
     - ``BASE_DATA0`` to ``BASE_DATA3``
     - WO
     - Staged baselines, 16-bit two's complement: word *k* holds baseline 2\ *k* in [15:0] and
       2\ *k* + 1 in [31:16]
   * - 0x44
     - ``BASE_COMMIT``
     - WO
     - [5:0] electrode: writes the staged baselines to it

Baselines are ordered I0, Q0, I1, Q1, I2, Q2, I3, Q3 (bin, then phase). A read
of a write-only or unused address returns zero.

MCU packets
-----------

Each packet starts with a header word whose bits [31:28] are the opcode.
Reserved bits are sent as zero and ignored.

Received packets (``mcu_rx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Opcode
     - Header
     - Data words
     - Action
   * - 0x1 write
     - [15:0] register byte address
     - 1
     - Writes the register
   * - 0x2 read
     - [15:0] register byte address
     - 0
     - Sends a read reply
   * - 0x3 baseline
     - [9:8] partition, [5:0] electrode
     - 4
     - Loads the eight baselines of one electrode, its data words laid out as ``BASE_DATA0``
       to ``BASE_DATA3``
   * - 0x4 BIST
     - none
     - 0
     - Starts memory BIST
   * - others
     - none
     - 0
     - Ignored and counted in ``LINK_DROP`` [31:24]

The receive decoder runs on ``clk_sys`` and keeps each packet's framing (its
opcode and the data words still due), which ``smp_rst_n`` does not clear. A
command crosses to ``clk_smp`` whole, after its last word is taken.
``mcu_rx_ready`` is low while either side of the receive FIFO is held in reset
and while the FIFO is full (four commands). A command that waits in the command
executor, such as a ``DROP`` read behind a baseline commit, has already left the
FIFO, so four more commands are taken before ``mcu_rx_ready`` stays low.

When the link goes down in the middle of a packet, the decoder takes the rest
of that packet once ``mcu_rx_ready`` is high again and discards it.
``LINK_DROP`` [7:0] counts on ``clk_sys`` the commands that a ``smp_rst_n``
takes from the link. Let *D* be the second rising edge of ``clk_sys`` after
the ``smp_rst_n`` pin falls. Words are still taken at *D*, and
``mcu_rx_ready`` is low after it. If the receive FIFO's ``clk_sys`` side is up
at *D* (``mcu_rx_ready`` is high, or low only because the FIFO is full), the
count grows by the sum of:

* every command whose last word was taken at or before *D* and that
  ``clk_smp`` had not taken from the FIFO before the second-to-last rising
  edge of ``clk_sys`` ahead of the pin's fall. The read pointer reaches
  ``clk_sys`` through three synchronizer stages, so a command that ``clk_smp``
  took up to two ``clk_sys`` cycles before the reset is counted although it
  was executed. Its register write is undone by the reset anyway, but a
  baseline commit that had reached the partition stays written.
* one for a packet whose header was taken at or before *D* but not its last
  word, unless the decoder is still discarding it after an earlier reset.

The count saturates at 0xFF. It rises by one each ``clk_sys`` cycle after *D*
and reaches the register through a synchronizer, so a read sent after
``mcu_rx_ready`` has risen again returns the whole sum. ``sys_rst_n`` clears
the count as soon as its pin falls, and the commands that it takes from the
FIFO are not counted. A ``smp_rst_n`` that falls while the FIFO's ``clk_sys``
side is held adds nothing. The count after each combination of resets is
therefore:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Resets
     - ``LINK_DROP`` [7:0] afterwards
   * - ``smp_rst_n`` alone, falling while the link is up
     - The count before it plus the sum above
   * - ``smp_rst_n`` alone, falling while ``mcu_rx_ready`` is still held low by an
       earlier reset
     - Unchanged
   * - ``sys_rst_n`` alone
     - 0
   * - Both together, or either one falling while the other is low
     - 0
   * - ``smp_rst_n`` after ``sys_rst_n`` has ended
     - 0 plus the sum above if the link is up again when it falls, else 0

Sent packets (``mcu_tx``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Packet
     - Words
     - Notes
   * - Read reply
     - ``{0x2, 12'h0, address[15:0]}``, then the data word
     - In the order of the read requests
   * - Result frame
     - ``{0x8, 4'h0, sequence[7:0], count[15:0]}``, then *count* data words,
       then the trailer ``{0xF, 11'h0, error, count[15:0]}``
     - *count* is F * 128. ``error`` marks a cut frame

A read reply is never sent inside a frame packet. When both wait, the one that
was ready first goes first, and a read reply goes first when both became ready
in the same cycle. A frame that is cut by ``smp_rst_n`` or a BIST start is
completed with filler words (0xDEAD_0000 plus the data word's index, counted from 0) in
place of the data words still due. Its trailer has ``error`` set, also when all its data
words were sent.

The transmit packetizer runs on ``clk_sys`` and takes each packet's length from
its header: two words for a read reply, *count* + 2 for a frame. The word on
``mcu_tx_data`` is held in ``clk_sys`` logic and stays offered through a
``smp_rst_n``. If ``smp_rst_n`` empties the transmit FIFO in the middle of a
packet, the packetizer completes it: a frame with filler words and a trailer
with ``error`` set, and a read reply with the data word 0xDEAD_0000. A read
reply that finds the transmit FIFO held in reset is dropped.

Registers
---------

Registers are 32 bits wide at byte addresses and live in the ``clk_smp``
domain. ``smp_rst_n`` returns them to the values shown. An address that the
table does not list, such as 0x001, is unused. Writes to read-only registers
and to unused addresses are ignored, and a read of an unused address returns
zero. Bits that a row does not name read zero, and writes to them are ignored
(``WINDOW`` [31:6] and [3], ``LOOP_CTRL`` [7:4] and [31:16], ``LOOP_THRESHOLD``
[31:24]).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_5801
     - Block identity
   * - 0x004
     - ``WINDOW``
     - RW
     - 0x0000_0001
     - [2:0] window code *w* (W = 2\ :sup:`w` sweeps, 1 to 4), [5:4] F - 1 (frame of 1 to 4
       windows). A write with an invalid code is ignored whole
   * - 0x008
     - ``LOOP_CTRL``
     - RW
     - 0x0000_2100
     - [3:0] loop enable per bin, [11:8] proportional shift *kp*, [15:12] integral shift *ki*
   * - 0x00C
     - ``LOOP_THRESHOLD``
     - RW
     - 0x0000_1000
     - [23:0] least tracked magnitude for a loop update
   * - 0x010 + 4\ *b*
     - ``OSC_FREQ[b]``
     - RW
     - 0
     - Write: frequency word of bin *b*, applied at the next frame start. Read: the NCO bank's current word
   * - 0x020 + 4\ *b*
     - ``OSC_PHASE[b]``
     - RW
     - 0
     - Write: phase of bin *b*, applied at the next frame start. Read: the last value written
   * - 0x030
     - ``STATUS``
     - RO
     - 0
     - [0] BIST busy, [1] BIST done, [2] BIST passed (done and no fail bit set), [3] link up
       (both sides of both FIFOs out of reset)
   * - 0x034
     - ``BIST_FAIL``
     - RO
     - 0
     - Bit 5\ *p* + *m*: macro *m* of partition *p*; bits 20 to 23: result buffer macros 0 to 3.
       Set at the end of a run and held until the end of the next
   * - 0x040 + 4\ *p*
     - ``DROP[p]``
     - RO
     - 0
     - [15:0] and [31:16]: bursts dropped on lanes 0 and 1 of partition *p*, saturating
   * - 0x050
     - ``OVERRUN``
     - RO
     - 0
     - [15:0] result frames dropped because both buffer halves were full, saturating
   * - 0x054
     - ``LINK_DROP``
     - RO
     - 0
     - [7:0] received commands dropped by a ``smp_rst_n``, [15:8] sent frames cut by a
       ``sys_rst_n``, [23:16] frames discarded by BIST, [31:24] packets with an unknown opcode.
       [15:8] also counts a frame that the MCU took whole within about three ``clk_smp`` cycles
       before the reset.
       Each field saturates at 0xFF. [7:0] is kept on ``clk_sys``, so ``smp_rst_n`` leaves it
       and ``sys_rst_n`` clears it
   * - 0x058
     - ``BIST_DISCARD``
     - RO
     - 0
     - [15:0] samples dropped on all lanes while BIST ran, saturating
   * - 0x05C
     - ``STAMP``
     - RO
     -
     - The stamp of the edge at which the read was taken

Result frame
------------

A result frame holds F windows, and the frame packet sends 32 words for each
window slot *s* (0 to F - 1) and bin *b* in the order *s*, then *b*, then *k*.
The report entry of partition *p*, bin *b* and rank *r* stands in result buffer
macro *p* at address ``half*128 + s*32 + 4b + r``, so that the four partitions'
beats, which can come in the same cycle, are written at once into different
macros. Words 16 to 24 of bin *b* stand in macro *b* at ``half*128 + s*32 + k``.
Words 25 to 31, and the report entries of a partition that sent no report for
the window, are not stored, and the frame reader sends zero for them.

``sequence`` counts frames from reset and from the end of a BIST run, those
dropped or discarded included, so a gap in the sequence shows a lost frame.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word *k*
     - Content
   * - 0 to 15
     - Report entry of partition *k* / 4, rank *k* mod 4: ``{2'b00, electrode[5:0], magnitude[23:0]}``.
       Zero for a window without a report
   * - 16
     - Frequency word of the bin after the window's loop update
   * - 17
     - [15:0] CORDIC angle of the selected tracked vector, [16] loop update applied, [17] update
       conditions met, the enable bit aside, [19:18] selected partition, [25:20] tracked
       electrode, [26] window follows a restart or an oscillator write
   * - 18
     - Loop integrator after the update
   * - 19
     - Stamp of the window event, the edge after the one at which the top's port register took
       the last partition's ``trk_valid`` (specification, "Tracking loop")
   * - 20 to 23
     - Stamp of the edge at which partition 0 to 3 loaded this window's corrected word, or zero
   * - 24
     - [23:0] magnitude of the selected tracked vector
   * - 25 to 31
     - Zero

Test access port
----------------

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction
register and no boundary-scan register. Test-Logic-Reset selects ``IDCODE``,
Capture-IR loads 0b0001, and codes that the table does not list select
``BYPASS``. Data registers shift least significant bit first. ``tap_tdo``
changes on the falling edge of ``tck`` and is low outside Shift-IR and
Shift-DR, because the block has no output enable.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x1505_8001
   * - 0x8
     - ``BIST_CTRL``
     - 1
     - Capture: 1 while a start from the TAP is on its way to ``clk_smp``. Update-DR with a 1
       starts memory BIST
   * - 0x9
     - ``BIST_STATUS``
     - 32
     - [0] busy, [1] done, [2] passed, [31:8] the fail bits in the ``BIST_FAIL`` order.
       Passed and fail bits read zero until done is set
   * - 0xF
     - ``BYPASS``
     - 1
     - Captures 0

A start from the TAP reaches ``clk_smp`` through a request and acknowledge
handshake, so it works while the MCU link is stalled or ``clk_sys`` is in reset.
The TAP raises its request at the second rising edge of ``tck`` after the one
that enters Update-DR, and BIST starts a few ``clk_smp`` cycles later. You must
therefore run ``tck`` for two more cycles after entering Update-DR. A start
whose ``tck`` stops earlier takes effect once, when ``tck`` runs again. A second
start written before the first has been acknowledged gives one run.
``BIST_STATUS`` shows busy and done two to three ``tck`` cycles after ``STATUS``
does.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - MCU write of ``OSC_FREQ[b]`` or ``OSC_PHASE[b]`` and a loop update of bin *b*
     - The written values apply at the next frame start and load bin *b*'s integrator. Updates
       of bin *b* still in the loop pipeline at that frame start are cancelled, and the next
       update needs two windows that both start after it
   * - Two writes of one register before it takes effect
     - The later one wins
   * - ``OSC_FREQ[b]`` or ``OSC_PHASE[b]`` write reaching the NCO bank at the edge at which
       it applies a frame start
     - The write applies at the following frame start
   * - ``WINDOW`` write and a window close
     - The write sets the length from the third window after the latest window event, or from
       window 2 when no window event has come since a reset or the end of the partitions' BIST
       run. Every partition and both lanes change length at that window. A window that the top's
       BIST end drops counts as a window. A reset or the end of BIST applies the latest code at
       once. The first window with the new length is marked restart
   * - Baseline load and the close pipeline on the same partition
     - The commit waits (``cfg_ready`` low) while the close pipeline reads baselines, from a
       lane's window close until the last dump of that window, and while BIST runs. A dump
       whose baseline read has issued uses the old baselines. A commit taken in the 12 cycles
       after the owning lane's last sample of a window can come before or after that lane's
       close, so the window's report can use either the old or the new baselines of that
       electrode. An earlier commit is used by the window, and a later one waits for its dump
   * - Register read and a counter increment in one cycle
     - The read returns the value before the increment
   * - BIST start from the TAP and from a packet in one cycle
     - One run. Both the TAP status and ``STATUS`` report it
   * - BIST start while BIST runs
     - Ignored
   * - BIST start and a frame being sent
     - A start from the TAP acts at once. A BIST packet starts the run when the command executor
       reaches it, after the commands ahead of it, and a read ahead of it waits until its reply
       has entered the transmit FIFO behind any frame being sent. At the start, the frame being
       sent is completed with filler and marked. Every other buffered frame is discarded and
       counted in ``LINK_DROP`` [23:16]
   * - Read reply and frame ready together
     - The one that was ready first goes first. A packet is never interleaved
   * - ``mcu_tx_ready`` held low
     - Frames wait in the buffer. When both halves are full, a new frame is dropped and counted
       in ``OVERRUN``
   * - A transfer in the first cycle after a reset ends
     - ``mcu_rx_ready`` stays low until both FIFO sides are out of reset, so no word is taken
       early. ``cfg_ready`` and the lanes take nothing while the partition is in reset
   * - BIST start from the TAP and a ``smp_rst_n``
     - A start whose request is on its way to ``clk_smp`` when the reset comes is dropped

Resets
------

Each domain's reset is asserted asynchronously and released through a
synchronizer. A reset shorter than its minimum length is not supported.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect alone
   * - ``smp_rst_n``
     - 4 cycles of ``clk_sys``
     - Resets every ``clk_smp`` register: partitions, NCO bank, loop, registers, result buffer
       control, frame reader and the ``clk_smp`` sides of the crossing FIFOs. The ``clk_sys``
       sides are held within three ``clk_sys`` cycles, and words in flight are dropped and
       counted. Packet framing on ``clk_sys`` is kept: a frame being sent is completed with
       filler and marked, and the rest of a received packet is discarded up to its end.
       ``LINK_DROP`` [7:0] is kept. The first dump after the reset, of what the SRAMs
       held before it, sends no report
   * - ``sys_rst_n``
     - 4 cycles of ``clk_sys``
     - Resets the MCU link and the ``clk_sys`` sides of the FIFOs, and holds the ``clk_smp`` sides
       within three ``clk_smp`` cycles. A frame being sent is dropped and counted, and its buffer
       half is freed. Commands still in the receive FIFO are lost, and ``LINK_DROP`` [7:0] is
       cleared. Registers and the datapath run on
   * - ``tap_trst_n``
     - 1 cycle of ``tck``
     - Resets the TAP to Test-Logic-Reset. ``tap_tms`` is ignored at the first two rising edges
       of ``tck`` after the pin rises. A BIST run in progress goes on, and a start from the TAP
       that is still on its way to ``clk_smp`` can be lost

Each side of a crossing FIFO is held by its own domain's reset at once, and by
the other domain's reset through a two-stage synchronizer, so that no side is
cleared asynchronously while the logic it feeds runs on. The memory write of each
crossing FIFO is enabled by a flop that the reset of the logic feeding it
clears directly, one flop ahead of the write pointers, so no word is written
while that reset spreads. The minimum length of
``smp_rst_n`` and ``sys_rst_n`` follows from this. The other domain must sample
the pin low, which takes one of its clock periods, and its FIFO side must be held
(within three of its cycles, 31.3 ns on ``clk_sys``) before this side leaves
reset, which it does at least three of its own cycles after the pin rises. Four
``clk_sys`` cycles (41.7 ns) meet both conditions with more than 20 ns to spare.

Netlist checks
==============

The own netlist checks ran on the partition's routed netlist (``11_final.v``
of the partition back end, 29,249 cells without buffers and ties in
synthesis) and, since the top is not routed yet, on the top's synthesized
netlist (31,595 cells) over four copies of that partition. Every check that
could run passed, and each failure test failed its check as it must. The top's
scan shift and BIST on its final netlist could not run and are listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 38 14

   * - Check
     - Netlist
     - Figures
     - Wall time
   * - ``scan-sim-prx_part``
     - partition, final
     - 2 chains of 2,436 flops, all 4,872 scan flops, 2,532 shift edges, 97 bits
       checked at each ``scan_out``
     - 2 s
   * - ``xprop-sim-prx_part``
     - partition, final
     - 15 of 15 control bits unknown before reset, none after, 2,860 cycles,
       42,870 samples
     - 2 s
   * - ``bist-sim-prx_part``
     - partition, final
     - done 910 cycles after ``bist_start``, busy for 909, fail bits ``00000``
     - 2 s
   * - ``equiv-prx_part``
     - partition, final
     - equivalent, 1,862 compare points, 5 macros compared at their pins
     - 7 s
   * - ``xprop-sim-prx_top``
     - top, synthesized
     - 3 of 3 control outputs unknown before reset, none after, 3,348 ``clk_smp``
       cycles, 4,727 samples, four resets
     - 5 s
   * - ``bist-sim-prx_top``
     - top, synthesized
     - done within 7,546 ``clk_smp`` cycles of Update-DR (read at the polling
       step), ``BIST_STATUS`` 0x00000006, all 24 fail bits clear
     - 5 s
   * - ``equiv-prx_top``
     - top, synthesized
     - equivalent, 2,938 compare points, 8 boxes compared at their pins
     - 6 s
   * - ``scan-sim-prx_top``
     - none
     - not run, no final netlist of the top
     -
   * - ``scan-sim-prx_top``, trial
     - top placement with stitched chains
     - 8 chains of 3,307 to 3,308 flops, all 26,461 scan flops, 3,404 shift edges
     - 6 s

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Failure test
     - Result
     - Wall time
   * - ``test-scan-sim``
     - chain 0 fails at edge 2,441, chain 1 passes
     - 1 s
   * - ``test-xprop-sim``
     - ``cfg_ready`` unknown from the power-up reset on, no other output
     - 3 s
   * - ``test-bist-sim``
     - each of the five stuck cells sets only its macro's bit (``00001`` to ``10000``),
       and the clean check fails with ``00010``
     - 6 s
   * - ``test-bist-sim-prx_top``
     - on the synthesized top, ``BIST_FAIL`` bit 11 for ``u_part2``'s second
       accumulator macro and bit 22 for result buffer macro 2, passed clear
     - 6 s
   * - ``test-equiv``
     - not equivalent, the first difference at ``u_accum.g_acc[0].u_sram.u_macro``
       pin ``A_ADDR[5]``
     - 12 s

The trial on a placement of the top with its chains stitched also ran the
other checks. The four-state run and March C+ passed, but the equivalence
check found a difference at ``mcu_tx_data[0]`` in frame 63 after 436 s. The
same difference shows in that trial's own synthesized netlist, so its
synthesis is older than the RTL, and the stitching is not the cause:

.. code-block:: text

   Found difference for PO: mcu_tx_data[0] (index 0)
   the designs differ at mcu_tx_data[0] in frame 63; suspect cell _49047_ (sg13g2_nand2_1)

Left unchecked: the capture cycle of scan, any timing in simulation (the cells
have no delays), glitches on clocks and resets in the equivalence check, and
every check of the top's final netlist. The top's reference for the
equivalence check comes with 209 warnings about ``test_mode`` choosing
between a reset pin and its synchronizer, and about the clock gates of the
top's input and loop registers, which none of these checks judges.

Sign-off run S1 on layout B4
============================

``make signoff`` ran on layout B4 (back end at commit 85b160c; the bench, fill and sign-off target were the
working tree's, committed afterwards in 2160102) with
``signoff run signoff/scorodite_rsu.toml -j 8 --record``: every check, all four modes at the slow,
typical and fast corners, power and IR on the ``+test=bist`` window. It took 97 minutes. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 25 passed; failed: routing, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The figures went to runs/signoff.csv. Every miss is now a row in signoff/pending.

Passed
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, parasitics, corners
     - pass; 63,472 cells without buffers and ties against the ceiling of 96,000
   * - bench, gatesim
     - 12 runs pass on the RTL; all 12 pass on the synthesized and the final netlist from three random
       starts and from all ones
   * - coverage
     - lines 99.18% (1,811 of 1,826), branches 98.08% (1,072 of 1,093)
   * - mutants
     - all modules 26 of 30 (bar 85%), control logic 18 of 20 (bar 70%)
   * - equiv, rtl
     - 10,032 registers of the final netlist proved equal to the synthesized netlist, and 9,493 to the RTL,
       with scan_en and test_mode at 0
   * - crossings
     - 14 of 14: no unlisted crossing in func, capture or bist
   * - constrained, exceptions, sdc
     - every endpoint constrained in every mode, 28 exceptions each with a reason, limits held
   * - antenna
     - 0 nets
   * - drc
     - the kit's deck (863 rules) and the density deck: no marker outside the black-boxed macro and pad
       cells (826 markers where a bond pad meets its I/O cell are inside those and not counted)
   * - lvs
     - 189,022 instances, 77,146 nets and 46 ports compared, no open, short or port fault
   * - power
     - 132.7 mW at the typical corner over the parallel-BIST window (942,497 to 963,812 ns)
   * - ir
     - VDD 0.824%, VSS 0.849% against 1.6% (10.2 mV worst), fed from the five pads of each rail
   * - goals
     - 12.001 core cycles a set, 0 sets dropped

Failed
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, func, bist and capture, slow
     - -0.388 ns, 23 endpoints, TNS -5.5 ns (func)
     - ``u_report_tx`` ``byte_q[1]`` drives all 64 record-store entries. The flow's own routed timing
       (platform extraction at nominal RC) showed it met; the sign-off command's slow corner uses max RC.
   * - hold, every mode, fast and typical
     - -0.080 ns fast, -0.060 ns typical
     - lane-locator stamp, id and phase registers into the track tables' ``A_DIN``; tap_ctrl
       ``dr_q[105]`` in the test modes
   * - output hold, func and bist, fast
     - -0.039 ns
     - rpt_valid
   * - electrical slew
     - 37 pins at slow, worst 2.87 ns against 2.507
     - tap_ctrl ``_1819_`` and the track tables' ``A_DIN`` (up to 0.81 ns against 0.60)
   * - electrical capacitance
     - 11 pins at slow, worst 423 fF against 300
     - loop_engine ``loop_prompt_q[21]``, tap_ctrl ``place19508``
   * - clock port skew
     - adc_clk 0.702 ns against 0.6 (func, bist); core_clk 0.642 ns against 0.5 (capture)
     - the ADC's falling-edge capture flops on the inverted adc_clk branch arrive 0.7 ns after the
       rising-edge ones
   * - clock slew, typical
     - 336 ps against 150 on 7 pins
     - the register leaf in buffer tile 7 that also carries its SRAM's clock pin
   * - routing top_layer
     - 42 port nets on TopMetal2
     - the chip's signal ports, whose pins lie on their bond pads in TopMetal2; no wire of these nets is
       above Metal5 (the DEF's adc_clk, for one, has no routing, only the port pin at 105, 2168 um). Listed
       as a fault of the check ('tool:'), with the own check of signal wires on the routed layout
       (``make check-final-layout``) standing in

Next
----

The ECO stage (commit b3c543b) was tried on the B4 route in a folder of its own: it closed every hold
miss and every slew miss seen by the flow's timing, left capture setup at -0.078 ns, and routed with no
marker. It does not yet feed the finish stage, and the sign-off command has not been run on its
result. The setup miss needs the sign-off command's max-RC corner in the flow's own repair, and the
report store's select register split. The port skew needs the inverted adc_clk branch balanced with the
main one, and the clock slew a buffer for each SRAM clock pin.

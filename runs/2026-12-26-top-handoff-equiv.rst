Equivalence of the top's hand-off netlist
=========================================

``make handoff-equiv-top`` ran on the release 1.0 build, with
``build/rast_top/final.v`` against the RTL of ``TOP_RTL``, at four threads. The
netlist holds the routed top with its scan flops, stitched chains, clock tree
and repair buffers. The sixteen lanes and eight memories are boxes compared at
their pins, with ``scan_en`` held at 0, ``scan_out`` left out and ``test_mode``
free.

The single proof of the RTL against this netlist ended with no answer after
516 s of its 780 s budget. The clock tree script copies the composite pipeline
gate into three more columns (``u_icg_column4`` to ``u_icg_column6``), so 855
register bits of ``u_back.u_composite`` take their clock from four gates where
the RTL has one. The search with free registers paired none of them, and 818
compare points behind the gate stayed open. Pairing the RTL's registers with
the flops one to one, which allows the copies, rested on a guess of names,
which the check refuses.

The check now runs in two proofs through a synthesis of the same RTL, which
gives the build's ``synth.v`` again byte for byte. The RTL is proved against
that netlist with registers free and the synthesis stages as hints, and the
synthesized netlist against the hand-off netlist register by register, where
every one of the 6,166 flip-flops and four clock gates has a partner of the
same name and the three copies are allowed. Both ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Proof
     - Time
     - Result
   * - RTL against the hand-off netlist
     - 516 s
     - no answer, 818 points open
   * - RTL against the synthesized netlist
     - 8 s
     - equivalent, 5,478 points
   * - synthesized netlist against the hand-off netlist
     - 3 s
     - equivalent, 17,810 points
   * - the whole target, with the synthesis (16 s)
     - 28 s
     - pass

``make handoff-equiv-top-bad`` swaps the inputs ``A1`` and ``B`` of the AO21
gate that feeds ``u_ring.chain_out_data[0]``. The target failed in 37 s, in the
second proof, whose report names that gate and that register. It ended with
no answer rather than with a difference, because the gate copies have no
partner in a run that finds one. Both fail the target.

Not checked: the scan path and ``scan_out``, glitches on clocks and resets, the
clock crossings, and a power-up in which the four gates hold unlike values
until the first low phase of ``clk``. ``make handoff-checks`` now includes the
check, but it has not run there yet. The checker's reports and the attempts
that did not serve are in ``tools/README.rst``.

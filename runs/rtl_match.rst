.. ===========================================================================
.. rtl_match.rst : the top's register names after synthesis
.. ===========================================================================

==========================================
Top netlist against RTL: register names
==========================================

1 Symptom
=========

The top's sign-off run top-signoff-2 reported under ``rtl``:

.. code-block:: text

   201 of 4225 registers (u_estimator.acc_register[1]) and 10 inputs of
   lane 1 (delay) differ from the RTL over random cycles

while ``equiv`` proved the final netlist equal to the synthesized one, and
the notes listed ``u_estimator.acc_register[0][27]`` and following, and
``delay_register[0][10..19]``, as registers without a partner.

2 Directed simulation
=====================

The committed RTL and its synthesized netlist (``1_2_yosys.v``, remade
byte for byte from the same commit) were simulated side by side in
Verilator on the bench's ``workload`` run, with cell models read from the
kit's typical Liberty, an own clock-gate model and an SRAM model. Every
write of a lane delay and two adapt updates were traced register by
register. Lane 1's values are listed below.

========  =======================  =======================  =====================
Time, ns  RTL acc / delay          Netlist, same element    Netlist, same name
========  =======================  =======================  =====================
326       0 / 3d8                  0 / 3d8                  0 / 000
5340      0010a2c / 3d4            0010a2c / 3d4            0010911 / 3a2
9692      0004834 / 3d8            0004834 / 3d8            0012d1f / 3a6
========  =======================  =======================  =====================

All eight lanes' accumulators and delays were equal in every cycle, and
both simulations ended in BENCH PASS. The ``apb`` and ``resets`` runs
matched too. The netlist does what the RTL does.

3 Cause
=======

The slang frontend reads every unpacked array as a memory, and the memory
passes inside ``synth`` merge the words of ``acc_register [0:7]`` and
``delay_register [0:7]`` that are written together (Yosys: "Widening base
width of memory acc_register by factor 4"). The flops are then named after
the merged word, so ``acc_register[1][0..107]`` holds lanes 4 to 7, while
the rtl check names them per element. It paired lane 1 of the RTL with
lane 4 of the netlist. ``u_detector.row_buffer`` was widened by 8 alike.

4 Fix
=====

``flow/synth.tcl`` maps every array to one register per element, named as
in the RTL, before ``synth`` (``proc``, ``memory_collect``,
``memory_map``). In a trial synthesis of the committed RTL the netlist then
held ``acc_register[0..7][0..26]``, ``delay_register[0..7][0..9]`` and
``row_buffer[0..68]``, with 3,192 flops as before, 15,895 cells instead of
15,905, and the same per-lane values in the three runs above. The lane has
no arrays, so its netlist is unchanged. The rtl check's verdict on the new
netlist is in the record of the next top sign-off run. The ``unmatched``
notes on ``sample_1``, ``slope_1`` and ``u_regfile.read_data`` and the
undecided ``product_2`` points were not traced here.

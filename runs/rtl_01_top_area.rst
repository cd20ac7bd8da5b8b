Size of the top's own logic
===========================

The first synthesis of the top with the slices as black boxes gave 121,027
cells (30,035 registers) at commit 00b42f8, against a plan of 17,000 and a
locked ceiling of 51,000 logic cells for synthesis. Unit syntheses at the slow
corner split it as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (cells, registers)
     - After (cells, registers)
     - What changed
   * - splitter
     - 63,406 / 15,593
     - 31,247 / 10,262
     - row queues of four words with a chain bypass and two pushes a cycle
       (a header beat never completes a payload beat, so the third write
       port was never used); the pending descriptor kept in 40 bits; data
       registers that alternate polarity instead of an inverter per bit
   * - rejoiner
     - 51,076 / 13,300
     - 39,703 / 12,005
     - one read port on the 16-entry buffer with a carry register for the
       realignment; each buffer entry written through its own clock gate,
       which removes a hold multiplexer per bit
   * - registers, TAP, MBIST
     - about 5,300
     - unchanged
     -

The flow's flops have no enable pin and keep their polarity, so every bit
that must hold costs a flop, an inverter and a multiplexer unless a clock gate
holds it. The sixteen-entry read buffer alone is about 24,600 cells before any
read port. The top remains over the ceiling; its figure from the last top
synthesis is in runs.csv. Possible further savings that were not taken: two
entries per row queue if admission counts the words still in the split
stages (about 6,000 cells, with a change of the admission rule), and gating
the rejoiner's packet store (about 500 cells).

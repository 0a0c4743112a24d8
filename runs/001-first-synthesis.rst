001 First synthesis of both levels
==================================

Both levels were synthesized at the slow corner from the RTL of the working
tree at commit 4fa2ebc, with RVT first and LVT second, every register kept
under its own name and polarity, and no scan flop. The engine was built with
the tile as a black box timed by the placed tile's slow view (run 004).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Buffers
     - Inverters
     - LVT
     - SLVT
     - Cell area (um2)
   * - tile
     - 31,918
     - 6,930
     - 0
     - 7,026
     - 2,530 (7.9%)
     - 0
     - 4,553
   * - engine
     - 10,392
     - 5,321
     - 0
     - 2,446
     - 63 (0.6%)
     - 0
     - 1,997

Synthesis leaves buffering to layout, so its netlists hold no buffers.
After placement (run 004) the tile has 34,907 cells with 2,032 buffers, so
32,875 without them, and the engine 15,648 with 5,258 buffers, so 10,390
without them. Macros and taps are not counted.

The tile is 23% over the planned 26,000 cells. About 7,000 of its cells are
inverters, because ASAP7's flops, and their scan twins, have only an inverted
output, and synthesis keeps each register's own polarity, so nearly every
register output passes an inverter. The engine is 20% under the planned
13,000 cells before buffering.

Synthesis reports both clocks met by its layout estimate (5 ps of slack at
the tile, 4 ps at the engine). Its own timing with ideal wires by fan-out
reads -0.090 ns at the tile and -0.145 ns at the engine; placement (run 004)
is the figure that counts.

The synthesis log also names places in the RTL for its owners:

- ``mve_operand_buffer.sv`` line 164 and ``mve_codebook_fanout.sv`` line 136
  read a 7-entry array at an index that can pass its end (SV-276).
- ``mve_codebook_fanout.sv`` line 126: ``cb_credit`` and 56 more outputs are
  unknown after power-up in gate simulation where the RTL has a value, because
  ``head_first`` and 17 more registers have no reset (FLOW-064).

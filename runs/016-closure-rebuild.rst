016 In-range selects, rebuild, plain channels and port hold across the hierarchy
==================================================================================

A review found that ``mve_mac`` read its lanes' drain data past the end of
the array in the unit that serves one lane, so the RTL gave X there and the
tile's equivalence job took the RTL's X as a don't-care. Commit ``37a0eef``
names every entry of that select and of the rounding step's three-entry
select, and loads the drain's two pending registers under one enable each,
which the reference synthesis had also given an X default. The reference
now has no X at 3, 4 or 5 lanes at either level, and the equivalence job
takes X as free and fails on any X finding (``tools/excerpts``). Both levels
were rebuilt from synthesis in a fresh checkout, with 8 threads, and signed
off whole.

First rebuild
-------------

The first whole runs on the rebuilt layouts (commit ``4ed851c``) gave::

  SIGNOFF OPEN mve_tile (not signed off): 28 passed; open: mutants
  SIGNOFF OPEN mve_engine (not signed off): 29 passed; open: levels

The tile's setup slack rose from +0.048 to +0.071 ns and its hold stayed at
+0.012 ns (FF). The mutant draw moved with the new RTL text: one new mutant
(the lane adder's stage-3 infinity flag held low in lane 2's token-1 adder)
survived, and the score fell to 24 of 30. The special case now sends
infinities against large values of the opposite sign through both tokens of
every lane (commit ``5182df7``), which catches it in both simulators and
brings the score back to 25 of 30.

One of the project's own checks then failed on the new engine, ``channels
hold nothing but buffers``. One inverter of the spine (``_11143_``, driving
``op_index[11]`` of ``u_tile_e1``) was placed at x = 172.746 um in the
middle row of the channel above row 0, 0.1 um past the spine's edge. The
macro halo of 2.16 um leaves 4.32 um of rows in the middle of every
channel. Flat timing still met (setup +0.063 ns, hold +0.009 ns at FF).

Plain channels
--------------

We tried three ways to keep the channels empty, each through the engine's
ECO and flat timing.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Placement blockages over the channels after the grid
     - detailed placement stopped (DPL-0033): 393 taps and edge cells fixed in those rows lay under the blockages
   * - Row halo of 4.32 um above and below each tile, so the channels keep no rows
     - channels empty, but the operand buffer's median moved from 63 to 171 um (floorplan check: spine units within the southern 156 um) and flat hold fell to +0.001 ns (shift, FF)
   * - A region holding the four spine units to the southern 155.52 um
     - global routing overflowed by 440,000 tracks: the rest of the spine was pushed north of the region
   * - Blockages over the channels beside the tiles just before detailed placement, with the taps and edge cells there removed
     - channels empty, global placement unchanged, every floorplan check passes

The last one is in ``flow/mve_engine/channels.tcl``.

Port hold across the hierarchy
------------------------------

With the channels blocked, flat timing read hold misses at input ports::

  func_fast  hold -0.001 ns  scan_in[6] -> u_operand_buffer.head_data[129]/SI
  shift_fast hold -0.002 ns  ring_rst_n -> u_ring_reset_sync.sync_stage1/D

The port budgets count from the register whose clock arrives nearest the
mean of all registers. The engine alone counts only its own registers
(mean ``clk`` arrival 309 ps at FF), while flat timing counts the tiles'
registers too (269 ps), so every input's hold reads about 40 ps worse
across the hierarchy. The engine's ECO margin of 20 ps had covered it by
chance. A plain margin of 30 ps put 4,600 hold buffers in and the ECO's
detailed routing ended with 1,722 violations. The engine's hold ECO now
times its inputs 30 ps early (``flow/mve_engine/port_reference.sdc``) and
keeps its margin of 20 ps:

.. list-table::
   :header-rows: 1

   * - Engine layout
     - ECO hold buffers
     - Flat setup SS (ns)
     - Flat hold FF (ns)
     - Channels
   * - first rebuild (4ed851c)
     - 1,172
     - +0.063
     - +0.009
     - 1 inverter
   * - row halo 4.32 um
     - not recorded
     - +0.063
     - +0.001 (shift)
     - empty
   * - blockages before legalization, margin 20
     - 842
     - +0.063
     - -0.002 (shift)
     - empty
   * - the same with inputs timed 30 ps early (8124cce)
     - 1,196
     - +0.063
     - +0.013
     - empty

The worst flat hold is then inside a tile (a scan path of ``u_tile_w0``),
and the engine's own slack, electrical, parasitics and corner checks pass on
that layout.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Caught (at least 26 of 30)
   * - RTL of commit 4ed851c, new draw
     - 24
   * - infinities in both tokens of every lane (5182df7)
     - 25
   * - checkers bound into the tile's modules (62847b8)
     - 25 in the mutant check; each planted survivor caught in the project's own run of the testbench
   * - the bank model checks that both ports rise together (7efc948)
     - 26

The sign-off command refuses a bench that binds into the design and
simulates mutants on a flat netlist, so the bound checkers run in
``tests/checks/internal_checks`` and cannot count. The bank macro stays an
instance of its model in that netlist, so a check in the model does. Its
survivors are now the sticky mask bit (proved equal), a lane's clock gate
held open and the two result-slot faults, each caught by the bound checkers
when planted in the RTL.

Not run here
------------

The whole sign-off of the final layouts is run 017, from a clean checkout.

009 Placed tile and engine proven equal to the RTL
==================================================

The flow now ends each level with a formal proof that its placed netlist
equals the RTL. The netlist is written from the placed database, after the
scan swap, the stitch and the placement repair, so it holds scan flops,
chains and buffers that the RTL lacks. ``scan_en`` is held low for the
proof. The RTL ties ``scan_out`` low and the chains exist only in the
layout, so these outputs are left out of the reference and of a copy of the
netlist. Registers are matched by behaviour, not one to one. Synthesis now
also writes its inner stages, which guide the proof. Both netlists stayed the
same byte for byte with them.

The tile passed at once. The engine's first proof failed at
``u_tile_w0.scan_in[7]``. Each stitched chain runs through the engine's own
flops of its domain before it reaches tile w0 (chains 0 to 7) or w2 (chains
8 to 15), where the RTL feeds these tiles from ``scan_in`` directly. The
tiles are compared at their pins, so these pins differ even though nothing
reads them while ``scan_en`` is low. The engine's proof now ties every tile's
``scan_in`` low in both designs. This rests on the tile's proof, which holds
for any ``scan_in`` while ``scan_en`` is low, so ``engine-equivalence``
runs ``tile-equivalence`` first.

The tile's reference holds an x, from the read of ``drain_data`` past its end
in ``mve_mac.sv`` that synthesis also warns of. There the tile's proof accepts
any value of the netlist. The engine's reference has no x, so its proof
gives no such freedom.

Each check was seen to fail on a bad input. A copy of the placed tile with
its first ``AND2x2`` (``_29585_``) made an ``OR2x2`` was found unequal, with
the first difference at the write enable of the codebook SRAM and that gate
named as the suspect. The same change in the engine was found unequal at
``u_tile_w0.cb_data[62]``. With a wall budget of 2 s the proof gives no
answer, and the check fails.

.. list-table::
   :header-rows: 1

   * - Proof
     - Cells (taps left out)
     - Result
     - Time (s)
   * - tile
     - 31,325, with 7 SRAMs
     - equal
     - 17.5
   * - tile with one gate changed
     - 31,325
     - unequal, as it must be
     - 42.5
   * - tile, 2 s budget
     - 31,325
     - no answer, check fails
     - 2.2
   * - engine, scan pins as stitched
     - 13,885, with 8 tiles
     - unequal at ``u_tile_w0.scan_in[7]``
     - 18.8
   * - engine, tiles' ``scan_in`` tied low
     - 13,885
     - equal
     - 5.9
   * - engine with one gate changed
     - 13,885
     - unequal, as it must be
     - 36.1

The times are for the proof alone, at 4 threads. Writing the netlist and the
reference adds about 2 s. A clean build of both levels from synthesis through
both proofs took 2 min 40 s. The checker's own lines are kept with the tool
notes.

Not covered by this step:

- Glitches on clocks and resets, and the crossings between ``clk`` and
  ``ring_clk``. The proof leaves them out with two clocks, and they fall to
  the sign-off crossing check.
- The scan shift itself, since ``scan_en`` is held low. The scan shift check
  covers the chains.
- The SRAMs and the tiles inside the engine, which are compared at their pins
  only. The engine's proof reads the tile's slow timing view, not its
  netlist.
- Netlists after the clock tree and routing.
- Continuous integration runs the tile's proof only. The engine's is run by
  hand with ``make engine-equivalence``.

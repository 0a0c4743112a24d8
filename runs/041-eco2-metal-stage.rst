041 ECO 2: the metal-only stage
===============================

``make LANES=4 ECO=2 tile-eco eco2-layout-check eco2-spare-check`` at commit
``a50aa42``, on the spare tile's final, filled database of run 040. The
mapping step (``flow/eco2_map.py``) wrote its report
``7_eco2_map.txt`` and the record of the spares it used; the stage in the
router (``flow/eco2_metal.tcl``) wrote ``7_eco2.txt``.

Cones and taps
--------------

The patched RTL changes the data input of ``saturated`` in each of the eight
lane adders and the ring node's revision bits. For each adder the mapping
takes the QN nets of ``l4_int_mode``, ``l4_inf`` and ``l4_nan`` and the old
data net of ``saturated``, and searches the 414 to 426 nets of the adder's
last stage for a net X with ``new D = old D | (X & ~l4_inf & ~l4_nan &
~l4_int_mode)``: by signatures of 4,096 random patterns and 92 to 121
patterns from the SMT solver in which the new D differs from the old, then
by a proof of the equation for every candidate. Three or four candidates a
adder were found and all were proved. It took the one with the fewest logic
levels from the registers (11 to 14), off the loop's longest path, and
proved the spare gates' whole function equal to the patched D.

Spares
------

Each adder takes four spares of its own two clusters: two NAND2x2, one
NOR2x2 and one OR2x2, 32 in all, with no inverter needed::

    special         NAND2(l4_inf QN, l4_nan QN)
    gated           NAND2(tap, l4_int_mode QN)
    float_overflow  NOR2(gated, special)
    saturated_d     OR2(float_overflow, old D)

The tap is 4.1 to 6.1 um from the spare that reads it, the old D driver 0.9
to 9.6 um from the OR2, and the OR2 5.2 to 17.1 um from its flop. Revision
bit 8 moved its one load from its tie-high cell to its tie-low cell and bit 9
the other way, so TILE_ID[11:8] reads 2.

Nets and layers
---------------

The ceiling on rerouted nets was printed by the mapping before any routing:
4 new nets and 6 or 7 nets with changed pins per adder, 4 revision nets, 85
touched, and a quarter more, 22, for wires that the router moves aside: 107.
The router rerouted the 85 touched nets and no other, with no violation
after detailed routing, no DRC marker and no antenna violation in its own
check. No cell was added, removed, moved or resized, fill included.

.. list-table:: Shapes changed by layer
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - VIA12
     - VIA23
     - VIA34
     - VIA45
     - VIA56
   * - Shapes
     - 670
     - 499
     - 164
     - 43
     - 5
     - 378
     - 491
     - 236
     - 54
     - 10

Timing
------

.. list-table:: Before and after, by class (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Class
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - The 8 ``saturated`` data inputs
     - +716.3
     - +145.4
     - +36.4
     - +54.9
   * - Loop paths through the 8 taps
     - +132.6
     - +107.7
     - +67.7
     - +84.6
   * - Whole tile
     - +59.2
     - +59.1
     - +11.9
     - +11.9

Each tapped loop path lost 24 to 33 ps and none became the tile's worst, so
the first mapping met timing and no second attempt was needed. For
comparison only, a spare BUFx4 on every tap halved the loop's loss but left
the ``saturated`` inputs 91 ps of setup and took 8 more spares and 11 more
nets, so it was not taken.

Checks
------

``eco2-layout-check`` compared the ECO tile's final netlist with the
patched netlist at every end point (0 new and 0 changed) and proved the
eight ``saturated`` flops and the ring node's registers. The spare base's
own netlist failed the same comparison, on a proof, as it should. The spare
check held the 32 used spares to the record, every other spare to the
spare rule and the revision cells to revision 2. The ECO 2 engine's DEF,
netlist and SPEF equal the spare engine's byte for byte.

Not covered by the stage: shift-mode timing of the changed end points (no
scan net is touched, and sign-off times both modes), and a proof of the end
points outside the change, which the comparison covers by random
simulation and the sign-off command's equivalence check by proof.

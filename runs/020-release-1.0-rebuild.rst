020 Release 1.0 rebuilt beside the derivative
=============================================

The derivative changed shared scripts of the flow: the Makefile takes the
level and module names from ``LANES``, synthesis takes the top module apart
from the level name, views are named by module in the level's folders, the
floorplan settings merge per-level tables, and the engine's abstract gives
its obstructions the rules of a one-track wire. Release 1.0 must still
build to the layouts of its release record.

We built both release levels twice with 8 threads (``make NUM_CORES=8
signoff-layouts``): from the release commit ``525f758`` in a clone of its
own, and from commit ``fd5b7f3`` in a fresh clone with an empty ``build/``,
which took 3 minutes. The second clone then ran the tile's whole sign-off
and the engine's ``levels`` check, which needs that run to say PASS on the
same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12)
     - Equal
   * - tile netlist after synthesis
     - ``b340749b41ea``
     - yes
   * - tile placed DEF
     - ``58aad37f9612``
     - yes
   * - tile DEF after the ECO
     - ``550c41dd6da8``
     - yes
   * - tile netlist after the ECO
     - ``5c1d78253709``
     - yes
   * - tile SPEF after the ECO
     - ``701d26c8fd11``
     - yes
   * - tile LEF and slow Liberty views
     - ``d3872181852c``, ``d480afcbc6d0``
     - yes
   * - engine netlist after synthesis
     - ``c8aafc3516ed``
     - yes
   * - engine placed DEF
     - ``fb3e2cd1b51e``
     - yes
   * - engine DEF after the ECO
     - ``5025435faa1b``
     - yes
   * - engine netlist after the ECO
     - ``b8f4b581f7fe``
     - yes
   * - engine SPEF after the ECO
     - ``876c79939266``
     - yes

The flow repeats exactly at a fixed thread count, so equal inputs give
equal files, and the earlier build of commit ``09c52d7`` gave the same
checksums. The engine's abstract changed in commit ``d2b7055`` (a
design-rule width on its M1 to M6 obstructions), which is a hand-off view
and no input of either layout.

.. code-block:: text

  SIGNOFF PASS mve_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  levels       1 of 1 items passed, 3 s
  SIGNOFF PARTIAL mve_engine (not signed off): 1 passed; not run: ...

The tile's run passed ``record`` with all 17 figures within 2% of the
release record (setup +0.071 ns, hold +0.013 ns, 28,076 cells at
synthesis), and took 9 minutes. The excerpt is in
``runs/020-mve_tile-signoff.txt``. The engine was not signed off whole
again, since its layouts, netlists and SPEF are those of run 017.

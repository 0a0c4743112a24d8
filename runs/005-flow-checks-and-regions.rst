005 Flow checks and placement regions
=====================================

The flow now stops where continuous integration must see a fault: a
constraint that names nothing (the first stage's log), an illegal cell or
macro, a supply part that no pin feeds, and an endpoint or clock pin that the
constraints leave untimed (both after placement, before the DEF is written).
The log check was seen to fail on a constraint file with a port, cell, pin,
net and clock that do not exist::

  [WARNING STA-0366] port 'bogus_port' not found.
  [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
  check_flow_log: the constraints name objects that the netlist lacks (/tmp/bad_sdc.log)

The engine now stops at the untimed-endpoint check::

  Warning: There are 2 unconstrained endpoints.
    u_core_reset_sync.sync_stage1$_DFF_P_/D
    u_ring_reset_sync.sync_stage1$_DFF_P_/D
  Error: report_placed.tcl, 51 The constraints leave endpoints or clock pins untimed

``rst_n`` and ``ring_rst_n`` have only a ``set_max_delay`` from the port and
no input delay, and the timer counts an endpoint whose only path starts at an
unclocked port as unconstrained. OpenSTA's own ``check_setup`` on the
synthesized engine and the same constraints reports the same two endpoints,
so the sign-off constraint check is expected to fail there too. This is for
the engine's constraints; the flow is right to stop. To check the rest of the
engine flow, a local copy of the constraints with an input delay on the two
resets was placed. Its figures are not recorded as a result.

Two placement regions now hold the floorplan's intent:

- Tile: the 242 registers that sit behind a functional input (directly or
  after a reset gate) or ahead of an output are held west of the codebook's
  keep-out (x below 15.12 um). Before, the operand registers sat 40 to 100 um
  into the tile, near their loads.
- Engine: the registers of the operand buffer, codebook fan-out, result
  collector and ring master (3,617 cells) are held to the spine's southern
  120 um. Before, the collector sat 135 to 175 um from the south edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Setup WNS before (ns)
     - Setup WNS after (ns)
   * - tile
     - boundary registers at the pin edge
     - +0.051
     - +0.051
   * - engine
     - spine units in the south
     - +0.118
     - +0.074 (local constraints copy)

The floorplan check now also finds each port's register at the pin edge of
the tile and the spine units in the south of the engine. It passes on the
tile with the present RTL. The engine's grid pads on M6 are all drawn one
track wide (0.070 by 0.032 um), in the spine and channels too.

Open: the engine's reset constraints, and everything listed as open in run
004.

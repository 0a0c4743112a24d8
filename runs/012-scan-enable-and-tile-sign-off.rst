012 Scan enable in the layout, and the tile's sign-off
======================================================

With the serpentine stitch and the delayed ``ring_clk`` (run 011), the
tile's second whole sign-off still failed slack and electrical, now on
``scan_en``::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  fail hold/shift/SS: -0.044253 ns (at least 0), scan_en to g_mac[1].u_mac.g_accumulate[0].u_adder.l2_small[29]$_DFF_P_/SE; 6 of 19382 endpoints miss

The flow ran on the functional constraints, which hold ``scan_en`` at 0, so
the port got no buffer and its tree no hold repair. The layout's
constraints are now the functional ones followed by ``flow/shift_hold.sdc``,
which times ``scan_en`` against both clocks from 0 ps at the mean clock
arrival, with one scan period of 10 ns for its setup. A first version with a
multicycle of nine ``clk`` periods left the engine 208 ps short at 101 SE
pins of its ``ring_clk`` registers, where the crossings' bound of one
``clk`` period took precedence. The same file lifts the hold exception on
the resets, and the engine's ``flow/mve_engine/reset_hold.sdc`` times its
asynchronous resets from the mean arrival alone: their delay from the ideal
clock edge stayed the earliest arrival and left the core reset synchronizer
289 ps short of hold at global route. The same constraints write the tile's
timing views, which therefore carry the ``scan_en`` and ``scan_in`` arcs.

The whole sign-off then ran on a clean checkout of commit 4154fbc, built
from synthesis in a build folder of its own, since the shared working tree
held other work in progress::

  FAIL  slack   35 of 36 items passed
          fail hold/shift/FF: -0.000732 ns (at least 0), u_ring_node.u_status_crossing.acknowledge$_SDFF_PP0_/QN
               to u_ring_node.u_status_crossing.u_acknowledge_sync.sync_stage1$_DFF_P_/D; 1 of 19382 endpoints miss
  OPEN  ir      fail drop/VDD: 6.2893 % (at most 0.5)
  SIGNOFF FAIL mve_tile (not signed off): 24 passed; failed: slack; open: mutants, ir

.. list-table::
   :header-rows: 1

   * - Tile sign-off
     - Setup WNS, SS (ns)
     - Hold, worst corner (ns)
     - Slack failures
     - Electrical failures
   * - run 010
     - +0.053
     - -0.168 (shift, SS)
     - 6 items
     - ``scan_out[7]``
   * - after run 011
     - +0.053
     - -0.044 (shift, SS)
     - 3 items
     - ``scan_en``
   * - this run, commit 4154fbc
     - +0.054
     - -0.001 (shift, FF)
     - 1 item
     - none

The one miss is a crossing, which the functional constraints exempt from
hold, so the flow never saw it. Run 014 mends it by an ECO. The tile passes
placement, grid, size, structure, design, bench, coverage, crossings,
macros, equivalence, RTL, parasitics, electrical, corners, LVS, routing,
exceptions, constraints, clocks, SDC, gate simulation, DRC and power. Its
clock skew is 38 ps, port skew 29 ps and the worst clock slew at a register
25.5 ps at TT. The mutant score (76.7% of 30 caught against 85%) and the IR
drop stand in ``signoff/pending``, and the run wrote the tile's first row of
``runs/signoff.csv``.

IR drop stays far over the tile's 0.5% share::

  fail drop/VDD: 6.2876 % (at most 0.5), 44 mV at g_lane[0].u_lane.u_bank0.u_macro (48.18, 72.288)
  fail drop/VSS: 6.139 % (at most 0.5), 43 mV at g_lane[2].u_lane.u_bank1.u_macro (86.94, 13.92)

Of the tile's 54.7 mW the macros draw 45.1 mW. Each bank's current enters at
its centre, 2.8 um along its M4 supply stripes from the one VDD M5 strap
that crosses it, and the six worst nodes of the die are the six banks
(44 to 23 mV). The standard cells reach 10 mV (1.4%), with 5,499 of 71,453
supply pins over 0.5%, because the 0.12 um M5 straps are fed only where the
engine's M8 crosses them, every 17.28 um along each strap. This needs a
denser tile grid over and between the banks and closer feed points, which
run 013 takes up.

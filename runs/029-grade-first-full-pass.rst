029 Speed grade: first full pass
================================

Both grade levels went from the placement of run 028 through the clock
tree, routing, the hold ECO and GDS with the derivative's flow unchanged
(``make LANES=4 GRADE=1ghz tile-eco tile-views engine-eco``, 4 and 6
threads). The tile meets. The engine misses on its inputs.

Tile
----

Worst setup slack by class on the routed tile after its hold ECO, with
extracted parasitics and propagated clocks (``make LANES=4 GRADE=1ghz
tile-classes CLASS_SOURCE=6_final CLASS_VARIANT=eco``):

====================  ======
Class                 Slack
====================  ======
loop                  +0.047
bypass                +0.036
counters              +0.250
MAC                   +0.046
ports in, out         +0.307, +0.034
====================  ======

The tile's ``slack``, ``power`` and ``ir`` checks alone (``--only``, with
the derivative's feed points) gave::

  PASS  slack        36 of 36 items passed
  figures: power_mw=79.06 period_ns=1 setup_slack_ns=0.046667 hold_slack_ns=0.006656

and 0.389% of IR drop. Hold is least in shift mode at FF (6.7 ps, against
12 ps in the derivative tile). No router violation remained, and global
routing ended with 6 gcell edges over capacity.

Engine
------

The engine routed without a violation, but its inputs miss::

  class        slack_ns  failing  worst_path
  stations       0.1422        0  u_station_r3.row_op_index[18] -> u_tile_e3/op_index[2]
  res_ready     -0.0866       64  res_ready -> u_result_collector.res_data[0]/D
  ports         -0.0866       68  res_ready -> u_result_collector.res_data[0]/D
  outputs        0.1408        0  u_result_collector.res_data[41] -> res_data[41]
  ring           0.4708        0  u_ring_master.u_config_crossing ... -> destination_data[4]

The worst path, at SS::

  666.1  1221.1  clock network delay, input external delay (555)
   78.3  1301.4  hold12927, hold12928, hold12929 (BUFx2)
   33.7  1335.1  INVx2, AND2x4
   72.7  1411.9  hold12691, hold12692
   67.8  1479.7  OR2x6, rebuffer1694
  115.0  1594.7  rebuffer2224 (BUFx16f, 64 loads), OA331x1, INVx1
  capture clock 573.6, uncertainty 35, setup 30.5: required 1508.1, slack -86.6

Three causes add up:

- The port budget counts from the mean clock arrival of all registers
  (666 ps at SS), and the collector's registers are clocked 92 ps earlier.
  At FF the order turns round (mean 310 ps, collector 346 ps), because
  the tiles' trees are mostly cells and the engine's tree mostly wire, so
  no balance holds at both corners. That leaves about 320 ps of the 410 ps
  that the port budget allows.
- Five hold buffers (151 ps at SS) sit on the path. Three of them came from
  the hold ECO, which repairs shift-mode hold (every input timed 30 ps
  early against the scan clock, ``flow/mve_engine/port_reference.sdc``)
  under the shift constraints alone, where setup has 10 ns, so it could not
  see what they cost the functional mode.
- ``res_ready`` is merged into the enables of all 64 data registers of the
  port stage (inverter, AND, OR, two buffer levels and the enable mux).

The operand inputs also missed by up to 21 ps, at ``port_index``
registers behind a port buffer and six hold buffers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Engine
   * - Setup WNS at SS (ns), func
     - +0.047 (sign-off check alone)
     - -0.087 (flow's extraction, 68 endpoints)
   * - Hold at FF (ns)
     - +0.0067 (shift)
     - +0.059 func on the failing inputs
   * - Cells, taps and fill left out
     - 36,844 routed
     - 24,214 routed
   * - Threshold mix
     - LVT 13.5%, SLVT 0
     - LVT 10.6%, SLVT 0
   * - Power on the workload
     - 79.06 mW
     - not run (needs the whole run)
   * - IR drop
     - 0.389% (derivative's feed points)
     - estimate 2.27% (run 028)
   * - Global-route overflow, DRC
     - 6 edges, 0
     - 9 edges, 0

The attempts of the plan were taken in order on the engine (runs 030 and
031). The tile took none. The engine's TNS at each corner and mode was not
read in this pass, since the sign-off command's ``slack`` check was not
run on this database.

030 Speed grade: attempt 2, the threshold plan
==============================================

The plan names three attempts, each taken only as far as a report shows the
need (specification, section Speed grade of 1.0 GHz).

Attempt 1, a fresh placement with each station stage's drivers placed in
its band, was not taken. Its target is the station hops, and run 029 read
them at +0.142 ns routed (+0.157 ns placed, run 028), while every failing
path of the engine starts at an input port. The tile took no attempt.

Attempt 2 gave the engine's repairs LVT flops and SLVT cells
(``flow_dont_use`` and ``flow_settings`` of the grade in
``speed_grade/speed_grade.mk``): the flow loads RVT, LVT and SLVT, and the
repairs after placement, after the tree and after global routing, which
change only cells of failing paths, may swap a cell to a lower threshold.
No useful skew was set: the failing paths start at ports, and a later
capture clock would cost the same paths hold at FF.

Judged at global route, the engine met::

  class        slack_ns  failing  worst_path
  stations       0.1311        0  u_station_r3.row_op_index[7] -> u_tile_w3/op_index[7]
  res_ready      0.0496        0  res_ready -> u_result_collector.res_data[48]/D
  outputs        0.1122        0  u_result_collector.res_data[24] -> res_data[24]

so it went on through routing and the hold ECO, after which ``res_ready``
missed again::

  res_ready     -0.0872       64  res_ready -> u_result_collector.res_data[12]/D
  ports         -0.0872       64  res_ready -> u_result_collector.res_data[12]/D

The operand inputs now met. ``res_ready`` lost 137 ps between global
routing and the end of the hold ECO, almost all to hold buffers that the
shift-mode ECO put on it, the second cause of run 029. Thresholds cannot
make up for that on a path with three levels of logic, so attempt 3 was
taken.

Before and after (engine, routed after its hold ECO)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Attempt 2
   * - Setup WNS at SS, func (ns, flow's extraction)
     - -0.087 (68 endpoints)
     - -0.087 (64 endpoints, all ``res_ready``)
   * - Setup at global route (ns)
     - not kept
     - +0.050
   * - Threshold mix
     - RVT 21,642, LVT 2,572 (10.6%), SLVT 0
     - RVT 22,219, LVT 1,286 (5.2%), SLVT 1,056 (4.3%)
   * - Cells, taps and fill left out
     - 24,214
     - 24,561
   * - DRC after routing
     - 0
     - 0

The database of run 029 had been overwritten, so its setup at global route
was not compared, and the sign-off command's ``slack`` check was not run on
either database.

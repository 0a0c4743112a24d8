031 Speed grade: attempt 3, the collector's port stage
======================================================

Attempt 3 is a patch of the grade's own for the one class still short,
``res_ready`` into the collector (``speed_grade/result_ready_select.patch``).
The port register and the skid register of the collector's output stage
stay as they are, and so does the interface: a word still moves when
``res_valid`` and ``res_ready`` are high at an edge. In the released RTL
``res_ready`` enters ``output_free = ~res_valid | res_ready``, which enables
the 64 data registers, the valid and the skid flag, so synthesis merged it
into every enable (run 029). The patch forms the stage's next state for
either value of ``res_ready`` from registers alone, and ``res_ready`` only
selects between the two at the registers' inputs. The operand latency and
the accumulate loop do not change (the patch touches only the result
port), and the locked bench passes on it unchanged (``--only
lock,design,bench`` of both grade levels, 16 of 16 bench items at the
engine).

The patched collector was proved equal to the released one, register for
register, by induction in the open synthesis tool's equivalence passes
(2,574 equivalence points, all proven); the sign-off command's ``equiv``
and ``rtl`` checks then compare the grade's netlists with the patched RTL.

The same run took the denser M8 mesh of run 028's IR estimate, so the
engine was laid out again from its floorplan. That mesh was later set back
(run 033).

Result
------

After routing and the hold ECO::

  class        slack_ns  failing  worst_path
  stations       0.1456        0  u_station_r3.row_op_index[11] -> u_tile_w3/op_index[11]
  res_ready     -0.0353       46  res_ready -> u_result_collector.skid_valid/D
  ports         -0.0353       51  res_ready -> u_result_collector.skid_valid/D

and the sign-off command's ``slack`` check alone::

  FAIL  slack        35 of 36 items passed, 105 s
        fail setup/func/SS: -0.034168 ns (at least 0), res_ready to u_result_collector.skid_valid$_SDFF_PP0_/D; 45 of 11842 endpoints miss, by 0.1381 ns in all

The worst path now has two levels of logic (an inverter, a buffer, an
AO32 and an AND3, 143 ps at SS), but still five hold buffers (166 ps):
three after the port and two before the register. Synthesis did not keep
``res_ready`` as a bare select, but the logic behind it is half of what it
was. In shift mode at FF that path then had 28 ps of hold against the
ECO's 20 ps target, so the ECO's buffers were needed there only in part,
and the operand inputs kept 46 to 51 ps where 20 were asked. The shift-mode
ECO alone added them, unaware of the functional setup, so the last step
(run 032) repairs both modes together.

Before and after (engine, routed after its hold ECO)

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Attempt 3 and M8 mesh
   * - Setup WNS at SS, func (ns)
     - -0.087 (flow's extraction)
     - -0.034 (sign-off), 45 endpoints
   * - Setup TNS at SS, func (ns)
     - not read
     - -0.138
   * - Setup at TT, FF, func (ns)
     - not read
     - +0.111, +0.180
   * - Hold, worst of modes (ns)
     - not read
     - +0.012 (shift, FF)
   * - Threshold mix
     - LVT 5.2%, SLVT 4.3%
     - RVT 23,075, LVT 1,129 (4.5%), SLVT 929 (3.7%)
   * - DRC after routing
     - 0
     - 0

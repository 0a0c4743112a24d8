032 Speed grade: the engine's hold ECO in both modes
====================================================

After the three attempts the engine missed by 34 ps on ``res_ready`` and
the operand inputs (run 031). Each of those paths carried hold buffers that
the hold ECO had added for shift mode, which it repaired under the shift
constraints alone. The violations were burned down at that cause: for the
grade's engine the ECO stage (``flow/eco_modes.tcl``) loads both modes at
once, the functional constraints that the layout was built under and the
shift constraints with the ports' 30 ps reference, as four scenes
(functional and shift at SS and FF). It repairs functional setup first and
then shift-mode hold, with the same 20 ps hold margin as before, and no
hold cell may take the setup below the margin given
(``ENGINE_ECO_ARGS`` in ``speed_grade/speed_grade.mk``). The derivative's and
release 1.0's engines keep the single-mode ECO.

The routed engine before the ECO, in the ECO's own view (ps)::

  before func_slow: setup 62.2 hold 37.5
  before func_fast: setup 223.8 hold 10.5
  before shift_fast: setup 5641.0 hold -15.8

Two runs were needed:

.. list-table::
   :header-rows: 1

   * - Setup margin
     - Hold buffers
     - ECO's view after
     - Sign-off ``slack`` alone
   * - 5 ps on setup repair only
     - 268, and "Unable to repair all hold checks within margin"
     - func setup +0.3, shift hold at FF -15.8 against the 30 ps reference
     - setup -0.000453 ns at SS, 1 endpoint (``res_ready`` to ``skid_valid``)
   * - 10 ps on both repairs
     - 1,455
     - func setup +4.6, shift hold at FF +20.1
     - PASS, setup +0.005592 ns, hold +0.011308 ns

In the first run the hold repair spent the setup down to the margin that
its own call did not name, and the sign-off command's extraction read the
last path half a picosecond short. With the margin on both calls the repair
met both targets. The engine's sign-off ``slack`` check now passes at every
corner and mode::

  setup_slack_func_SS_ns 0.005592   hold_slack_func_SS_ns 0.04874
  setup_slack_func_TT_ns 0.127868   hold_slack_func_TT_ns 0.031378
  setup_slack_func_FF_ns 0.186232   hold_slack_func_FF_ns 0.018125
  hold_slack_shift_FF_ns 0.011308

Flat timing of both grade levels with extracted parasitics
(``make LANES=4 GRADE=1ghz flat-timing``, input digest ``d23e14a395d5``)::

  flat_timing: func_slow worst setup 0.036 ns at res_data[10]
  flat_timing: func_fast worst hold 0.013 ns at u_tile_w3/g_mac[0].u_mac.g_accumulate[0].u_adder.l2_large[24]$_DFF_P_/SI
  flat_timing: shift_fast worst hold 0.013 ns at u_tile_w3/g_mac[0].u_mac.g_accumulate[0].u_adder.l2_large[24]$_DFF_P_/SI

Flat timing reads more setup than the engine alone (+0.036 against
+0.006 ns), because its port budgets count from the mean clock over both
levels.

Before and after (engine, routed after its hold ECO)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031
     - Two-mode ECO
   * - Setup WNS at SS, func (ns)
     - -0.034 (45 endpoints)
     - +0.006
   * - Setup TNS at SS, func (ns)
     - -0.138
     - 0
   * - Setup at TT, FF, func (ns)
     - +0.111, +0.180
     - +0.128, +0.186
   * - Hold at FF, func and shift (ns)
     - +0.018, +0.012
     - +0.018, +0.011
   * - Threshold mix
     - LVT 4.5%, SLVT 3.7%
     - RVT 23,127, LVT 1,128 (4.5%), SLVT 929 (3.7%)
   * - Cells, taps and fill left out
     - not counted
     - 25,184
   * - DRC after the ECO's routing
     - 0
     - 0
   * - Flat setup at SS, hold at FF (ns)
     - not run
     - +0.036, +0.013

Power and IR drop of the grade engine need the whole sign-off run, which
takes the tiles' power from the tile's own run (run 034).

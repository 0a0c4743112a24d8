039 Spare base: the engine's hold ECO in both modes
===================================================

The spare engine's hold ECO now runs ``flow/eco_modes.tcl`` with
``ECO_SETUP_MARGIN=10`` (``spare/spare.mk``), as the speed grade's does. Only
the ECO stage and the stages after it were run again; placement, the clock
tree and the first routing are run 038's. The ECO stage's own figures after
its repairs, from its extraction (ps)::

    after func_slow: setup 44.8 hold 52.1
    after func_fast: setup 264.6 hold 20.0
    after shift_slow: setup 4755.5 hold 50.5
    after shift_fast: setup 5869.4 hold 20.0

It inserted 1,228 hold buffers and kept them off the functional setup
paths. ``signoff run
signoff/mve_engine_l4_spare.toml --only slack`` then passed all 36 items::

    PASS  slack  36 of 36 items passed
    figures: period_ns=1.111 setup_slack_ns=0.03935 hold_slack_ns=0.01258

Flat timing across both levels read +0.059 ns of setup at SS and +0.012 ns
of hold at FF in both modes (input digest ``2105f5550670``, the bus plan of
the spare base).

.. list-table::
   :header-rows: 1

   * - Engine figure
     - Run 038
     - Run 039
   * - Setup WNS at SS, functional (ns)
     - -0.024
     - +0.039
   * - Failing endpoints
     - 40
     - 0
   * - Hold, worst of both modes (ns)
     - +0.020 at the ECO
     - +0.013

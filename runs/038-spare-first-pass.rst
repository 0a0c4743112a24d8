038 Spare base: first full pass
===============================

Both spare levels were taken from their placed databases of run 037 through
clock trees, routing, the hold ECO, fill and GDS with the derivative's back
end, at commit ``4cf0345``, and each had a whole ``signoff run`` without
``--record``.

The tile passed every check but ``record``, which asks for a run with
``--record``: setup +0.066 ns at SS, hold +0.012 ns at FF, IR drop 0.350%,
26 of 30 mutants caught, no router violation. The tile's clock tree made the
74 spare flops sinks of ``clk`` (72) and ``ring_clk`` (2), and equivalence
and the RTL check passed with every spare in the netlist, so nothing is
listed for them. The spare check passed on the final, filled tile.

The engine missed setup in functional mode at SS::

    FAIL  slack  35 of 36 items passed
          fail setup/func/SS: -0.024181 ns (at least 0), res_ready to
          u_result_collector.res_data[50]$_DFFE_PP_/D; 40 of 11880 endpoints
          miss, by 0.5242 ns in all

The worst path from ``res_ready`` to the collector's port stage carries five
hold buffers (``hold3654``, ``hold14826``, ``hold14827``, ``hold14701``,
``hold14702``), 177 ps in all. The engine's hold ECO repairs shift-mode hold
under the shift constraints alone, with 20 ps in hand, and does not see
what its buffers cost functional setup on the paths that share the input.
It is the class that the speed grade met (its run 032), and the cause is the
same, so the fix is the grade's: the spare engine's hold ECO
(``flow/eco_modes.tcl``) loads both modes at SS and FF as four scenes and
repairs shift-mode hold and functional setup together, keeping 10 ps of
setup (run 039). The RTL and the thresholds stay as ECO 1's.

Every other check of the engine passed in this run, DRC and IR drop
included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Engine
   * - Setup WNS at SS (ns)
     - +0.066
     - -0.024 (40 endpoints)
   * - Hold (ns)
     - +0.012
     - +0.020 at the hold ECO
   * - Global route overflow, first routes
     - 9,397 tracks on 4,750 edges
     - 5,613 tracks on 3,496 edges
   * - Router violations after detailed routing
     - 0
     - 0

043 ECO 2: sign-off of the engine and own checks
================================================

Whole ``signoff run signoff/mve_engine_l4_eco2.toml --record`` on commit
``1339bc9`` (with run 042's record files not yet committed), the same
commit as the ECO 2 tile's run 042. The ECO 2 engine is the spare engine's
routed database, reported and streamed again with ECO 2's tile views. Its
``[frozen]`` table starts from the spare engine's final netlist and keeps
ports, netlist, logic and clock tree, with goals of no cell added, removed
or resized. The excerpt is in ``043-mve_engine_l4_eco2-signoff.txt``::

    PASS  frozen       4 of 4 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS mve_engine_l4_eco2: 31 passed; not applicable: antenna, rebuilt, record

Setup +0.039 ns and hold +0.013 ns, as the spare engine's (run 040), and
the levels check passed on the ECO 2 tile's views.

The project's own checks of ECO 2 passed: the simulation checks on the
patched copy (operand latency, accumulate loop, four-state reset, internal
checks with every ECO 2 run in both simulators), scan shift through every
chain at both levels with no chain changed, the physical checks (summed IR
2.408% against 3%), flat timing in both modes at SS and FF (+0.059 ns setup,
+0.012 ns hold, input digest ``f7aba41f5ad7``) with the bus plan check of
ECO 2's note, the comparison of the ECO 2 tile's views with the spare
tile's (every pin and obstruction equal) and its moved-pin fault, and
``eco2-engine-unchanged`` (DEF, netlist and SPEF equal to the spare
engine's) with its moved-cell fault.

Not run: ``make signoff`` from a fresh clone, which would also compare the
rebuilt spare levels with ``runs/spare_checksums.sha256`` before the ECO
stage.

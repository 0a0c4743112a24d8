021 Integration trial of both engine abstracts
==============================================

No top had been placed on the engine's abstract. ``make integration-trial``
now places the abstract 8.64 um inside a top of our own, gives every signal
port a top pin straight below it, runs a straight M7 wire along every free
track over each tile as a stand-in for the NoC, routes the top and checks
the result against the abstract and the floorplan's power columns
(integration notes, integration trial). ``LANES=4`` runs it on the
derivative's abstract. Each run takes about 15 seconds on 2 threads.

First run
---------

On the abstracts written by commit ``12bfb78`` the router left violations
at both engines::

  release 1.0   90 violations, all metal spacing on M5
  derivative    68 violations, all metal spacing on M5

Each paired a port's wire with the engine's M5 obstruction at the ports
(y = 8.64 to 8.72 um in the top). The abstract opens a window one spacing
(0.024 um) wider than each port, but its obstructions were wide metal, and
M5 asks for 0.072 um beside metal wider than 0.025 um. The M7 obstructions
already carried the design-rule width of one track for the same reason.

Fix
---

``flow/engine_abstract.py`` gives the M1 to M6 obstructions the
design-rule width of one track of their layer (commit ``d2b7055``). The
engine's own shapes keep their spacing from its pins, so a top wire on a
pin's footprint keeps it too. The abstract check passes unchanged, and the
engine's layouts, netlists and SPEF do not depend on the abstract.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Violations before
     - Violations after
     - Ports routed
     - M7 tracks used per tile
   * - release 1.0
     - 90
     - 0
     - 321 of 321
     - 1,583 to 1,584 of 2,160
   * - derivative
     - 68
     - 0
     - 353 of 353
     - 1,682 to 1,683 of 2,295

The integration notes estimate about 1,650 free tracks for release 1.0 and
about 1,750 for the derivative. The trial uses about 65 fewer, because a
wire must keep 0.032 um from a column's 0.2 um obstruction, so each column
closes about 4.5 tracks rather than 4.

Fault
-----

``make integration-trial-fault`` leaves the 64th power column (in
``u_tile_w0``) out of a copy of the abstract::

  integration_trial: left out M7 78.200 0.000 78.400 95.040
  integration_trial: fail, with 5 findings
  integration_trial: failed as it should, on the open power column

The release run left out the column at x = 69.56 um and failed the same
way. An unreadable router report and a missing abstract also fail the
trial. The stand-in tests spacing at the least width only. No real NoC and
no antenna rule were tried.

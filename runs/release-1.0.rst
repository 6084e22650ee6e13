Release 1.0
===========

Release 1.0 of Salzwedel-MRR is the design of commit 854a2e8, signed off
by the clean ``make signoff`` run of ``runs/clean-signoff.rst``. That run
was not one unedited run: its clone's ``runs/signoff.csv`` was replaced
before the top's sign-off by the one of f036900, and ``make signoff`` ended
with an error, because ``ir-maps`` started before ``power``, whose figures
it reads. Commit 9a50fe1 made ``ir-maps`` wait for ``power``, so the later
commits do change an input of the build.

Commit 9610e04 is the one that rebuilds release 1.0 in one run. A fresh
clone of it, with an empty ``build/``, ran ``make -j2 signoff`` to exit 0 in
82 minutes, with ``SIGNOFF PASS`` at both levels and every own check passing
inside that run, and with the figures of the README to the last digit. It
holds the same design as 854a2e8, the fix of 9a50fe1 and the records.

Release runs
------------

``signoff run --release`` ran at each level on that run's build, with its
own output folder (``--out build/release/LEVEL``), after the level's normal
sign-off run:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release. The release runs noted, among
others, what they did not check:

- the kit's extra DRC rules at the top, which a release of over 10,000
  cells leaves out, and metal density at both levels;
- the antenna rule at the partition's inputs from the top, for want of
  antenna figures in the partition's LEF (each input is guarded by the
  partition's own diode and the top's diodes, as the integration notes
  describe);
- the inside of the kit's SRAMs and, at the top, of the partition, which
  passed in its own release run;
- scan-chain paths in timing and equivalence, with ``scan_en`` held at 0
  (the scan-shift simulation covers the chains);
- glitch power, since the activity comes from a simulation without cell
  delays.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
   * - sign-off of both levels, slack in every mode and corner, IR drop,
       power at full load, layout checks
     - clean ``make signoff`` of 854a2e8, ``runs/clean-signoff.rst``
   * - flat timing, scan shift, four-state, outline, SRAM enables, power
       ratios, IR maps of three workloads, memory BIST on the routed
       netlists
     - own checks of the same run, ``runs/clean-signoff.rst``
   * - hand-off views and their read-back
     - ``make handoff handoff-check`` on the same build,
       ``runs/handoff.rst``
   * - release verdicts
     - ``signoff run --release`` on the same build, above
   * - choice of floorplan and ECO steps of the top
     - ``runs/port-strip.rst``
   * - the partition's trials, frozen RTL, DR-23
     - ``runs/closure-pass.rst``, ``runs/rtl-freeze.rst``,
       ``runs/dr23-reenable.rst``

Views
-----

``make handoff`` writes, for ``mrr_resolver`` and ``mrr_top`` each, into
``build/handoff/LEVEL/``: the GDS, the LEF abstract, Liberty at slow,
typical and fast, the netlist with and without supply pins, SPEF at the
three extraction corners, and a stand-alone SDC for ``func``, ``shift`` and
``mbist`` at each corner. The integration notes describe their use.

Items still open
----------------

``signoff/pending`` is empty. These items stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - list-SRAM channel of the partition
     - open to any cell; -0.169 ns before the ECO, +0.085 ns after it
     - three fences (whole fan-out, seated members, input side) overflowed
       global routing or missed timing by up to 1.161 ns
       (``runs/closure-pass.rst``)
   * - partition views and flat timing
     - up to 0.25 ns apart at slow on single endpoints
     - ``write_timing_model`` leaves out the derating inside the
       partition; flat timing meets setup and hold (``runs/handoff.rst``)
   * - flow's port reference
     - 0.28 ns later at slow than sign-off's
     - the flow loads both corners at once; it is stricter on inputs and
       more lenient on outputs than sign-off, which judges the design

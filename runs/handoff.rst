Hand-off views, read back
=========================

``make handoff`` wrote the views of both levels from the routed databases
and the sign-off parasitics of the clean ``make signoff`` run of commit
854a2e8 (``runs/clean-signoff.rst``), and ``make handoff-check`` read them
back as a user would. Every view is written in an OpenROAD or OpenSTA
session of its own, one corner and one mode at a time. The check ended
``PASS hand-off check: 0 failed``.

.. list-table:: Views in ``build/handoff/LEVEL/``
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``, with pins, supply pins (the top's five TopMetal2
       taps per rail) and obstructions by layer
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - netlists
     - ``LEVEL.v`` and ``LEVEL.pg.v`` (with supply pins)
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc`` for ``func``, ``shift`` and ``mbist`` at
       each corner

Neither LEF carries antenna figures, because ``write_abstract_lef`` does
not write them. The integration notes say how each input is protected.

LEF against GDS
---------------

::

     mrr_resolver: PASS outline 1440.000 x 960.120 um, 576 pins, 576 labels, pin shapes Metal2 258, Metal3 316, TopMetal1 114
     mrr_top: PASS outline 5925.120 x 1266.300 um, 436 pins, 444 labels, pin shapes Metal2 434, TopMetal2 10

When the check was written, a copy of an earlier partition GDS with the
pin ``hist_data[3]`` moved by 4.8 um failed the same comparison with three problems (Metal2 shapes
differ, the label lies in no LEF pin, the pin has no label), which shows
that the comparison can fail.

Fresh timing sessions
---------------------

Each netlist was read with its SPEF and stand-alone SDC in a new ``sta``
session, in every mode and corner. No endpoint was unconstrained, no SDC
line was ignored and every loaded net was annotated. Every endpoint's slack
equals that of the sign-off run within 0.1 ps (column ``sign-off apart``,
ns).

::

   level         mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  sign-off apart  endpoints
   mrr_resolver  func   slow        0.085      0.000     0.305     0.000          0.0000  21076
   mrr_resolver  func   typ         1.511      0.000     0.182     0.000          0.0000  21076
   mrr_resolver  func   fast        2.074      0.000     0.090     0.000          0.0000  21076
   mrr_resolver  shift  slow       20.814      0.000     0.305     0.000          0.0000  30208
   mrr_resolver  shift  typ        21.974      0.000     0.182     0.000          0.0000  30208
   mrr_resolver  shift  fast       22.627      0.000     0.090     0.000          0.0000  30208
   mrr_resolver  mbist  slow        0.085      0.000     0.305     0.000          0.0000  21076
   mrr_resolver  mbist  typ         1.511      0.000     0.182     0.000          0.0000  21076
   mrr_resolver  mbist  fast        2.074      0.000     0.090     0.000          0.0000  21076
   mrr_top       func   slow        0.278      0.000     0.161     0.000          0.0000  9702
   mrr_top       func   typ         1.515      0.000     0.084     0.000          0.0000  9702
   mrr_top       func   fast        2.135      0.000     0.037     0.000          0.0000  9702
   mrr_top       shift  slow       14.037      0.000     0.161     0.000          0.0000  11633
   mrr_top       shift  typ        17.970      0.000     0.084     0.000          0.0001  11633
   mrr_top       shift  fast       20.170      0.000     0.037     0.000          0.0000  11633
   mrr_top       mbist  slow        0.320      0.000     0.161     0.000          0.0000  9680
   mrr_top       mbist  typ         1.515      0.000     0.084     0.000          0.0000  9680
   mrr_top       mbist  fast        2.135      0.000     0.037     0.000          0.0000  9680
   
Top on the partition's Liberty against flat timing
--------------------------------------------------

The top timed with the partition's Liberty views was compared endpoint by
endpoint with flat timing of the top and four partition netlists, for
every path that crosses a partition pin. The tolerance is 0.30 ns at slow
and 0.13 ns at fast: ``write_timing_model`` leaves out the 5% derating
inside the partition (seen at ``cfg_agree_tol[5]``, whose hold check
equals the path without derating and misses 0.135 ns of derating), and with a
partition clock latency of up to 2.03 ns and scalar arcs from an ideal
edge that comes to about 0.3 ns at slow. Fast scales by 0.43, the ratio of
the partition's clock latencies. Inputs driven by the neighbor partition
(``west_in_*``, ``east_in_*``), which have no edge limit in the view, are
reported apart. Shift mode is not judged, since the views hold
``test_mode`` and ``scan_en`` at 0.

::

   mode   corner check compared  view WNS  flat WNS         view-flat tolerance   neighbor inputs  largest difference at
   func   slow   setup     4388     0.278     0.200   -0.166   +0.130      0.30   +0.112   +0.370  u_part2/west_out_ready
   func   slow   hold      4378     0.161     0.162   -0.201   +0.249      0.30   -0.057   +0.177  u_part0/cfg_coef[5]
   func   fast   setup     4388     2.135     2.090   -0.073   +0.066      0.13   +0.039   +0.118  u_part2/west_out_ready
   func   fast   hold      4378     0.037     0.037   -0.078   +0.081      0.13   -0.000   +0.073  u_part0/cfg_coef[5]
   shift  slow   setup     5762    14.037    14.037   -0.166   +1.830 not judged   +0.112   +0.370  u_part1/core_rst_n
   shift  slow   hold      4935     0.161     0.162   -0.201   +0.249 not judged   -0.057   +0.177  u_part0/cfg_coef[5]
   shift  fast   setup     5762    20.170    20.170   -0.073   +0.758 not judged   +0.039   +0.118  u_part2/core_rst_n
   shift  fast   hold      4935     0.037     0.037   -0.078   +0.081 not judged   -0.000   +0.073  u_part0/cfg_coef[5]
   mbist  slow   setup     4377     0.320     0.260   -0.166   +0.130      0.30   +0.112   +0.370  u_part2/west_out_ready
   mbist  slow   hold      4367     0.161     0.162   -0.201   +0.249      0.30   -0.057   +0.177  u_part0/cfg_coef[5]
   mbist  fast   setup     4377     2.135     2.090   -0.073   +0.066      0.13   +0.039   +0.118  u_part2/west_out_ready
   mbist  fast   hold      4367     0.037     0.037   -0.078   +0.081      0.13   -0.000   +0.073  u_part0/cfg_coef[5]
   
A positive difference means the view is optimistic. Flat timing of the
same run met setup by +0.085 ns and hold by +0.037 ns in every mode.

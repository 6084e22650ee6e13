Top timing views
================

The top's Liberty views of release 1.1 were written by
``write_timing_model`` in the functional mode alone, with scalar arcs from
ideal edges and without the derating. The partition's views had the same
faults until release 1.1. This record judges both kinds of view of the top
against the top's own sign-off timing, port by port, on the build of
release 1.1's clean run: the routed top, its sign-off parasitics and the
hand-off SDCs and partition views of that run.

Each view is timed in a harness, a netlist that holds one instance of
``mrr_top``, with the hand-off SDC of the mode and corner. The reference is
the routed top with sign-off's SPEF and the mode's own SDC. A difference is
the view's worst slack at a port less the reference's, so a positive one
is optimistic. The bound is +0.020 ns at every port.

Before: release 1.1's views
--------------------------

``scripts/handoff_check.py --ports-only`` on the views of release 1.1 failed
with 30 items. Excerpt of its report (slow corner; typical and fast alike):

::

   mode   corner check ports sign-off WNS  view WNS  highest pessimism  median  highest at
   func   slow   setup   428        0.045     0.127   +3.934     0.001 -0.0419  core_rst_n
   func   slow   hold    426        0.388     0.400   +0.330     0.045 -0.1068  hist3_valid
   shift  slow   setup   428       14.387    19.548   +8.820     0.001 -0.0419  core_rst_n
   mbist  slow   setup   428        0.045     0.127   +3.934     0.001 -0.0419  core_rst_n
     ports shift slow setup: scan_en is timed in sign-off (+16.666 ns) and not through the view
     ports mbist slow setup: mbist_start is timed in sign-off (+0.895 ns) and not through the view
   FAIL hand-off check: 30 failed

The causes, seen at the worst ports:

- ``core_rst_n`` and ``apb_presetn``: the SDC bounds them with
  ``set_max_delay -ignore_clock_latency``, but the scalar setup arc held the
  top's clock latency (4.17 ns at slow), so the view read 3.9 ns above
  sign-off in func and 8.8 ns in shift, where the bypassed synchronizers
  let the reset reach every register.
- Hold at the inputs read up to 0.330 ns high (``hist3_valid`` at slow).
  The scalar checks were taken from ideal edges and without the 5% early
  derating of the top's clock tree, which alone is worth about 0.2 ns of
  its 4.2 ns latency at slow. The two parts were not measured apart.
- ``scan_en`` in shift and ``mbist_start`` in mbist had no arcs, since only
  the functional mode was written.

After: characterized views
--------------------------

``make handoff-top`` characterized the top in every mode and corner from
the routed top, with sign-off's parasitics and the partition's hand-off
view of each corner, and wrote the three views. It took 20 min 22 s with
``VIEW_JOBS=3``, of which the partition's views took 831 s (they are
prerequisites, and their scripts had changed) and the top's 388 s. The
partition's views came out identical byte for byte to those of release
1.1, in the hand-off and in a separate run of ``timing_views.sh``. The
port comparison then passed in 125 s with two jobs:

::

   mode   corner check ports sign-off WNS  view WNS  highest pessimism  median  highest at
   func   slow   setup   428        0.045     0.049   +0.007     0.008 -0.0065  hist3_data[42]
   func   slow   hold    426        0.388     0.395   +0.007     0.008  0.0072  res_data[28]
   shift  slow   setup   429       14.387    14.387   +0.007     0.008 -0.0065  hist3_data[42]
   mbist  fast   hold    427        0.097     0.103   +0.006     0.007  0.0067  res_data[41]
   Top's ports judged in 125 s
   PASS hand-off check: 0 failed

.. list-table:: Highest difference, view's slack less sign-off's (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.1
     - Setup, characterized
     - Hold, release 1.1
     - Hold, characterized
   * - func
     - slow
     - +3.934
     - +0.007
     - +0.330
     - +0.007
   * - func
     - typ
     - +2.450
     - +0.006
     - +0.200
     - +0.006
   * - func
     - fast
     - +1.672
     - +0.006
     - +0.128
     - +0.006
   * - shift
     - slow
     - +8.820
     - +0.007
     - +0.330
     - +0.007
   * - shift
     - typ
     - +5.367
     - +0.006
     - +0.200
     - +0.006
   * - shift
     - fast
     - +3.443
     - +0.006
     - +0.128
     - +0.006
   * - mbist
     - slow
     - +3.934
     - +0.007
     - +0.330
     - +0.007
   * - mbist
     - typ
     - +2.450
     - +0.006
     - +0.200
     - +0.006
   * - mbist
     - fast
     - +1.672
     - +0.006
     - +0.128
     - +0.006

Release 1.1's views also left ``scan_en`` (shift) and ``mbist_start``
(mbist) untimed, which the new views time. The worst pessimism of the new
views is 0.008 ns at any port, and their median pessimism lies between
-0.0065 and +0.0072 ns in every mode and corner (integration notes, section
*Top timing views*). The remaining difference is a uniform 6 to 7 ps that
makes the inputs' setup and the outputs' hold optimistic, as a clock that
reaches the view's registers late would. The harness's clock driver sees
the view's clock pin as a lumped 0.057 pF, which is the likely cause but
was not isolated.

The whole ``make handoff-check`` was not run after the change. Its other
parts read the same views and scripts as in release 1.1, apart from the
partition's views, which are unchanged byte for byte.

Not checked
-----------

The views were judged only in OpenSTA, the timer that wrote and read them.
Other timers may treat the ``when`` conditions of the delay arcs or the
reset arcs without clock latency differently. The harness holds every mode
pin constant, as the hand-off SDCs do, so the pessimism of a view with free
mode pins was not measured.

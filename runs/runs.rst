Runs
====

One line for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 220 ps setup uncertainty, in the func mode,
before the clock tree (ideal clocks). A dash marks a figure that the stage
does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - bench at 8 taps
     - top
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``bench-reset-edge.rst``
   * - synthesis at 6 to 12 taps
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 644,094 to 794,049
     - ``synthesis-taps.rst``
   * - mutants, first draw
     - top
     - RTL, as Yosys reads it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutants-part-select.rst``
   * - trial placement
     - partition
     - global placement
     - +0.193
     - 0
     - not timed
     - not routed
     - \-
     - die 1,361,170 (1428.96 x 952.56)
     - ``placement-trial.rst``
   * - trial placement
     - top
     - global placement
     - -0.129
     - -0.582
     - not timed
     - not routed
     - \-
     - die 6,917,654 (5865.60 x 1179.36)
     - ``placement-trial.rst``
   * - back-end trial, earlier placement
     - partition
     - detailed route
     - -1.415
     - -7.302
     - +0.000 slow, -0.036 fast
     - not recorded
     - 0
     - \-
     - ``backend-first.rst``
   * - back end on the current placement
     - partition
     - GDS and views
     - +0.351
     - 0
     - +0.193 slow, +0.071 fast
     - 0
     - 0 (router), 0 antennas
     - 790,901 (59%)
     - ``backend-routed.rst``

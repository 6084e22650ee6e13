Partition mrr_resolver: cells and area by origin
================================================

Clean build of release 1.4, commit 2202f1d, databases synth.v to final.odb. Area is standard-cell area in um2 from the LEF sizes of the masters; fillers (sg13g2_fill*, sg13g2_decap*) are not counted, and neither are the macros (2 RM_IHPSG13_1P_256x48_c2_bm_bist, 2 RM_IHPSG13_1P_64x64_c2_bm_bist).

Cells and area
--------------

================  ==================================  ============  ==========  ===========  ==========
Origin            Part                                placed cells  placed um2  final cells  final um2
================  ==================================  ============  ==========  ===========  ==========
synthesis         u_classifier                               1,354   24,523.43        1,354   24,523.43
synthesis         u_consistency                              3,836   59,742.75        3,836   59,742.75
synthesis         u_east_receiver                              958   17,966.19          958   17,966.19
synthesis         u_east_sender                                237    5,196.44          237    5,196.44
synthesis         u_feature_extractor                        4,141   68,506.30        4,141   68,506.30
synthesis         u_hist_buffer                              1,485   34,194.18        1,485   34,194.18
synthesis         u_hist_ram0                                   11       99.79           11       99.79
synthesis         u_hist_ram1                                    2       14.52            2       14.52
synthesis         u_list_ram0                                    4       29.03            4       29.03
synthesis         u_list_ram1                                    2       14.52            2       14.52
synthesis         u_matched_filter                           5,995   87,054.91        5,995   87,054.91
synthesis         u_mbist                                      666   16,892.06          666   16,892.06
synthesis         u_peak_finder                              3,312   47,931.00        3,312   47,931.00
synthesis         u_result_out                                 535   10,068.11          535   10,068.11
synthesis         u_west_receiver                              918   17,594.24          918   17,594.24
synthesis         u_west_sender                                233    5,122.05          233    5,122.05
synthesis         no unit reached                                0        0.00            0        0.00
scan              scan twins                                     0   66,276.40            0   66,276.40
clock gates       sg13g2_*lgcp*                                  2       61.69            2       61.69
ties              sg13g2_tiehi, sg13g2_tielo                   748    5,428.68          748    5,428.68
spares            spare_*                                    1,204   13,731.38        1,204   13,731.38
placement repair  port buffers                                 560    4,064.26          560    4,064.26
placement repair  macro output buffers                          67      972.52           67      972.52
placement repair  repair_design, fanout                      2,718   22,124.79        2,718   22,124.79
placement repair  repair_design, slew                          618    6,771.34          665    7,440.85
placement repair  repair_design, capacitance                    15      208.66           15      208.66
placement repair  repair_design, wire length                   237    3,440.10          399    5,713.55
timing repair     rebuffered (rebuffer*)                         0        0.00           10       79.83
timing repair     resized at placement                           0       58.06            0       58.06
timing repair     resized at clock tree                          0        0.00            0        1.81
timing repair     resized at global route                        0        0.00            0       88.91
clock tree        SRAM clock buffers (clock_*)                   0        0.00            4       58.06
clock tree        delay buffers (delaybuf_*)                     0        0.00            2       47.17
clock tree        far register leaves (clock_leaf_*)             0        0.00           11       99.79
clock tree        leaf clusters (clkbuf_leaf_*)                  0        0.00          678    9,841.31
clock tree        tree buffers (clkbuf_*)                        0        0.00          287    6,769.53
hold repair       hold buffers (hold*)                           0        0.00          618   10,086.25
antenna           input pin diodes (input_diode_*)               0        0.00          323    1,758.15
antenna           repair_antennas (ANTENNA_*)                    0        0.00           13       70.76
ECO               hold buffers                                   0        0.00            9      146.97
total                                                       29,858  518,087.40       32,022  550,078.91
================  ==================================  ============  ==========  ===========  ==========

Cells by stage
--------------

The first column is synth.v, the last one the database named, and each column between them is the change that its stage made (eco: the three rounds together).

================  ==================================  ======  =========  ====  ======  ======  ======  =====  ===  ======  ======
Origin            Part                                synth   floorplan  scan  placed  cts     groute  route  eco  finish  final
================  ==================================  ======  =========  ====  ======  ======  ======  =====  ===  ======  ======
synthesis         u_classifier                         1,476       -122                                                     1,354
synthesis         u_consistency                        4,254       -418                                                     3,836
synthesis         u_east_receiver                      1,038        -80                                                       958
synthesis         u_east_sender                          255        -18                                                       237
synthesis         u_feature_extractor                  4,421       -280                                                     4,141
synthesis         u_hist_buffer                        1,582        -97                                                     1,485
synthesis         u_hist_ram0                             12         -1                                                        11
synthesis         u_hist_ram1                              3         -1                                                         2
synthesis         u_list_ram0                              4                                                                    4
synthesis         u_list_ram1                              2                                                                    2
synthesis         u_matched_filter                     6,404       -409                                                     5,995
synthesis         u_mbist                                691        -25                                                       666
synthesis         u_peak_finder                        3,718       -406                                                     3,312
synthesis         u_result_out                           577        -42                                                       535
synthesis         u_west_receiver                        995        -77                                                       918
synthesis         u_west_sender                          250        -17                                                       233
synthesis         no unit reached                          4         -4                                                         0
scan              scan twins                               0                                                                    0
clock gates       sg13g2_*lgcp*                            2                                                                    2
ties              sg13g2_tiehi, sg13g2_tielo               2     +4,383    -4  -3,633                                         748
spares            spare_*                                  0                   +1,204                                       1,204
placement repair  port buffers                             0                     +560                                         560
placement repair  macro output buffers                     0                      +67                                          67
placement repair  repair_design, fanout                    0                   +2,718                                       2,718
placement repair  repair_design, slew                      0                     +618             +47                         665
placement repair  repair_design, capacitance               0                      +15                                          15
placement repair  repair_design, wire length               0                     +237            +162                         399
timing repair     rebuffered (rebuffer*)                   0                                      +10                          10
timing repair     resized at placement                     0                                                                    0
timing repair     resized at clock tree                    0                                                                    0
timing repair     resized at global route                  0                                                                    0
clock tree        SRAM clock buffers (clock_*)             0                               +4                                   4
clock tree        delay buffers (delaybuf_*)               0                               +2                                   2
clock tree        far register leaves (clock_leaf_*)       0                              +11                                  11
clock tree        leaf clusters (clkbuf_leaf_*)            0                             +678                                 678
clock tree        tree buffers (clkbuf_*)                  0                             +287                                 287
hold repair       hold buffers (hold*)                     0                             +386    +232                         618
antenna           input pin diodes (input_diode_*)         0                                     +323                         323
antenna           repair_antennas (ANTENNA_*)              0                                       +6     +7                   13
ECO               hold buffers                             0                                                   +9               9
total                                                 25,690     +2,386    -4  +1,786  +1,368    +780     +7   +9      +0  32,022
================  ==================================  ======  =========  ====  ======  ======  ======  =====  ===  ======  ======

Area (um2) by stage
-------------------

The first column is synth.v, the last one the database named, and each column between them is the change that its stage made (eco: the three rounds together).

================  ==================================  ==========  ==========  ==========  ==========  ==========  =========  ======  =======  ======  ==========
Origin            Part                                synth       floorplan   scan        placed      cts         groute     route   eco      finish  final
================  ==================================  ==========  ==========  ==========  ==========  ==========  =========  ======  =======  ======  ==========
synthesis         u_classifier                         25,408.86     -885.43                                                                           24,523.43
synthesis         u_consistency                        62,936.09   -3,193.34                                                                           59,742.75
synthesis         u_east_receiver                      18,546.80     -580.61                                                                           17,966.19
synthesis         u_east_sender                         5,327.08     -130.64                                                                            5,196.44
synthesis         u_feature_extractor                  71,108.15   -2,601.85                                                                           68,506.30
synthesis         u_hist_buffer                        34,898.17     -703.99                                                                           34,194.18
synthesis         u_hist_ram0                             107.05       -7.26                                                                               99.79
synthesis         u_hist_ram1                              21.77       -7.26                                                                               14.52
synthesis         u_list_ram0                              29.03                                                                                           29.03
synthesis         u_list_ram1                              14.52                                                                                           14.52
synthesis         u_matched_filter                     90,074.07   -3,019.16                                                                           87,054.91
synthesis         u_mbist                              17,073.50     -181.44                                                                           16,892.06
synthesis         u_peak_finder                        50,993.71   -3,062.71                                                                           47,931.00
synthesis         u_result_out                         10,372.92     -304.82                                                                           10,068.11
synthesis         u_west_receiver                      18,153.07     -558.84                                                                           17,594.24
synthesis         u_west_sender                         5,245.43     -123.38                                                                            5,122.05
synthesis         no unit reached                          29.03      -29.03                                                                                0.00
scan              scan twins                                0.00              +66,276.40                                                               66,276.40
clock gates       sg13g2_*lgcp*                            61.69                                                                                           61.69
ties              sg13g2_tiehi, sg13g2_tielo               14.52  +31,810.06      -29.03  -26,366.86                                                    5,428.68
spares            spare_*                                   0.00                          +13,731.38                                                   13,731.38
placement repair  port buffers                              0.00                           +4,064.26                                                    4,064.26
placement repair  macro output buffers                      0.00                             +972.52                                                      972.52
placement repair  repair_design, fanout                     0.00                          +22,124.79                                                   22,124.79
placement repair  repair_design, slew                       0.00                           +6,771.34                +669.51                             7,440.85
placement repair  repair_design, capacitance                0.00                             +208.66                                                      208.66
placement repair  repair_design, wire length                0.00                           +3,440.10              +2,273.44                             5,713.55
timing repair     rebuffered (rebuffer*)                    0.00                                                     +79.83                                79.83
timing repair     resized at placement                      0.00                              +58.06                                                       58.06
timing repair     resized at clock tree                     0.00                                           +1.81                                            1.81
timing repair     resized at global route                   0.00                                                     +88.91                                88.91
clock tree        SRAM clock buffers (clock_*)              0.00                                          +58.06                                           58.06
clock tree        delay buffers (delaybuf_*)                0.00                                          +47.17                                           47.17
clock tree        far register leaves (clock_leaf_*)        0.00                                          +99.79                                           99.79
clock tree        leaf clusters (clkbuf_leaf_*)             0.00                                       +9,841.31                                        9,841.31
clock tree        tree buffers (clkbuf_*)                   0.00                                       +6,769.53                                        6,769.53
hold repair       hold buffers (hold*)                      0.00                                       +6,299.60  +3,786.65                            10,086.25
antenna           input pin diodes (input_diode_*)          0.00                                                  +1,758.15                             1,758.15
antenna           repair_antennas (ANTENNA_*)               0.00                                                     +32.66  +38.10                        70.76
ECO               hold buffers                              0.00                                                                     +146.97              146.97
total                                                 410,415.47  +16,420.32  +66,247.37  +25,004.25  +23,117.27  +8,689.16  +38.10  +146.97   +0.00  550,078.91
================  ==================================  ==========  ==========  ==========  ==========  ==========  =========  ======  =======  ======  ==========

How the origins are found
-------------------------

- Origin. A cell's origin is the stage since which its name has been present in every database without a break, and its row is set by its name and master there. Rows are taken in this order: ``spare_*`` is a spare; a master sg13g2_tiehi or sg13g2_tielo is a tie and sg13g2_*lgcp* a clock gate, whatever the stage; a cell that appears in an ECO round is ECO; a cell of synth.v is synthesis; otherwise the name prefix decides, as the row labels show. A cell that drops out shows as a negative entry in the stage that removed it.

- Units. Synthesis flattens the hierarchy, so only registers and some nets keep the RTL's instance names. The 4,455 cells named ``u_<unit>.*`` and every net named so are seeds, and a breadth-first walk over synth.v's cells and nets takes the unit to the cells that are still unnamed, one step (net and cell) at a time, all seeds together. A cell reached by several units in the same step takes the unit that reaches it over the most nets, and on a tie the first unit by name. Ties, clock gates and macros neither take a unit nor pass one on, and neither does a net that reaches more than 32 cells (clocks, resets, scan and BIST data). 25,682 cells got a unit, 16,803 of them within two steps, the furthest after 6 steps; a cell that no walk reaches is 'no unit reached'. Synthesis buffers that remove_buffers takes out at the floorplan stage show as negative entries of their unit.

- Repair reasons. A buffer named ``fanout*``, ``max_length*``, ``load_slew*`` or ``max_cap*`` takes the reason in its name. A buffer named ``place*`` (timing-driven global placement) or ``wire*`` is traced back through the other buffers new in its stage, port buffers included, to the pin that drove its net before, and that net is judged in the stage before's database: more than 8 loads is fanout; a driver-to-load path over max_wire_length (650 um, flow settings) is wire length; an estimated load over the driver's max_capacitance is capacitance; anything else is slew. The path is the longest one from the driver in a rectilinear spanning tree over the pins, and the load is the Liberty pin capacitance at slow, 0.01 pF per output port and 0.178 fF/um over the tree. Every buffer of a tree takes its root net's reason.
  Timing-driven placement repairs before the stage's other repairs and without a wire length limit (its calls report no long wires), so a ``place*`` tree is judged on fanout, load and slew only, and the trace of a later repair stops at a ``place*`` buffer. Such a net exists only in the stage's own database, where it is judged on its driver and the loads at the leaves of the buffers added below it.
  Where the stage's database holds global routes (groute), repair_design measures routed wires, so the length is that of the repaired tree's route guides there.
  The repair_design rows also take the global route stage's repairs (groute column).

- Master changes. A resize keeps the cell in its own row at its first master's area and books the area change to the row of the stage that made it: scan twins 4,566 (4,566 up); resized at clock tree 1 (1 up); resized at global route 35 (35 up); resized at placement 12 (12 up). The placement stage's changes come from repair_design and repair_timing together, and a cell resized twice in one stage is one change.

- Ties. synth.v holds 2 tie cells; the floorplan stage's repair_tie_fanout gives every constant load its own tie, which the floorplan column shows, and a stage that shares or removes them shows a negative entry. Spare clusters' own ties count as spares.

- Other: no cell was left unclassified.

Log figures against the databases
---------------------------------

=============  =================================================================  =====  =========  ==========
Log            Figure                                                             Log    Databases  Difference
=============  =================================================================  =====  =========  ==========
floorplan.log  synthesis buffers removed                                          1,997      1,997        same
floorplan.log  tie cells inserted                                                 4,385      4,385        same
scan.log       flops swapped for scan twins                                       4,566      4,566        same
scan.log       clock gates                                                            2          2        same
place.log      tie cells removed by sharing                                       3,633      3,633        same
place.log      spare clusters                                                        86         86        same
place.log      input port buffers (input*)                                          320        320        same
place.log      output port buffers (output*)                                        240        240        same
place.log      macro output buffers                                                  67         67        same
place.log      buffers kept by timing-driven placement (place*)                   3,325      3,325        same
place.log      repair_design buffers inserted, against those in the database      3,187      3,588        +401
place.log      nets repaired by repair_design, against root nets                    693      1,096        +403
place.log      nets over the fanout limit, against root nets over it                328        330          +2
place.log      nets over the capacitance limit, against root nets over it            36         85         +49
place.log      nets over the wire length limit, against root nets over it           226        212         -14
place.log      nets with a slew violation, against root nets over no other limit    187        547        +360
place.log      cells resized (RSZ-0039, RSZ-0051), against master changes            12         12        same
cts.log        cells resized (RSZ-0039, RSZ-0051), against master changes             1          1        same
cts.log        hold buffers                                                         386        386        same
cts.log        clock tree buffers (clkbuf_*)                                        964        965          +1
cts.log        delay buffers (delaybuf_*)                                             2          2        same
cts.log        far register leaves (clock_leaf_*)                                    11         11        same
cts.log        SRAM clock buffers (clock_*)                                           4          4        same
groute.log     repair_design buffers inserted, against those in the database        210        209          -1
groute.log     nets repaired by repair_design, against root nets                    166        152         -14
groute.log     nets over the capacitance limit, against root nets over it             9          0          -9
groute.log     nets over the wire length limit, against root nets over it           135        107         -28
groute.log     nets with a slew violation, against root nets over no other limit     80         46         -34
groute.log     cells resized (RSZ-0039, RSZ-0051), against master changes            36         35          -1
groute.log     buffers removed by timing repair                                       1          0          -1
groute.log     buffers inserted by timing repair                                     10         10        same
groute.log     hold buffers                                                          87        232        +145
groute.log     input pin diodes                                                     323        323        same
eco.log        cells added by the ECO rounds                                          9          9        same
eco.log        cells resized by the ECO rounds                                        0          0        same
=============  =================================================================  =====  =========  ==========

- The log's violation counts add up the stage's repair_design calls, and a net with several violations counts under each. The databases give every root net the set of limits that it breaks, compared above for fanout, capacitance and wire length, and one reason for the tables, in the order fanout, wire length, capacitance, slew.
- Slew is what is left: a root net over no other limit. It also takes the nets that timing-driven placement rebuffered for timing alone, so it exceeds the log's slew count at placement.
- The global route stage repairs with slew and capacitance margins, and on routed lengths, which the estimate here only approaches.
- Timing-driven placement calls repair_design twice and then rebuffers, so the buffers it reports inserting are not those that stay; the place* count is compared with the rebuffering's own.
- A buffer that a later repair of the same stage removes is counted in the log and is in no database, and a cell resized twice in one stage is one master change.
- The tree builder's count of clock buffers seems to leave out the buffer that parts the registers from the macros (clkbuf_regs_*).
- An ECO round counts its cells before its antenna repair, whose diodes the count leaves out.

Checks
------

- PASS placed total: rows 29,858 cells, 518,087.40 um2; placed.odb 29,858 cells, 518,087.40 um2
- PASS final total: rows 32,022 cells, 550,078.91 um2; final.odb 32,022 cells, 550,078.91 um2
- PASS stage changes: every stage column adds up to the change between its databases
- PASS sign-off placed_cells: report.json 32,022, final.odb 32,022
- PASS sign-off cell_area_um2: report.json 550,078.91 um2, final.odb 550,078.91 um2
- PASS sign-off synth_cells: report.json 25,690, synth.v 25,690


Top mrr_top: cells and area by origin
=====================================

Clean build of release 1.4, commit 2202f1d, databases synth.v to final.odb. Area is standard-cell area in um2 from the LEF sizes of the masters; fillers (sg13g2_fill*, sg13g2_decap*) are not counted, and neither are the macros (2 RM_IHPSG13_1P_256x64_c2_bm_bist, 4 mrr_resolver).

Cells and area
--------------

================  ===============================================  ============  ==========  ===========  ==========
Origin            Part                                             placed cells  placed um2  final cells  final um2
================  ===============================================  ============  ==========  ===========  ==========
synthesis         u_config                                                  645   14,449.88          645   14,449.88
synthesis         u_fifo_east                                             1,376   23,235.21        1,376   23,235.21
synthesis         u_fifo_west                                             1,375   22,859.63        1,375   22,859.63
synthesis         u_frame                                                   460    6,889.28          460    6,889.28
synthesis         u_mbist                                                   514   12,158.29          514   12,158.29
synthesis         u_merge                                                   463    9,761.47          463    9,761.47
synthesis         u_power                                                   183    3,138.91          183    3,138.91
synthesis         u_regs                                                    628   10,962.60          628   10,962.60
synthesis         u_test                                                      7      241.32            7      241.32
synthesis         no unit reached                                             0        0.00            0        0.00
scan              scan twins                                                  0   19,929.37            0   19,929.37
clock gates       sg13g2_*lgcp*                                               4      123.38            4      123.38
ties              sg13g2_tiehi, sg13g2_tielo                                223    1,618.44          223    1,618.44
spares            spare_*                                                   756    8,622.03          756    8,622.03
floorplan         partition drivers                                         428    3,998.94          428    3,998.94
placement repair  port buffers                                              431    3,146.17          431    3,146.17
placement repair  macro output buffers                                      149    3,514.49          149    3,514.49
placement repair  repair_design, fanout                                     827    6,392.13          827    6,392.13
placement repair  repair_design, slew                                       469    4,811.79          493    5,423.24
placement repair  repair_design, capacitance                                243    2,808.69          243    2,808.69
placement repair  repair_design, wire length                                606   14,293.84          811   18,993.14
timing repair     resized at placement                                        0      644.11            0      644.11
timing repair     resized at clock tree                                       0        0.00            0       47.17
timing repair     resized at global route                                     0        0.00            0       48.99
clock tree        SRAM clock buffers (clock_*)                                0        0.00            4       94.35
clock tree        delay buffers (delaybuf_*)                                  0        0.00           55    1,297.30
clock tree        far register leaves (clock_leaf_*)                          0        0.00          175    1,587.60
clock tree        leaf clusters (clkbuf_leaf_*)                               0        0.00          152    2,206.31
clock tree        tree buffers (clkbuf_*)                                     0        0.00          266    6,274.20
hold repair       hold buffers (hold*)                                        0        0.00          405    6,613.49
antenna           port and partition pin diodes (antenna_diode_*)             0        0.00          591    3,216.93
antenna           repair_antennas (ANTENNA_*)                                 0        0.00           70      381.02
ECO               antenna diodes                                              0        0.00            5       27.22
ECO               buffers and other cells (named below)                       0        0.00            8      107.05
ECO               hold buffers                                                0        0.00           40      653.18
ECO               resized                                                     0        0.00            0      114.31
total                                                                     9,787  173,599.98       11,787  201,579.84
================  ===============================================  ============  ==========  ===========  ==========

Cells by stage
--------------

The first column is synth.v, the last one the database named, and each column between them is the change that its stage made (eco: the three rounds together).

================  ===============================================  =====  =========  ====  ======  ====  ======  =====  ===  ======  ======
Origin            Part                                             synth  floorplan  scan  placed  cts   groute  route  eco  finish  final
================  ===============================================  =====  =========  ====  ======  ====  ======  =====  ===  ======  ======
synthesis         u_config                                           693        -48                                                     645
synthesis         u_fifo_east                                      1,485       -109                                                   1,376
synthesis         u_fifo_west                                      1,478       -103                                                   1,375
synthesis         u_frame                                            494        -34                                                     460
synthesis         u_mbist                                            535        -21                                                     514
synthesis         u_merge                                            501        -38                                                     463
synthesis         u_power                                            191         -8                                                     183
synthesis         u_regs                                             678        -50                                                     628
synthesis         u_test                                               7                                                                  7
synthesis         no unit reached                                      4         -4                                                       0
scan              scan twins                                           0                                                                  0
clock gates       sg13g2_*lgcp*                                        4                                                                  4
ties              sg13g2_tiehi, sg13g2_tielo                           2     +1,243    -4  -1,018                                       223
spares            spare_*                                              0                     +756                                       756
floorplan         partition drivers                                    0       +428                                                     428
placement repair  port buffers                                         0                     +431                                       431
placement repair  macro output buffers                                 0                     +149                                       149
placement repair  repair_design, fanout                                0                     +827                                       827
placement repair  repair_design, slew                                  0                     +469    -1     +25                         493
placement repair  repair_design, capacitance                           0                     +243                                       243
placement repair  repair_design, wire length                           0                     +606    -5    +210                         811
timing repair     resized at placement                                 0                                                                  0
timing repair     resized at clock tree                                0                                                                  0
timing repair     resized at global route                              0                                                                  0
clock tree        SRAM clock buffers (clock_*)                         0                             +4                                   4
clock tree        delay buffers (delaybuf_*)                           0                            +55                                  55
clock tree        far register leaves (clock_leaf_*)                   0                           +175                                 175
clock tree        leaf clusters (clkbuf_leaf_*)                        0                           +152                                 152
clock tree        tree buffers (clkbuf_*)                              0                           +266                                 266
hold repair       hold buffers (hold*)                                 0                           +312     +93                         405
antenna           port and partition pin diodes (antenna_diode_*)      0                                   +591                         591
antenna           repair_antennas (ANTENNA_*)                          0                                    +20    +50                   70
ECO               antenna diodes                                       0                                                 +5               5
ECO               buffers and other cells (named below)                0                                                 +8               8
ECO               hold buffers                                         0                                                +40              40
ECO               resized                                              0                                                                  0
total                                                              6,072     +1,256    -4  +2,463  +958    +939    +50  +53      +0  11,787
================  ===============================================  =====  =========  ====  ======  ====  ======  =====  ===  ======  ======

Area (um2) by stage
-------------------

The first column is synth.v, the last one the database named, and each column between them is the change that its stage made (eco: the three rounds together).

================  ===============================================  ==========  =========  ==========  ==========  ==========  ==========  =======  =======  ======  ==========
Origin            Part                                             synth       floorplan  scan        placed      cts         groute      route    eco      finish  final
================  ===============================================  ==========  =========  ==========  ==========  ==========  ==========  =======  =======  ======  ==========
synthesis         u_config                                          14,812.76    -362.88                                                                             14,449.88
synthesis         u_fifo_east                                       24,173.25    -938.04                                                                             23,235.21
synthesis         u_fifo_west                                       23,788.60    -928.97                                                                             22,859.63
synthesis         u_frame                                            7,540.65    -651.37                                                                              6,889.28
synthesis         u_mbist                                           12,339.73    -181.44                                                                             12,158.29
synthesis         u_merge                                           10,044.52    -283.05                                                                              9,761.47
synthesis         u_power                                            3,196.97     -58.06                                                                              3,138.91
synthesis         u_regs                                            11,327.30    -364.69                                                                             10,962.60
synthesis         u_test                                               241.32                                                                                           241.32
synthesis         no unit reached                                       29.03     -29.03                                                                                  0.00
scan              scan twins                                             0.00             +19,929.37                                                                 19,929.37
clock gates       sg13g2_*lgcp*                                        123.38                                                                                           123.38
ties              sg13g2_tiehi, sg13g2_tielo                            14.52  +9,021.20      -29.03   -7,388.24                                                      1,618.44
spares            spare_*                                                0.00                          +8,622.03                                                      8,622.03
floorplan         partition drivers                                      0.00  +3,998.94                                                                              3,998.94
placement repair  port buffers                                           0.00                          +3,146.17                                                      3,146.17
placement repair  macro output buffers                                   0.00                          +3,514.49                                                      3,514.49
placement repair  repair_design, fanout                                  0.00                          +6,392.13                                                      6,392.13
placement repair  repair_design, slew                                    0.00                          +4,811.79       -7.26     +618.71                              5,423.24
placement repair  repair_design, capacitance                             0.00                          +2,808.69                                                      2,808.69
placement repair  repair_design, wire length                             0.00                         +14,293.84     -117.94   +4,817.23                             18,993.14
timing repair     resized at placement                                   0.00                            +644.11                                                        644.11
timing repair     resized at clock tree                                  0.00                                         +47.17                                             47.17
timing repair     resized at global route                                0.00                                                     +48.99                                 48.99
clock tree        SRAM clock buffers (clock_*)                           0.00                                         +94.35                                             94.35
clock tree        delay buffers (delaybuf_*)                             0.00                                      +1,297.30                                          1,297.30
clock tree        far register leaves (clock_leaf_*)                     0.00                                      +1,587.60                                          1,587.60
clock tree        leaf clusters (clkbuf_leaf_*)                          0.00                                      +2,206.31                                          2,206.31
clock tree        tree buffers (clkbuf_*)                                0.00                                      +6,274.20                                          6,274.20
hold repair       hold buffers (hold*)                                   0.00                                      +5,094.84   +1,518.65                              6,613.49
antenna           port and partition pin diodes (antenna_diode_*)        0.00                                                  +3,216.93                              3,216.93
antenna           repair_antennas (ANTENNA_*)                            0.00                                                    +108.86  +272.16                       381.02
ECO               antenna diodes                                         0.00                                                                       +27.22               27.22
ECO               buffers and other cells (named below)                  0.00                                                                      +107.05              107.05
ECO               hold buffers                                           0.00                                                                      +653.18              653.18
ECO               resized                                                0.00                                                                      +114.31              114.31
total                                                              107,632.02  +9,222.60  +19,900.34  +36,845.02  +16,476.57  +10,329.38  +272.16  +901.76   +0.00  201,579.84
================  ===============================================  ==========  =========  ==========  ==========  ==========  ==========  =======  =======  ======  ==========

How the origins are found
-------------------------

- Origin. A cell's origin is the stage since which its name has been present in every database without a break, and its row is set by its name and master there. Rows are taken in this order: ``spare_*`` is a spare; a master sg13g2_tiehi or sg13g2_tielo is a tie and sg13g2_*lgcp* a clock gate, whatever the stage; a cell that appears in an ECO round is ECO; a cell of synth.v is synthesis; otherwise the name prefix decides, as the row labels show. A cell that drops out shows as a negative entry in the stage that removed it.

- Units. Synthesis flattens the hierarchy, so only registers and some nets keep the RTL's instance names. The 1,373 cells named ``u_<unit>.*`` and every net named so are seeds, and a breadth-first walk over synth.v's cells and nets takes the unit to the cells that are still unnamed, one step (net and cell) at a time, all seeds together. A cell reached by several units in the same step takes the unit that reaches it over the most nets, and on a tie the first unit by name. Ties, clock gates and macros neither take a unit nor pass one on, and neither does a net that reaches more than 32 cells (clocks, resets, scan and BIST data). 6,062 cells got a unit, 4,301 of them within two steps, the furthest after 6 steps; a cell that no walk reaches is 'no unit reached'. Synthesis buffers that remove_buffers takes out at the floorplan stage show as negative entries of their unit.

- Repair reasons. A buffer named ``fanout*``, ``max_length*``, ``load_slew*`` or ``max_cap*`` takes the reason in its name. A buffer named ``place*`` (timing-driven global placement) or ``wire*`` is traced back through the other buffers new in its stage, port buffers included, to the pin that drove its net before, and that net is judged in the stage before's database: more than 8 loads is fanout; a driver-to-load path over max_wire_length (1100 um, flow settings) is wire length; an estimated load over the driver's max_capacitance is capacitance; anything else is slew. The path is the longest one from the driver in a rectilinear spanning tree over the pins, and the load is the Liberty pin capacitance at slow, 0.01 pF per output port and 0.178 fF/um over the tree. Every buffer of a tree takes its root net's reason.
  Timing-driven placement repairs before the stage's other repairs and without a wire length limit (its calls report no long wires), so a ``place*`` tree is judged on fanout, load and slew only, and the trace of a later repair stops at a ``place*`` buffer. Such a net exists only in the stage's own database, where it is judged on its driver and the loads at the leaves of the buffers added below it.
  Where the stage's database holds global routes (groute), repair_design measures routed wires, so the length is that of the repaired tree's route guides there.
  The repair_design rows also take the global route stage's repairs (groute column).

- Master changes. A resize keeps the cell in its own row at its first master's area and books the area change to the row of the stage that made it: ECO resized 11 (11 up); scan twins 1,373 (1,373 up); resized at clock tree 10 (10 up); resized at global route 11 (11 up); resized at placement 220 (220 up). The placement stage's changes come from repair_design and repair_timing together, and a cell resized twice in one stage is one change.

- Ties. synth.v holds 2 tie cells; the floorplan stage's repair_tie_fanout gives every constant load its own tie, which the floorplan column shows, and a stage that shares or removes them shows a negative entry. Spare clusters' own ties count as spares.

- ECO buffers and other cells: 2 load_slew#, 2 fanout#, 1 pin_buffer_u_part#_scan_in_#_, 1 wire#, 1 pin_buffer_u_fifo_west_u_ram_u_macro_A_BIST_MEN, 1 pin_buffer_u_fifo_west_u_ram_u_macro_A_BIST_ADDR_#_.

- Other: no cell was left unclassified.

Log figures against the databases
---------------------------------

=============  =================================================================  =====  =========  ==========
Log            Figure                                                             Log    Databases  Difference
=============  =================================================================  =====  =========  ==========
floorplan.log  synthesis buffers removed                                            415        415        same
floorplan.log  tie cells inserted                                                 1,245      1,245        same
floorplan.log  partition drivers                                                    428        428        same
scan.log       flops swapped for scan twins                                       1,373      1,373        same
scan.log       clock gates                                                            4          4        same
place.log      tie cells removed by sharing                                       1,018      1,018        same
place.log      spare clusters                                                        54         54        same
place.log      input port buffers (input*)                                          289        289        same
place.log      output port buffers (output*)                                        142        142        same
place.log      macro output buffers                                                 149        149        same
place.log      buffers kept by timing-driven placement (place*)                   1,528      1,528        same
place.log      repair_design buffers inserted, against those in the database      2,309      2,145        -164
place.log      nets repaired by repair_design, against root nets                  1,058      1,119         +61
place.log      nets over the fanout limit, against root nets over it                 62         57          -5
place.log      nets over the capacitance limit, against root nets over it           259        193         -66
place.log      nets over the wire length limit, against root nets over it           490        486          -4
place.log      nets with a slew violation, against root nets over no other limit    400        451         +51
place.log      cells resized (RSZ-0039, RSZ-0051), against master changes           235        220         -15
cts.log        cells resized (RSZ-0039, RSZ-0051), against master changes            10         10        same
cts.log        buffers removed by timing repair                                       6          6        same
cts.log        hold buffers                                                         312        312        same
cts.log        clock tree buffers (clkbuf_*)                                        417        418          +1
cts.log        delay buffers (delaybuf_*)                                            55         55        same
cts.log        far register leaves (clock_leaf_*)                                   175        175        same
cts.log        SRAM clock buffers (clock_*)                                           4          4        same
groute.log     repair_design buffers inserted, against those in the database        241        241        same
groute.log     nets repaired by repair_design, against root nets                    234        234        same
groute.log     nets over the capacitance limit, against root nets over it             2          3          +1
groute.log     nets over the wire length limit, against root nets over it           229        203         -26
groute.log     nets with a slew violation, against root nets over no other limit      9         31         +22
groute.log     cells resized (RSZ-0039, RSZ-0051), against master changes            16         11          -5
groute.log     buffers removed by timing repair                                       6          6        same
groute.log     hold buffers                                                           1         93         +92
groute.log     port and partition pin diodes                                        591        591        same
eco.log        cells added by the ECO rounds                                         48         53          +5
eco.log        cells resized by the ECO rounds                                       11         11        same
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

- PASS placed total: rows 9,787 cells, 173,599.98 um2; placed.odb 9,787 cells, 173,599.98 um2
- PASS final total: rows 11,787 cells, 201,579.84 um2; final.odb 11,787 cells, 201,579.84 um2
- PASS stage changes: every stage column adds up to the change between its databases
- PASS sign-off placed_cells: report.json 11,787, final.odb 11,787
- PASS sign-off cell_area_um2: report.json 201,579.84 um2, final.odb 201,579.84 um2
- PASS sign-off synth_cells: report.json 6,072, synth.v 6,072


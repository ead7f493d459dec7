.. ===========================================================================
.. 016_added_cells.rst
.. Cells added in layout, release 1.1 baseline
.. ===========================================================================

==============================================
Run 016: Cells Added in Layout, Release 1.1
==============================================

1 Cause
=======

Release 1.1 (commit ``46ab819``) met every bar, but its top held 33,268
placed standard cells against 19,619 synthesized, so layout had added more
than two thirds again. No report said which repair added them, behind which
driver or where. ``make added-cells`` (``flow/added_cells.py``, run by
``make own-checks``) now gives that breakdown at both levels: every cell of
the final DEF that the synthesized netlist lacks, by repair kind (from its
instance name), by the original driver that a buffer or inverter was added
behind (traced back through added cells), by region, and with its area, and
beside it the sign-off command's power split. It also holds the release
targets that follow from this report, and fails on a missed one unless it is
listed as pending.

2 Run
=====

The report was run on the release 1.1 layout of run 015, whose DEFs, netlists
and sign-off reports are byte-identical to run 014's. It took 13 s for both
levels. As expected it fails four targets (top placed cells, top region
utilization, top logic power and total power) and so exits 1, which is also
the first showing that those bars can fail. The bad-input cases of
``make own-checks-fail-on-bad-input`` (truncated and garbled DEFs, a missing or
truncated netlist, a missing report or figure, an untraceable cell, counts
that disagree with the sign-off report) each failed as intended.

The main readings:

- Of 13,786 cells added at the top, 6,405 came from slew repair
  (``load_slew``), 3,461 from hold repair, 2,793 from setup repair
  (``rebuffer``) and 492 from wire-length repair. The partition added 2,142.
- 11,109 added cells stand in the top region, 2,677 in the channels and
  none over a partition.
- The largest driver classes are synthesized minimum inverters (INVx1,
  3,141 cells), the page port inputs (1,371, of them 725 hold cells), and
  ``scan_en`` (847).
- The top's logic takes 13.820 mW (clock 2.394, sequential 4.592,
  combinational 6.835) of 144.745 mW.

The cause of the slew class was found in the layout log, not in this report:
at global routing the router's repair found 6,217 nets into or over hardened
blocks that it wanted sharper, and added 6,382 buffers for them, most of them
behind the nets routed over the SRAMs of the top region. Run 017 takes that
up with the other classes.

3 Report
========

The text below is the report as ``make added-cells`` printed it on that
layout, with the script of this commit.

.. code-block:: text

   Cells added in layout after synthesis

   fogbank_part
   ============

   Layout cells against the synthesized netlist:

   cells                            count  area um2
   ------------------------------  ------  --------
   synthesized, kept in layout     14,333  2,472.10
   added in layout                  2,142    206.67
   tap cells                        1,003     29.25
   fill cells                       8,797    181.54
   decap cells                     10,203  1,861.40
   macros and partitions                3
   placed standard cells           16,475
   synthesized, removed in layout     107

   Instance-name prefixes of the added cells:

   prefix                kind         cells
   --------------------  -----------  -----
   hold                  hold         1,176
   rebuffer              rebuffer       601
   clkbuf_leaf_          clock tree     163
   input                 port buffer     71
   output                port buffer     70
   remap                 remap           27
   clkbuf_               clock tree      26
   scan_out_N_buffer     scan stitch      4
   <synthesized name>_N  tie              3
   load_slew             load_slew        1

   Added cells by repair kind:

   kind         cells  area um2  buffers  inverters  others
   -----------  -----  --------  -------  ---------  ------
   hold         1,176     93.66    1,176          0       0
   rebuffer       601     51.73      418        183       0
   clock tree     189     46.98      189          0       0
   port buffer    141     10.85      141          0       0
   remap           27      2.96        0          0      27
   scan stitch      4      0.29        4          0       0
   tie              3      0.13        0          0       3
   load_slew        1      0.07        1          0       0
   other            0      0.00        0          0       0
   total        2,142    206.67    1,929        183      30

   Added cells by function and size:

   function  cells  area um2
   --------  -----  --------
   BUFx2     1,152     83.98
   BUFx4       328     33.48
   BUFx3       196     17.15
   BUFx12f     160     41.99
   INVx1        94      4.11
   BUFx8        57      9.97
   INVx3        33      2.41
   BUFx6f       21      3.06
   INVx2        16      0.93
   INVx5        16      1.63
   INVx6        11      1.28
   INVx4        10      0.87
   BUFx10        6      1.22
   BUFx5         5      0.58
   AO21x1        5      0.44
   BUFx4f        4      0.47
   INVx8         3      0.44
   AND3x1        2      0.17
   OA21x2        2      0.20
   NOR2x1        2      0.17
   AO22x1        2      0.26
   MAJx2         2      0.26
   AO221x2       2      0.32
   TIELOx1       2      0.09
   OAI21x1       1      0.12
   OR2x2         1      0.09
   AO21x2        1      0.10
   AO32x1        1      0.12
   OA22x2        1      0.15
   OR4x1         1      0.10
   OR5x1         1      0.12
   AO221x1       1      0.15
   AND2x2        1      0.09
   AND4x1        1      0.10
   TIEHIx1       1      0.04

   Added buffers and inverters by the class of their original driver. Gates are named by their
   master in the layout, after resizing.

   driver class   cells   hold  rebuffer  clock tree  port buffer  scan stitch  load_slew
   -------------  -----  -----  --------  ----------  -----------  -----------  ---------
   gate             868    463       335           0           70            0          0
   register         700    570       125           0            0            4          1
   port             423    143       140          69           71            0          0
   clock gate       120      0         0         120            0            0          0
   remapped gate      1      0         1           0            0            0          0
   total          2,112  1,176       601         189          141            4          1

   Added buffers and inverters by original driver, largest groups first:

   driver class       driver                                           cells   hold  rebuffer  clock tree  port buffer  scan stitch  load_slew
   -----------------  -----------------------------------------------  -----  -----  --------  ----------  -----------  -----------  ---------
   gate               INVx1                                              526    382        74           0           70            0          0
   port               blk_data[*]                                        192    128         0           0           64            0          0
   port               scan_en                                            141      0       140           0            1            0          0
   register           u_bitmap_tx.g_queue[*].entry                        90     90         0           0            0            0          0
   register           u_descriptors.g_entry[*].lo                         86     86         0           0            0            0          0
   gate               INVx3                                               81     21        60           0            0            0          0
   port               clk                                                 69      0         0          69            0            0          0
   register           u_unpack.width_select                               63      1        62           0            0            0          0
   register           u_descriptors.g_entry[*].hi                         60     60         0           0            0            0          0
   gate               INVx2                                               53     20        33           0            0            0          0
   register           u_prefix.out_sums                                   41     38         2           0            0            1          0
   gate               FAx1                                                37      0        37           0            0            0          0
   gate               AO22x1                                              36      0        36           0            0            0          0
   register           u_descriptors.g_entry[*].base                       35     35         0           0            0            0          0
   clock gate         u_prefix.u_gate_sums.u_icg                          25      0         0          25            0            0          0
   register           u_bitmap_tx.bm_data                                 21     19         0           0            0            2          0
   gate               AND2x2                                              20      2        18           0            0            0          0
   register           u_prefix.out_lo                                     20     20         0           0            0            0          0
   register           u_sequencer.item_hi                                 20     20         0           0            0            0          0
   register           u_unpack.window                                     20     20         0           0            0            0          0
   gate               OR2x2                                               19      0        19           0            0            0          0
   register           u_prefix.out_hi                                     18     18         0           0            0            0          0
   register           u_sequencer.item_lo                                 18     18         0           0            0            0          0
   register           u_unpack.bit_pointer                                18      1        17           0            0            0          0
   gate               AO332x1                                             16     16         0           0            0            0          0
   clock gate         u_bitmap_tx.g_queue[*].u_gate_entry.u_icg           15      0         0          15            0            0          0
   register           u_descriptors.g_entry[*].width                      15     15         0           0            0            0          0
   clock gate         u_running_total.u_gate_values.u_icg                 14      0         0          14            0            0          0
   gate               AO32x1                                              13      0        13           0            0            0          0
   clock gate         u_descriptors.g_entry[*].u_gate_header.u_icg        12      0         0          12            0            0          0
   gate               AO21x1                                              12      0        12           0            0            0          0
   port               scan_in[*]                                          11     11         0           0            0            0          0
   register           u_reset_sync.rst_n_out                              11      0        11           0            0            0          0
   clock gate         u_descriptors.g_entry[*].u_gate_predicate.u_icg     10      0         0          10            0            0          0
   register           u_bitmap_tx.accumulator                             10     10         0           0            0            0          0
   register           u_running_total.out_lo                              10      9         1           0            0            0          0
   register           u_running_total.group_sum                            9      2         7           0            0            0          0
   clock gate         u_unpack.u_gate_fields.u_icg                         8      0         0           8            0            0          0
   gate               INVx4                                                8      2         6           0            0            0          0
   gate               INVx6                                                8      4         4           0            0            0          0
   82 smaller groups                                                     221    128        49          36            6            1          1
   total                                                               2,112  1,176       601         189          141            4          1

   Original nets with the most added buffers and inverters:

   net      driver                                    cells  hold  rebuffer  clock tree  port buffer  scan stitch  load_slew
   -------  ----------------------------------------  -----  ----  --------  ----------  -----------  -----------  ---------
   scan_en  port                                        141     0       140           0            1            0          0
   clk      port                                         69     0         0          69            0            0          0
   _03531_  u_prefix.u_gate_sums.u_icg/GCLK              25     0         0          25            0            0          0
   _03533_  u_running_total.u_gate_values.u_icg/GCLK     14     0         0          14            0            0          0
   _08408_  _20553_/Y                                    14     0        14           0            0            0          0
   _03242_  u_reset_sync.rst_n_out$_SDFF_PP1_/QN         11     0        11           0            0            0          0
   _03545_  _15796_/Y                                    10     0        10           0            0            0          0
   _03524_  u_unpack.u_gate_fields.u_icg/GCLK             8     0         0           8            0            0          0
   _01156_  u_unpack.bit_pointer[1]$_DFFE_PP_/QN          7     0         7           0            0            0          0
   _06456_  _18613_/Y                                     7     0         7           0            0            0          0
   _01159_  u_unpack.bit_pointer[4]$_DFFE_PP_/QN          6     0         6           0            0            0          0
   _03532_  u_unpack.u_gate_window.u_icg/GCLK             6     0         0           6            0            0          0
   _03787_  _16036_/Y                                     6     0         6           0            0            0          0
   _03793_  _16041_/Y                                     6     0         6           0            0            0          0
   _04817_  _17051_/Y                                     6     0         6           0            0            0          0
   _03145_  u_unpack.width_select[11]$_DFFE_PP_/QN        5     0         5           0            0            0          0
   _03148_  u_unpack.width_select[14]$_DFFE_PP_/QN        5     0         5           0            0            0          0
   _03155_  u_unpack.width_select[21]$_DFFE_PP_/QN        5     0         5           0            0            0          0
   _01160_  u_unpack.bit_pointer[5]$_DFFE_PP_/QN          4     0         4           0            0            0          0
   _03150_  u_unpack.width_select[16]$_DFFE_PP_/QN        4     0         4           0            0            0          0

   Added cells by region of placement:

   region           cells  area um2   hold  rebuffer  clock tree  port buffer  remap  scan stitch  tie  load_slew  other
   ---------------  -----  --------  -----  --------  ----------  -----------  -----  -----------  ---  ---------  -----
   partition        2,142    206.67  1,176       601         189          141     27            4    3          1      0
   outside regions      0      0.00      0         0           0            0      0            0    0          0      0

   Power from the sign-off report:

   group                                            mW
   -------------------------------------------  ------
   clock                                         1.662
   sequential                                    3.353
   combinational                                 2.576
   macros                                       18.069
   total                                        25.660
   logic (clock, sequential and combinational)   7.591

   fogbank_top
   ===========

   Layout cells against the synthesized netlist:

   cells                            count  area um2
   ------------------------------  ------  --------
   synthesized, kept in layout     19,482  3,439.39
   added in layout                 13,786  1,376.42
   tap cells                        3,939    114.86
   fill cells                      11,526    238.43
   decap cells                     10,532  1,863.64
   macros and partitions                8
   placed standard cells           33,268
   synthesized, removed in layout     137

   Instance-name prefixes of the added cells:

   prefix                kind         cells
   --------------------  -----------  -----
   load_slew             load_slew    6,405
   hold                  hold         3,461
   rebuffer              rebuffer     2,793
   max_length            max_length     492
   clkbuf_leaf_          clock tree     300
   remap                 remap          113
   input                 port buffer     69
   clkbuf_               clock tree      64
   output                port buffer     36
   scan_out_N_buffer     scan stitch     23
   <synthesized name>_N  tie             14
   wire                  wire             9
   <synthesized name>_N  copy             7

   Added cells by repair kind:

   kind          cells  area um2  buffers  inverters  others
   -----------  ------  --------  -------  ---------  ------
   load_slew     6,405    669.75    6,405          0       0
   hold          3,461    272.68    3,461          0       0
   rebuffer      2,793    268.58    2,793          0       0
   max_length      492     66.11      492          0       0
   clock tree      364     76.49      364          0       0
   remap           113     10.75        0         16      97
   port buffer     105      7.96      105          0       0
   scan stitch      23      1.68       23          0       0
   tie              14      0.61        0          0      14
   wire              9      1.53        9          0       0
   copy              7      0.31        0          7       0
   other             0      0.00        0          0       0
   total        13,786  1,376.42   13,652         23     111

   Added cells by function and size:

   function  cells  area um2
   --------  -----  --------
   BUFx2     8,504    619.94
   BUFx3     1,968    172.16
   BUFx4       909     92.77
   BUFx12f     528    138.57
   BUFx16f     467    149.79
   BUFx5       442     51.55
   BUFx8       287     50.21
   BUFx6f      247     36.01
   BUFx10      180     36.74
   BUFx4f       96     11.20
   BUFx12       23      5.37
   INVx1        19      0.83
   TIEHIx1      14      0.61
   AO21x1       12      1.05
   OR3x1        10      0.87
   AND3x1        9      0.79
   OA21x2        8      0.82
   AND2x2        8      0.70
   AO22x1        6      0.79
   NAND2x1       5      0.44
   OR2x2         5      0.44
   AND5x1        4      0.47
   AO221x1       3      0.44
   AND4x1        3      0.31
   NOR2x1        3      0.26
   OAI21x1       3      0.35
   INVx2         2      0.12
   INVx3         2      0.15
   OR5x1         2      0.23
   OR2x4         2      0.23
   OR3x2         2      0.20
   AO21x2        2      0.20
   OR4x2         2      0.23
   BUFx24        1      0.44
   OR4x1         1      0.10
   AND4x2        1      0.12
   OA211x2       1      0.12
   NAND3x1       1      0.16
   OA22x2        1      0.15
   AO211x2       1      0.23
   AOI21x1       1      0.12
   AND2x4        1      0.15

   Added buffers and inverters by the class of their original driver. Gates are named by their
   master in the layout, after resizing.

   driver class    cells  load_slew   hold  rebuffer  max_length  clock tree  remap  port buffer  scan stitch  wire  copy
   -------------  ------  ---------  -----  --------  ----------  ----------  -----  -----------  -----------  ----  ----
   gate            5,809      3,422    399     1,751         191           0      7           36            0     3     0
   register        3,522      1,177  2,129       205           0           0      1            0            7     3     0
   port            2,612      1,211    759       310          73         182      0           69            0     1     7
   partition pin   1,336        528    173       477         140           0      0            0           16     2     0
   clock gate        182          0      0         0           0         182      0            0            0     0     0
   remapped gate      97         53      0        43           0           0      1            0            0     0     0
   macro pin          88          0      0         0          88           0      0            0            0     0     0
   added gate         29         14      1         7           0           0      7            0            0     0     0
   total          13,675      6,405  3,461     2,793         492         364     16          105           23     9     7

   Added buffers and inverters by original driver, largest groups first:

   driver class        driver                                       cells  load_slew   hold  rebuffer  max_length  clock tree  remap  port buffer  scan stitch  wire  copy
   ------------------  ------------------------------------------  ------  ---------  -----  --------  ----------  ----------  -----  -----------  -----------  ----  ----
   gate                INVx1                                        3,141      1,789     88     1,071         157           0      0           35            0     1     0
   port                page_data[*]                                 1,371        509    725        20          52           0      0           64            0     1     0
   port                scan_en                                        847        567      2       258          19           0      0            1            0     0     0
   register            u_distributor.g_link[*].u_link.hold_data       557         57    499         0           0           0      0            0            1     0     0
   gate                INVx2                                          397        233      7       138          16           0      0            1            0     2     0
   partition pin       u_part3/bm_data[*]                             394        126      0       237          30           0      0            0            0     1     0
   gate                AO21x2                                         370        125    190        55           0           0      0            0            0     0     0
   register            u_config.g_entry[*].high                       308          3    302         0           0           0      0            0            3     0     0
   register            u_page_rx.input_data                           308        235     31        39           0           0      0            0            0     3     0
   partition pin       u_part2/bm_data[*]                             305        132      0       116          57           0      0            0            0     0     0
   register            u_distributor.predicate                        296        148     48       100           0           0      0            0            0     0     0
   register            u_config.g_entry[*].low                        254          6    248         0           0           0      0            0            0     0     0
   gate                OR2x2                                          211        132      6        72           0           0      1            0            0     0     0
   gate                AO32x1                                         199        162     19        16           0           0      2            0            0     0     0
   gate                FAx1                                           194        190      0         4           0           0      0            0            0     0     0
   register            u_distributor.g_link[*].u_link.blk_data        192         91     95         6           0           0      0            0            0     0     0
   partition pin       u_part1/bm_data[*]                             191         86      0        74          31           0      0            0            0     0     0
   register            u_merge.g_part[*].g_skid[*].entry_data         191          6    185         0           0           0      0            0            0     0     0
   partition pin       u_part0/bm_data[*]                             176          4    172         0           0           0      0            0            0     0     0
   port                clk                                            174          0      0         0           0         174      0            0            0     0     0
   port                scan_in[*]                                     170        119     31        18           1           0      0            1            0     0     0
   register            u_merge.input_data                             162          8    154         0           0           0      0            0            0     0     0
   gate                AND2x2                                         147         95      4        45           0           0      3            0            0     0     0
   gate                INVx3                                          143         89      0        38          16           0      0            0            0     0     0
   gate                AO21x1                                         135         97     23        15           0           0      0            0            0     0     0
   register            u_distributor.g_link[*].u_link.slot_header     131         91     39         0           0           0      0            0            1     0     0
   gate                INVx4                                          117         62      0        53           2           0      0            0            0     0     0
   gate                AND4x1                                         102         55      0        47           0           0      0            0            0     0     0
   gate                AO32x2                                          96         85      2         9           0           0      0            0            0     0     0
   gate                OR3x1                                           92         65      0        27           0           0      0            0            0     0     0
   register            u_drain.hold_data                               86          1     85         0           0           0      0            0            0     0     0
   clock gate          u_config.g_entry[*].u_gate_entry.u_icg          79          0      0         0           0          79      0            0            0     0     0
   gate                AND3x1                                          76         48      0        28           0           0      0            0            0     0     0
   macro pin           u_select_buffer1.u_macro/rd_out[*]              74          0      0         0          74           0      0            0            0     0     0
   register            u_distributor.deal_block                        66         59      3         4           0           0      0            0            0     0     0
   gate                OR4x1                                           55         31      0        24           0           0      0            0            0     0     0
   register            u_drain.sel_data                                53          2     51         0           0           0      0            0            0     0     0
   gate                AND4x2                                          52         29      0        23           0           0      0            0            0     0     0
   partition pin       u_part3/scan_out[*]                             44         35      0         0           5           0      0            0            4     0     0
   register            u_merge.tag_word_entry                          44         10     34         0           0           0      0            0            0     0     0
   261 smaller groups                                               1,675        823    418       256          32         111     10            3           14     1     7
   total                                                           13,675      6,405  3,461     2,793         492         364     16          105           23     9     7

   Original nets with the most added buffers and inverters:

   net        driver                             cells  load_slew  hold  rebuffer  max_length  clock tree  remap  port buffer  scan stitch  wire  copy
   ---------  ---------------------------------  -----  ---------  ----  --------  ----------  ----------  -----  -----------  -----------  ----  ----
   scan_en    port                                 847        567     2       258          19           0      0            1            0     0     0
   clk        port                                 174          0     0         0           0         174      0            0            0     0     0
   _09316_    _23350_/Y                             33         17     0        16           0           0      0            0            0     0     0
   _08509_    _22543_/Y                             31         17     0        14           0           0      0            0            0     0     0
   _09058_    _23092_/Y                             29         13     0        16           0           0      0            0            0     0     0
   _06687_    _20723_/Y                             26         13     0        13           0           0      0            0            0     0     0
   _08511_    _22545_/Y                             20         12     0         8           0           0      0            0            0     0     0
   _11693_    _25727_/Y                             19         11     0         8           0           0      0            0            0     0     0
   _11694_    _25728_/Y                             19         11     0         8           0           0      0            0            0     0     0
   _09317_    _23351_/Y                             17          9     0         8           0           0      0            0            0     0     0
   _06688_    _20724_/Y                             16          8     0         8           0           0      0            0            0     0     0
   _08049_    _22085_/Y                             16          8     0         6           2           0      0            0            0     0     0
   _08053_    _22089_/Y                             16          9     0         2           5           0      0            0            0     0     0
   _06644_    u_page_rx.u_gate_input.u_icg/GCLK     15          0     0         0           0          15      0            0            0     0     0
   _09433_    _23467_/Y                             15          9     0         6           0           0      0            0            0     0     0
   tck        port                                  15          0     0         0           0           8      0            0            0     0     7
   test_mode  port                                  15          5     0         9           1           0      0            0            0     0     0
   _08022_    _22058_/Y                             14          9     0         3           2           0      0            0            0     0     0
   _08042_    _22078_/Y                             14          9     0         4           1           0      0            0            0     0     0
   _09432_    _23466_/Y                             14          8     0         6           0           0      0            0            0     0     0

   Added cells by region of placement:

   region            cells  area um2  load_slew   hold  rebuffer  max_length  clock tree  remap  port buffer  scan stitch  tie  wire  copy  other
   ---------------  ------  --------  ---------  -----  --------  ----------  ----------  -----  -----------  -----------  ---  ----  ----  -----
   top region       11,109    998.74      5,128  3,404     1,821         206         350    113           40           23   14     3     7      0
   channel 0         1,152    136.34        598     57       343          79           8      0           64            0    0     3     0      0
   strip u_part0         0      0.00          0      0         0           0           0      0            0            0    0     0     0      0
   channel 1           900    143.99        468      0       303         124           3      0            1            0    0     1     0      0
   strip u_part1         0      0.00          0      0         0           0           0      0            0            0    0     0     0      0
   channel 2           454     71.75        185      0       196          71           2      0            0            0    0     0     0      0
   strip u_part2         0      0.00          0      0         0           0           0      0            0            0    0     0     0      0
   channel 3           171     25.60         26      0       130          12           1      0            0            0    0     2     0      0
   strip u_part3         0      0.00          0      0         0           0           0      0            0            0    0     0     0      0
   outside regions       0      0.00          0      0         0           0           0      0            0            0    0     0     0      0

   Power from the sign-off report:

   group                                             mW
   -------------------------------------------  -------
   clock                                          2.394
   sequential                                     4.592
   combinational                                  6.835
   macros                                       130.924
   total                                        144.745
   logic (clock, sequential and combinational)   13.820

   Checks
   ======

   check                                                                      figure   expected  status
   ----------------------------------------------------------------------  ---------  ---------  ------
   fogbank_part: kept and added cells make the placed cells                   16,475     16,475    pass
   fogbank_part: placed cells against the sign-off report                     16,475     16,475    pass
   fogbank_part: synthesized cells against the sign-off report                14,440     14,440    pass
   fogbank_part: kept and removed cells make the synthesized netlist          14,443     14,443    pass
   fogbank_part: kinds add up to the added cells                               2,142      2,142    pass
   fogbank_part: kind areas add up to the added area                        206.6715   206.6715    pass
   fogbank_part: functions add up to the added cells                           2,142      2,142    pass
   fogbank_part: driver classes add up to the added buffers and inverters      2,112      2,112    pass
   fogbank_part: regions add up to the added cells                             2,142      2,142    pass
   fogbank_top: kept and added cells make the placed cells                    33,268     33,268    pass
   fogbank_top: placed cells against the sign-off report                      33,268     33,268    pass
   fogbank_top: synthesized cells against the sign-off report                 19,619     19,619    pass
   fogbank_top: kept and removed cells make the synthesized netlist           19,627     19,627    pass
   fogbank_top: kinds add up to the added cells                               13,786     13,786    pass
   fogbank_top: kind areas add up to the added area                        1376.4249  1376.4249    pass
   fogbank_top: functions add up to the added cells                           13,786     13,786    pass
   fogbank_top: driver classes add up to the added buffers and inverters      13,675     13,675    pass
   fogbank_top: regions add up to the added cells                             13,786     13,786    pass

   Targets
   =======

   metric       level          figure                             target           status
   placed cells fogbank_top    33,268                             <= 29,000        FAIL
                               missed, pending key added_cells_placed_cells_fogbank_top
   utilization  top region     74.7% (4433 of 5935 um2)           <= 70%           FAIL
                               missed, pending key added_cells_utilization_top_region
   logic power  fogbank_top    13.820 mW                          <= 13.0 mW       FAIL
                               missed, pending key added_cells_logic_power_fogbank_top
   total power  fogbank_top    144.745 mW                         <= 144.7 mW      FAIL
                               missed, pending key added_cells_total_power_fogbank_top
   placed cells fogbank_part   16,475                             <= 16,475        pass

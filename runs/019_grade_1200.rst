.. ===========================================================================
.. 019_grade_1200.rst
.. The 1.2 GHz grade, attempts and causes
.. ===========================================================================

==============================================
Run 019: The 1.2 GHz Grade, Attempt by Attempt
==============================================

1 Starting point
================

Both levels were laid out at 0.833 ns with release 1.2's RTL, flow and RVT
and LVT cells (attempt 0, the period changed in a scratch copy of the
constraints). Setup ends are counted by class of path with
``make path-classes-part`` and ``path-classes-top`` (``flow/path_classes.tcl``),
which sort every end within 25 ps of failing by the class of its path. At
global placement, before any repair, the partition had no failing end, and
the top had two classes of failing ends, both from unbuffered wires:

.. code-block:: text

   fogbank_top at 3_3_place_gp, estimated wires
   class                    failing   near   worst ps  worst path
   link_return_wires             33      2     -530.1  scan_in[19] > u_part3/scan_in[3]
   ports                          8      4      -95.7  u_drain.sel_data[22] > sel_data[22]

After the tree and its repair no end failed at either level. The routed
partition read +14.0 ps of setup (the ECO stage's reading with both corners
loaded), the nearest ends being the SRAM inputs of the block banks
(+12.7 ps), the prefix into the running total (+22.6 ps) and the running
total's own output registers (+25.0 ps). The routed top read +39.2 ps with no
end within 25 ps. The running-total loop, the sequencer into the run
evaluator, the running total into the range compare, the link and return
wires and the clock-gate enables were none of them within 25 ps at either
level after the tree. Flat timing read +14.0 ps of setup, the partitions'
own paths. The link and return paths kept 135 ps or more.

The misses were in the clock. The top's mean port-register arrival of
``clk`` came out at 396.6 ps at SS by the clock report, 19.6 ps under
release 1.2's 416.2 ps, and the partitions' registers arrived 14 to 24 ps
before the top's flops in flat timing. The time that the plan expected to
buy with SLVT cells was not needed: at 0.833 ns synthesis and repair built
faster logic from RVT and LVT cells (17,467 partition cells against
16,475 at 0.943 ns).

2 Causes
========

- **Partitions early.** The partition's timing view gives the top's tree
  builder only its earliest and latest register (``min_clock_tree_path``
  and ``max_clock_tree_path``, 157 and 188 ps at SS in release 1.2), and
  the builder balances the latest against the top's flops. The partition's
  registers then arrive on the mean about half that spread early.
- **Insertion.** The tree builder's insertion moved by up to 100 ps between
  runs with the same top netlist. It chose between 131 and 288 leaves, and
  its latest sink moved from 443 to 491 ps (attempts B and C below), which
  took the port registers from 400.8 to 440.8 ps. Nothing in the flow held
  the tree to release 1.2's insertion.
- **Partition classes.** The partition's added cells (``make added-cells``
  on attempt A) showed the top's classes of release 1.2: 1,090 hold cells
  of fast buffers, 161 buffers on ``scan_en``, and 506 to 625 changes of
  clock leaf along each scan chain. The router's crosstalk cures, the
  largest class at the top, added no buffers in the partition.

3 Attempts
==========

Table 1 gives each attempt, both levels from synthesis on the grade's
settings. Setup and hold are the ECO stage's readings of the routed levels
with both corners loaded, and the clock columns the clock report on the
routed layouts: the top's mean port-register arrival at SS and FF, against
release 1.2's 416.2 and 224.1 ps, and the partitions' registers against the
top's flops at SS in flat timing.

=========  =================  =======  =======  =======  ======  ======  ==============
Attempt    Partition cells,   Part     Top      Top      Port    Port    Partitions
           SLVT               setup    setup    hold FF  SS      FF      at SS (ps)
=========  =================  =======  =======  =======  ======  ======  ==============
0          17,467, 0%         +14.0    +39.2    +9.7     396.6   --      -24 to -14
A          17,126, 11.2%      +13.3    +46.0    +6.1     419.5   225.0   -23 to -13
B          17,208, 4.5%       +29.6    +56.0    +8.9     400.8   215.5   -9.4 to +4.6
C          16,369, 4.4%       +19.1    +45.9    +0.1     440.8   241.7   -3.5 to +6.5
D          16,369, 4.4%       +19.1    +52.1    -0.2     413.4   227.8   -3.9 to +9.8
=========  =================  =======  =======  =======  ======  ======  ==============

- 0: release 1.2's flow at 0.833 ns, RVT and LVT cells.
- A: SLVT in synthesis and in layout. Synthesis spread SLVT over 8.4% of
  the partition's cells by its own estimate, 11.2% after layout, and the
  partition routed at +13.3 ps. Its whole sign-off run passed but for the
  record (setup +18.9 ps, hold +8.4 ps, 29.4 mW).
- B: SLVT left to the layout's repair, which swapped it in on failing paths
  alone: 4.5% of the partition's cells and +29.6 ps. The partitions' clock
  pins are delayed after the tree (``flow/fogbank_top/clock_targets.tcl``)
  until each partition's mean register insertion, written beside its views,
  meets the top's flops. The buffers come in steps of about 20 ps, so one
  partition that was 10.6 ps early kept its pin.
- C: B with the top's cures in the partition (``flow/fogbank_part/cts.tcl``
  and ``global_place.tcl``): ``scan_en`` on a planned tree (167 buffers
  taken out, 145 placed), the chains regrouped by clock leaf (changes of
  leaf 506, 470, 575 and 625 down to 30, 46, 63 and 54), and delay cells for
  hold alone after the tree and on the global routes (hold cells 1,098 down
  to about 300). The partition lost 839 cells and 10.5 ps of setup, its
  nearest end now an SRAM read into the run evaluator. The top's tree was
  built later: 868 clock buffers against 1,614 in B and its latest sink
  at 491 ps against 443.
- C2: C with the top's leaf clusters held to 44 sinks (release 1.2's leaves
  held 43 on the mean). The tree's latest sink came out at 402 ps, 65 ps
  under the target by the measure below.
- D: C2 with the tree padded at its root. After the tree the mean late
  arrival at the port registers on placement estimates is compared with
  release 1.2's figure by the same measure at the same stage, 474.1 ps, and
  buffers are added after the ``clk`` port while they bring it nearer
  (``BUFx2`` and ``BUFx4``, 409.3 to 467.0 ps). The partition pins are then
  delayed as in B. The ECO stage mended the one end at -0.2 ps of hold at
  FF with 14 cells (+4.1 ps after).

Over attempts A to D and release 1.2, the estimate after the tree read 1.13
to 1.15 times the clock report's mean on the routed layout at SS, so
padding to 474.1 ps brings the port registers to within about 5 ps of
416.2 ps.

The first run of D stopped in the tree step: the flow sources its hooks
inside a procedure, so the list of buffer cells that the padding procedure
read was not global. It is now declared global, and D ran as above. A
partition sign-off run of D was also stopped by hand and started again
with ``--record``, since the record check needs a whole run with it.

Attempt D is the committed flow. Built again from the committed files in
the main build folder, both levels' DEFs are byte-identical to D's.

4 Result
========

Both levels of the grade were signed off from the main build folder at
commit ``11b315f`` (layout files as of ``6fd10ca``) and recorded with
``--record``:

.. code-block:: text

   SIGNOFF PASS fogbank_part_1200: 28 passed
   figures: ... synth_cells=15231 cell_area_um2=2667.7 power_mw=28.95
            setup_slack_ns=0.030134 hold_slack_ns=0.009489
   SIGNOFF PASS fogbank_top_1200: 29 passed
   figures: ... synth_cells=20004 cell_area_um2=3874.3 power_mw=160.76
            setup_slack_ns=0.05795 hold_slack_ns=0.008915 logic_power_mw=12.912

Table 2 gives the grade's sign-off figures beside release 1.2's (run 018).

======================================  ===============  ===============
Figure                                  1.06 GHz         1.2 GHz
======================================  ===============  ===============
Partition setup (SS), hold (FF) (ps)    +32.8, +8.8      +30.1, +9.5
Top setup (SS), hold (FF) (ps)          +63.6, +10.8     +58.0, +8.9
Partition, top placed cells             16,475, 24,003   16,369, 24,263
SLVT share, partition and top           0%, 0%           4.4%, 6.6%
Power, total (mW)                       142.39           160.76
Top logic: clock, registers, gates      2.51, 4.80,      2.53, 5.46,
(mW)                                    4.15             4.93
Partition power (mW)                    25.66            28.95
IR drop at peak, partition and top      0.29%, 1.34%     0.35%, 1.52%
Clock arrival, clk, SS/TT/FF (ps)       410.8, 291.1,    411.8, 293.9,
                                        223.5            227.2
Top skew (ps)                           24.7             22.7
======================================  ===============  ===============

The partition has 106 cells fewer: its hold repair took about 300 cells
with the kit's delay cells against about 1,100 fast buffers at the same
period without them (attempts B and C), and the SLVT swaps add none. The
top has 260 more: five clock buffers of the targets, and the repair of the
shorter period. The clock arrival at the ports moved by 1.0 to 3.7 ps, the
residue of padding in steps of a buffer. Power rises by 18.4 mW, of which
16.9 mW is the SRAMs' charges and switching at 1.2 / 1.06 of the rate.

Every own check of the grade passed in 444 s (``make own-checks
GRADE=1200``). Its main readings:

.. code-block:: text

   flat timing  func slow  setup WNS  22.9 ps  hold WNS 18.3 ps
                func fast  setup WNS 216.0 ps  hold WNS  8.9 ps
   clock_port_mean_clk_slow_1200: mean 413.4 ps, -2.8 ps from release 1.2's 416.2 ps
   clock_port_mean_clk_typical_1200: mean 295.1 ps, +1.7 ps from release 1.2's 293.4 ps
   clock_port_mean_clk_fast_1200: mean 227.8 ps, +3.7 ps from release 1.2's 224.1 ps
   SLVT share   fogbank_part  4.4% (722 of 16369)   whole top  5.0% (4492 of 89739)
   total power  fogbank_top   160.757 mW   <= 170.0 mW   pass
   scan shift: all 23 chains pass
   IR at 1.25 x peak: VDD 2.189%, VSS 2.057% of 3% (estimate)
   latency: idle engine 13 to 15 cycles

The IR maps of the grade are ``doc/images/*_ir_*_1200.png`` and its layout
picture ``doc/images/fogbank_top_final_1200.png``.

.. ===========================================================================
.. 012_partition_view_derate.rst
.. Derate of the partition views against flat timing
.. ===========================================================================

======================================
Run 012: Derate of the Partition Views
======================================

The top is signed off with the partition's Liberty views, which are written
for each corner from the routed partition. Its constraints still gave the
views 10% on delays and checks, for a reason that no longer held (one placed
view for every corner). This run held the views against flat timing, path by
path, on the routed data of run 006, and replaced the 10% with what the
views leave out. The layouts were not rebuilt.

1 Method
========

The sign-off command's timing group (``--only timing``) was run on the top
with the old and with the new derate. Flat timing (``make flat-timing``) now
also writes a table of the worst setup and hold path through every partition
pin (``*_boundary.tsv``). For this comparison it read the sign-off command's
own extraction of both levels (``FLAT_TOP_SPEF`` and ``FLAT_PART_SPEF`` on
the make command line), so that only the views differ. The flow's SPEF files
move single boundary paths by up to 27 ps against that extraction, which is
far more than the views' error.

The view side of each boundary path was read in a timing session set up as
the sign-off command's (its database, extraction, libraries and the SDC under
test). At all 588 partition input pins its slack equals the command's own
report within 0.05 ps, and its WNS equals the command's in every mode and
corner.

Scan ports need care. Their budgets count from the mean clock arrival, and
flat timing takes that mean over the partitions' registers too, so its
reference register is another one (3.3 ps later for ``-max`` and 1.9 ps for
``-min`` at SS, 3.5 and 2.1 ps at FF). Scan input slacks are corrected by
that shift. Scan outputs are compared by their arrival at the chip port.

2 Findings
==========

With 10%, every boundary path was pessimistic except two kinds. Setup into
the partitions read up to 6.8 ps optimistic at SS, and the recovery check
at each partition's ``rst_n`` 13.4 to 14.5 ps optimistic. Both checks have
negative constraints in the views, because the partition's clock insertion
is larger than its input path, and a late check derate of 1.10 makes a
negative constraint more negative.

With the global 5% alone, the views carry the partition's own variation on
their check arcs but not fully on their clock-to-output arcs. Those sit about
2% above nominal at both edges (``u_part3/bm_data[56]`` at SS: 319.2 and
344.1 ps against 311.6 and 336.2 ps flat at nominal). The late edge then
comes out 1.7 to 7.1 ps pessimistic, but the early edge is 1.5 to 5.5 ps
optimistic at SS and 0.4 to 2.6 ps at FF, on every path from a partition to
the top. The error scales with the arc (1.7% at SS, 1.6% at FF), so it is no
fixed offset such as a driving cell on the clock port. Hold checks into the
partitions read up to 3.0 ps optimistic at SS and 2.1 ps at FF, the scan
inputs being the worst and the link inputs reaching 1.2 and 1.1 ps.

Worked out path by path, an early delay derate of at most 0.932 covers every
clock-to-output path at both corners, and an early check derate of at least
1.025 (SS) and 1.031 (FF) every hold check into a partition. The constraints
take 0.92 and 1.05, which leaves at least 1.3 ps on every hold path, the
least at ``u_part3/scan_in[3]`` (FF). A first trial with 1.03 left nothing
there. The late side keeps the global 5%.

Setup into the partitions stays up to 1.9 ps optimistic at SS and 0.8 ps at
FF, and the recovery check at ``rst_n`` 1.6 and 0.7 ps. No derate covers
these, because their constraints are negative. The smallest true slack among
them is 126.6 ps (``u_part3/blk_data[37]``, SS), and flat timing, which runs
with the sign-off scripts, times them without the views. The removal check at
``rst_n`` has no arc in the views, since the partition's constraints drop
it. Flat timing reads it at +77.5 ps (SS) and +27.5 ps (FF).

3 Results
=========

Table 1 gives the worst slack of each kind of boundary path in the func
mode, flat and on the views with both derates.

===========  ======================  =====  ========  ==========  ==========
Corner       Paths                   Count  Flat      Views, 10%  Views, new
                                            (ps)      (ps)        (ps)
===========  ======================  =====  ========  ==========  ==========
SS setup     top to partition        276    +126.6    +130.2      +127.8
SS setup     partition to top        280    +181.7    +158.0      +175.8
SS setup     scan outputs            16     +132.2    +153.9      +171.0
SS hold      top to partition        276    +170.0    +159.2      +163.9
SS hold      partition to top        280    +108.4    +95.4       +101.9
FF setup     top to partition        276    +506.2    +509.2      +506.5
FF setup     partition to top        280    +529.6    +518.3      +527.3
FF hold      top to partition        276    +74.4     +67.7       +70.8
FF hold      partition to top        280    +46.7     +39.6       +43.0
FF hold      scan inputs             16     +124.4    +116.9      +120.4
===========  ======================  =====  ========  ==========  ==========

Scan port slacks count from different reference registers in the two
timings (section 1), so Table 2 is the one to compare them by.

Table 2 gives the range of the views' error over the same paths, positive
where the views are optimistic. It is the slack on the views less the flat
slack, with the reference shift of section 1 taken out of the scan inputs and
arrival times used for the scan outputs.

===========  ======================  ==============  ==============  ==============
Corner       Paths                   10%             5% alone        New
===========  ======================  ==============  ==============  ==============
SS setup     top to partition        +0.8 to +6.8    -2.0 to +1.9    -2.0 to +1.9
SS setup     partition to top        -24.7 to -18.6  -7.1 to -1.7    -7.1 to -1.7
SS setup     scan inputs             +0.4 to +5.7    -3.4 to +1.1    -3.4 to +1.1
SS setup     scan outputs            -23.8 to -20.0  not read        -5.3 to -2.7
SS setup     recovery at ``rst_n``   +13.4 to +14.5  +1.5 to +1.6    +1.5 to +1.6
SS hold      top to partition        -13.9 to -8.0   -1.9 to +1.2    -7.8 to -4.7
SS hold      partition to top        -14.3 to -10.3  +1.5 to +5.5    -7.9 to -4.0
SS hold      scan inputs             -11.5 to -8.1   -1.2 to +3.0    -6.1 to -3.1
SS hold      scan outputs            -15.4 to -11.7  not read        -8.0 to -5.1
FF setup     top to partition        +1.3 to +4.0    -1.4 to +0.8    -1.4 to +0.8
FF setup     partition to top        -12.5 to -9.2   -3.2 to -0.7    -3.2 to -0.7
FF setup     scan inputs             +0.3 to +2.9    -2.6 to +0.1    -2.6 to +0.1
FF setup     recovery at ``rst_n``   +7.3 to +7.8    +0.6 to +0.7    +0.6 to +0.7
FF hold      top to partition        -8.1 to -5.7    -1.1 to +1.1    -4.5 to -2.5
FF hold      partition to top        -7.6 to -5.6    +0.4 to +2.6    -4.4 to -2.4
FF hold      scan inputs             -7.1 to -4.7    -0.4 to +2.1    -3.7 to -1.3
FF hold      scan outputs            -8.6 to -6.7    not read        -4.7 to -3.2
===========  ======================  ==============  ==============  ==============

The shift mode gives the same errors on the link and bitmap paths. Its setup
slacks are several ns and are not listed.

Table 3 compares the clock insertion inside ``u_part0`` that the views
assume (their clock tree path at the slew on the partition's clock pin) with
flat timing. The views give nominal insertion within 2 ps. This range only
enters latency and skew reports, because the check and clock-to-output arcs
hold the insertion themselves.

======  ===========  ==================  ==================  ==================
Corner  Pin slew     View (ps)           Flat, nominal (ps)  Flat, with OCV (ps)
======  ===========  ==================  ==================  ==================
SS      16.9 ps      163.4 to 194.3      161.8 to 193.1      153.7 to 202.8
FF      8.6 ps       89.2 to 107.7       88.6 to 107.5       84.2 to 112.9
======  ===========  ==================  ==================  ==================

The sign-off timing group passed with both derates, ``sdc`` included, and
its figures did not move, since top paths set them:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 405 s
   PASS  sdc          23 of 23 items passed, 1186 s
   figures: period_ns=0.943 setup_slack_ns=0.056099 hold_slack_ns=0.008053 timed_endpoints=27657

Table 4 gives the figures before and after.

====================================  ===========  ===========  ===========
Figure                                10%          New          Flat
====================================  ===========  ===========  ===========
Setup slack, func, SS (ps)            +56.1        +56.1        +32.6
Hold slack, func, FF (ps)             +8.1         +8.1         +8.1
Setup slack, shift, SS (ps)           +749.0       +749.0       +749.0
Hold into a partition, FF (ps)        +67.7        +70.8        +74.4
Hold out of a partition, FF (ps)      +39.6        +43.0        +46.7
Timing checks passed                  8 of 8       8 of 8
====================================  ===========  ===========  ===========

The flat setup slack of +32.6 ps lies inside a partition, which the top's
sign-off does not time.

4 Open
======

The committed constraints take 0.92 and 1.03, the first trial, because the
layouts and whole runs of run 011 were made with it before this comparison
ended. At FF, 1.03 is 0.001 short of the 1.031 that the worst hold check
into a partition needs, so that check (``u_part3/scan_in[3]``) reads with no
margin on the views, and flat timing, which times it without the views,
stays its judge. Moving to 1.05 restarts the top's layout and is left open.

The top's layout constraints are built from the func SDC, so the top's
layout restarts with any change of these lines. It was not rerun here. The derates
were fitted on one layout, so flat timing stays the judge of the boundary
after the next one. Setup and recovery into the partitions remain up to
1.9 ps optimistic on the views (section 2). A first timing run of this
record read the reference data while it was being replaced and is not
counted. No whole sign-off run was made.

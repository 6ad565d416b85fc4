===================================
Clock tree arcs of the timing views
===================================

1. Failing case
===============

Release 1.2's slow Liberty view of the top gave a ``min_clock_tree_path``
of 0.967 ns on the rising edge of ``clk_core``, although the earliest
register or SRAM clock pin in the flat sessions is at 2.211 ns. The arc was
reproduced on T32's final database at the slow corner alone, with the
partition's slow view as the block, the top's slow hand-off SPEF and the
functional SDC read as ``flow/scripts/views.tcl`` reads it (no driving
cell, no derates)::

    u_chan2/clk_core arrival, rise        0.96718 ns   (view: 0.96718)
    u_chan3/clk_core                      0.96783
    u_chan0/clk_core, u_chan1/clk_core    1.03371, 1.03773
    partition slow view, min arc, rise    1.29469
    u_chan2 through its view              2.26187      (earliest sink)
    u_tick_gen.u_threshold.u_macro/A_CLK  2.27087

2. Cause
========

OpenSTA's ``write_timing_model`` picks the earliest and latest sink of each
clock by its full latency, a hardened block's internal clock tree arc
included, but writes only the delay to the sink's pin. When the extreme sink
is a partition's clock pin, the arc loses the partition's own tree. At slow
on the rising edge the earliest partition register (2.262 ns) is just
ahead of the threshold SRAM (2.271 ns), so only that arc was wrong. At slow
on the falling edge, at typical and at fast the extreme sink is a top
register, and those arcs were right. The flat sessions' 2.211 ns differs
because they apply the derates and the port's driving cell.

3. Fix and check
================

At a level that holds partitions, ``views.tcl`` rewrites the two clock tree
arcs of each clock after ``write_timing_model``, from
``report_clock_latency -include_internal_latency`` without derates. The
partition's views are written as before.

The hand-off check now measures the earliest and latest arrival of each
clock edge over every register and SRAM clock pin (``all_registers
-clock_pins``, a partition pin counting with its view's own arc) on the
final database, with the hand-off SPEF of each corner, and fails on an arc
that differs by more than 5% or 50 ps, whichever is larger. On release
1.2's hand-off set it gave the results below.

==============================  =======  ==========================================
Set                             Result   Detail
==============================  =======  ==========================================
``pca_channel``, 3 corners      PASS     12 arcs, every one within 0.00001 ns
``cunene_pca``, as released     FAIL     slow ``clk_core`` min rise 0.967 against
                                         2.262 ns at ``u_chan2/clk_core``
``cunene_pca``, rewritten view  PASS     24 arcs
==============================  =======  ==========================================

The rewritten slow view differs from release 1.2's in that one value, and
the typical and fast views are unchanged. ``make check-handoff-faults``
sets the first minimum clock tree arc of the slow view to 0.1 ns
(``tests/cases/handoff/clock_arc.sed``), and the check fails on it at
both levels.

The clock insertion and skew check across the hierarchy gained the typical
corner, in a functional flat session of its own. On T32's files it gave the
figures below.

========  =====================================  =====================================
Corner    ``clk_core`` earliest / latest / skew  ``clk_link`` earliest / latest / skew
========  =====================================  =====================================
slow      2.211 / 2.925 / 0.715 ns               0.923 / 1.236 / 0.313 ns
typical   1.387 / 1.880 / 0.493 ns               0.584 / 0.787 / 0.203 ns
fast      0.934 / 1.297 / 0.362 ns               0.390 / 0.536 / 0.146 ns
========  =====================================  =====================================

The first release build's arcs are given in run record "Release 1.3,
first build".

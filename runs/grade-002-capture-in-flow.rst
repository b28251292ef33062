Speed grade 2: the capture paths in the top's flow
==================================================

The first run missed only the mask BIST's compare in capture (Speed grade 1), a path that
the top's synthesis and layout never timed, since they read the functional constraints
with ``test_mode`` held low. The slice's flow has always left ``test_mode`` free. The
grade's top now has a flow constraint file of its own, ``constraints/prf_top_1ghz/flow.sdc``:
the functional file's clocks, budgets, drive and derates with ``scan_en`` held low and
``test_mode`` free. ``test_mode`` gets no input delay, so no path starts at it; it is
static while either mode runs and sign-off holds it in each. Synthesis and every repair
then see the functional and the capture paths at once. No timing exception was added, and
sign-off still times each mode with its own file.

A first try gave ``test_mode`` a quarter of the period as an input, like the scan ports.
The top's timing then ran from the ``test_mode`` pin across the die into each slice's
``test_mode`` arcs (-322.3 ps to slice 3 after the tree), a path that does not exist while
a mode runs, and global route stopped the run at -265.3 ps. The input delay was taken out.

Results
-------

``make g1-layout THREADS=8`` (commit 1ce4689) routed the top with the flow's own timing at
+76.6 ps (setup, SS) and +6.0 ps (hold, FF). Sign-off's slack, clocks and electrical
checks then passed on both levels:

.. list-table:: Sign-off's worst slack, ps
   :header-rows: 1

   * - Run
     - Slice setup
     - Slice hold
     - Top setup
     - Top hold
   * - First run (Speed grade 1)
     - +86.5
     - +12.2
     - -86.0 (capture)
     - +15.7
   * - Capture paths in the flow
     - +86.5
     - +12.2
     - +87.8 (func and capture, the grant)
     - +14.9

The mask BIST's compare went from 1,121 ps to 899 ps at the top in capture, and the own flat
timing now passes in every mode:

.. list-table:: Own flat timing, ps
   :header-rows: 1

   * - Mode
     - Setup at SS, first run
     - Setup at SS, now
     - Hold at FF, first run
     - Hold at FF, now
   * - func
     - +66.6
     - +76.6
     - +5.9
     - +14.2
   * - capture
     - -120.9
     - +41.7
     - +5.9
     - +14.2
   * - shift
     - +67.1
     - +122.3
     - +14.2
     - +14.2

The worst capture path of the flat design is now slice 3's own BIST compare (+41.7 ps,
958 ps reached), which the slice's flow repairs; the worst functional one is the grant
(row G5 of the plan review).

.. list-table:: Period reached on the routed layouts, ps (``make g1-path-classes``)
   :header-rows: 1

   * - Class
     - Slice func
     - Slice capture
     - Top func
     - Top capture
     - Flat func
     - Flat capture
   * - BIST compare
     - 769
     - 952
     - 816
     - 899
     - 816
     - 958
   * - Grant in R+1
     -
     -
     - 923
     - 923
     - 923
     - 923
   * - Core ports, requests in
     - 528
     - 528
     - 913
     - 913
     - 917
     - 917
   * - Core ports, results in
     - 844
     - 844
     - 897
     - 897
     - 901
     - 901
   * - Core ports, operands out
     - 864
     - 864
     - 869
     - 869
     - 863
     - 863
   * - AXI and its reset
     -
     -
     - 876
     - 876
     - 876
     - 876
   * - Crossbar
     - 858
     - 858
     -
     -
     - 858
     - 858
   * - Memory bypass (capture only)
     -
     - 705
     -
     - 594
     -
     - 705
   * - Broadcast to slice 3
     -
     -
     - 640
     - 640
     - 641
     - 641
   * - SRAM read
     - 493
     -
     - 423
     -
     - 482
     -

In the flat design the grant went from 831 to 923 ps (flat slack +169.1 to +76.6 ps) and the
broadcast into slice 3 from 661 to 641 ps (+338.7 to +358.8 ps). The grant's logic now
shares the timing-driven placement with the capture paths. To see whether synthesis
caused it, the top was synthesized once more with the functional constraints and laid out
with the flow file: the grant reached 925 ps and the mask compare 873 ps, so synthesis was
not the cause, and the grade keeps one constraint file for both steps. At +76.6 ps the
grant needs no further work: no useful skew, Vt swap or floorplan change was made, since
no class is short of the period.

Not changed: the slice, whose flow already timed capture, is the first run's layout.
